name,figure,value
gcv_bank,bench_bank_hits,1289
gcv_bank,bench_bank_joins,1110
gcv_bank,bench_bank_misses,9288
gcv_bank,bench_bank_stale,271
gcv_bank,bench_beats_per_kcycle,1000
gcv_bank,bench_core_reset_caught_answered_node0,17
gcv_bank,bench_core_reset_caught_answered_node8,10
gcv_bank,bench_core_reset_caught_dropped_node0,36
gcv_bank,bench_core_reset_caught_dropped_node8,46
gcv_bank,bench_core_reset_first_dropped_node0,14
gcv_bank,bench_core_reset_first_dropped_node8,0
gcv_bank,bench_core_reset_first_served_node0,0
gcv_bank,bench_core_reset_first_served_node8,14
gcv_bank,bench_core_reset_points_node0,53
gcv_bank,bench_core_reset_points_node8,56
gcv_bank,bench_cycles,4574
gcv_bank,bench_entries_checked,16384
gcv_bank,bench_entries_either_verdict,0
gcv_bank,bench_filling_first_live_offset,-2
gcv_bank,bench_hit_latency_cycles,18
gcv_bank,bench_max_latency_cycles,18
gcv_bank,bench_notice_pairs_at_0,21
gcv_bank,bench_notice_pairs_at_1,18
gcv_bank,bench_notice_pairs_at_2,17
gcv_bank,bench_notice_pairs_at_minus1,19
gcv_bank,bench_notice_pairs_at_minus2,18
gcv_bank,bench_random_beats_per_kcycle,958
gcv_bank,bench_random_hit_latency_cycles,47
gcv_bank,bench_resident_first_live_offset,-2
gcv_bank,bench_ring_access_ps_node0,115069
gcv_bank,bench_ring_access_ps_node8,115069
gcv_bank,bench_ring_reset_caught_answered_node0,3
gcv_bank,bench_ring_reset_caught_answered_node8,5
gcv_bank,bench_ring_reset_caught_dropped_node0,50
gcv_bank,bench_ring_reset_caught_dropped_node8,51
gcv_bank,bench_ring_reset_first_dropped_node0,14
gcv_bank,bench_ring_reset_first_dropped_node8,14
gcv_bank,bench_ring_reset_first_served_node0,0
gcv_bank,bench_ring_reset_first_served_node8,0
gcv_bank,bench_ring_reset_points_node0,53
gcv_bank,bench_ring_reset_points_node8,56
gcv_bank,bench_rresp_error_pairs,191
gcv_bank,bench_storm_max_fetches,2
gcv_bank,bench_storm_max_latency_cycles,463
gcv_bank,bench_sweep_caught_answered,0
gcv_bank,bench_sweep_caught_late,0
gcv_bank,bench_sweep_caught_lost,51
gcv_bank,bench_sweep_caught_unchanged,0
gcv_bank,bench_sweep_first_dropped,7
gcv_bank,bench_sweep_first_served,0
gcv_bank,bench_sweep_node_time_ps,22514
gcv_bank,bench_sweep_points,51
gcv_bank,cell_area_um2,6088.97
gcv_bank,core_area_um2,17859.9
gcv_bank,die_area_um2,18480
gcv_bank,excepted_endpoints,424
gcv_bank,exceptions,10
gcv_bank,hold_slack_ns,0.011103
gcv_bank,max_delays_ns,10.7407
gcv_bank,period_ns,0.7407
gcv_bank,power_mw,65.9962
gcv_bank,setup_slack_ns,0.012832
gcv_bank,synth_cells,34922
gcv_bank,timed_endpoints,33208
gcv_bank,wire_length_um,330354
gcv_bank_eco,bench_bank_hits,1289
gcv_bank_eco,bench_bank_joins,1110
gcv_bank_eco,bench_bank_misses,9288
gcv_bank_eco,bench_bank_stale,271
gcv_bank_eco,bench_beats_per_kcycle,1000
gcv_bank_eco,bench_core_reset_caught_answered_node0,17
gcv_bank_eco,bench_core_reset_caught_answered_node8,10
gcv_bank_eco,bench_core_reset_caught_dropped_node0,36
gcv_bank_eco,bench_core_reset_caught_dropped_node8,46
gcv_bank_eco,bench_core_reset_first_dropped_node0,14
gcv_bank_eco,bench_core_reset_first_dropped_node8,0
gcv_bank_eco,bench_core_reset_first_served_node0,0
gcv_bank_eco,bench_core_reset_first_served_node8,14
gcv_bank_eco,bench_core_reset_points_node0,53
gcv_bank_eco,bench_core_reset_points_node8,56
gcv_bank_eco,bench_cycles,4574
gcv_bank_eco,bench_entries_checked,16384
gcv_bank_eco,bench_entries_either_verdict,0
gcv_bank_eco,bench_filling_first_live_offset,-2
gcv_bank_eco,bench_hit_latency_cycles,18
gcv_bank_eco,bench_max_latency_cycles,18
gcv_bank_eco,bench_notice_pairs_at_0,21
gcv_bank_eco,bench_notice_pairs_at_1,18
gcv_bank_eco,bench_notice_pairs_at_2,17
gcv_bank_eco,bench_notice_pairs_at_minus1,19
gcv_bank_eco,bench_notice_pairs_at_minus2,18
gcv_bank_eco,bench_random_beats_per_kcycle,958
gcv_bank_eco,bench_random_hit_latency_cycles,47
gcv_bank_eco,bench_resident_first_live_offset,-2
gcv_bank_eco,bench_ring_access_ps_node0,115069
gcv_bank_eco,bench_ring_access_ps_node8,115069
gcv_bank_eco,bench_ring_reset_caught_answered_node0,3
gcv_bank_eco,bench_ring_reset_caught_answered_node8,5
gcv_bank_eco,bench_ring_reset_caught_dropped_node0,50
gcv_bank_eco,bench_ring_reset_caught_dropped_node8,51
gcv_bank_eco,bench_ring_reset_first_dropped_node0,14
gcv_bank_eco,bench_ring_reset_first_dropped_node8,14
gcv_bank_eco,bench_ring_reset_first_served_node0,0
gcv_bank_eco,bench_ring_reset_first_served_node8,0
gcv_bank_eco,bench_ring_reset_points_node0,53
gcv_bank_eco,bench_ring_reset_points_node8,56
gcv_bank_eco,bench_rresp_error_pairs,191
gcv_bank_eco,bench_storm_max_fetches,2
gcv_bank_eco,bench_storm_max_latency_cycles,463
gcv_bank_eco,bench_sweep_caught_answered,0
gcv_bank_eco,bench_sweep_caught_late,0
gcv_bank_eco,bench_sweep_caught_lost,51
gcv_bank_eco,bench_sweep_caught_unchanged,0
gcv_bank_eco,bench_sweep_first_dropped,7
gcv_bank_eco,bench_sweep_first_served,0
gcv_bank_eco,bench_sweep_node_time_ps,22514
gcv_bank_eco,bench_sweep_points,51
gcv_bank_eco,cell_area_um2,6099.99
gcv_bank_eco,core_area_um2,17859.9
gcv_bank_eco,die_area_um2,18480
gcv_bank_eco,excepted_endpoints,424
gcv_bank_eco,exceptions,10
gcv_bank_eco,hold_slack_ns,0.011201
gcv_bank_eco,max_delays_ns,10.7407
gcv_bank_eco,period_ns,0.7407
gcv_bank_eco,power_mw,66.1087
gcv_bank_eco,setup_slack_ns,0.011791
gcv_bank_eco,synth_cells,34922
gcv_bank_eco,timed_endpoints,33208
gcv_bank_eco,wire_length_um,330727
gcv_top,bench_bank_hits,1289
gcv_top,bench_bank_joins,1110
gcv_top,bench_bank_misses,9288
gcv_top,bench_bank_stale,271
gcv_top,bench_beats_per_kcycle,1000
gcv_top,bench_core_reset_caught_answered_node0,17
gcv_top,bench_core_reset_caught_answered_node8,10
gcv_top,bench_core_reset_caught_dropped_node0,36
gcv_top,bench_core_reset_caught_dropped_node8,46
gcv_top,bench_core_reset_first_dropped_node0,14
gcv_top,bench_core_reset_first_dropped_node8,0
gcv_top,bench_core_reset_first_served_node0,0
gcv_top,bench_core_reset_first_served_node8,14
gcv_top,bench_core_reset_points_node0,53
gcv_top,bench_core_reset_points_node8,56
gcv_top,bench_cycles,4574
gcv_top,bench_entries_checked,16384
gcv_top,bench_entries_either_verdict,0
gcv_top,bench_filling_first_live_offset,-2
gcv_top,bench_hit_latency_cycles,18
gcv_top,bench_max_latency_cycles,18
gcv_top,bench_notice_pairs_at_0,21
gcv_top,bench_notice_pairs_at_1,18
gcv_top,bench_notice_pairs_at_2,17
gcv_top,bench_notice_pairs_at_minus1,19
gcv_top,bench_notice_pairs_at_minus2,18
gcv_top,bench_random_beats_per_kcycle,958
gcv_top,bench_random_hit_latency_cycles,47
gcv_top,bench_resident_first_live_offset,-2
gcv_top,bench_ring_access_ps_node0,115069
gcv_top,bench_ring_access_ps_node8,115069
gcv_top,bench_ring_reset_caught_answered_node0,3
gcv_top,bench_ring_reset_caught_answered_node8,5
gcv_top,bench_ring_reset_caught_dropped_node0,50
gcv_top,bench_ring_reset_caught_dropped_node8,51
gcv_top,bench_ring_reset_first_dropped_node0,14
gcv_top,bench_ring_reset_first_dropped_node8,14
gcv_top,bench_ring_reset_first_served_node0,0
gcv_top,bench_ring_reset_first_served_node8,0
gcv_top,bench_ring_reset_points_node0,53
gcv_top,bench_ring_reset_points_node8,56
gcv_top,bench_rresp_error_pairs,191
gcv_top,bench_storm_max_fetches,2
gcv_top,bench_storm_max_latency_cycles,463
gcv_top,bench_sweep_caught_answered,0
gcv_top,bench_sweep_caught_late,0
gcv_top,bench_sweep_caught_lost,51
gcv_top,bench_sweep_caught_unchanged,0
gcv_top,bench_sweep_first_dropped,7
gcv_top,bench_sweep_first_served,0
gcv_top,bench_sweep_node_time_ps,22514
gcv_top,bench_sweep_points,51
gcv_top,cell_area_um2,10675.3
gcv_top,core_area_um2,208166
gcv_top,die_area_um2,210576
gcv_top,excepted_endpoints,370
gcv_top,exceptions,24
gcv_top,hold_slack_ns,0.009707
gcv_top,max_delays_ns,10.7407
gcv_top,period_ns,0.7407
gcv_top,power_mw,689.872
gcv_top,setup_slack_ns,0.015919
gcv_top,synth_cells,52477
gcv_top,timed_endpoints,65708
gcv_top,wire_length_um,1.32973e+06
gcv_top_eco,bench_bank_hits,1289
gcv_top_eco,bench_bank_joins,1110
gcv_top_eco,bench_bank_misses,9288
gcv_top_eco,bench_bank_stale,271
gcv_top_eco,bench_beats_per_kcycle,1000
gcv_top_eco,bench_core_reset_caught_answered_node0,17
gcv_top_eco,bench_core_reset_caught_answered_node8,10
gcv_top_eco,bench_core_reset_caught_dropped_node0,36
gcv_top_eco,bench_core_reset_caught_dropped_node8,46
gcv_top_eco,bench_core_reset_first_dropped_node0,14
gcv_top_eco,bench_core_reset_first_dropped_node8,0
gcv_top_eco,bench_core_reset_first_served_node0,0
gcv_top_eco,bench_core_reset_first_served_node8,14
gcv_top_eco,bench_core_reset_points_node0,53
gcv_top_eco,bench_core_reset_points_node8,56
gcv_top_eco,bench_cycles,4574
gcv_top_eco,bench_entries_checked,16384
gcv_top_eco,bench_entries_either_verdict,0
gcv_top_eco,bench_filling_first_live_offset,-2
gcv_top_eco,bench_hit_latency_cycles,18
gcv_top_eco,bench_max_latency_cycles,18
gcv_top_eco,bench_notice_pairs_at_0,21
gcv_top_eco,bench_notice_pairs_at_1,18
gcv_top_eco,bench_notice_pairs_at_2,17
gcv_top_eco,bench_notice_pairs_at_minus1,19
gcv_top_eco,bench_notice_pairs_at_minus2,18
gcv_top_eco,bench_random_beats_per_kcycle,958
gcv_top_eco,bench_random_hit_latency_cycles,47
gcv_top_eco,bench_resident_first_live_offset,-2
gcv_top_eco,bench_ring_access_ps_node0,115069
gcv_top_eco,bench_ring_access_ps_node8,115069
gcv_top_eco,bench_ring_reset_caught_answered_node0,3
gcv_top_eco,bench_ring_reset_caught_answered_node8,5
gcv_top_eco,bench_ring_reset_caught_dropped_node0,50
gcv_top_eco,bench_ring_reset_caught_dropped_node8,51
gcv_top_eco,bench_ring_reset_first_dropped_node0,14
gcv_top_eco,bench_ring_reset_first_dropped_node8,14
gcv_top_eco,bench_ring_reset_first_served_node0,0
gcv_top_eco,bench_ring_reset_first_served_node8,0
gcv_top_eco,bench_ring_reset_points_node0,53
gcv_top_eco,bench_ring_reset_points_node8,56
gcv_top_eco,bench_rresp_error_pairs,191
gcv_top_eco,bench_storm_max_fetches,2
gcv_top_eco,bench_storm_max_latency_cycles,463
gcv_top_eco,bench_sweep_caught_answered,0
gcv_top_eco,bench_sweep_caught_late,0
gcv_top_eco,bench_sweep_caught_lost,51
gcv_top_eco,bench_sweep_caught_unchanged,0
gcv_top_eco,bench_sweep_first_dropped,7
gcv_top_eco,bench_sweep_first_served,0
gcv_top_eco,bench_sweep_node_time_ps,22514
gcv_top_eco,bench_sweep_points,51
gcv_top_eco,cell_area_um2,10841.3
gcv_top_eco,core_area_um2,208166
gcv_top_eco,die_area_um2,210576
gcv_top_eco,excepted_endpoints,370
gcv_top_eco,exceptions,24
gcv_top_eco,hold_slack_ns,0.010348
gcv_top_eco,max_delays_ns,10.7407
gcv_top_eco,period_ns,0.7407
gcv_top_eco,power_mw,691.36
gcv_top_eco,setup_slack_ns,0.013586
gcv_top_eco,synth_cells,52477
gcv_top_eco,timed_endpoints,65708
gcv_top_eco,wire_length_um,1.34241e+06
