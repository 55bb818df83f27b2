name,figure,value
ste_lane,bench_cycles,152074
ste_lane,bench_cycles_per_candidate,9
ste_lane,bench_cycles_per_pixel,48
ste_lane,bench_idle_end_ns,28781
ste_lane,bench_idle_start_ns,24333
ste_lane,bench_samples_per_cycle,3
ste_lane,cell_area_um2,4035.71
ste_lane,core_area_um2,11516.6
ste_lane,die_area_um2,12067.1
ste_lane,excepted_endpoints,0
ste_lane,exceptions,2
ste_lane,hold_slack_ns,-0.000428
ste_lane,period_ns,1.111
ste_lane,power_mw,29.6412
ste_lane,setup_slack_ns,0.001092
ste_lane,synth_cells,29428
ste_lane,timed_endpoints,19666
ste_lane,wire_length_um,186750
