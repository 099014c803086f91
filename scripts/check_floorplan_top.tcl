# Top floorplan and scan check

source $::env(FLOW_ROOT)/flow/lib/load.tcl

# Take settings that differ from the flow's, for a bad case
if {[info exists ::env(FLOW_CHECK_SETTINGS)]} {
  source $::env(FLOW_CHECK_SETTINGS)
}

# Targets of the specification, sections Floorplan and Test
set die_target {1341.36 223.56}
set aspect_target 6.0
set lane_target {277.56 158.76}
set west_block_target 196.56
set north_strip_target 8.64
set south_strip_least 54.0
set lane_chains 8
set core_chains 3
set ring_chains 1

# A plain channel between two lanes may be 12 um wide at most. The floorplan plans 10.8 um.
set channel_most 12.0

# Allow for the lanes' placement grid against the figures above
set grid_slack 0.5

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

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc give_up {message} {
  puts "check: FAIL $message, so the check stops"
  exit 1
}

# Read the locked limits that the layout must keep
set limits_file $::env(FLOW_CHECK_LIMITS)
if {![file readable $limits_file]} {
  give_up "cannot read $limits_file"
}
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limits -> die_area_most]} {
  give_up "no die_area_um2 goal in $limits_file"
}
if {![regexp {\[routing\][^\[]*top_layer = "(M\d)"[^\[]*top_supply_layer = "(M\d)"} $limits -> \
  limit_top_layer limit_supply_layer]} {
  give_up "no routing layers in $limits_file"
}

# Read the layout
if {![file readable $::env(FLOW_CHECK_DEF)]} {
  give_up "cannot read $::env(FLOW_CHECK_DEF)"
}
puts "check: reading $::env(FLOW_CHECK_DEF)"
read_lefs
read_def $::env(FLOW_CHECK_DEF)

set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_microns [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# Outline
lassign $die_target width_target height_target
set aspect [expr {$die_height > 0 ? $die_width / $die_height : 0}]
check outline [expr {abs($die_width - $width_target) < 0.01 && abs($die_height - $height_target) < 0.01
  && abs($aspect - $aspect_target) < 0.01 && $die_width * $die_height <= $die_area_most}] \
  [format "die %.2f x %.2f um (%.3f:1, %.0f um2), %.2f x %.2f um at %.0f:1 and at most %.0f um2 wanted" \
    $die_width $die_height $aspect [expr {$die_width * $die_height}] $width_target $height_target \
    $aspect_target $die_area_most]

# Sort the instances
set lanes {}
set srams {}
set cells {}
set flops {}
set plain_flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$name eq "tmc_lane"} {
      lappend lanes $inst
    } else {
      lappend srams $inst
    }
    continue
  }
  if {[string match "FILLER*" $name] || [string match "DECAP*" $name]} continue
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  if {[string match "SDF*" $name]} {
    lappend flops $inst
  } elseif {[string match "DFF*" $name]} {
    incr plain_flops
  }
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
if {$core_area > 0} {
  puts [format "check: note utilisation %.1f%% of the core, for which the specification sets no target at the top" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Lanes in a row along the long axis, west to east in tile order, north edge and decision
# half facing the tile cores, which R0 alone gives
set lane_boxes {}
set lane_faults {}
for {set k 0} {$k < 4} {incr k} {
  set found [lmap inst $lanes {expr {[regexp "(^|\[./\])u_lane$k\$" [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    lappend lane_faults "[llength $found] instances of u_lane$k"
    continue
  }
  set inst [lindex $found 0]
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  dict set lane_boxes $k [list $x1 $y1 $x2 $y2]
  lassign $lane_target lane_width lane_height
  if {abs($x2 - $x1 - $lane_width) > 0.01 || abs($y2 - $y1 - $lane_height) > 0.01} {
    lappend lane_faults [format "u_lane$k %.2f x %.2f um" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  }
  if {[$inst getOrient] ne "R0"} {
    lappend lane_faults "u_lane$k [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend lane_faults "u_lane$k [$inst getPlacementStatus]"
  }
}
if {[llength $lanes] != 4} {
  lappend lane_faults "[llength $lanes] tmc_lane instances"
}
set channels {}
if {[dict size $lane_boxes] == 4} {
  lassign [dict get $lane_boxes 0] west_x1 row_y1 - row_y2
  for {set k 1} {$k < 4} {incr k} {
    lassign [dict get $lane_boxes [expr {$k - 1}]] - - previous_x2
    lassign [dict get $lane_boxes $k] x1 y1
    if {abs($y1 - $row_y1) > 0.001} {
      lappend lane_faults [format "u_lane$k at y %.2f um, u_lane0 at %.2f um" $y1 $row_y1]
    }
    if {$x1 < $previous_x2} {
      lappend lane_faults "u_lane$k not east of u_lane[expr {$k - 1}]"
    }
    lappend channels [expr {$x1 - $previous_x2}]
  }
  lassign [dict get $lane_boxes 3] - - east_x2
  set north_strip [expr {$core_y2 - $row_y2}]
  set south_strip [expr {$row_y1 - $core_y1}]
  set west_block [expr {$west_x1 - $core_x1}]
  if {abs($north_strip - $north_strip_target) > $grid_slack} {
    lappend lane_faults [format "north strip %.2f um" $north_strip]
  }
  if {$south_strip < $south_strip_least - 0.001} {
    lappend lane_faults [format "south strip %.2f um" $south_strip]
  }
  if {abs($west_block - $west_block_target) > $grid_slack || $core_x2 - $east_x2 > $grid_slack} {
    lappend lane_faults [format "west block %.2f um, core ending %.2f um east of u_lane3" $west_block \
      [expr {$core_x2 - $east_x2}]]
  }
  check "lane row" [expr {[llength $lane_faults] == 0}] [format \
    "north strip %.2f um (%.2f), south strip %.2f um (at least %.2f), west block %.2f um (%.2f), faults: %s" \
    $north_strip $north_strip_target $south_strip $south_strip_least $west_block $west_block_target \
    [expr {[llength $lane_faults] ? [join $lane_faults ", "] : "none"}]]
} else {
  check "lane row" 0 "faults: [join $lane_faults {, }]"
}

# Channels between the lanes: narrow, and free of cells
set crowded 0
set channel_boxes {}
dict for {k box} $lane_boxes {
  if {[dict exists $lane_boxes [expr {$k + 1}]]} {
    lassign $box - y1 x1 y2
    lappend channel_boxes [list $x1 $y1 [lindex [dict get $lane_boxes [expr {$k + 1}]] 0] $y2]
  }
}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  foreach channel $channel_boxes {
    lassign $channel cx1 cy1 cx2 cy2
    if {$x2 > $cx1 + 0.001 && $x1 < $cx2 - 0.001 && $y2 > $cy1 + 0.001 && $y1 < $cy2 - 0.001} {
      incr crowded
    }
  }
}
set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
check "lane channels" [expr {[llength $channels] == 3 && $widest <= $channel_most && $crowded == 0}] \
  [format "widths %s um, at most %.1f um, %d cells in them" \
    [join [lmap width $channels {format %.3f $width}] " "] $channel_most $crowded]

# SRAMs in the west block, in two columns whose pins face the channel between them. Their
# pins run along M4, which a quarter turn would stand on end.
set memories {
  u_srq0 fakeram7_256x256
  u_srq1 fakeram7_256x256
  u_bsb0 fakeram_256x64
  u_bsb1 fakeram_256x64
}
set sram_boxes {}
set sram_faults {}
set sram_detail {}
foreach {instance master} $memories {
  set found [lmap inst $srams {expr {[regexp "(^|\[./\])$instance\\." [$inst getName]]
    && [[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    lappend sram_faults "[llength $found] $master under $instance"
    continue
  }
  set inst [lindex $found 0]
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set face none
  if {[llength $pin_x]} {
    set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set face [expr {$mean > ($x1 + $x2) / 2 ? "east" : "west"}]
  }
  dict set sram_boxes $instance [list $x1 $y1 $x2 $y2 $face]
  lappend sram_detail [format "%s %s pins %s" $instance [$inst getOrient] $face]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend sram_faults "$instance turned [$inst getOrient]"
  }
  if {[dict exists $lane_boxes 0] && $x2 > [lindex [dict get $lane_boxes 0] 0] - $lane_halo} {
    lappend sram_faults "$instance outside the west block"
  }
}
foreach {west east} {u_srq0 u_srq1 u_bsb0 u_bsb1} {
  if {![dict exists $sram_boxes $west] || ![dict exists $sram_boxes $east]} continue
  lassign [dict get $sram_boxes $west] west_x1 - west_x2 - west_face
  lassign [dict get $sram_boxes $east] east_x1 - east_x2 - east_face
  if {$west_x2 > $east_x1} {
    lappend sram_faults "$west not west of $east"
  } elseif {$west_face ne "east" || $east_face ne "west"} {
    lappend sram_faults "$west and $east pins not facing the channel between them"
  }
}
check "SRAM orientation" [expr {[llength $sram_faults] == 0 && [dict size $sram_boxes] == 4}] \
  "[join $sram_detail {, }], faults: [expr {[llength $sram_faults] ? [join $sram_faults {, }] : "none"}]"

# Keep-outs: a hard blockage over each macro and its halo, and no cell inside a halo
set keep_outs {}
dict for {instance box} $sram_boxes {
  lappend keep_outs $instance [lrange $box 0 3] $macro_halo
}
dict for {k box} $lane_boxes {
  lappend keep_outs u_lane$k $box $lane_halo
}
set uncovered {}
foreach {instance box halo} $keep_outs {
  lassign $box x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lassign [box_microns [$blockage getBBox]] bx1 by1 bx2 by2
    if {$bx1 <= max($x1 - $halo, $core_x1) + 0.001 && $by1 <= max($y1 - $halo, $core_y1) + 0.001
        && $bx2 >= min($x2 + $halo, $core_x2) - 0.001 && $by2 >= min($y2 + $halo, $core_y2) - 0.001} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend uncovered $instance
  }
}
check "keep-out blockages" [expr {[llength $uncovered] == 0 && [llength $keep_outs] == 24}] \
  "[expr {[llength $keep_outs] / 3 - [llength $uncovered]}] of 8 macros covered with their halo, uncovered: [expr {[llength $uncovered] ? $uncovered : "none"}]"
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  foreach {instance box halo} $keep_outs {
    lassign $box mx1 my1 mx2 my2
    if {$x2 > $mx1 - $halo + 0.01 && $x1 < $mx2 + $halo - 0.01 && $y2 > $my1 - $halo + 0.01 && $y1 < $my2 + $halo - 0.01} {
      incr intruders
    }
  }
}
check "keep-out halos" [expr {$intruders == 0}] \
  "$intruders cells within $macro_halo um of an SRAM or $lane_halo um of a lane"

# Pin sides: tile streams and lane chains above their lane, merged records and statistics on
# the south edge of the west block, clock and reset at the centre of the south edge, the ring
# and the top's own scan ports on the west edge
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return {}
}

set first_top_chain [expr {4 * $lane_chains}]
set centre [expr {($die_x1 + $die_x2) / 2}]
set west_end [expr {[dict exists $lane_boxes 0] ? [lindex [dict get $lane_boxes 0] 0] : $die_x1}]
set misplaced {}
set missing {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend missing $name
    continue
  }
  lassign $place x y
  set lane ""
  if {[regexp {^tile(\d)_(dec|smp)_} $name -> lane]} {
    set edge north
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> - chain] && $chain < $first_top_chain} {
    set edge north
    set lane [expr {$chain / $lane_chains}]
  } elseif {[regexp {^(ring_|scan_)} $name]} {
    set edge west
  } elseif {[regexp {^(mrg|sts)_} $name]} {
    set edge south_west
  } elseif {$name in {core_clk core_rst_n}} {
    set edge south_centre
  } else {
    set edge unknown
  }
  switch $edge {
    north        { set ok [expr {$y > $die_y2 - 0.5}] }
    west         { set ok [expr {$x < $die_x1 + 0.5}] }
    south_west   { set ok [expr {$y < $die_y1 + 0.5 && $x < $west_end}] }
    south_centre { set ok [expr {$y < $die_y1 + 0.5 && abs($x - $centre) < 3}] }
    default      { set ok 0 }
  }
  if {$lane ne ""} {
    if {[dict exists $lane_boxes $lane]} {
      lassign [dict get $lane_boxes $lane] lane_x1 - lane_x2
      set ok [expr {$ok && $x >= $lane_x1 && $x <= $lane_x2}]
    } else {
      set ok 0
    }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
set expected [list core_clk core_rst_n ring_clk ring_rst_n ring_in_valid ring_out_valid scan_en mrg_tvalid sts_tvalid]
for {set k 0} {$k < 4} {incr k} {
  lappend expected tile${k}_dec_tvalid tile${k}_smp_tvalid
}
for {set chain 0} {$chain < $first_top_chain + $core_chains + $ring_chains} {incr chain} {
  lappend expected "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach name $expected {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend missing $name
  }
}
check "pin sides" [expr {[llength $misplaced] == 0 && [llength $missing] == 0}] \
  "$ports ports, [llength $misplaced] on a wrong edge or stretch ([lrange $misplaced 0 5]), [llength $missing] missing ([lrange $missing 0 5])"

# Scan settings of the flow against the chains of the specification
check "scan settings" [expr {$scan_first_chain == $first_top_chain && $scan_chains == $core_chains + $ring_chains}] \
  "top chains $scan_first_chain to [expr {$scan_first_chain + $scan_chains - 1}], [expr {$core_chains + $ring_chains}] from $first_top_chain wanted"

# Follow a net through buffers and inverters to the first scan input, lane scan input or scan
# output. Repair may hang a link a dozen levels down the buffer tree of a busy register.
proc next_on_chain {net} {
  set pending [list $net]
  set seen [dict create $net 1]
  while {[llength $pending]} {
    set following {}
    foreach net $pending {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
          return [list lane [$inst getName] $pin]
        }
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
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
  return {}
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Lane chains: each top scan input reaches its lane's scan input, and each lane scan output
# reaches its top scan output
set lane_breaks {}
for {set chain 0} {$chain < $first_top_chain} {incr chain} {
  set k [expr {$chain / $lane_chains}]
  set pin "scan_in\[[expr {$chain % $lane_chains}]\]"
  set port [$block findBTerm "scan_in\[$chain\]"]
  set reached {}
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set reached [next_on_chain [$port getNet]]
  }
  if {[lindex $reached 0] ne "lane" || ![regexp "(^|\[./\])u_lane$k\$" [lindex $reached 1]] || [lindex $reached 2] ne $pin} {
    lappend lane_breaks "scan_in\[$chain\]"
  }
  set reached {}
  set lane [lsearch -inline -regexp [lmap inst $lanes {$inst getName}] "(^|\[./\])u_lane$k\$"]
  if {$lane ne ""} {
    set iterm [[$block findInst $lane] findITerm "scan_out\[[expr {$chain % $lane_chains}]\]"]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set reached [next_on_chain [$iterm getNet]]
    }
  }
  if {$reached ne [list port "scan_out\[$chain\]"]} {
    lappend lane_breaks "scan_out\[$chain\]"
  }
}
check "lane chains" [expr {[llength $lane_breaks] == 0}] \
  "$first_top_chain chains through the lanes, [llength $lane_breaks] ports not joined to their lane pin ([lrange $lane_breaks 0 5])"

# Top chains: follow each from scan_in through SI and QN to scan_out, and note the clock of
# every flop on it
set chained {}
set lengths {}
set broken {}
set mixed {}
set clocks {}
for {set chain $first_top_chain} {$chain < $first_top_chain + $core_chains + $ring_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set chain_clocks {}
  set reached {}
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set reached [next_on_chain [$port getNet]]
  }
  while {[lindex $reached 0] eq "flop" && $length <= [llength $flops]} {
    set flop [lindex $reached 1]
    incr length
    dict set chained [$flop getName] $chain
    dict set chain_clocks [clock_port $flop] 1
    set net [[$flop findITerm QN] getNet]
    set reached [expr {$net eq "NULL" ? {} : [next_on_chain $net]}]
  }
  dict set lengths $chain $length
  set wanted_clock [expr {$chain < $first_top_chain + $core_chains ? $clock_port : "ring_clk"}]
  if {$reached ne [list port "scan_out\[$chain\]"]} {
    lappend broken $chain
  }
  if {[dict keys $chain_clocks] ne [list $wanted_clock]} {
    lappend mixed "$chain on [expr {[dict size $chain_clocks] ? [dict keys $chain_clocks] : "no clock"}]"
  }
}
set core_lengths [lmap chain [dict keys $lengths] {expr {$chain < $first_top_chain + $core_chains ? [dict get $lengths $chain] : [continue]}}]
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : 0}]
check "top chains" [expr {[llength $broken] == 0 && [llength $mixed] == 0 && $spread <= 1}] \
  "lengths [join [lmap {chain length} $lengths {format %d:%d $chain $length}] { }], core_clk chains within $spread, broken: [expr {[llength $broken] ? $broken : "none"}], clocks wrong: [expr {[llength $mixed] ? [join $mixed {, }] : "none"}]"

# Every scan flop on the chain of its own clock
set unchained 0
foreach flop $flops {
  if {![dict exists $chained [$flop getName]]} {
    incr unchained
  }
}
check "scan flops" [expr {$unchained == 0 && $plain_flops == 0 && [llength $flops] > 0}] \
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
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
        }
      }
    }
  }
}
set gates 0
set enabled 0
foreach inst $cells {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [dict exists $enable_nets $net] && ![dict get $enable_nets $net]} {
    incr enabled
  }
}
check "clock gate test enables" [expr {$enabled == $gates}] "$enabled of $gates clock gates with SE on $scan_enable"

# Routing layers of the flow and supply pins
proc routing_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}
}
set top_level [routing_level $limit_top_layer]
lassign [split $signal_layers -] bottom_layer top_layer
lassign [split $clock_layers -] clock_bottom clock_top
set adjusted_top [tcl::mathfunc::max {*}[lmap {layer share} $route_layer_adjustment {routing_level $layer}]]
check "routing layers" [expr {$top_layer eq $limit_top_layer && $bottom_layer in {M1 M2}
  && [routing_level $clock_top] <= $top_level && $adjusted_top <= $top_level}] \
  "signal layers $signal_layers, clock layers $clock_layers, adjustments up to M$adjusted_top, M1 to $limit_top_layer allowed"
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
check "supply pins" [expr {$supply_layers eq $limit_supply_layer}] \
  "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}], $limit_supply_layer wanted"

puts "check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
