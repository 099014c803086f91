name,figure,value
tmc_lane,bench_ctu_cycles,1024
tmc_lane,bench_luma_per_cycle,4
tmc_lane,cell_area_um2,21997.7
tmc_lane,core_area_um2,43127.6
tmc_lane,die_area_um2,44065.4
tmc_lane,excepted_endpoints,0
tmc_lane,exceptions,1
tmc_lane,hold_slack_ns,0.006798
tmc_lane,lane_ctu_sample_slots,4096
tmc_lane,period_ns,0.73529
tmc_lane,power_mw,109.389
tmc_lane,setup_slack_ns,0.022257
tmc_lane,synth_cells,94587
tmc_lane,timed_endpoints,181497
tmc_lane,wire_length_um,763030
tmc_lane_141,bench_ctu_cycles,1024
tmc_lane_141,bench_luma_per_cycle,4
tmc_lane_141,cell_area_um2,21998.1
tmc_lane_141,cells_touched,6
tmc_lane_141,core_area_um2,43127.6
tmc_lane_141,die_area_um2,44065.4
tmc_lane_141,excepted_endpoints,0
tmc_lane_141,exceptions,1
tmc_lane_141,hold_slack_ns,0.006787
tmc_lane_141,lane_ctu_sample_slots,4096
tmc_lane_141,period_ns,0.70922
tmc_lane_141,power_mw,112.039
tmc_lane_141,setup_slack_ns,0.011308
tmc_lane_141,synth_cells,94587
tmc_lane_141,timed_endpoints,181497
tmc_lane_141,wire_length_um,763037
tmc_top,bench_ctu_cycles,1024
tmc_top,bench_luma_per_cycle,4
tmc_top,bench_record_latency_cycles,11
tmc_top,cell_area_um2,14115.1
tmc_top,core_area_um2,296499
tmc_top,die_area_um2,299874
tmc_top,excepted_endpoints,19703
tmc_top,exceptions,10
tmc_top,hold_slack_ns,0.012229
tmc_top,lane_ctu_sample_slots,4096
tmc_top,max_delays_ns,0.7
tmc_top,period_ns,0.73529
tmc_top,power_mw,512.045
tmc_top,setup_slack_ns,0.025898
tmc_top,synth_cells,46865
tmc_top,timed_endpoints,103811
tmc_top,wire_length_um,1.10305e+06
tmc_top_141,bench_ctu_cycles,1024
tmc_top_141,bench_luma_per_cycle,4
tmc_top_141,bench_record_latency_cycles,11
tmc_top_141,cell_area_um2,14126.5
tmc_top_141,cells_touched,244
tmc_top_141,core_area_um2,296499
tmc_top_141,die_area_um2,299874
tmc_top_141,excepted_endpoints,19703
tmc_top_141,exceptions,10
tmc_top_141,hold_slack_ns,0.012723
tmc_top_141,lane_ctu_sample_slots,4096
tmc_top_141,max_delays_ns,0.7
tmc_top_141,period_ns,0.70922
tmc_top_141,power_mw,524.547
tmc_top_141,setup_slack_ns,0.007987
tmc_top_141,synth_cells,46865
tmc_top_141,timed_endpoints,103811
tmc_top_141,wire_length_um,1.10336e+06
tmc_top_141_boundary,bench_ctu_cycles,1024
tmc_top_141_boundary,bench_luma_per_cycle,4
tmc_top_141_boundary,bench_record_latency_cycles,11
tmc_top_141_boundary,cell_area_um2,14195.7
tmc_top_141_boundary,cells_touched,744
tmc_top_141_boundary,core_area_um2,296499
tmc_top_141_boundary,die_area_um2,299874
tmc_top_141_boundary,excepted_endpoints,19709
tmc_top_141_boundary,exceptions,10
tmc_top_141_boundary,hold_slack_ns,0.012723
tmc_top_141_boundary,lane_ctu_sample_slots,4096
tmc_top_141_boundary,max_delays_ns,0.7
tmc_top_141_boundary,period_ns,0.70922
tmc_top_141_boundary,power_mw,524.63
tmc_top_141_boundary,setup_slack_ns,0.011135
tmc_top_141_boundary,synth_cells,47349
tmc_top_141_boundary,timed_endpoints,103841
tmc_top_141_boundary,wire_length_um,1.10442e+06
