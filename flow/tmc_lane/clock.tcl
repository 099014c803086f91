# Tile lane clock tree

set block [ord::get_db_block]

# Take the SRAM clock pins off their nets, so that the tree builder sees registers alone
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# Estimate clock wires on M5, which has a third of the resistance that the platform assumes
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels {*}$cts_tool_options

# Leaf nets of the register tree, below a root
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

# Give each SRAM a buffer of its own beside the nearest leaf buffer, on that buffer's input.
# Hung on the leaf net itself, the SRAM clock pin and its wire slowed the leaf's registers to
# 164 ps of slew and 58 ps past the mean arrival.
set index 0
foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance ""
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }

  if {$best eq ""} {
    error "flow: no leaf buffer for [$sram getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "flow: [$sram getName] clocked by [$buffer getName] beside [$best getName]"
  incr index
}

repair_clock_nets

# Clock gate, or the clock port, above a clock net
proc clock_source {net} {
  while 1 {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Move port registers far from the mean arrival onto leaf nets near it
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_pins {}
set total 0.0
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival [get_property $pin arrival_max_rise]
    dict set register_pins [get_full_name $pin] $arrival
    set total [expr {$total + $arrival}]
  }
}
set mean [expr {$total / [dict size $register_pins]}]

set port_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[regexp {^(.*)/D$} [get_full_name $pin] -> name]} {
    lappend port_pins $name/CLK
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[regexp {/CLK$} [get_full_name $pin]]} {
    lappend port_pins [get_full_name $pin]
  }
}
set port_pins [lsort -unique $port_pins]

proc register_clock_pin {name} {
  regsub {/CLK$} [string map {\\ {}} $name] {} instance
  [[ord::get_db_block] findInst $instance] findITerm CLK
}

# Find leaf nets near the mean, with their clock gate and driver location
set leaf_sums {}
foreach name [dict keys $register_pins] {
  set net [[register_clock_pin $name] getNet]
  dict lappend leaf_sums $net [dict get $register_pins $name]
}
set leaves {}
dict for {net arrivals} $leaf_sums {
  set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {abs($arrival - $mean) <= $port_leaf_window} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        lappend leaves [list $net [clock_source $net] $x $y]
      }
    }
  }
}

# Move each far port register to the nearest such net, a few registers per net
set dbu [$block getDbUnitsPerMicron]
set taken {}
foreach leaf $leaves {
  dict set taken [lindex $leaf 0] 0
}
set moved 0
set kept {}
foreach name $port_pins {
  if {![dict exists $register_pins $name]} continue
  set arrival [dict get $register_pins $name]
  if {abs($arrival - $mean) <= $port_skew_target} continue
  set pin [register_clock_pin $name]
  set source [clock_source [$pin getNet]]
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set best_distance [expr {$port_leaf_reach * $dbu}]
  foreach leaf $leaves {
    lassign $leaf net leaf_source leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_source eq $source && $distance < $best_distance && [dict get $taken $net] < $port_leaf_takes} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend kept [format "%s %+.1f" $name [expr {$arrival - $mean}]]
    continue
  }
  $pin disconnect
  $pin connect $best
  dict incr taken $best
  incr moved
}
puts [format "flow: mean register arrival %.1f ps, %d port registers, %d moved nearer the mean" \
  $mean [llength $port_pins] $moved]
foreach line $kept {
  puts "flow: no leaf near the mean for $line ps"
}
