name,figure,value
prach_detector,bench_lanes,1
prach_detector,bench_repetition_cycles,8192
prach_detector,bench_report_latency_ns,2319
prach_detector,bench_rescan_cycles,18
prach_detector,cell_area_um2,2803.49
prach_detector,core_area_um2,6037.87
prach_detector,die_area_um2,6398.29
prach_detector,excepted_endpoints,0
prach_detector,exceptions,4
prach_detector,hold_slack_ns,0.003905
prach_detector,period_ns,0.678
prach_detector,power_mw,14.1888
prach_detector,setup_slack_ns,0.002387
prach_detector,synth_cells,13438
prach_detector,timed_endpoints,17596
prach_detector,wire_length_um,104532
prach_slice,bench_lanes,1
prach_slice,bench_repetition_cycles,8192
prach_slice,bench_report_latency_ns,2319
prach_slice,bench_rescan_cycles,18
prach_slice,cell_area_um2,14804.2
prach_slice,core_area_um2,34629
prach_slice,die_area_um2,35440.8
prach_slice,excepted_endpoints,0
prach_slice,exceptions,4
prach_slice,hold_slack_ns,0.006362
prach_slice,period_ns,0.678
prach_slice,power_mw,106.154
prach_slice,repetition_lane_cycles,8192
prach_slice,setup_slack_ns,0.021608
prach_slice,synth_cells,71347
prach_slice,timed_endpoints,80242
prach_slice,wire_length_um,680453
prach_top,bench_lanes,1
prach_top,bench_repetition_cycles,8192
prach_top,bench_report_latency_ns,2319
prach_top,bench_rescan_cycles,18
prach_top,cell_area_um2,2523.36
prach_top,core_area_um2,175188
prach_top,die_area_um2,177627
prach_top,die_aspect,5.00115
prach_top,excepted_endpoints,380
prach_top,exceptions,16
prach_top,hold_slack_ns,0.012247
prach_top,max_delays_ns,14.678
prach_top,period_ns,0.678
prach_top,power_mw,447.728
prach_top,repetition_lane_cycles,8192
prach_top,setup_slack_ns,0.001907
prach_top,synth_cells,10909
prach_top,timed_endpoints,15640
prach_top,wire_length_um,204536
