name,figure,value
tmc_lane,bench_ctu_cycles,1024
tmc_lane,bench_luma_per_cycle,4
tmc_lane,cell_area_um2,21610.6
tmc_lane,core_area_um2,43127.6
tmc_lane,die_area_um2,44065.4
tmc_lane,excepted_endpoints,0
tmc_lane,exceptions,1
tmc_lane,hold_slack_ns,0.008081
tmc_lane,lane_ctu_sample_slots,4096
tmc_lane,period_ns,0.73529
tmc_lane,power_mw,108.227
tmc_lane,setup_slack_ns,0.000872
tmc_lane,synth_cells,95404
tmc_lane,timed_endpoints,181439
tmc_lane,wire_length_um,744094
tmc_top,bench_ctu_cycles,1024
tmc_top,bench_luma_per_cycle,4
tmc_top,bench_record_latency_cycles,10
tmc_top,cell_area_um2,14317.9
tmc_top,core_area_um2,296499
tmc_top,die_area_um2,299874
tmc_top,excepted_endpoints,19702
tmc_top,exceptions,10
tmc_top,hold_slack_ns,0.010461
tmc_top,lane_ctu_sample_slots,4096
tmc_top,max_delays_ns,0.7
tmc_top,period_ns,0.73529
tmc_top,power_mw,507.276
tmc_top,setup_slack_ns,0.012509
tmc_top,synth_cells,46839
tmc_top,timed_endpoints,103806
tmc_top,wire_length_um,1.07392e+06
