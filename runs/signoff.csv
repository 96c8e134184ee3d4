name,figure,value
im2c,bench_rx_latency_cycles,7
im2c,bench_stream_cycles_per_pair,6.01
im2c,bench_update_column_cycles,45066
im2c,cell_area_um2,14858.4
im2c,core_area_um2,33693
im2c,die_area_um2,34496.2
im2c,die_aspect_ratio,1.2634
im2c,excepted_endpoints,256
im2c,exceptions,26
im2c,hold_slack_ns,0.017415
im2c,max_delays_ns,25.525
im2c,period_ns,1.111
im2c,power_mw,81.9719
im2c,setup_slack_ns,0.164669
im2c,synth_cells,87346
im2c,timed_endpoints,66926
im2c,wire_length_um,626017
im2c-eco,bench_rx_latency_cycles,7
im2c-eco,bench_stream_cycles_per_pair,6.01
im2c-eco,bench_update_column_cycles,45066
im2c-eco,cell_area_um2,14445.1
im2c-eco,core_area_um2,33693
im2c-eco,die_area_um2,34496.2
im2c-eco,die_aspect_ratio,1.2634
im2c-eco,excepted_endpoints,256
im2c-eco,exceptions,26
im2c-eco,hold_slack_ns,0.01585
im2c-eco,max_delays_ns,25.525
im2c-eco,period_ns,1.111
im2c-eco,power_mw,81.6238
im2c-eco,setup_slack_ns,0.047994
im2c-eco,synth_cells,81292
im2c-eco,timed_endpoints,66926
im2c-eco,wire_length_um,605498
im2c_1g,bench_rx_latency_cycles,7
im2c_1g,bench_stream_cycles_per_pair,5.98
im2c_1g,bench_update_column_cycles,45066
im2c_1g,cell_area_um2,14858.4
im2c_1g,core_area_um2,33693
im2c_1g,die_area_um2,34496.2
im2c_1g,die_aspect_ratio,1.2634
im2c_1g,excepted_endpoints,256
im2c_1g,exceptions,26
im2c_1g,hold_slack_ns,0.017415
im2c_1g,max_delays_ns,25.414
im2c_1g,period_ns,1
im2c_1g,power_mw,89.2274
im2c_1g,setup_slack_ns,0.056999
im2c_1g,synth_cells,87346
im2c_1g,timed_endpoints,66926
im2c_1g,wire_length_um,626017
im2c_1g_spares,bench_rx_latency_cycles,7
im2c_1g_spares,bench_stream_cycles_per_pair,5.98
im2c_1g_spares,bench_update_column_cycles,45066
im2c_1g_spares,cell_area_um2,14859.9
im2c_1g_spares,core_area_um2,33693
im2c_1g_spares,die_area_um2,34496.2
im2c_1g_spares,die_aspect_ratio,1.2634
im2c_1g_spares,excepted_endpoints,256
im2c_1g_spares,exceptions,26
im2c_1g_spares,hold_slack_ns,0.019875
im2c_1g_spares,max_delays_ns,25.414
im2c_1g_spares,period_ns,1
im2c_1g_spares,power_mw,89.8512
im2c_1g_spares,setup_slack_ns,0.049889
im2c_1g_spares,synth_cells,82935
im2c_1g_spares,timed_endpoints,66942
im2c_1g_spares,wire_length_um,606604
im2c_spares,bench_rx_latency_cycles,7
im2c_spares,bench_stream_cycles_per_pair,6.01
im2c_spares,bench_update_column_cycles,45066
im2c_spares,cell_area_um2,14859.9
im2c_spares,core_area_um2,33693
im2c_spares,die_area_um2,34496.2
im2c_spares,die_aspect_ratio,1.2634
im2c_spares,excepted_endpoints,256
im2c_spares,exceptions,26
im2c_spares,hold_slack_ns,0.019875
im2c_spares,max_delays_ns,25.525
im2c_spares,period_ns,1.111
im2c_spares,power_mw,82.5847
im2c_spares,setup_slack_ns,0.157559
im2c_spares,synth_cells,82935
im2c_spares,timed_endpoints,66942
im2c_spares,wire_length_um,606604
