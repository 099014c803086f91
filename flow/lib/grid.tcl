# Power grid

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl
source $flow_root/flow/$level/floorplan.tcl

read_liberties slow
read_stage 2_3_taps
read_constraints 0

floorplan_grid
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 2_floorplan
save_stage 2_floorplan
