# Collector top clock-raise round

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl

read_liberties {slow fast}
read_stage 6_final
read_constraints 1 signoff

# Time against the raised clock, with the extracted wires of the frozen layout
create_clock -name core_clk -period $eco_period [get_ports core_clk]
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
report_stage eco_start

# Freeze the clock trees: no clock cell may be added, moved or resized
set block [ord::get_db_block]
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

# Record each cell's master and place, so that the round can be measured
set before {}
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr standard_cells
  dict set before [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}

# Resize, swap Vt and buffer only, within 5 um of each cell's place
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Lock the cells that kept their master, so that legalising moves only new and resized ones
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

# Count the touched cells and reroute the nets of each one
set dbu [$block getDbUnitsPerMicron]
set touched 0
set farthest 0.0
set nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_x old_y
    set move [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
    if {$old_master eq [$master getName] && $move == 0} continue
    set farthest [expr {max($farthest, $move)}]
  }
  incr touched
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
      lappend nets [$pin getNet]
    }
  }
}
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set share [expr {100.0 * $touched / max(1, $standard_cells)}]
puts [format "flow: ECO touched %d of %d cells (%.2f%%), farthest move %.2f um" $touched $standard_cells $share $farthest]
if {$share > $eco_max_touched_pct} {
  error "flow: ECO touched more than $eco_max_touched_pct% of the cells"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco.drc.rpt
filler_placement $fill_cells
global_connect
check_placement

report_stage eco [clock_figures]
save_stage eco
