name,figure,value
ldpc_engine,bench_cycles,118033
ldpc_engine,bench_idle_from_ns,109188
ldpc_engine,bench_idle_to_ns,111070
ldpc_engine,bench_iteration_cycles,4362
ldpc_engine,bench_power_from_ns,32539
ldpc_engine,bench_power_to_ns,108611
ldpc_engine,cell_area_um2,18920.1
ldpc_engine,core_area_um2,90895.1
ldpc_engine,die_area_um2,93529.8
ldpc_engine,excepted_endpoints,1315
ldpc_engine,exceptions,18
ldpc_engine,hold_slack_ns,0.004319
ldpc_engine,max_delays_ns,9.941
ldpc_engine,period_ns,0.941
ldpc_engine,power_mw,134.708
ldpc_engine,setup_slack_ns,0.007433
ldpc_engine,synth_cells,115991
ldpc_engine,timed_endpoints,90560
ldpc_engine,wire_length_um,1.0911e+06
