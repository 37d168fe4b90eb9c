name,figure,value
ldpc_engine,bench_cycles,28381
ldpc_engine,bench_data_bits_per_cycle,113.78
ldpc_engine,bench_window_end_ns,21766.3
ldpc_engine,bench_window_start_ns,2348.1
ldpc_engine,cell_area_um2,3843.91
ldpc_engine,core_area_um2,21811.7
ldpc_engine,die_area_um2,21811.7
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,1
ldpc_engine,hold_slack_ns,0.004354
ldpc_engine,period_ns,0.943
ldpc_engine,power_mw,110.449
ldpc_engine,setup_slack_ns,0.016973
ldpc_engine,synth_cells,31509
ldpc_engine,timed_endpoints,16255
ldpc_engine,wire_length_um,427828
ldpc_frontend,bench_cycles,28381
ldpc_frontend,bench_data_bits_per_cycle,113.78
ldpc_frontend,bench_window_end_ns,21766.3
ldpc_frontend,bench_window_start_ns,2348.1
ldpc_frontend,cell_area_um2,6611.34
ldpc_frontend,core_area_um2,15606.8
ldpc_frontend,die_area_um2,15606.8
ldpc_frontend,excepted_endpoints,0
ldpc_frontend,exceptions,1
ldpc_frontend,hold_slack_ns,0.005225
ldpc_frontend,period_ns,0.943
ldpc_frontend,power_mw,31.8481
ldpc_frontend,setup_slack_ns,0.004461
ldpc_frontend,synth_cells,36848
ldpc_frontend,timed_endpoints,38733
ldpc_frontend,wire_length_um,359438
ldpc_top,bench_cycles,28381
ldpc_top,bench_data_bits_per_cycle,113.78
ldpc_top,bench_window_end_ns,21766.3
ldpc_top,bench_window_start_ns,2348.1
ldpc_top,cell_area_um2,1755.8
ldpc_top,core_area_um2,130111
ldpc_top,die_area_um2,130111
ldpc_top,excepted_endpoints,5683
ldpc_top,exceptions,13
ldpc_top,hold_slack_ns,0.0051
ldpc_top,max_delays_ns,10.943
ldpc_top,period_ns,0.943
ldpc_top,power_mw,482.351
ldpc_top,setup_slack_ns,0.010784
ldpc_top,synth_cells,7438
ldpc_top,timed_endpoints,11463
ldpc_top,wire_length_um,223496
