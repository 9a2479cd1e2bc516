name,figure,value
srx_slice,bench_fec_symbols_per_cycle,16
srx_slice,bench_steady_end_ns,4795.5
srx_slice,bench_steady_start_ns,2750.4
srx_slice,cell_area_um2,3939.34
srx_slice,core_area_um2,7014.73
srx_slice,die_area_um2,7394.62
srx_slice,excepted_endpoints,122
srx_slice,exceptions,17
srx_slice,hold_slack_ns,0.010712
srx_slice,max_delays_ns,0.888
srx_slice,period_ns,0.888
srx_slice,power_mw,9.95415
srx_slice,setup_slack_ns,0.003785
srx_slice,synth_cells,28082
srx_slice,timed_endpoints,10938
srx_slice,wire_length_um,130370
srx_top,bench_fec_symbols_per_cycle,16
srx_top,bench_steady_end_ns,4795.5
srx_top,bench_steady_start_ns,2750.4
srx_top,cell_area_um2,5632.71
srx_top,core_area_um2,92701.9
srx_top,die_area_um2,94124.4
srx_top,excepted_endpoints,1380
srx_top,exceptions,23
srx_top,hold_slack_ns,0.004988
srx_top,max_delays_ns,5.332
srx_top,period_ns,0.888
srx_top,power_mw,122.526
srx_top,setup_slack_ns,0.009931
srx_top,synth_cells,33318
srx_top,timed_endpoints,27642
srx_top,wire_length_um,504465
