name,figure,value
rop,bench_cycles,3589
rop,bench_one_layer_raster_rate_pct,95.48
rop,bench_one_layer_raster_whole_rate_pct,80.28
rop,bench_one_layer_rate_pct,95.48
rop,bench_one_layer_whole_rate_pct,80.38
rop,bench_quad_rate_pct,99.76
rop,bench_quad_rate_whole_pct,86.2
rop,bench_rate_window_end_ns,2743.8
rop,bench_rate_window_start_ns,45
rop,cell_area_um2,8453.51
rop,core_area_um2,21947
rop,die_area_um2,23272
rop,excepted_endpoints,8580
rop,exceptions,18
rop,hold_slack_ns,0.002998
rop,max_delays_ns,14.509
rop,period_ns,0.909
rop,power_mw,102.936
rop,setup_slack_ns,0.034982
rop,synth_cells,44663
rop,timed_endpoints,61995
rop,wire_length_um,423659
