name,figure,value
lane_partition,bench_bist_ns,74371
lane_partition,bench_conflict_free_hits_per_kcycle,11596
lane_partition,bench_dense_back_to_back_landing_cycles,52
lane_partition,bench_full_rate_words_per_kcycle,1000
lane_partition,bench_hits_per_kcycle,15917
lane_partition,bench_landing_conflict_free_cycles,16
lane_partition,bench_landing_dense_cycles,17
lane_partition,bench_landing_workload_cycles,15
lane_partition,bench_peak_from_ns,25312
lane_partition,bench_peak_to_ns,36529
lane_partition,bench_pitch2_hits_per_kcycle,8000
lane_partition,bench_pitch4_hits_per_kcycle,4000
lane_partition,bench_random_hits_per_kcycle,11400
lane_partition,cell_area_um2,298810
lane_partition,core_area_um2,1.1839e+06
lane_partition,die_area_um2,1.21028e+06
lane_partition,excepted_endpoints,574
lane_partition,exceptions,7
lane_partition,hold_slack_ns,0.096751
lane_partition,max_delays_ns,20
lane_partition,period_ns,8.51
lane_partition,power_mw,50.4952
lane_partition,setup_slack_ns,0.297723
lane_partition,synth_cells,15521
lane_partition,timed_endpoints,12160
lane_partition,wire_length_um,1.58956e+06
meltwater,bench_bist_ns,74371
meltwater,bench_conflict_free_hits_per_kcycle,11596
meltwater,bench_dense_back_to_back_landing_cycles,52
meltwater,bench_full_rate_words_per_kcycle,1000
meltwater,bench_hits_per_kcycle,15917
meltwater,bench_landing_conflict_free_cycles,16
meltwater,bench_landing_dense_cycles,17
meltwater,bench_landing_workload_cycles,15
meltwater,bench_peak_from_ns,25312
meltwater,bench_peak_to_ns,36529
meltwater,bench_pitch2_hits_per_kcycle,8000
meltwater,bench_pitch4_hits_per_kcycle,4000
meltwater,bench_random_hits_per_kcycle,11400
meltwater,cell_area_um2,95580.8
meltwater,core_area_um2,5.73278e+06
meltwater,die_area_um2,5.77067e+06
meltwater,excepted_endpoints,1140
meltwater,exceptions,16
meltwater,hold_slack_ns,0.089327
meltwater,max_delays_ns,40.01
meltwater,period_ns,8.51
meltwater,power_mw,207.98
meltwater,setup_slack_ns,1.56238
meltwater,synth_cells,3486
meltwater,timed_endpoints,5674
meltwater,wire_length_um,1.14267e+06
