# ECO rounds

# Standard cells of the block: name to master, place and orientation
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_standard_cell [$inst getMaster]]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Freeze the clock network: its nets, the cells that drive them and every register stay as built
proc eco_freeze_clocks {} {
  set nets 0
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    incr nets
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      }
    }
  }
  set registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr registers
    }
  }
  foreach inst [lsort -unique $drivers] {
    $inst setDoNotTouch 1
  }
  puts "flow: froze $nets clock nets, [llength [lsort -unique $drivers]] clock drivers and $registers registers"
}

# Compare the cells with an earlier list: added, removed, resized and moved cells, and the
# farthest move in um (x plus y)
proc eco_compare {before after} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set result [dict create added {} removed {} resized {} moved {} farthest 0.0]
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      dict lappend result added $name
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y old_orient
    lassign $entry master x y orient
    if {$master ne $old_master} {
      dict lappend result resized $name
    }
    set move [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
    if {$move > 0 || $orient ne $old_orient} {
      dict lappend result moved $name
      dict set result farthest [expr {max([dict get $result farthest], $move)}]
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      dict lappend result removed $name
    }
  }
  set touched [lsort -unique [concat [dict get $result added] [dict get $result removed] \
    [dict get $result resized] [dict get $result moved]]]
  dict set result touched $touched
  return $result
}

# Legalise the new and resized cells alone, each within the allowed move
proc eco_legalise {start max_move} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $max_move
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net of the given cells, except clock nets, for the router to route again
proc eco_unroute {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "flow: [llength $nets] nets to route again"
  return $nets
}

# Report the slack after repair, for a round whose last misses are left to sign-off
proc eco_report_slack {label} {
  puts [format "flow: %s, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %.1f ps at slow" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

# Stop a round whose repair left a miss on the paths that it repairs
proc eco_check_slack {label} {
  set setup [worst_slack -max -corner slow]
  set hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  puts [format "flow: %s, setup WNS %.1f ps at slow, hold WNS %.1f ps" $label $setup $hold]
  if {$setup < 0 || $hold < 0} {
    error "flow: $label leaves a setup or hold miss"
  }
}

# Stop a round that broke the limits of the clock raise, before any routing
proc eco_judge {round round_changes total base_count} {
  foreach kind {added removed resized moved} {
    lappend counts "[llength [dict get $round_changes $kind]] $kind"
  }
  set touched [llength [dict get $total touched]]
  set share [expr {100.0 * $touched / $base_count}]
  puts "flow: $round [join $counts {, }]"
  puts [format "flow: %s leaves %d of %d base cells touched (%.2f%%), farthest move %.2f um" \
    $round $touched $base_count $share [dict get $total farthest]]
  if {[llength [dict get $total removed]]} {
    error "flow: $round removed cells: [lrange [dict get $total removed] 0 9]"
  }
  if {$share > $::eco_max_touched_pct} {
    error "flow: $round touched more than $::eco_max_touched_pct% of the base cells"
  }
  if {[dict get $total farthest] > $::eco_max_move} {
    error "flow: $round moved a cell over $::eco_max_move um"
  }
}

# Route, fill and write the round's database, DEF, netlist and parasitics
proc eco_finish {round total base_count} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::report_dir/$round.drc.rpt -verbose 1
  if {[file size $::report_dir/$round.drc.rpt] > 0} {
    error "flow: $round left router violations in $::report_dir/$round.drc.rpt"
  }
  filler_placement $::fill_cells
  global_connect
  check_placement

  set touched [llength [dict get $total touched]]
  write_views $round [dict create touched $touched touched_pct [expr {100.0 * $touched / $base_count}] \
    farthest_move_um [dict get $total farthest]]
}

# Standard cells of an earlier layout from its DEF, as eco_cells gives them, so that a later round
# counts against the signed-off base
proc eco_cells_from_def {def_file} {
  set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90}
  set db [ord::get_db]
  set masters [dict create]
  set cells [dict create]
  set file [open $def_file]
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^COMPONENTS\s} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
            $line -> name master x y orient]} {
      error "flow: unread component line in $def_file: $line"
    }
    if {![dict exists $masters $master]} {
      set object [$db findMaster $master]
      if {$object eq "NULL"} {
        error "flow: unknown master $master in $def_file"
      }
      dict set masters $master [is_standard_cell $object]
    }
    if {![dict get $masters $master]} continue
    dict set cells $name [list $master $x $y [dict get $orients $orient]]
  }
  close $file
  if {!$inside} {
    error "flow: no COMPONENTS section in $def_file"
  }
  return $cells
}

# Take the flow's keep marks off logic cells, which setup repair may then resize; clock nets,
# their drivers and registers are frozen again by eco_freeze_clocks
proc eco_clear_marks {} {
  set cleared 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr cleared
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  puts "flow: $cleared keep marks cleared"
}
