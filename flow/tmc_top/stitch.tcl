# Collector top scan stitching

source $::env(FLOW_ROOT)/flow/lib/load.tcl

read_liberties slow
read_stage 3_1_gplace

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Follow a clock net back through gates, buffers and inverters to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Order one leg of a chain in vertical bands, down one band and up the next, flops of one clock
# net together inside a band. Flops on different gates part at the tree's root, and a chain that
# alternated between them would need hold buffers on each link.
proc order_leg {entries band eastward} {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 1] / $band}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$eastward} {
    set keys [lreverse $keys]
  }
  set order {}
  set downward 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $bands $key]]
    if {$downward} {
      set column [lreverse $column]
    }
    set column [lsort -index 3 $column]
    foreach entry $column {
      lappend order [lindex $entry 0]
    }
    set downward [expr {!$downward}]
  }
  return $order
}

# Order a chain out east along its lower half and back west along its upper half, so that both
# of its ends lie by the scan ports on the west edge
proc order_flops {flops band} {
  set entries {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    lappend entries [list $flop $x $y [[[$flop findITerm CLK] getNet] getName]]
  }
  set entries [lsort -integer -index 2 $entries]
  set half [expr {[llength $entries] / 2}]
  concat [order_leg [lrange $entries 0 $half-1] $band 1] [order_leg [lrange $entries $half end] $band 0]
}

# Keep a synchroniser's first stage off the end of a chain, where the crossing check would see
# the scan output as a second path out of it
proc move_synchronisers {order} {
  set last [lindex $order end]
  if {![regexp {_sync\.stage1} [$last getName]]} {
    return $order
  }
  for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
    set flop [lindex $order $i]
    if {![regexp {_sync\.stage1} [$flop getName]]} {
      set order [lreplace $order $i $i]
      return [concat $order [list $flop]]
    }
  }
  return $order
}

# Link one chain from its scan input port to its scan output port
proc stitch_chain {chain order out_buffer} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set source_net [$port getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $source_net
  }
  set wire 0
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $source_net
    set output [$flop findITerm QN]
    set source_net [$output getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $source_net
    }
    if {$previous ne ""} {
      lassign [inst_centre $previous] x1 y1
      lassign [inst_centre $flop] x2 y2
      incr wire [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set previous $flop
  }

  # Drive the scan output from the last flop through a buffer in place of its tie cell
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set driving 0
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set driving 1
      }
    }
    if {!$driving} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $out_net
  lassign [inst_centre $previous] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $wire
}

# Release the pipeline registers that the floorplan held for global placement
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [regexp {^SDF} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "flow: $released held registers released"

# Sort the scan flops by clock domain
set domains {}
set unknown 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    incr unknown
    continue
  }
  dict lappend domains $source $inst
}
if {$unknown > 0} {
  error "flow: $unknown scan flops with no clock port behind them"
}
dict for {clock flops} $domains {
  puts "flow: [llength $flops] scan flops on $clock"
}

# Split core_clk into horizontal bands, south to north, one chain each, and give ring_clk the last
set core_chains [expr {$scan_chains - 1}]
set core_flops {}
foreach flop [dict get $domains $clock_port] {
  lassign [inst_centre $flop] x y
  lappend core_flops [list $flop $y]
}
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set out_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set band [expr {round($scan_band * $dbu)}]

set chain $scan_first_chain
for {set part 0} {$part < $core_chains} {incr part} {
  set first [expr {$part * $total / $core_chains}]
  set last [expr {($part + 1) * $total / $core_chains - 1}]
  set flops [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]
  set order [move_synchronisers [order_flops $flops $band]]
  set wire [stitch_chain $chain $order $out_buffer]
  puts [format "flow: scan chain %d on %s has %d flops, %.0f um between flop centres" \
    $chain $clock_port [llength $order] [expr {double($wire) / $dbu}]]
  incr chain
}

foreach clock [dict keys $domains] {
  if {$clock eq $clock_port} continue
  set order [move_synchronisers [order_flops [dict get $domains $clock] $band]]
  set wire [stitch_chain $chain $order $out_buffer]
  puts [format "flow: scan chain %d on %s has %d flops, %.0f um between flop centres" \
    $chain $clock [llength $order] [expr {double($wire) / $dbu}]]
  incr chain
}
if {$chain != $scan_first_chain + $scan_chains} {
  error "flow: stitched chains $scan_first_chain to [expr {$chain - 1}], expected $scan_chains"
}

save_stage 3_2_scan
