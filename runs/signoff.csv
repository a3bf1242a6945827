name,figure,value
hpt_slice,bench_bist_cycles,7699
hpt_slice,bench_cycles,6360
hpt_slice,bench_harvest_random_cycles,1708
hpt_slice,bench_harvest_refresh_cycles,324
hpt_slice,bench_harvest_stream_cycles,1120
hpt_slice,bench_outstanding_at_latency_200,103
hpt_slice,bench_outstanding_at_latency_64,35
hpt_slice,bench_tail_to_aw_ns,32.1
hpt_slice,bench_tracked_lines_per_cycle,4
hpt_slice,cell_area_um2,1845
hpt_slice,core_area_um2,5571.31
hpt_slice,die_area_um2,5736.06
hpt_slice,excepted_endpoints,0
hpt_slice,exceptions,5
hpt_slice,hold_slack_ns,0.002509
hpt_slice,outline_height_per_width,1.40084
hpt_slice,period_ns,1
hpt_slice,power_mw,48.9769
hpt_slice,setup_slack_ns,0.054611
hpt_slice,synth_cells,8079
hpt_slice,timed_endpoints,19751
hpt_slice,wire_length_um,70415.4
hpt_slice_8800,bench_bist_cycles,7699
hpt_slice_8800,bench_bist_mode_fall_failed_trials_m1,0
hpt_slice_8800,bench_bist_mode_fall_failed_trials_m2,0
hpt_slice_8800,bench_bist_mode_fall_failed_trials_m3,0
hpt_slice_8800,bench_bist_mode_fall_failed_trials_p0,0
hpt_slice_8800,bench_bist_mode_fall_failed_trials_p1,0
hpt_slice_8800,bench_bist_mode_fall_failed_trials_p2,0
hpt_slice_8800,bench_bist_mode_fall_failed_trials_p3,0
hpt_slice_8800,bench_cycles,6449
hpt_slice_8800,bench_harvest_random_cycles,1982
hpt_slice_8800,bench_harvest_refresh_cycles,356
hpt_slice_8800,bench_harvest_stream_cycles,1149
hpt_slice_8800,bench_outstanding_at_latency_200,103
hpt_slice_8800,bench_outstanding_at_latency_64,35
hpt_slice_8800,bench_tail_to_aw_ns,12.3
hpt_slice_8800,bench_tracked_lines_per_cycle,4
hpt_slice_8800,cell_area_um2,1848.31
hpt_slice_8800,core_area_um2,5571.31
hpt_slice_8800,die_area_um2,5736.06
hpt_slice_8800,excepted_endpoints,0
hpt_slice_8800,exceptions,5
hpt_slice_8800,hold_slack_ns,0.010027
hpt_slice_8800,outline_height_per_width,1.40084
hpt_slice_8800,period_ns,0.909
hpt_slice_8800,power_mw,53.7878
hpt_slice_8800,setup_slack_ns,0.040669
hpt_slice_8800,synth_cells,8063
hpt_slice_8800,timed_endpoints,19751
hpt_slice_8800,wire_length_um,69415.9
hpt_top,bench_bist_cycles,7699
hpt_top,bench_cycles,6360
hpt_top,bench_harvest_random_cycles,1708
hpt_top,bench_harvest_refresh_cycles,324
hpt_top,bench_harvest_stream_cycles,1120
hpt_top,bench_outstanding_at_latency_200,103
hpt_top,bench_outstanding_at_latency_64,35
hpt_top,bench_tail_to_aw_ns,32.1
hpt_top,bench_tracked_lines_per_cycle,4
hpt_top,cell_area_um2,3473.66
hpt_top,core_area_um2,12021.8
hpt_top,die_area_um2,36756.9
hpt_top,excepted_endpoints,1620
hpt_top,exceptions,16
hpt_top,hold_slack_ns,0.009913
hpt_top,max_delays_ns,5
hpt_top,period_ns,1
hpt_top,power_mw,228.443
hpt_top,setup_slack_ns,0.113642
hpt_top,synth_cells,17305
hpt_top,timed_endpoints,28614
hpt_top,wire_length_um,213309
hpt_top_8800,bench_bist_cycles,7699
hpt_top_8800,bench_bist_mode_fall_failed_trials_m1,0
hpt_top_8800,bench_bist_mode_fall_failed_trials_m2,0
hpt_top_8800,bench_bist_mode_fall_failed_trials_m3,0
hpt_top_8800,bench_bist_mode_fall_failed_trials_p0,0
hpt_top_8800,bench_bist_mode_fall_failed_trials_p1,0
hpt_top_8800,bench_bist_mode_fall_failed_trials_p2,0
hpt_top_8800,bench_bist_mode_fall_failed_trials_p3,0
hpt_top_8800,bench_cycles,6449
hpt_top_8800,bench_harvest_random_cycles,1982
hpt_top_8800,bench_harvest_refresh_cycles,356
hpt_top_8800,bench_harvest_stream_cycles,1149
hpt_top_8800,bench_harvest_then_disable_refused,0
hpt_top_8800,bench_outstanding_at_latency_200,103
hpt_top_8800,bench_outstanding_at_latency_64,35
hpt_top_8800,bench_tail_to_aw_ns,12.3
hpt_top_8800,bench_tracked_lines_per_cycle,4
hpt_top_8800,bench_w_beats_per_cycle_rate_2,1.004
hpt_top_8800,bench_w_beats_per_cycle_rate_3,1.002
hpt_top_8800,bench_w_beats_per_cycle_stall_100,1
hpt_top_8800,bench_w_beats_per_cycle_stall_130,1
hpt_top_8800,bench_w_beats_per_cycle_stall_132,1
hpt_top_8800,bench_w_beats_per_cycle_stall_134,1
hpt_top_8800,bench_w_drain_cycles_rate_2,254
hpt_top_8800,bench_w_drain_cycles_rate_3,480
hpt_top_8800,bench_w_drain_cycles_stall_100,102
hpt_top_8800,bench_w_drain_cycles_stall_130,132
hpt_top_8800,bench_w_drain_cycles_stall_132,134
hpt_top_8800,bench_w_drain_cycles_stall_134,136
hpt_top_8800,bench_w_dropped_rate_2,0
hpt_top_8800,bench_w_dropped_rate_3,0
hpt_top_8800,bench_w_dropped_stall_100,0
hpt_top_8800,bench_w_dropped_stall_130,0
hpt_top_8800,bench_w_dropped_stall_132,0
hpt_top_8800,bench_w_dropped_stall_134,0
hpt_top_8800,bench_w_gaps_rate_2,0
hpt_top_8800,bench_w_gaps_rate_3,0
hpt_top_8800,bench_w_gaps_stall_100,0
hpt_top_8800,bench_w_gaps_stall_130,0
hpt_top_8800,bench_w_gaps_stall_132,0
hpt_top_8800,bench_w_gaps_stall_134,0
hpt_top_8800,bench_w_repeat_drain_cycles,117
hpt_top_8800,bench_w_repeat_dropped,0
hpt_top_8800,bench_w_repeat_examined_cycles,1966
hpt_top_8800,bench_w_repeat_gaps,0
hpt_top_8800,bench_w_repeat_stalls,53
hpt_top_8800,cell_area_um2,3501.55
hpt_top_8800,core_area_um2,12021.8
hpt_top_8800,die_area_um2,36756.9
hpt_top_8800,excepted_endpoints,1639
hpt_top_8800,exceptions,16
hpt_top_8800,hold_slack_ns,0.010012
hpt_top_8800,max_delays_ns,4.909
hpt_top_8800,period_ns,0.909
hpt_top_8800,power_mw,251.162
hpt_top_8800,setup_slack_ns,0.092452
hpt_top_8800,synth_cells,17241
hpt_top_8800,timed_endpoints,28608
hpt_top_8800,wire_length_um,217392
hpt_top_eco,bench_bist_cycles,7699
hpt_top_eco,bench_bist_mode_fall_failed_trials_m1,0
hpt_top_eco,bench_bist_mode_fall_failed_trials_m2,0
hpt_top_eco,bench_bist_mode_fall_failed_trials_m3,0
hpt_top_eco,bench_bist_mode_fall_failed_trials_p0,0
hpt_top_eco,bench_bist_mode_fall_failed_trials_p1,0
hpt_top_eco,bench_bist_mode_fall_failed_trials_p2,0
hpt_top_eco,bench_bist_mode_fall_failed_trials_p3,0
hpt_top_eco,bench_cycles,6360
hpt_top_eco,bench_harvest_random_cycles,1708
hpt_top_eco,bench_harvest_refresh_cycles,324
hpt_top_eco,bench_harvest_stream_cycles,1120
hpt_top_eco,bench_harvest_then_disable_refused,0
hpt_top_eco,bench_outstanding_at_latency_200,103
hpt_top_eco,bench_outstanding_at_latency_64,35
hpt_top_eco,bench_tail_to_aw_ns,20.1
hpt_top_eco,bench_tracked_lines_per_cycle,4
hpt_top_eco,bench_w_beats_per_cycle_rate_2,1.004
hpt_top_eco,bench_w_beats_per_cycle_rate_3,1.002
hpt_top_eco,bench_w_beats_per_cycle_stall_100,1
hpt_top_eco,bench_w_beats_per_cycle_stall_130,1
hpt_top_eco,bench_w_beats_per_cycle_stall_132,1
hpt_top_eco,bench_w_beats_per_cycle_stall_134,1
hpt_top_eco,bench_w_drain_cycles_rate_2,254
hpt_top_eco,bench_w_drain_cycles_rate_3,480
hpt_top_eco,bench_w_drain_cycles_stall_100,102
hpt_top_eco,bench_w_drain_cycles_stall_130,132
hpt_top_eco,bench_w_drain_cycles_stall_132,134
hpt_top_eco,bench_w_drain_cycles_stall_134,136
hpt_top_eco,bench_w_dropped_rate_2,0
hpt_top_eco,bench_w_dropped_rate_3,0
hpt_top_eco,bench_w_dropped_stall_100,0
hpt_top_eco,bench_w_dropped_stall_130,0
hpt_top_eco,bench_w_dropped_stall_132,0
hpt_top_eco,bench_w_dropped_stall_134,0
hpt_top_eco,bench_w_gaps_rate_2,0
hpt_top_eco,bench_w_gaps_rate_3,0
hpt_top_eco,bench_w_gaps_stall_100,0
hpt_top_eco,bench_w_gaps_stall_130,0
hpt_top_eco,bench_w_gaps_stall_132,0
hpt_top_eco,bench_w_gaps_stall_134,0
hpt_top_eco,bench_w_repeat_drain_cycles,117
hpt_top_eco,bench_w_repeat_dropped,0
hpt_top_eco,bench_w_repeat_examined_cycles,1966
hpt_top_eco,bench_w_repeat_gaps,0
hpt_top_eco,bench_w_repeat_stalls,53
hpt_top_eco,cell_area_um2,3510.98
hpt_top_eco,core_area_um2,12021.8
hpt_top_eco,die_area_um2,36756.9
hpt_top_eco,excepted_endpoints,1639
hpt_top_eco,exceptions,16
hpt_top_eco,hold_slack_ns,0.009487
hpt_top_eco,max_delays_ns,5
hpt_top_eco,period_ns,1
hpt_top_eco,power_mw,228.64
hpt_top_eco,setup_slack_ns,0.109814
hpt_top_eco,synth_cells,17258
hpt_top_eco,timed_endpoints,28608
hpt_top_eco,wire_length_um,216013
hpt_top_s256,bench_bist_cycles,15379
hpt_top_s256,bench_bist_mode_fall_failed_trials_m1,0
hpt_top_s256,bench_bist_mode_fall_failed_trials_m2,0
hpt_top_s256,bench_bist_mode_fall_failed_trials_m3,0
hpt_top_s256,bench_bist_mode_fall_failed_trials_p0,0
hpt_top_s256,bench_bist_mode_fall_failed_trials_p1,0
hpt_top_s256,bench_bist_mode_fall_failed_trials_p2,0
hpt_top_s256,bench_bist_mode_fall_failed_trials_p3,0
hpt_top_s256,bench_cycles,6360
hpt_top_s256,bench_harvest_random_cycles,1708
hpt_top_s256,bench_harvest_refresh_cycles,324
hpt_top_s256,bench_harvest_stream_cycles,1120
hpt_top_s256,bench_harvest_then_disable_refused,0
hpt_top_s256,bench_outstanding_at_latency_200,103
hpt_top_s256,bench_outstanding_at_latency_64,35
hpt_top_s256,bench_stall_before_drop_cycles,545
hpt_top_s256,bench_tail_to_aw_ns,24.1
hpt_top_s256,bench_tracked_lines_per_cycle,4
hpt_top_s256,bench_w_beats_per_cycle_rate_2,1.001
hpt_top_s256,bench_w_beats_per_cycle_rate_3,1
hpt_top_s256,bench_w_beats_per_cycle_stall_484,1
hpt_top_s256,bench_w_beats_per_cycle_stall_514,1
hpt_top_s256,bench_w_beats_per_cycle_stall_516,1
hpt_top_s256,bench_w_beats_per_cycle_stall_518,1
hpt_top_s256,bench_w_drain_cycles_rate_2,1022
hpt_top_s256,bench_w_drain_cycles_rate_3,2016
hpt_top_s256,bench_w_drain_cycles_stall_484,486
hpt_top_s256,bench_w_drain_cycles_stall_514,516
hpt_top_s256,bench_w_drain_cycles_stall_516,518
hpt_top_s256,bench_w_drain_cycles_stall_518,520
hpt_top_s256,bench_w_dropped_rate_2,0
hpt_top_s256,bench_w_dropped_rate_3,0
hpt_top_s256,bench_w_dropped_stall_484,0
hpt_top_s256,bench_w_dropped_stall_514,0
hpt_top_s256,bench_w_dropped_stall_516,0
hpt_top_s256,bench_w_dropped_stall_518,0
hpt_top_s256,bench_w_gaps_rate_2,0
hpt_top_s256,bench_w_gaps_rate_3,0
hpt_top_s256,bench_w_gaps_stall_484,0
hpt_top_s256,bench_w_gaps_stall_514,0
hpt_top_s256,bench_w_gaps_stall_516,0
hpt_top_s256,bench_w_gaps_stall_518,0
hpt_top_s256,bench_w_repeat_drain_cycles,373
hpt_top_s256,bench_w_repeat_dropped,0
hpt_top_s256,bench_w_repeat_examined_cycles,6062
hpt_top_s256,bench_w_repeat_gaps,0
hpt_top_s256,bench_w_repeat_stalls,181
hpt_top_s256,cell_area_um2,3552.26
hpt_top_s256,core_area_um2,14517.6
hpt_top_s256,die_area_um2,39267.4
hpt_top_s256,excepted_endpoints,1639
hpt_top_s256,exceptions,16
hpt_top_s256,hold_slack_ns,0.010867
hpt_top_s256,max_delays_ns,5
hpt_top_s256,period_ns,1
hpt_top_s256,power_mw,251.457
hpt_top_s256,setup_slack_ns,0.118006
hpt_top_s256,synth_cells,17417
hpt_top_s256,timed_endpoints,28734
hpt_top_s256,wire_length_um,228904
