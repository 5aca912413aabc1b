name,figure,value
smu_tile,bench_keypoint_cycles,24
smu_tile,cell_area_um2,2755.88
smu_tile,core_area_um2,4556.25
smu_tile,die_area_um2,4852.52
smu_tile,excepted_endpoints,0
smu_tile,exceptions,1
smu_tile,hold_slack_ns,0.00213
smu_tile,period_ns,0.938
smu_tile,power_mw,8.7247
smu_tile,setup_slack_ns,0.016121
smu_tile,synth_cells,19713
smu_tile,timed_endpoints,9559
smu_tile,wire_length_um,69960.4
smu_top,bench_frame_keypoint_cycles,24
smu_top,bench_frame_latency_us,4.83
smu_top,bench_keypoint_cycles,24
smu_top,cell_area_um2,20409.1
smu_top,core_area_um2,149490
smu_top,die_area_um2,151165
smu_top,excepted_endpoints,52576
smu_top,exceptions,15
smu_top,hold_slack_ns,0.004143
smu_top,max_delays_ns,10.938
smu_top,period_ns,0.938
smu_top,power_mw,201.109
smu_top,setup_slack_ns,0.006281
smu_top,synth_cells,144412
smu_top,timed_endpoints,87264
smu_top,wire_length_um,1.25957e+06
