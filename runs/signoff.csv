name,figure,value
lane_partition,bench_bist_ns,74371
lane_partition,bench_conflict_free_hits_per_kcycle,11596
lane_partition,bench_dense_back_to_back_landing_cycles,52
lane_partition,bench_full_rate_words_per_kcycle,1000
lane_partition,bench_hits_per_kcycle,15917
lane_partition,bench_landing_conflict_free_cycles,16
lane_partition,bench_landing_dense_cycles,17
lane_partition,bench_landing_every_hit_conflicted_worst_cycles,17
lane_partition,bench_landing_every_hit_worst_cycles,16
lane_partition,bench_landing_workload_cycles,15
lane_partition,bench_peak_from_ns,25312
lane_partition,bench_peak_to_ns,36529
lane_partition,bench_pitch2_hits_per_kcycle,8000
lane_partition,bench_pitch4_hits_per_kcycle,4000
lane_partition,bench_random_hits_per_kcycle,11400
lane_partition,cell_area_um2,293120
lane_partition,core_area_um2,1.17029e+06
lane_partition,die_area_um2,1.19652e+06
lane_partition,excepted_endpoints,574
lane_partition,exceptions,7
lane_partition,hold_slack_ns,0.111089
lane_partition,max_delays_ns,20
lane_partition,period_ns,8.51
lane_partition,power_mw,50.3187
lane_partition,setup_slack_ns,0.216595
lane_partition,synth_cells,15521
lane_partition,timed_endpoints,12160
lane_partition,wire_length_um,1.4207e+06
lane_partition_125mhz,bench_bist_ns,69917
lane_partition_125mhz,bench_conflict_free_hits_per_kcycle,11596
lane_partition_125mhz,bench_dense_back_to_back_landing_cycles,52
lane_partition_125mhz,bench_full_rate_words_per_kcycle,1000
lane_partition_125mhz,bench_hits_per_kcycle,15917
lane_partition_125mhz,bench_landing_conflict_free_cycles,16
lane_partition_125mhz,bench_landing_dense_cycles,16
lane_partition_125mhz,bench_landing_every_hit_conflicted_worst_cycles,17
lane_partition_125mhz,bench_landing_every_hit_worst_cycles,16
lane_partition_125mhz,bench_landing_workload_cycles,16
lane_partition_125mhz,bench_peak_from_ns,24628
lane_partition_125mhz,bench_peak_to_ns,35172
lane_partition_125mhz,bench_pitch2_hits_per_kcycle,8000
lane_partition_125mhz,bench_pitch4_hits_per_kcycle,4000
lane_partition_125mhz,bench_random_hits_per_kcycle,11400
lane_partition_125mhz,cell_area_um2,305442
lane_partition_125mhz,core_area_um2,1.17029e+06
lane_partition_125mhz,die_area_um2,1.19652e+06
lane_partition_125mhz,excepted_endpoints,574
lane_partition_125mhz,exceptions,7
lane_partition_125mhz,hold_slack_ns,0.120064
lane_partition_125mhz,max_delays_ns,20
lane_partition_125mhz,period_ns,8
lane_partition_125mhz,power_mw,54.736
lane_partition_125mhz,setup_slack_ns,0.314961
lane_partition_125mhz,synth_cells,15595
lane_partition_125mhz,timed_endpoints,12277
lane_partition_125mhz,wire_length_um,1.48703e+06
lane_partition_library_update,bench_bist_ns,74371
lane_partition_library_update,bench_conflict_free_hits_per_kcycle,11596
lane_partition_library_update,bench_dense_back_to_back_landing_cycles,52
lane_partition_library_update,bench_full_rate_words_per_kcycle,1000
lane_partition_library_update,bench_hits_per_kcycle,15917
lane_partition_library_update,bench_landing_conflict_free_cycles,16
lane_partition_library_update,bench_landing_dense_cycles,17
lane_partition_library_update,bench_landing_every_hit_conflicted_worst_cycles,17
lane_partition_library_update,bench_landing_every_hit_worst_cycles,16
lane_partition_library_update,bench_landing_workload_cycles,15
lane_partition_library_update,bench_peak_from_ns,25312
lane_partition_library_update,bench_peak_to_ns,36529
lane_partition_library_update,bench_pitch2_hits_per_kcycle,8000
lane_partition_library_update,bench_pitch4_hits_per_kcycle,4000
lane_partition_library_update,bench_random_hits_per_kcycle,11400
lane_partition_library_update,bench_readout_cycles,4100
lane_partition_library_update,bench_readout_start_latency_cycles,4
lane_partition_library_update,cell_area_um2,294626
lane_partition_library_update,core_area_um2,1.17029e+06
lane_partition_library_update,die_area_um2,1.19652e+06
lane_partition_library_update,excepted_endpoints,574
lane_partition_library_update,exceptions,7
lane_partition_library_update,hold_slack_ns,0.109574
lane_partition_library_update,max_delays_ns,20
lane_partition_library_update,period_ns,8.51
lane_partition_library_update,power_mw,50.4834
lane_partition_library_update,setup_slack_ns,0.35229
lane_partition_library_update,synth_cells,15521
lane_partition_library_update,timed_endpoints,12160
lane_partition_library_update,wire_length_um,1.42348e+06
meltwater,bench_bist_ns,74371
meltwater,bench_conflict_free_hits_per_kcycle,11596
meltwater,bench_dense_back_to_back_landing_cycles,52
meltwater,bench_full_rate_words_per_kcycle,1000
meltwater,bench_hits_per_kcycle,15917
meltwater,bench_landing_conflict_free_cycles,16
meltwater,bench_landing_dense_cycles,17
meltwater,bench_landing_every_hit_conflicted_worst_cycles,17
meltwater,bench_landing_every_hit_worst_cycles,16
meltwater,bench_landing_workload_cycles,15
meltwater,bench_peak_from_ns,25312
meltwater,bench_peak_to_ns,36529
meltwater,bench_pitch2_hits_per_kcycle,8000
meltwater,bench_pitch4_hits_per_kcycle,4000
meltwater,bench_random_hits_per_kcycle,11400
meltwater,cell_area_um2,132484
meltwater,core_area_um2,659269
meltwater,die_area_um2,5.77067e+06
meltwater,excepted_endpoints,3526
meltwater,exceptions,20
meltwater,hold_slack_ns,0.10543
meltwater,max_delays_ns,55.16
meltwater,period_ns,8.51
meltwater,power_mw,208.063
meltwater,setup_slack_ns,0.297314
meltwater,synth_cells,5259
meltwater,timed_endpoints,7268
meltwater,wire_length_um,1.22705e+06
meltwater_125mhz,bench_bist_ns,69917
meltwater_125mhz,bench_conflict_free_hits_per_kcycle,11596
meltwater_125mhz,bench_dense_back_to_back_landing_cycles,52
meltwater_125mhz,bench_full_rate_words_per_kcycle,1000
meltwater_125mhz,bench_hits_per_kcycle,15917
meltwater_125mhz,bench_landing_conflict_free_cycles,16
meltwater_125mhz,bench_landing_dense_cycles,16
meltwater_125mhz,bench_landing_every_hit_conflicted_worst_cycles,17
meltwater_125mhz,bench_landing_every_hit_worst_cycles,16
meltwater_125mhz,bench_landing_workload_cycles,16
meltwater_125mhz,bench_peak_from_ns,24628
meltwater_125mhz,bench_peak_to_ns,35172
meltwater_125mhz,bench_pitch2_hits_per_kcycle,8000
meltwater_125mhz,bench_pitch4_hits_per_kcycle,4000
meltwater_125mhz,bench_random_hits_per_kcycle,11400
meltwater_125mhz,cell_area_um2,135634
meltwater_125mhz,core_area_um2,659269
meltwater_125mhz,die_area_um2,5.77067e+06
meltwater_125mhz,excepted_endpoints,3522
meltwater_125mhz,exceptions,20
meltwater_125mhz,hold_slack_ns,0.097627
meltwater_125mhz,max_delays_ns,46.65
meltwater_125mhz,period_ns,8
meltwater_125mhz,power_mw,226.392
meltwater_125mhz,setup_slack_ns,0.13215
meltwater_125mhz,synth_cells,5262
meltwater_125mhz,timed_endpoints,7266
meltwater_125mhz,wire_length_um,1.20458e+06
meltwater_library_update,bench_bist_ns,74371
meltwater_library_update,bench_conflict_free_hits_per_kcycle,11596
meltwater_library_update,bench_dense_back_to_back_landing_cycles,52
meltwater_library_update,bench_full_rate_words_per_kcycle,1000
meltwater_library_update,bench_hits_per_kcycle,15917
meltwater_library_update,bench_landing_conflict_free_cycles,16
meltwater_library_update,bench_landing_dense_cycles,17
meltwater_library_update,bench_landing_every_hit_conflicted_worst_cycles,17
meltwater_library_update,bench_landing_every_hit_worst_cycles,16
meltwater_library_update,bench_landing_workload_cycles,15
meltwater_library_update,bench_peak_from_ns,25312
meltwater_library_update,bench_peak_to_ns,36529
meltwater_library_update,bench_pitch2_hits_per_kcycle,8000
meltwater_library_update,bench_pitch4_hits_per_kcycle,4000
meltwater_library_update,bench_random_hits_per_kcycle,11400
meltwater_library_update,cell_area_um2,135694
meltwater_library_update,core_area_um2,659269
meltwater_library_update,die_area_um2,5.77067e+06
meltwater_library_update,excepted_endpoints,3526
meltwater_library_update,exceptions,20
meltwater_library_update,hold_slack_ns,0.108744
meltwater_library_update,max_delays_ns,55.16
meltwater_library_update,period_ns,8.51
meltwater_library_update,power_mw,208.765
meltwater_library_update,setup_slack_ns,0.282125
meltwater_library_update,synth_cells,5259
meltwater_library_update,timed_endpoints,7268
meltwater_library_update,wire_length_um,1.23293e+06
meltwater_release_1_4,bench_bist_ns,74371
meltwater_release_1_4,bench_conflict_free_hits_per_kcycle,11596
meltwater_release_1_4,bench_dense_back_to_back_landing_cycles,52
meltwater_release_1_4,bench_full_rate_words_per_kcycle,1000
meltwater_release_1_4,bench_hits_per_kcycle,15917
meltwater_release_1_4,bench_landing_conflict_free_cycles,16
meltwater_release_1_4,bench_landing_dense_cycles,17
meltwater_release_1_4,bench_landing_every_hit_conflicted_worst_cycles,17
meltwater_release_1_4,bench_landing_every_hit_worst_cycles,16
meltwater_release_1_4,bench_landing_workload_cycles,15
meltwater_release_1_4,bench_peak_from_ns,25312
meltwater_release_1_4,bench_peak_to_ns,36529
meltwater_release_1_4,bench_pitch2_hits_per_kcycle,8000
meltwater_release_1_4,bench_pitch4_hits_per_kcycle,4000
meltwater_release_1_4,bench_random_hits_per_kcycle,11400
meltwater_release_1_4,bench_readout_cycles,4100
meltwater_release_1_4,bench_readout_start_latency_cycles,4
meltwater_release_1_4,cell_area_um2,137412
meltwater_release_1_4,core_area_um2,659269
meltwater_release_1_4,die_area_um2,5.77067e+06
meltwater_release_1_4,excepted_endpoints,3552
meltwater_release_1_4,exceptions,20
meltwater_release_1_4,hold_slack_ns,0.100934
meltwater_release_1_4,max_delays_ns,55.16
meltwater_release_1_4,period_ns,8.51
meltwater_release_1_4,power_mw,208.982
meltwater_release_1_4,setup_slack_ns,0.275186
meltwater_release_1_4,synth_cells,5367
meltwater_release_1_4,timed_endpoints,7388
meltwater_release_1_4,wire_length_um,1.24306e+06
meltwater_release_1_5,bench_bist_ns,74371
meltwater_release_1_5,bench_conflict_free_hits_per_kcycle,11596
meltwater_release_1_5,bench_dense_back_to_back_landing_cycles,52
meltwater_release_1_5,bench_full_rate_words_per_kcycle,1000
meltwater_release_1_5,bench_hits_per_kcycle,15917
meltwater_release_1_5,bench_landing_conflict_free_cycles,16
meltwater_release_1_5,bench_landing_dense_cycles,17
meltwater_release_1_5,bench_landing_every_hit_conflicted_worst_cycles,17
meltwater_release_1_5,bench_landing_every_hit_worst_cycles,16
meltwater_release_1_5,bench_landing_workload_cycles,15
meltwater_release_1_5,bench_peak_from_ns,25312
meltwater_release_1_5,bench_peak_to_ns,36529
meltwater_release_1_5,bench_pitch2_hits_per_kcycle,8000
meltwater_release_1_5,bench_pitch4_hits_per_kcycle,4000
meltwater_release_1_5,bench_random_hits_per_kcycle,11400
meltwater_release_1_5,bench_readout_cycles,4100
meltwater_release_1_5,bench_readout_start_latency_cycles,4
meltwater_release_1_5,cell_area_um2,137967
meltwater_release_1_5,core_area_um2,659269
meltwater_release_1_5,die_area_um2,5.77067e+06
meltwater_release_1_5,excepted_endpoints,3556
meltwater_release_1_5,exceptions,20
meltwater_release_1_5,hold_slack_ns,0.090851
meltwater_release_1_5,max_delays_ns,55.16
meltwater_release_1_5,period_ns,8.51
meltwater_release_1_5,power_mw,209.082
meltwater_release_1_5,setup_slack_ns,0.535191
meltwater_release_1_5,synth_cells,5334
meltwater_release_1_5,timed_endpoints,7400
meltwater_release_1_5,wire_length_um,1.2431e+06
