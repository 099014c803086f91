# Clock tree with repair

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl

read_liberties {slow fast}
read_stage 3_place
read_constraints 0
estimate_parasitics -placement

set cts_tool_options {}
flow_hook cts
source $flow_root/flow/$level/clock.tcl
detailed_placement

# Read the constraints again, so that port budgets count from the mean register arrival
read_constraints 1
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew -digits 1 > $report_dir/4_cts.skew.rpt
report_stage 4_cts [clock_figures]
save_stage 4_cts
