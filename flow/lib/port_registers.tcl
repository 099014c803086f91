# Port registers near the mean clock arrival

set block [ord::get_db_block]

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

# Time the tree as built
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
