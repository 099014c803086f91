# Fill

source $::env(FLOW_ROOT)/flow/lib/load.tcl

read_liberties slow
read_stage 5_route

filler_placement $fill_cells
global_connect
check_placement

save_stage 6_fill
