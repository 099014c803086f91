run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
top_constraints_early_lane,tmc_lane,early,2aeba4b,,,,,,,3435,"SDC check on a trial netlist; sdc fails only for want of [[timing.port]] entries, passes with them"
top_constraints_early_top,tmc_top,early,2aeba4b,,,,,,,14583,"SDC check on a trial netlist with flat lanes; exceptions and constrained pass; sdc fails on the flat lanes' SRAM derate"
trial_spread,tmc_top,grt,2aeba4b,-0.169,-16.463,-0.095,338,,9944,61517,"north 8.64 south 30.24 um; stand-in merge and trial lane abstract; times at 709.22 ps after the tree"
trial_n432_s4752,tmc_top,grt,2aeba4b,-0.210,-25.521,-0.089,12360,,10443,65879,"north 4.32 south 47.52 um; north strip overflows"
trial_n864_s4752,tmc_top,grt,2aeba4b,-0.179,-27.232,-0.123,145,,10051,62569,"north 8.64 south 47.52 um"
trial_n864_s405,tmc_top,grt,2aeba4b,-0.252,-21.620,-0.128,123,,9968,61778,"north 8.64 south 40.5 um; floorplan in the setup"
trial_packed_s405,tmc_top,grt,2aeba4b,-0.241,-108.579,-0.134,5836,,10074,62618,"as trial_n864_s405 with the lane's packed north pins"
trial_stage0_s3024,tmc_top,grt,2aeba4b,-0.127,-81.230,-0.113,54,,9921,60301,"RTL variant with a chain stage under lane 0; south 30.24 um"
trial_fence_s405,tmc_top,grt,2aeba4b,-0.508,-363.486,-0.155,22983,,10634,69423,"west-block fence for merge, queue, ring and registers; rejected"
top_constraints_early_lane_rtl,tmc_lane,early,2aeba4b,,,,,,30532,164601,"SDC check on the lane RTL as it stands with the port entries added; sdc, constrained and exceptions pass"
lane_first_synthesis,tmc_lane,synth,2aeba4b,-0.399,-2163.724,,,,23216,165423,"synthesis estimate on the RTL as it first compiled; 33727 flops; SLVT 9.0%; outline 412.56 x 132.84 um"
lane_first_synthesis,tmc_lane,place,2aeba4b,-0.227,-283.227,,,,27405,186209,"placed with repair; misses in u_stats u_alf u_sao_bo u_sao_eo"
lane_scan_order_before,tmc_lane,cts,2aeba4b,-0.229,,0.001,,,29802,213276,"chains by place alone; 21307 hold buffers; TNS not read at sign-off"
lane_scan_order_after,tmc_lane,cts,9111ba3,-0.260,,0.001,,,27915,190951,"chains by clock net; 9183 hold buffers; another RTL drop"
lane_route_first,tmc_lane,final,9111ba3,-0.164,-136.649,-0.014,0,0,28309,192465,"first full route; hold misses at u_lb0 write data"
lane_route_second,tmc_lane,final,3f4786d,-0.101,-63.442,0.004,0,0,28476,192872,"repair on routed wires; datapath RTL from the working tree"
lane_route_third,tmc_lane,final,7c5c061,-0.074,-11.477,0.007,0,0,27948,188440,"north pins spread; hold margin 6 ps; 6972 hold buffers; datapath RTL from the working tree"
lane_luma_per_cycle,tmc_lane,synth-estimate,,,,,,,17174,92341,"classification datapath at LUMA_PER_CYCLE 4; 85442 cells with clock gating; meets 680 ps by 3 ps in the estimate"
lane_synthesis_lpc4,tmc_lane,synth,9f5b53a,-0.033,,,,,23933,94854,"flow synthesis at LUMA_PER_CYCLE 4 with clock gates; 34211 registers; clock of 735 ps missed by 33 ps in the layout estimate"
