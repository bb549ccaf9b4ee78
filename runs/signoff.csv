name,figure,value
hcu,bench_bist_cycles,1294
hcu,bench_hot_updates_per_cycle,16
hcu,bench_hot_window_end_ns,4060.1
hcu,bench_hot_window_start_ns,532.1
hcu,bench_random_updates_per_cycle,7.624
hcu,cell_area_um2,4124.36
hcu,core_area_um2,13702.6
hcu,die_area_um2,52677
hcu,excepted_endpoints,12
hcu,exceptions,8
hcu,hold_slack_ns,0.008027
hcu,max_delays_ns,1.176
hcu,period_ns,1.176
hcu,power_mw,147.687
hcu,setup_slack_ns,0.033056
hcu,synth_cells,20910
hcu,timed_endpoints,29693
hcu,wire_length_um,533364
hcu_slice,bench_bist_cycles,1294
hcu_slice,bench_hot_updates_per_cycle,16
hcu_slice,bench_hot_window_end_ns,4060.1
hcu_slice,bench_hot_window_start_ns,532.1
hcu_slice,bench_random_updates_per_cycle,7.624
hcu_slice,cell_area_um2,3552.74
hcu_slice,core_area_um2,8886.1
hcu_slice,die_area_um2,9485.16
hcu_slice,excepted_endpoints,0
hcu_slice,exceptions,4
hcu_slice,hold_slack_ns,0.00539
hcu_slice,period_ns,1.176
hcu_slice,power_mw,34.4227
hcu_slice,setup_slack_ns,0.006043
hcu_slice,synth_cells,21389
hcu_slice,timed_endpoints,25568
hcu_slice,wire_length_um,174317
