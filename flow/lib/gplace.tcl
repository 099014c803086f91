# Global placement

source $::env(FLOW_ROOT)/flow/lib/load.tcl

read_liberties slow
read_stage 2_floorplan
read_constraints 0

# Place for wire length and routability, so that the scan chains can be stitched by location
global_placement -density $place_density -routability_driven

save_stage 3_1_gplace
