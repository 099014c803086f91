# Collector top clock tree

set block [ord::get_db_block]

# Move each clock gate to the centre of the registers that it drives. Placement repair left
# gates of the north strip far from their registers, and their enables then crossed the die.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks > 0} {
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  }
}
detailed_placement

# Take the SRAM clock pins off their nets, so that the macro tree holds the lanes alone
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $kit_macros} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# Estimate clock wires on M5, which has a third of the resistance that the platform assumes
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees. Each lane clock pin is driven earlier than the top's registers by the
# insertion delay that its timing model gives, so that lane and top registers are clocked together.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels {*}$cts_tool_options

# Hang each SRAM on the nearest leaf net of its own clock
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[regexp {^SDF} [$master getName]] && [[$pin getMTerm] getName] eq "CLK"} {
        lappend leaves $net
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  lsort -unique $leaves
}

foreach {pin root} $sram_clocks {
  lassign [[$pin getInst] getLocation] x y
  set best $root
  set best_distance ""
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $pin connect $best
  puts "flow: [[$pin getInst] getName] clocked from [$best getName]"
}

# Buffer a clock of few registers, which the tree builder can leave without a tree
foreach clock [all_clocks] {
  set name [get_name $clock]
  set net [[$block findBTerm $name] getNet]
  set registers [llength [all_registers -clock $clock -edge_triggered]]
  set direct 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^SDF} [[[$pin getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$registers <= $small_clock_registers && $direct > 0} {
    insert_buffer -net $name -buffer_cell $small_clock_buffer -buffer_name ${name}_root_buffer -net_name ${name}_root
    puts "flow: $name has $registers registers, buffered at its port"
  }
}

repair_clock_nets

# Report how far ahead of the top's registers each lane clock pin is driven
set_propagated_clock [all_clocks]
set top_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set total 0.0
foreach pin $top_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / max(1, [llength $top_pins])}]
for {set k 0} {$k < 4} {incr k} {
  set lane_pin [get_pins [get_full_name [get_cells -hierarchical u_lane$k]]/core_clk]
  puts [format "flow: u_lane%d clock pin at %.1f ps, top registers' mean at %.1f ps" \
    $k [get_property $lane_pin arrival_max_rise] $mean]
}
