name,figure,value
im2c,bench_rx_latency_cycles,7
im2c,bench_stream_cycles_per_pair,6.01
im2c,bench_update_column_cycles,33520
im2c,cell_area_um2,16588.2
im2c,core_area_um2,36818.3
im2c,die_area_um2,37657.8
im2c,die_aspect_ratio,1.2651
im2c,excepted_endpoints,256
im2c,exceptions,26
im2c,hold_slack_ns,0.018975
im2c,max_delays_ns,25.525
im2c,period_ns,1.111
im2c,power_mw,80.0272
im2c,setup_slack_ns,0.076184
im2c,synth_cells,96678
im2c,timed_endpoints,72140
im2c,wire_length_um,652696
