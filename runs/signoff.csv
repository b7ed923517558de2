name,figure,value
prach_detector,bench_lanes,1
prach_detector,bench_repetition_cycles,8192
prach_detector,bench_report_latency_ns,2319
prach_detector,bench_rescan_cycles,18
prach_detector,cell_area_um2,2852.72
prach_detector,core_area_um2,6037.87
prach_detector,die_area_um2,6398.29
prach_detector,excepted_endpoints,0
prach_detector,exceptions,4
prach_detector,hold_slack_ns,0.006519
prach_detector,period_ns,0.678
prach_detector,power_mw,13.9987
prach_detector,setup_slack_ns,0.00272
prach_detector,synth_cells,13796
prach_detector,timed_endpoints,17596
prach_detector,wire_length_um,102798
prach_slice,bench_lanes,1
prach_slice,bench_repetition_cycles,8192
prach_slice,bench_report_latency_ns,2319
prach_slice,bench_rescan_cycles,18
prach_slice,cell_area_um2,14764.8
prach_slice,core_area_um2,34629
prach_slice,die_area_um2,35440.8
prach_slice,excepted_endpoints,0
prach_slice,exceptions,4
prach_slice,hold_slack_ns,0.008357
prach_slice,period_ns,0.678
prach_slice,power_mw,105.838
prach_slice,repetition_lane_cycles,8192
prach_slice,setup_slack_ns,0.022857
prach_slice,synth_cells,71616
prach_slice,timed_endpoints,80242
prach_slice,wire_length_um,671834
prach_top,bench_lanes,1
prach_top,bench_repetition_cycles,8192
prach_top,bench_report_latency_ns,2319
prach_top,bench_rescan_cycles,18
prach_top,cell_area_um2,2576.15
prach_top,core_area_um2,175188
prach_top,die_area_um2,177627
prach_top,die_aspect,5.00115
prach_top,excepted_endpoints,376
prach_top,exceptions,16
prach_top,hold_slack_ns,0.010468
prach_top,max_delays_ns,14.678
prach_top,period_ns,0.678
prach_top,power_mw,446.037
prach_top,repetition_lane_cycles,8192
prach_top,setup_slack_ns,0.042946
prach_top,synth_cells,11087
prach_top,timed_endpoints,15640
prach_top,wire_length_um,210453
