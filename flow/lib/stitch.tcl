# Scan stitching

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/scan.tcl

read_liberties slow
read_stage 3_1_gplace

stitch_scan_chains $scan_chains $scan_band BUFx2_ASAP7_75t_R

save_stage 3_2_scan
