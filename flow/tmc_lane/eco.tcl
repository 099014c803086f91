# Tile lane clock-raise round

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl

read_liberties {slow fast}
read_stage 6_final
read_constraints 1
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
report_stage eco_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Freeze the clock network: its nets, buffers and gates stay as built
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [$net getName]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend clock_cells [[$pin getInst] getName]
    }
  }
}
set_dont_touch [lsort -unique $clock_cells]

# Note each standard cell's master and place
set before {}
foreach inst [$block getInsts] {
  if {![is_standard_cell [$inst getMaster]]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set standard_cells [dict size $before]

# Resize, swap Vt and insert buffers, nothing else
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Legalise the new and resized cells alone, within the allowed move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco_max_move
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the touched cells, and take the wires off their nets for rerouting
set touched 0
set farthest 0.0
set nets {}
foreach inst [$block getInsts] {
  if {![is_standard_cell [$inst getMaster]]} continue
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master old_x old_y
    set move [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
    if {$master eq [[$inst getMaster] getName] && $move == 0} continue
    set farthest [expr {max($farthest, $move)}]
  }
  incr touched
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set share [expr {100.0 * $touched / max(1, $standard_cells)}]
puts [format "flow: round touched %d of %d cells (%.2f%%), farthest move %.2f um" \
  $touched $standard_cells $share $farthest]
if {$share > $eco_max_touched_pct || $farthest > $eco_max_move} {
  error "flow: the round touched more than $eco_max_touched_pct% of the cells or moved one over $eco_max_move um"
}

# Route the touched nets and fill again
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco.drc.rpt
filler_placement $fill_cells
global_connect
check_placement
save_stage eco
write_def $build_dir/eco.def

extract_parasitics -ext_model_file $rc_rules
report_stage eco [dict create touched_pct $share farthest_move_um $farthest]
