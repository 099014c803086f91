# Lane floorplan and scan check

source $::env(FLOW_ROOT)/flow/lib/load.tcl

set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check: PASS $name: $detail"
  } else {
    incr ::failed
    puts "check: FAIL $name: $detail"
  }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

read_lefs
read_def $::env(FLOW_CHECK_DEF)
puts "check: reading $::env(FLOW_CHECK_DEF)"

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set centre [expr {[microns [$die xMin]] + $die_width / 2}]

# Outline
set height [expr {$core_rows * 0.27 + 2 * $core_margin}]
check outline [expr {abs($die_height - $height) < 0.01}] \
  [format "die %.2f x %.2f um, %.2f um tall by the settings" $die_width $die_height $height]

# Utilisation of the core by cells, taps and macros
set used 0.0
set macros {}
set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match "FILLER*" $name] || [string match "DECAP*" $name]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match "SDF*" $name]} {
    lappend flops $inst
  } elseif {[string match "DFF*" $name]} {
    incr plain_flops
  }
}
set utilisation [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
check utilisation [expr {$utilisation >= 55.0 && $utilisation <= 70.0}] \
  [format "%.1f%% of the core, 55 to 70%% allowed after placement" $utilisation]

# SRAM places and orientations: line buffers above edge columns at the west and east edges,
# pins facing the datapath, record queue back to back at the centre of the south edge
set expected {
  u_lb0 fakeram_256x128 MY west top
  u_edl fakeram_256x64  MY west bottom
  u_lb1 fakeram_256x128 R0 east top
  u_edr fakeram_256x64  R0 east bottom
  u_rq0 fakeram7_64x256 R0 centre_west bottom
  u_rq1 fakeram7_64x256 MY centre_east bottom
}
set boxes {}
foreach {instance master orientation side level} $expected {
  set found {}
  foreach macro $macros {
    if {[regexp "(^|\\.|/)$instance\\." [$macro getName]] && [[$macro getMaster] getName] eq $master} {
      lappend found $macro
    }
  }
  if {[llength $found] != 1} {
    check "macro $instance" 0 "expected one $master, found [llength $found]"
    continue
  }
  set macro [lindex $found 0]
  set box [$macro getBBox]
  set x1 [microns [$box xMin]]
  set x2 [microns [$box xMax]]
  set y1 [microns [$box yMin]]
  set y2 [microns [$box yMax]]
  dict set boxes $instance [list $x1 $y1 $x2 $y2]
  set core_x1 [microns [$core xMin]]
  set core_x2 [microns [$core xMax]]
  set core_y1 [microns [$core yMin]]
  set core_y2 [microns [$core yMax]]
  switch $side {
    west        { set placed [expr {$x1 - $core_x1 < 0.5}] }
    east        { set placed [expr {$core_x2 - $x2 < 0.5}] }
    centre_west { set placed [expr {$x2 <= $centre && $centre - $x2 < 5}] }
    centre_east { set placed [expr {$x1 >= $centre && $x1 - $centre < 5}] }
  }
  if {$level eq "top"} {
    set placed [expr {$placed && $core_y2 - $y2 < 0.5}]
  } else {
    set placed [expr {$placed && $y1 - $core_y1 < 0.5}]
  }
  check "macro $instance" [expr {$placed && [$macro getOrient] eq $orientation}] \
    [format "%s at %.2f %.2f %s, expected %s at the %s %s" $master $x1 $y1 [$macro getOrient] $orientation $side $level]
}

# Keep-outs: a hard blockage round each SRAM, and no cell inside its halo
set blocked 0
foreach {instance box} $boxes {
  lassign $box x1 y1 x2 y2
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [microns [$area xMin]] <= $x1 && [microns [$area xMax]] >= $x2
        && [microns [$area yMin]] <= $y1 && [microns [$area yMax]] >= $y2} {
      incr blocked
      break
    }
  }
}
check "keep-out blockages" [expr {$blocked == [dict size $boxes] && $blocked == 6}] \
  "$blocked of 6 SRAMs covered by a hard blockage"
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set area [$inst getBBox]
  foreach {instance box} $boxes {
    lassign $box x1 y1 x2 y2
    if {[microns [$area xMax]] > $x1 - $macro_halo + 0.01 && [microns [$area xMin]] < $x2 + $macro_halo - 0.01
        && [microns [$area yMax]] > $y1 - $macro_halo + 0.01 && [microns [$area yMin]] < $y2 + $macro_halo - 0.01} {
      incr intruders
    }
  }
}
check "keep-out halos" [expr {$intruders == 0}] "$intruders cells within $macro_halo um of an SRAM"

# Pin sides
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return {}
}

set sides {
  north {dec_* smp_* scan_* core_rst_n}
  south {rec_* st_* reg_* core_clk edgel_* edger_*}
}
set rq_west [expr {[dict exists $boxes u_rq0] ? [lindex [dict get $boxes u_rq0] 0] : $centre}]
set rq_east [expr {[dict exists $boxes u_rq1] ? [lindex [dict get $boxes u_rq1] 2] : $centre}]
set misplaced {}
set missing {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set place [pin_place $name]
  if {$place eq ""} {
    lappend missing $name
    continue
  }
  lassign $place x y
  set edge [expr {$y > $die_height / 2 ? "north" : "south"}]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set ok [expr {$edge eq $wanted && ($y < 0.5 || $y > $die_height - 0.5)}]
  if {[string match dec_* $name]} {
    set ok [expr {$ok && $x < $centre}]
  } elseif {[string match smp_* $name]} {
    set ok [expr {$ok && $x > $centre}]
  } elseif {[string match edgel_* $name]} {
    set ok [expr {$ok && $x < $rq_west}]
  } elseif {[string match edger_* $name]} {
    set ok [expr {$ok && $x > $rq_east}]
  } elseif {$name in {core_clk core_rst_n dec_tready smp_tready}} {
    set ok [expr {$ok && abs($x - $centre) < 3}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
foreach name {core_clk core_rst_n scan_en dec_tvalid smp_tvalid rec_valid st_valid edgel_valid edger_valid reg_in_valid reg_out_valid} {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend missing $name
  }
}
check "pin sides" [expr {[llength $misplaced] == 0 && [llength $missing] == 0}] \
  "$ports ports, [llength $misplaced] on a wrong edge or stretch ([lrange $misplaced 0 4]), [llength $missing] missing ([lrange $missing 0 4])"

# Scan chains: follow each from scan_in through SI and QN to scan_out, across the buffers
# that repair put on the way. A link can sit a dozen levels down the fan-out tree of a busy
# register, so the search ends only where the buffers end.
proc next_on_chain {net chain} {
  set pending [list $net]
  set seen [dict create $net 1]
  while {[llength $pending]} {
    set following {}
    foreach net $pending {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return end
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            set next_net [$output getNet]
            if {[$output isOutputSignal] && $next_net ne "NULL" && ![dict exists $seen $next_net]} {
              dict set seen $next_net 1
              lappend following $next_net
            }
          }
        }
      }
    }
    set pending $following
  }
  return ""
}

set chained {}
set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken $chain
    continue
  }
  set net [$port getNet]
  set length 0
  set next [next_on_chain $net $chain]
  while {$next ne "" && $next ne "end" && $length <= [llength $flops]} {
    incr length
    dict set chained [$next getName] $chain
    set net [[$next findITerm QN] getNet]
    set next [expr {$net eq "NULL" ? "" : [next_on_chain $net $chain]}]
  }
  lappend lengths $length
  if {$next ne "end"} {
    lappend broken $chain
  }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
check "scan chains" [expr {[llength $broken] == 0 && [llength $lengths] == $scan_chains && $spread <= 1}] \
  "[llength $lengths] of $scan_chains chains traced, lengths [lsort -integer -unique $lengths], broken: [expr {[llength $broken] ? $broken : "none"}]"
check "scan flops" [expr {[dict size $chained] == [llength $flops] && $plain_flops == 0 && [llength $flops] > 0}] \
  "[dict size $chained] of [llength $flops] scan flops on a chain, $plain_flops plain flops"

# Clock gates: the test enable of each follows scan_en through buffers and inverter pairs
set enable_nets {}
set port [$block findBTerm $scan_enable]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  set pending [list [$port getNet] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {[dict exists $enable_nets $net]} continue
    dict set enable_nets $net $inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
        }
      }
    }
  }
}
set gates 0
set enabled 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [dict exists $enable_nets $net] && ![dict get $enable_nets $net]} {
    incr enabled
  }
}
check "clock gate test enables" [expr {$enabled == $gates}] "$enabled of $gates clock gates with SE on $scan_enable"

# Routing layers and supply pins
lassign [split $signal_layers -] bottom_layer top_layer
check "routing layers" [expr {$top_layer eq "M6" && $bottom_layer in {M1 M2}}] "signal layers $signal_layers, M1 to M6 allowed"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 6} {
      incr high_wires
    }
  }
}
check "wires above M6" [expr {$high_wires == 0}] "$high_wires signal wire shapes above M6"
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check "supply pins" [expr {$supply_layers eq "M6"}] "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}]"

puts "check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
