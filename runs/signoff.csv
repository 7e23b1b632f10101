name,figure,value
atr_slice,bench_busy_end_ns,2637.6
atr_slice,bench_busy_start_ns,283.8
atr_slice,bench_cycles,3587
atr_slice,bench_lanes,8
atr_slice,bench_lanes_per_wave,32
atr_slice,bench_wave_cycles,48
atr_slice,cell_area_um2,10007.4
atr_slice,core_area_um2,36519.4
atr_slice,die_area_um2,37366.7
atr_slice,excepted_endpoints,0
atr_slice,exceptions,2
atr_slice,hold_slack_ns,0.001557
atr_slice,period_ns,0.943
atr_slice,power_mw,79.3264
atr_slice,setup_slack_ns,0.002594
atr_slice,synth_cells,61792
atr_slice,timed_endpoints,50096
atr_slice,wire_length_um,479924
atr_top,bench_busy_end_ns,2637.6
atr_top,bench_busy_start_ns,283.8
atr_top,bench_cycles,3587
atr_top,bench_lanes,8
atr_top,bench_lanes_per_wave,32
atr_top,bench_wave_cycles,48
atr_top,cell_area_um2,8514.79
atr_top,core_area_um2,282946
atr_top,die_area_um2,285313
atr_top,excepted_endpoints,4
atr_top,exceptions,3
atr_top,hold_slack_ns,0.003455
atr_top,period_ns,0.943
atr_top,power_mw,386.499
atr_top,setup_slack_ns,0.010696
atr_top,synth_cells,41108
atr_top,timed_endpoints,36518
atr_top,wave_cycles_times_lanes,384
atr_top,wire_length_um,974709
