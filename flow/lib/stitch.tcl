# Scan stitching

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/scan.tcl

read_liberties slow
read_stage 3_1_gplace

set first_chain [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
stitch_scan_chains $scan_chains $scan_band BUFx2_ASAP7_75t_R $first_chain

save_stage 3_2_scan
