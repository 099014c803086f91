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
top_place_first_lane8,tmc_top,place,9f5b53a+,-1.087,-215.609,0.005,,,9231,51473,"old lane views 412.56 x 132.84; pin regions sized by port count (PPL-0111 gone); chain 34 ended 1400 um from its port"
top_place_held_lane8,tmc_top,grt,9f5b53a+,-0.250,-714.932,-0.038,547,,13953,101997,"old lane views; stage registers held along the south strip, chains end at the west edge; placed WNS -0.128"
top_place_heights_lane8,tmc_top,grt,9f5b53a+,-0.234,-317.596,0.001,43,,13875,99954,"old lane views; flows at own heights, BUFx16f/12f/6f tree at 912 ps; placed WNS -0.080; M4/M6 worst column 42.6%/33.7%"
top_place_mid_s405_gates,tmc_top,grt,9f5b53a+,-0.194,-342.442,-0.117,4932,,12565,86055,"intermediate lane 277.56 x 158.76; south strip 40.5 um; gates moved to their registers, tree 1575 ps"
top_place_mid_s405_slew,tmc_top,grt,9f5b53a+,-0.136,-181.142,-0.025,6183,,12013,84782,"as above without gate moves and with a 55 ps slew aim, tree 768 ps; M4/M6 worst column 98.4%/86.5%"
top_place_mid_s54,tmc_top,grt,9f5b53a+,-0.229,-288.985,-0.069,2787,,11514,76356,"south strip 54 um, die 1341.36 x 223.56; placed WNS -0.014; M4/M6 worst column 69.0%/53.6%"
lane_outline_lpc4,tmc_lane,floorplan,9f5b53a+,,,,,,19264,94848,"580 rows x 5100 sites, die 277.56 x 158.76 um, balanced for a 6:1 top with 8.64 and 40.5 um strips; 61.7% at the floorplan"
lane_scan_check,tmc_lane,place,9f5b53a+,-0.044,-0.610,0.002,,,19851,103178,"check traces chains through any depth of buffers; clock gate SE on scan_en; make lane-check 17 of 17"
lane_close_reachable,tmc_lane,place,9f5b53a+,-0.048,-0.095,0.002,,,19856,103179,"repair closes every reachable end; only core_rst_n to the treadys left"
lane_flow_lpc4_first,tmc_lane,place,9f5b53a+,-0.036,-0.068,0.002,,,19934,103803,"RTL of 59d6c13; 34383 flops"
lane_flow_lpc4_first,tmc_lane,cts,9f5b53a+,-0.105,-3.795,0.001,,,21458,115336,"tree latency 352 to 379 ps"
lane_flow_lpc4_first,tmc_lane,grt,9f5b53a+,-0.103,-4.865,0.001,0,,21689,117930,"225 gcell edges over the derated capacity, all with free tracks"
lane_flow_lpc4_first,tmc_lane,final,9f5b53a+,-0.058,-1.617,0.005,0,0,21853,120131,"sign-off: slack fails at -0.054 (40 ends, reg_in to u_ctl); clocks fail, SRAM clock pins on a leaf net (slew 164 ps, port skew 58 ps)"
lane_flow_lpc4_second,tmc_lane,place,9f5b53a+,-0.042,-0.042,0.002,,,19950,103906,"scan flops sizable; rows over the record queue thinned"
lane_flow_lpc4_second,tmc_lane,cts,9f5b53a+,-0.112,-7.071,0.001,,,21375,114411,"each SRAM on a clock buffer of its own; tree latency 375 to 404 ps"
lane_flow_lpc4_second,tmc_lane,grt,9f5b53a+,-0.113,-9.050,0.006,0,,21590,117086,"213 gcell edges over the derated capacity, all with free tracks"
lane_flow_lpc4_second,tmc_lane,final,9f5b53a+,-0.084,-4.772,0.008,0,0,21717,118806,"sign-off: only slack fails, -0.072 (88 ends reg_in to u_ctl, 1 in u_stats at -0.002); hold 0.008; clock skew 37 ps, port skew 16 ps; insertion 345/252/200 ps at SS/TT/FF"
top_route_mid,tmc_top,final,9f5b53a+,-0.142,-163.417,0.007,5174,0,12912,93684,"intermediate lane 277.56 x 158.76 at 16:39, top RTL a982aa2; south strip 54 um; clock wires estimated on M5; overflow at global route over adjusted capacity only"
top_route_first,tmc_top,final,9f5b53a+,-0.075,-36.144,0.005,2975,0,13453,95380,"lane views of 18:32, top RTL 54b4907; clock wires estimated on M7, 55 ps slew aim; output queues behind tready fail setup; port register skew up to 52 ps"
lane_timing_141,tmc_lane,final,aaea151+,-0.131,-3.815,0.008,,,21717,118806,"timed at 709.22 ps on 6_final.odb of 18:49:56 (lane_flow_lpc4_second) under the split chain budget; 87 failing ends, 47 at reg_out_data; 390 cells on failing paths (0.33%) of 3564 allowed; -0.088 under the constraints it was routed with"
top_timing_141,tmc_top,final,aaea151+,-0.085,-35.876,-0.010,,,13453,95380,"timed at 709.22 ps on 6_final.odb of 18:55:29; 1598 failing ends, 1292 from sts_tready and mrg_tready; hold -9.7 ps at slow on 4 ends; 8663 cells on failing paths (9.08%) of 2861 allowed, over the ECO limit"
lane_flow_lpc4_third,tmc_lane,final,9f5b53a+,-0.067,-1.162,0.008,0,0,22179,123245,"register chain budget split 50% in and 80% out (aaea151); 47 of 49 chain outputs miss, out_q far from the reg_out pins"
lane_flow_lpc4_fourth,tmc_lane,place,9f5b53a+,-0.053,-0.053,0.002,,,20045,103448,"chain ports side by side in the west stretch"
lane_flow_lpc4_fourth,tmc_lane,cts,9f5b53a+,-0.122,-2.501,0.001,,,21256,112054,"tree latency 377 to 407 ps"
lane_flow_lpc4_fourth,tmc_lane,grt,9f5b53a+,-0.078,-1.024,0.005,0,,21450,114388,"129 gcell edges over the derated capacity, all with free tracks"
lane_flow_lpc4_fourth,tmc_lane,final,9f5b53a+,-0.020,-0.027,0.008,0,0,21611,116554,"sign-off partial passes: setup 0.001, hold 0.008; clock skew 49 ps, port skew 33.6 ps (spec 30); insertion 348/255/204 ps at SS/TT/FF"
top_route_second,tmc_top,final,9f5b53a+,-0.165,-30.843,0.001,568,0,13337,93209,"lane views of 19:30, top RTL dd6450b with output queues read by index; placed WNS +0.006; reorder queue SRAM inputs fail behind hold buffers"
top_closure_flow,tmc_top,final,da67ba7,-0.052,-27.759,0.006,34,0,,87626,"shift hold repair, SRAM clock buffers, port buffers, soft band by the lanes; RTL of 0ccf113; flat shift hold +0.021/+0.008"
top_closure_rtl,tmc_top,place,bd77c55,0.031,0,,,,10750,59331,"registered SRAM inputs, statistics ready and output queues; at the 709.22 ps repair target"
top_closure_rtl,tmc_top,final,bd77c55,0.016,0,0.011,72,0,14318,99812,"flow report; 1.41 GHz count 0 cells; R14 M4 71.9% M6 60.9%; flat func setup -0.003 inside lane 3"
signoff_lane_whole,tmc_lane,signoff,bd77c55,0.001,,0.008,,0,21611,116554,"SIGNOFF PASS in 2,220 s"
signoff_top_whole,tmc_top,signoff,bd77c55,0.013,,0.010,,0,14318,99812,"SIGNOFF FAIL: crossings (mended in e350f2f), slack (lane min_period -0.003), gatesim (lane assertions), ir 5.5%; mutants 25 of 30 open"
lane_margin_rtl,tmc_lane,final,c4242af,-0.005,-0.013,0.006,,0,22009,119847,"flow report at 735.29 ps; sign-off --only slack +0.4 ps on a_luma_category to eo_luma_sum"
lane_run_a,tmc_lane,final,c4242af,-0.019,-0.080,0.008,,0,21922,119076,"repair ratio of area to period 20; worst internal +29.3 ps, reg_out_valid -18.7 ps"
lane_run_b,tmc_lane,final,c4242af,-0.047,-0.960,0.004,,0,21992,119147,"run a and the port-register step; dec_tready -46.8 ps"
lane_run_c,tmc_lane,final,c4242af,-0.005,-0.006,0.007,,0,22395,122147,"run b and high repair effort"
lane_run_d,tmc_lane,final,39d3eb1,0.011,0,-0.0004,,0,22682,125179,"run b and the reset pin between the ready pins; chosen"
lane_run_e,tmc_lane,final,39d3eb1,0.012,0,-0.002,,0,22699,125624,"run a and the reset pin between the ready pins"
top_area_ratio,tmc_top,final,c090003,-0.0015,-0.005,0.002,136,0,14968,105712,"lane of run d; repair ratio 20 at the top too, SLVT 25.2%; sign-off setup -13.9 ps on scan_in to SI"
top_default_ratio,tmc_top,final,c090003,0.027,0,0.0118,105,0,14429,101373,"lane of run d; flat shift setup -180.2 ps on scan_en to lane 3"
top_scan_en_budget,tmc_top,final,644efbc,0.0175,0,0.0033,141,0,14310,101321,"scan_en setup budget for repair; flat func -15.0 ps on mrg_tready, shift +199.7 ps, skew 93.2 ps"
signoff_lane_clean,tmc_lane,signoff,4beae29,0.0246,,0.0045,,0,22682,125179,"make signoff from a clean checkout: SIGNOFF PASS in about 2,030 s; port registers 21.6 ps; IR 0.59%"
signoff_top_clean,tmc_top,signoff,4beae29,0.0058,,-0.0024,,0,14310,101321,"run alone after the make signoff's top run was killed for memory: SIGNOFF FAIL on one hold endpoint, 28 checks pass, 4,633 s; IR 1.74%; mutants 27 and 18"
eco_141_lane_round1,tmc_lane,eco,c3dbb4e,0.0114,,0.0077,,0,22682,125183,"1.41 GHz round 1 on the signed-off base: slack, electrical and frozen pass at 0.70922 ns; 5 cells touched of 3,755, no move, clock tree unchanged; base read +8.5 / +4.5 ps"
top_hold_signoff_clock,tmc_top,final,674c2e6,0.0063,,0.0103,,,14362,101944,"timing group of the sign-off on a side build with the hold pass at the sign-off clock: 623 hold buffers; hold at FF +10.3 ps (was -2.4 ps on core_rst_n)"
flat_level_reference,tmc_top,final,9b24055,0.0125,0,0.0047,,,,,"flat timing on the clean layouts of commit 4beae29 with the port reference from the top's own 19,298 registers: func setup +12.5 ps at SS (was -15.0 ps), shift +199.7 ps, hold +4.7 ps"
top_columns_base,tmc_top,grt,4beae29,-0.0913,-30.506,0.0027,93,,14035,97770,"route usage west of lane 1: fullest M4 83.9% and M6 73.6% of adjusted tracks, 70 overflowing edges in the strip"
top_columns_attempt1,tmc_top,grt,50bd3cd,-0.0668,-14.358,0.0008,47,,13329,87007,"merge output queue held in a square over its ports: M4 69.3%, M6 59.1%, 25 edges"
top_columns_attempt2,tmc_top,grt,50bd3cd,-0.0818,-29.648,-0.0070,69,,14028,95334,"attempt 1 with record chain and statistics heights swapped: M4 80.7%, M6 67.6%, 42 edges"
top_columns_attempt3,tmc_top,grt,50bd3cd,-0.0513,-1.793,0.0030,36,,13078,85739,"merge output queue registers over their own ports in port order: M4 64.9%, M6 54.2%, 16 edges; detailed route clean"
top_columns_attempt3_signoff,tmc_top,final,978baa5,-0.0032,,0.0100,,,13938,96737,"attempt 3 on the hold-pass flow, timing group of the sign-off: func setup -3.2 ps at SS on tile3_dec_tdata to lane 3's skid (40 endpoints), hold +10.0 ps; columns: 16 edges over; not taken"
signoff_lane_clean5,tmc_lane,signoff,681b16d,0.0246,,0.0045,,0,22682,125179,"make signoff from a clean checkout: SIGNOFF PASS in 2,875 s; port registers 26.3 ps; IR 0.59%"
signoff_top_clean5,tmc_top,signoff,681b16d,0.0063,,0.0103,70,0,14362,101944,"make signoff from a clean checkout: SIGNOFF PASS in 5,274 s; IR 1.74%; mutants 27 and 18; flat func +1.7/+4.7 ps; route columns fail (70 strip edges, listed); whole target 9,178 s"
eco_141_top_base,tmc_top,final,8828dbe,-0.0077,-0.6775,0.0103,,,14362,101944,"top base (clean build of 681b16d) with the lanes' 1.41 GHz views, sign-off slack at 0.70922 ns: 209 ends, 201 of them tile inputs behind hold-buffer chains"
eco_141_top_round1,tmc_top,eco,ba7aae7,-0.0007,-0.0007,0.0030,,0,14384,102289,"1.41 GHz round 1: frozen and electrical pass, slack fails on one end (mrg_tready to u_merge.u_out.out_data[512]); 974 cells touched of 3,058, farthest move 2.43 um, clock tree unchanged"
eco_141_top_round2,tmc_top,eco,c8a14a9,0.0005,,0.0022,,0,14386,102323,"1.41 GHz round 2 (keep marks off the port buffers, rebuffer26 to BUFx12f): slack, electrical and frozen pass; 1,100 cells touched of 3,058, farthest move 2.92 um, clock tree unchanged, flat func +5.7 ps"
release_tmc_lane,tmc_lane,signoff,654fbce,0.0246,,0.0045,,0,22682,125179,"signoff run --release, 2,085 s: SIGNOFF PASS, 29 checks; record 17 of 17 figures within 2%"
top_release_attempt1,tmc_top,signoff,69793ff,,,,,,,,"signoff run --release stopped by the kernel's out-of-memory killer at about 19:25 UTC, after 12 checks had passed (lock to rtl), during the mutants proofs, while a record run shared the machine; no verdict"
record_tmc_lane_141,tmc_lane,signoff,e4d66f0,0.0114,,0.0077,,,22682,125183,"signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals --record: 10 passed, 16 figures written"
release_tmc_lane_141,tmc_lane,signoff,e4d66f0,0.0114,,0.0077,,0,22682,125183,"signoff run --release of the 1.41 GHz lane (round 1), 2,004 s: SIGNOFF PASS, 30 checks; IR 0.62%, 113.0 mW, 5 cells touched"
top_release_attempt2,tmc_top,signoff,2645c2d,,,,,,,,"signoff run --release alone with 40 GB of swap: 18 checks passed (lock to power, slack and gatesim among them); stopped by hand at 21:55 UTC after 35 min, its two mutant proofs at 27 and 29 GB deep in swap, to give the machine to the 1.41 GHz top's release run; no verdict"
record_tmc_top_141,tmc_top,signoff,e4d66f0,0.0005,,0.0022,,,14386,102323,"signoff run -j 4 --only bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals --record: 10 passed, 18 figures; power then recorded again with --only power after the lane's 1.41 GHz whole run (529.87 mW)"
top141_release_attempt1,tmc_top,signoff,99fad9b,,,,,,,,"signoff run --release of the 1.41 GHz top, alone: stopped by the out-of-memory killer at 21:20 UTC during the mutant proofs (16 GB of swap then); no verdict; swap raised to 40 GB"
release_tmc_top_141,tmc_top,signoff,2645c2d,0.0005,,0.0022,,0,14386,102323,"signoff run --release of the 1.41 GHz top (round 2), 4,161 s: SIGNOFF PASS, 31 checks; IR 1.78%, 529.9 mW, DRC and LVS clean, 1,116 cells touched by the frozen count; mutant survivors not tried for equivalence (proofs timed out at 45 min)"
release_tmc_top,tmc_top,signoff,a7993ed,0.0063,,0.0103,,0,14362,101944,"signoff run --release of the 1.36 GHz top, third attempt, alone with 60 GB of swap, 3,777 s: SIGNOFF PASS, 30 checks; IR 1.74%, 517.1 mW, DRC and LVS clean, mutants 27 and 18"
ir_split_release,tmc_top,signoff,a7993ed,,,,,,,,"make ir-split and make ir-split-141 on the four release runs' reports: 1.36 GHz 2.33% VDD and 2.27% VSS, 1.41 GHz 2.40% VDD and 2.34% VSS, against 3%"
landing_test_release,both,ci,87a7e4c,,,,,,,,".ci/run with an empty HOME in a fresh clone and an empty build, alone: every step passed or is the listed top_columns miss, top mutants 27 and 18; exit 0 in 2,506 s"
eco_spares_1_trial,tmc_top,eco_spares_1,86415a2,0.000858,,0.002202,0,0,14443,102881,"spare round on eco_141_2: 62 islands, 558 cells, router clean, round slack unchanged (4.8 and 9.0 ps); signoff --only structure,placement,slack,electrical,constrained pass, frozen fails on the 62 spare flops until except = [""spare*""]"
eco_boundary_1_unnamed,tmc_top,eco_boundary_1,087f4b7,-0.0006,,,,0,14398,102438,"functional round without the ring term, new registers named without escaped brackets; signoff --only slack: setup -0.6 ps on tile0_dec_tdata[24], the new registers' pins unannotated"
eco_boundary_1_named,tmc_top,eco_boundary_1,2ccdc23,0.0005,,0.0018,,0,14398,102438,"functional round with the registers named as the database names them; signoff --only frozen,parasitics,slack pass; 115 cells added"
bench_boundary,tmc_top,bench,6321e42,,,,,,,,"patched bench on the patched RTL with 0x0104 listed in the ring half's decode: 12 of 12 runs pass, 25.0 s of simulation, record latency 10"
mutants_boundary,tmc_top,bench,6321e42,,,,,,,,"signoff --only coverage,mutants on the patched RTL and bench: lines 98.4%, branches 97.1%, mutants 27 of 30 and 18 of 20 (the five survivors of release 1.0)"
release_boundary_attempt1,tmc_top,signoff,bbf6b4c,-0.0002,,,0,,,103003,"signoff run --release of tmc_top_141_boundary, both rounds: stopped after the slack check failed by 0.2 ps on tile0_dec_tdata[24]; no verdict"
eco_boundary_swaps,tmc_top,eco_spares_1,6a1c586,0.0062,,0.0018,,0,14455,103003,"functional round swaps 379 input buffers to SLVT; signoff --only frozen,slack: pass, 680 cells added, 379 resized, none moved or removed"
release_boundary_attempt2,tmc_top,signoff,6a1c586,0.0062,,0.0018,,,,103003,"signoff run --release of tmc_top_141_boundary: stopped after the grid check failed, 725,476 fill supply pins on no net (supply nets marked to be kept in the functional round); no verdict"
release_boundary_attempt3,tmc_top,signoff,47f840d,0.0062,,0.0018,,0,14455,103003,"signoff run --release of tmc_top_141_boundary, alone, 4,004 s: SIGNOFF FAIL on levels (the lane GDS written again with new time stamps, no lane run judged it) and record (no recorded figures); the other 29 checks passed"
record_tmc_top_141_boundary,tmc_top,signoff,17f4485,0.0062,,0.0018,,0,14455,103003,"signoff run --record of tmc_top_141_boundary, alone, 4,389 s: SIGNOFF PASS, 30 checks; IR 1.78%, 530.0 mW, DRC and LVS clean, mutants 27 and 18, 680 cells added and 379 resized against eco_141_2"
own_checks_boundary,tmc_top,signoff,17f4485,0.0010,,0.0078,,,,,"own checks of the boundary revision: frozen start, SLVT 23.05%, skew 38.3 and 93.2 ps, flat timing func +1.0 / +7.8 ps, scan shift, four-state reset, spares, IR of both levels 2.40% and 2.34%; route usage west of lane 1 M6 73.7% against 73.6% (listed miss)"
release_tmc_top_141_boundary,tmc_top,signoff,be32d4c,0.0062,,0.0018,,0,14455,103003,"signoff run --release of tmc_top_141_boundary, alone, 4,023 s: SIGNOFF PASS, 31 checks; levels found the lane 1.41 GHz release run, record equal to the recorded row; 680 cells added, 379 resized, none moved or removed"
corrected_lane_flow,tmc_lane,6_final,6a1bd9c,0.0060,0,0.0066,,0,21998,119562,"lane laid out from the corrected RTL (flow report, repair at 1.41 GHz): synthesis 19,337 um2 with scan flops, 61.8% of the frozen core; the first form of the picture-number check gave 62.2% and stopped the floorplan"
corrected_top_first,tmc_top,signoff,6a1bd9c,-0.0009,-0.0022,,,,14674,103618,"top laid out from the corrected RTL, signoff --only slack at 1.36 GHz: 5 tile inputs into the skid registers miss setup; its 1.41 GHz round 1 touched 4,392 cells (4.24%) and stopped"
corrected_top_base,tmc_top,signoff,925dfdf,0.0195,,0.0093,,,14168,99074,"top with the repair stages reading input budgets 13 ps later, signoff --only slack at 1.36 GHz: setup +19.5 ps, hold +9.3 ps"
corrected_top_eco_141,tmc_top,eco_141_2,925dfdf,-0.0010,-0.001,0.0116,,0,14189,99337,"1.41 GHz rounds on the corrected top: 405 then 471 of 99,074 cells touched (0.48%), no move; router reading with inputs 8 ps later"
corrected_boundary_rounds,tmc_top,eco_spares_1,ef463a4,-0.0010,-0.001,0.0130,,,14258,100020,"boundary rounds on the corrected 1.41 GHz top: 125 cells added and 48 input buffers swapped to SLVT, then 62 spare islands (558 cells); own checks pass but route usage west of lane 1 (M4 80.3% against 80.2%)"
record_tmc_lane_corrected,tmc_lane,signoff,d473063,0.0223,,0.0068,,0,21998,119562,"signoff run --record of tmc_lane on the corrected RTL: SIGNOFF PASS, 28 checks, 3,601 s; IR 0.57%, 109.4 mW, mutants 26 and 20, port registers 34.9 ps"
record_tmc_lane_141_corrected,tmc_lane,signoff,ef463a4,0.0113,,0.0068,,0,21998,119567,"signoff run --record of tmc_lane_141 on the corrected RTL: SIGNOFF PASS, 29 checks, 2,963 s; round of 6 cells; IR 0.57%, 112.0 mW"
record_tmc_top_corrected,tmc_top,signoff,b973898,0.0195,,0.0093,,0,14168,99074,"signoff run --record of tmc_top on the corrected RTL: SIGNOFF PASS, 29 checks, 6,925 s; IR 1.72%, 512.3 mW, mutants 27 and 18, coverage 98.9% and 97.5%, port registers 35.9 ps, record latency 11"
slack_tmc_top_141_corrected,tmc_top,signoff,7619786,0.0011,,0.0126,,,14189,99337,"signoff run --only slack of tmc_top_141 on the corrected top's two rounds: setup +1.1 ps, hold +12.6 ps; whole sign-off not run"
slack_tmc_top_141_boundary_corrected,tmc_top,signoff,7619786,0.0011,,0.0126,,,14258,100020,"signoff run --only slack,frozen,goals of tmc_top_141_boundary: slack and frozen pass, 731 cells touched against eco_141_2 (683 added, 48 resized); whole sign-off not run"
record_tmc_top_141_port_skew,tmc_top,signoff,1cfc9e4,0.0011,,0.0126,,0,14189,99337,"signoff run --record of tmc_top_141 on the top of the corrected RTL: SIGNOFF FAIL on clocks, port registers 35.9 ps from the mean against 35.5 ps (16 of 2,888 over, tile inputs of lane 1 and lane 2 behind a regular-Vt wire repair buffer); 5,075 s"
top_port_leaves,tmc_top,6_final,98bba6b,0.0153,,0.0129,,0,14115,97277,"flow with the wire repair buffers on clock nets swapped to BUFx16f and late port-register leaves hung higher: three leaves moved, one buffer removed; rounds touch 244 cells (0.25%)"
slack_tmc_top_port_leaves,tmc_top,signoff,98bba6b,0.0259,,0.0122,,,14115,97277,"signoff run --only clocks,slack of tmc_top on the new top: slack passes; stopped in its clocks check"
record_tmc_top_141_port_leaves,tmc_top,signoff,98bba6b,0.0080,,0.0127,,0,14127,97435,"signoff run --record of tmc_top_141 on the new top: SIGNOFF PASS, 30 checks, 5,621 s; port registers 19.1 ps, IR 1.77%, 524.5 mW, mutants 27 and 18, coverage 98.9% and 97.5%, 244 cells touched"
record_tmc_top_141_boundary_port_leaves,tmc_top,signoff,1177e64,0.0111,,0.0127,,0,14196,98118,"signoff run --record of tmc_top_141_boundary on the new top: SIGNOFF PASS, 30 checks, 5,746 s; 683 added, 61 resized, 744 touched; port registers 19.1 ps, IR 1.77%, 524.6 mW, mutants 27 and 18, coverage 98.9% and 97.5%"
bench_tmc_lane_141_full,tmc_lane,signoff,6737e08,,,,,,,,"signoff run --only lock,design,bench,gatesim of tmc_lane_141 with the regenerated design description: bench 15 of 15, gate-level runs 24 of 24"
record_tmc_top_port_leaves,tmc_top,signoff,350f504,0.0259,,0.0122,,0,14115,97277,"signoff run --record of tmc_top on the top of commit 98bba6b: SIGNOFF PASS, 29 checks, 4,117 s; port registers 19.2 ps, IR 1.73% and 1.68% (sum with the lane 2.29%), 512.0 mW, mutants 27 and 18, coverage 98.9% and 97.5%"
views_check_136_port_leaves,tmc_top,views,392834f,,,,,,,,"make views-check-1.36-tmc_top and -tmc_lane against the record runs of the present layouts: top within 3.1 ps of sign-off with its extraction and 4.6 ps with the view's SPEF, lane 1.1 ps and 1.7 ps; all pass"
release_tmc_top_12,tmc_top,signoff,671eee6,0.0259,,0.0122,,0,14115,97277,"signoff run --release of tmc_top on the top of commit 98bba6b: SIGNOFF PASS, 30 checks, 3,581 s; record check equal to the run of commit 350f504"
release_tmc_lane_12,tmc_lane,signoff,c071e0f,0.0223,,0.0068,,0,21998,,"signoff run --release of tmc_lane with the three new bench tests: SIGNOFF PASS, 29 checks, 2,544 s; mutants 29 of 30 and 20 of 20"
release_tmc_top_141_12,tmc_top,signoff,c071e0f,0.0080,,0.0127,,0,14127,97435,"signoff run --release of tmc_top_141: SIGNOFF PASS, 31 checks, 3,879 s; record check equal to the run of commit 98bba6b"
release_tmc_lane_141_12,tmc_lane,signoff,c071e0f,0.0113,,0.0068,,0,21998,,"signoff run --release of tmc_lane_141 with the full bench (gating, start_ahead and the three new tests): SIGNOFF PASS, 30 checks, 2,223 s; mutants 29 of 30 and 20 of 20"
release_tmc_top_141_boundary_12,tmc_top,signoff,3ca8c24,0.0111,,0.0127,,0,14196,98118,"signoff run --release of tmc_top_141_boundary: SIGNOFF PASS, 31 checks, 5,008 s; record check equal to the run of commit 1177e64; the last of the five release runs of release 1.2"
