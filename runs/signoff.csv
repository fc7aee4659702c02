name,figure,value
lidar_seg,bench_label_latency_cycles,12
lidar_seg,bench_merge_stall_cycles,1.56
lidar_seg,bench_returns_per_cycle,0.9982
lidar_seg,cell_area_um2,908046
lidar_seg,core_area_um2,2.97533e+06
lidar_seg,die_area_um2,3.13004e+06
lidar_seg,excepted_endpoints,268
lidar_seg,exceptions,14
lidar_seg,hold_slack_ns,0.07264
lidar_seg,max_delays_ns,48.47
lidar_seg,period_ns,8.47
lidar_seg,power_mw,29.3114
lidar_seg,setup_slack_ns,0.153846
lidar_seg,synth_cells,52089
lidar_seg,timed_endpoints,37529
lidar_seg,wire_length_um,3.35996e+06
