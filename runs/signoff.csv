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
