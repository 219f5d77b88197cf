name,figure,value
ifu,bench_bytes_per_op,4.774
ifu,bench_cycles,3379
ifu,bench_ops_per_cycle,3.996
ifu,bench_window_end_ns,3369.8
ifu,bench_window_start_ns,1253
ifu,cell_area_um2,3973.53
ifu,core_area_um2,112173
ifu,die_area_um2,113706
ifu,excepted_endpoints,1576
ifu,exceptions,9
ifu,hold_slack_ns,0.00142
ifu,max_delays_ns,16.176
ifu,period_ns,1.176
ifu,power_mw,225.515
ifu,setup_slack_ns,0.005771
ifu,synth_cells,22401
ifu,timed_endpoints,29919
ifu,wire_length_um,453587
ifu_part,bench_bytes_per_op,4.774
ifu_part,bench_cycles,3379
ifu_part,bench_ops_per_cycle,3.996
ifu_part,bench_window_end_ns,3369.8
ifu_part,bench_window_start_ns,1253
ifu_part,cell_area_um2,6399.6
ifu_part,core_area_um2,13653.4
ifu_part,die_area_um2,14108.8
ifu_part,excepted_endpoints,0
ifu_part,exceptions,1
ifu_part,hold_slack_ns,0.004166
ifu_part,period_ns,1.176
ifu_part,power_mw,44.0263
ifu_part,setup_slack_ns,0.004135
ifu_part,synth_cells,31272
ifu_part,timed_endpoints,48834
ifu_part,wire_length_um,283273
