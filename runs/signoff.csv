name,figure,value
ldpc_engine,bench_cycles,118033
ldpc_engine,bench_idle_from_ns,109188
ldpc_engine,bench_idle_to_ns,111070
ldpc_engine,bench_iteration_cycles,4362
ldpc_engine,bench_power_from_ns,32539
ldpc_engine,bench_power_to_ns,108611
ldpc_engine,cell_area_um2,19236.4
ldpc_engine,core_area_um2,90895.1
ldpc_engine,die_area_um2,93529.8
ldpc_engine,excepted_endpoints,1315
ldpc_engine,exceptions,18
ldpc_engine,hold_slack_ns,0.00126
ldpc_engine,max_delays_ns,9.941
ldpc_engine,period_ns,0.941
ldpc_engine,power_mw,138.432
ldpc_engine,setup_slack_ns,0.005173
ldpc_engine,synth_cells,116284
ldpc_engine,timed_endpoints,90938
ldpc_engine,wire_length_um,1.1023e+06
