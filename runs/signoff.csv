name,figure,value
ldpc_engine,bench_cycles,28381
ldpc_engine,bench_data_bits_per_cycle,113.78
ldpc_engine,bench_window_end_ns,21766.3
ldpc_engine,bench_window_start_ns,2348.1
ldpc_engine,cell_area_um2,3818.52
ldpc_engine,core_area_um2,22017
ldpc_engine,die_area_um2,22017
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,1
ldpc_engine,hold_slack_ns,-0.012179
ldpc_engine,period_ns,0.943
ldpc_engine,power_mw,111.172
ldpc_engine,setup_slack_ns,-0.020425
ldpc_engine,synth_cells,31777
ldpc_engine,timed_endpoints,16195
ldpc_engine,wire_length_um,436166
ldpc_frontend,bench_cycles,28381
ldpc_frontend,bench_data_bits_per_cycle,113.78
ldpc_frontend,bench_window_end_ns,21766.3
ldpc_frontend,bench_window_start_ns,2348.1
ldpc_frontend,cell_area_um2,6483.93
ldpc_frontend,core_area_um2,15601.8
ldpc_frontend,die_area_um2,15601.8
ldpc_frontend,excepted_endpoints,0
ldpc_frontend,exceptions,1
ldpc_frontend,hold_slack_ns,0.001732
ldpc_frontend,period_ns,0.943
ldpc_frontend,power_mw,32.0827
ldpc_frontend,setup_slack_ns,-0.020262
ldpc_frontend,synth_cells,36561
ldpc_frontend,timed_endpoints,38313
ldpc_frontend,wire_length_um,374451
