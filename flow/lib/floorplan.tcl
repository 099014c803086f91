# Floorplan and macros

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/$level/floorplan.tcl

read_lefs
read_liberties slow
read_netlist $build_dir/1_synth.v
read_constraints 0

floorplan_outline
floorplan_macros

save_stage 2_1_floorplan
