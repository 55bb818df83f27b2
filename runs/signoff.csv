name,figure,value
ste_lane,bench_cycles,152074
ste_lane,bench_cycles_per_candidate,9
ste_lane,bench_cycles_per_pixel,48
ste_lane,bench_idle_end_ns,28781
ste_lane,bench_idle_start_ns,24333
ste_lane,bench_samples_per_cycle,3
ste_lane,cell_area_um2,3964.1
ste_lane,core_area_um2,11516.6
ste_lane,die_area_um2,12067.1
ste_lane,excepted_endpoints,0
ste_lane,exceptions,2
ste_lane,hold_slack_ns,0.010057
ste_lane,period_ns,1.111
ste_lane,power_mw,29.706
ste_lane,setup_slack_ns,0.019166
ste_lane,synth_cells,29428
ste_lane,timed_endpoints,19666
ste_lane,wire_length_um,184556
ste_top,bench_cycles,152074
ste_top,bench_cycles_per_candidate,9
ste_top,bench_cycles_per_pixel,48
ste_top,bench_idle_end_ns,28781
ste_top,bench_idle_start_ns,24333
ste_top,bench_samples_per_cycle,3
ste_top,candidate_cycles_headroom,1
ste_top,cell_area_um2,4095.06
ste_top,core_area_um2,111672
ste_top,die_area_um2,113936
ste_top,excepted_endpoints,0
ste_top,exceptions,2
ste_top,hold_slack_ns,0.007298
ste_top,period_ns,1.111
ste_top,pixel_cycles_headroom,2
ste_top,power_mw,156.77
ste_top,setup_slack_ns,0.0095
ste_top,synth_cells,17764
ste_top,timed_endpoints,23336
ste_top,wire_length_um,554090
