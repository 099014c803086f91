# Collector top clock raise, round 1

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl
source $flow_root/flow/lib/views.tcl
source $flow_root/flow/lib/eco.tcl
source $flow_root/flow/lib/port_budgets.tcl
source $flow_root/flow/$level/eco_141.tcl

set round eco_141_1
set start_stage 6_final

# Read the layout with the lanes' 1.41 GHz views and its parasitics before and after the
# constraints, as sign-off does, so that the port budgets' reference register is chosen on
# extracted wires
read_liberties {slow fast}
read_stage $start_stage
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$start_stage.spef
}

# Tighten the input budgets in this session alone. The router takes them from a register whose
# clock arrives up to 16.6 ps earlier at the slow corner than sign-off's, so on the base it read
# up to 12.9 ps more setup slack and 7.8 ps more hold slack than sign-off at the input ends.
set ::env(FLOW_SDC) [tightened_input_constraints $::env(FLOW_SDC) $build_dir/$round.sdc \
  $eco_input_setup $eco_input_hold]
read_constraints 1 signoff
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$start_stage.spef
}
report_stage ${round}_start

# Note the base layout's cells, against which the round counts
set base [eco_cells]
set start $base

eco_freeze_clocks
flow_hook eco

# Leave the paths to output ports to sign-off. The router reads their budgets 43 to 90 ps lower in
# setup and 17 to 53 ps lower in hold than sign-off on the base, so its repair would chase misses
# that sign-off does not see.
set_false_path -to [all_outputs]

# Resize, swap Vt and insert buffers
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options

# Speed up the input paths that setup repair left under the margin. Most of them are chains of
# hold buffers behind the tile inputs, which repair did not swap although their ends have tens
# of ps of hold slack at the fast corner. The swaps follow hold repair, whose padding of narrow
# ends would otherwise size some of them back.
swap_input_buffers $eco_setup_margin $eco_hold_margin
eco_legalise $start $eco_legal_box
eco_report_slack "$round after repair"
unset_path_exceptions -to [all_outputs]

# Check the round against the limits
set round_changes [eco_compare $start [eco_cells]]
set total [eco_compare $base [eco_cells]]
eco_judge $round $round_changes $total [dict size $base]

# Route the changed nets, fill and write the views
eco_unroute [dict get $round_changes touched]
global_route -end_incremental
eco_finish $round $total [dict size $base]
