name,figure,value
ldpc_engine,bench_cycles,118042
ldpc_engine,bench_idle_from_ns,109196
ldpc_engine,bench_idle_to_ns,111078
ldpc_engine,bench_iteration_cycles,4362
ldpc_engine,bench_power_from_ns,32547
ldpc_engine,bench_power_to_ns,108620
ldpc_engine,cell_area_um2,19053.2
ldpc_engine,core_area_um2,90895.1
ldpc_engine,die_area_um2,93529.8
ldpc_engine,excepted_endpoints,1308
ldpc_engine,exceptions,18
ldpc_engine,hold_slack_ns,0.005018
ldpc_engine,max_delays_ns,9.941
ldpc_engine,period_ns,0.941
ldpc_engine,power_mw,131.245
ldpc_engine,setup_slack_ns,0.005922
ldpc_engine,synth_cells,119051
ldpc_engine,timed_endpoints,93116
ldpc_engine,wire_length_um,1.09585e+06
