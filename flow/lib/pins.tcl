# Pins

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/$level/floorplan.tcl

read_liberties slow
read_stage 2_1_floorplan
read_constraints 0

floorplan_pins

save_stage 2_2_pins
