name,figure,value
history_unit-base,bench_first_restore_cycles,5
history_unit-base,bench_history_depth,192
history_unit-base,bench_walk_cycles,52
history_unit-base,bench_workload_cycles,2000
history_unit-base,bench_workload_retired,8000
history_unit-base,cell_area_um2,9463.75
history_unit-base,core_area_um2,24320.2
history_unit-base,die_area_um2,25682.9
history_unit-base,excepted_endpoints,7558
history_unit-base,exceptions,14
history_unit-base,first_restore_cycles,5
history_unit-base,hold_slack_ns,0.001007
history_unit-base,max_delays_ns,1.176
history_unit-base,period_ns,1.176
history_unit-base,power_mw,77.0383
history_unit-base,retire_rate,4
history_unit-base,setup_slack_ns,-0.006193
history_unit-base,synth_cells,59476
history_unit-base,timed_endpoints,32030
history_unit-base,walk_overhead_cycles,4
history_unit-base,wire_length_um,848405
history_unit-final,bench_first_restore_cycles,5
history_unit-final,bench_history_depth,192
history_unit-final,bench_walk_cycles,52
history_unit-final,bench_workload_cycles,2000
history_unit-final,bench_workload_retired,8000
history_unit-final,cell_area_um2,10361.8
history_unit-final,core_area_um2,24320.2
history_unit-final,die_area_um2,25682.9
history_unit-final,excepted_endpoints,8132
history_unit-final,exceptions,14
history_unit-final,first_restore_cycles,5
history_unit-final,hold_slack_ns,0.005497
history_unit-final,max_delays_ns,1.176
history_unit-final,period_ns,1.176
history_unit-final,power_mw,79.01
history_unit-final,retire_rate,4
history_unit-final,setup_slack_ns,0.003608
history_unit-final,synth_cells,65075
history_unit-final,timed_endpoints,34560
history_unit-final,walk_overhead_cycles,4
history_unit-final,wire_length_um,917220
