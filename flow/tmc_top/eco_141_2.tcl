# Collector top clock raise, round 2

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl
source $flow_root/flow/lib/views.tcl
source $flow_root/flow/lib/eco.tcl
source $flow_root/flow/lib/port_budgets.tcl
source $flow_root/flow/$level/eco_141.tcl

set round eco_141_2
set start_stage eco_141_1

# Read round 1's layout as round 1 read the base: the lanes' 1.41 GHz views, its parasitics, and
# the input budgets tightened in this session alone
read_liberties {slow fast}
read_stage $start_stage
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$start_stage.spef
}
set ::env(FLOW_SDC) [tightened_input_constraints $::env(FLOW_SDC) $build_dir/$round.sdc \
  $eco_input_setup $eco_input_hold]
read_constraints 1 signoff
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$start_stage.spef
}
report_stage ${round}_start

# Count against the signed-off base layout; round 1's changes must read back as that round wrote
# them
set base [eco_cells_from_def $build_dir/6_final.def]
set start [eco_cells]
set before [eco_compare $base $start]
puts [format "flow: %s starts with %d of %d base cells touched, farthest move %.2f um" $round \
  [llength [dict get $before touched]] [dict size $base] [dict get $before farthest]]

# Round 1 left setup misses on the input paths behind the port buffers that the base flow keeps
# from removal (keep_port_buffers), such as rebuffer26, a BUFx6f that drives 12 loads on the path
# from mrg_tready to u_merge.u_out.out_data[512]. Those marks also barred resizing. Buffer removal
# stays off in every round, so the buffers stay; only their size and Vt may change now.
eco_clear_marks
eco_freeze_clocks
flow_hook eco

# Paths to output ports stay with sign-off, as in round 1
set_false_path -to [all_outputs]

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
swap_input_buffers $eco_setup_margin $eco_hold_margin
eco_legalise $start $eco_legal_box
eco_report_slack "$round after repair"
unset_path_exceptions -to [all_outputs]

set round_changes [eco_compare $start [eco_cells]]
set total [eco_compare $base [eco_cells]]
eco_judge $round $round_changes $total [dict size $base]

eco_unroute [dict get $round_changes touched]
global_route -end_incremental
eco_finish $round $total [dict size $base]
