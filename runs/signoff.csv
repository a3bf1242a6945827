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
