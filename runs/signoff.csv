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
hpt_slice,cell_area_um2,1837.24
hpt_slice,core_area_um2,5571.31
hpt_slice,die_area_um2,5736.06
hpt_slice,excepted_endpoints,0
hpt_slice,exceptions,5
hpt_slice,hold_slack_ns,0.009763
hpt_slice,outline_height_per_width,1.40084
hpt_slice,period_ns,1
hpt_slice,power_mw,48.9548
hpt_slice,setup_slack_ns,0.098586
hpt_slice,synth_cells,8037
hpt_slice,timed_endpoints,19751
hpt_slice,wire_length_um,69046.4
hpt_slice_8800,bench_bist_cycles,7699
hpt_slice_8800,bench_cycles,6449
hpt_slice_8800,bench_harvest_random_cycles,1982
hpt_slice_8800,bench_harvest_refresh_cycles,356
hpt_slice_8800,bench_harvest_stream_cycles,1149
hpt_slice_8800,bench_outstanding_at_latency_200,103
hpt_slice_8800,bench_outstanding_at_latency_64,35
hpt_slice_8800,bench_tail_to_aw_ns,24
hpt_slice_8800,bench_tracked_lines_per_cycle,4
hpt_slice_8800,cell_area_um2,1837.3
hpt_slice_8800,core_area_um2,5571.31
hpt_slice_8800,die_area_um2,5736.06
hpt_slice_8800,excepted_endpoints,0
hpt_slice_8800,exceptions,5
hpt_slice_8800,hold_slack_ns,0.001969
hpt_slice_8800,outline_height_per_width,1.40084
hpt_slice_8800,period_ns,0.909
hpt_slice_8800,power_mw,53.7853
hpt_slice_8800,setup_slack_ns,0.035877
hpt_slice_8800,synth_cells,8063
hpt_slice_8800,timed_endpoints,19751
hpt_slice_8800,wire_length_um,69703.8
hpt_top,bench_bist_cycles,7699
hpt_top,bench_cycles,6360
hpt_top,bench_harvest_random_cycles,1708
hpt_top,bench_harvest_refresh_cycles,324
hpt_top,bench_harvest_stream_cycles,1120
hpt_top,bench_outstanding_at_latency_200,103
hpt_top,bench_outstanding_at_latency_64,35
hpt_top,bench_tail_to_aw_ns,32.1
hpt_top,bench_tracked_lines_per_cycle,4
hpt_top,cell_area_um2,3469.54
hpt_top,core_area_um2,12021.8
hpt_top,die_area_um2,36756.9
hpt_top,excepted_endpoints,1620
hpt_top,exceptions,16
hpt_top,hold_slack_ns,0.006013
hpt_top,max_delays_ns,5
hpt_top,period_ns,1
hpt_top,power_mw,228.331
hpt_top,setup_slack_ns,0.153811
hpt_top,synth_cells,17335
hpt_top,timed_endpoints,28602
hpt_top,wire_length_um,217548
hpt_top_8800,bench_bist_cycles,7699
hpt_top_8800,bench_cycles,6449
hpt_top_8800,bench_harvest_random_cycles,1982
hpt_top_8800,bench_harvest_refresh_cycles,356
hpt_top_8800,bench_harvest_stream_cycles,1149
hpt_top_8800,bench_outstanding_at_latency_200,103
hpt_top_8800,bench_outstanding_at_latency_64,35
hpt_top_8800,bench_tail_to_aw_ns,24
hpt_top_8800,bench_tracked_lines_per_cycle,4
hpt_top_8800,cell_area_um2,3506.9
hpt_top_8800,core_area_um2,12021.8
hpt_top_8800,die_area_um2,36756.9
hpt_top_8800,excepted_endpoints,1624
hpt_top_8800,exceptions,16
hpt_top_8800,hold_slack_ns,0.009542
hpt_top_8800,max_delays_ns,4.909
hpt_top_8800,period_ns,0.909
hpt_top_8800,power_mw,251.062
hpt_top_8800,setup_slack_ns,0.113024
hpt_top_8800,synth_cells,17302
hpt_top_8800,timed_endpoints,28626
hpt_top_8800,wire_length_um,215888
hpt_top_eco,bench_bist_cycles,7699
hpt_top_eco,bench_cycles,6360
hpt_top_eco,bench_harvest_random_cycles,1708
hpt_top_eco,bench_harvest_refresh_cycles,324
hpt_top_eco,bench_harvest_stream_cycles,1120
hpt_top_eco,bench_outstanding_at_latency_200,103
hpt_top_eco,bench_outstanding_at_latency_64,35
hpt_top_eco,bench_tail_to_aw_ns,32.1
hpt_top_eco,bench_tracked_lines_per_cycle,4
hpt_top_eco,cell_area_um2,3490.13
hpt_top_eco,core_area_um2,12021.8
hpt_top_eco,die_area_um2,36756.9
hpt_top_eco,excepted_endpoints,1624
hpt_top_eco,exceptions,16
hpt_top_eco,hold_slack_ns,0.005933
hpt_top_eco,max_delays_ns,5
hpt_top_eco,period_ns,1
hpt_top_eco,power_mw,228.335
hpt_top_eco,setup_slack_ns,0.06335
hpt_top_eco,synth_cells,17340
hpt_top_eco,timed_endpoints,28626
hpt_top_eco,wire_length_um,220892
