name,figure,value
rop,bench_cycles,3587
rop,bench_one_layer_raster_rate_pct,95.43
rop,bench_one_layer_raster_whole_rate_pct,93.09
rop,bench_one_layer_rate_pct,95.43
rop,bench_one_layer_whole_rate_pct,93.11
rop,bench_quad_rate_pct,99.76
rop,bench_quad_rate_whole_pct,86.25
rop,bench_rate_window_end_ns,2742
rop,bench_rate_window_start_ns,45
rop,cell_area_um2,8418.93
rop,core_area_um2,21947
rop,die_area_um2,23272
rop,excepted_endpoints,10186
rop,exceptions,36
rop,hold_slack_ns,0.003857
rop,max_delays_ns,14.509
rop,period_ns,0.909
rop,power_mw,103.599
rop,setup_slack_ns,0.035896
rop,synth_cells,47551
rop,timed_endpoints,62250
rop,wire_length_um,459070
rop_eco,bench_cycles,3589
rop_eco,bench_one_layer_raster_rate_pct,95.48
rop_eco,bench_one_layer_raster_whole_rate_pct,80.28
rop_eco,bench_one_layer_rate_pct,95.48
rop_eco,bench_one_layer_whole_rate_pct,80.38
rop_eco,bench_quad_rate_pct,99.76
rop_eco,bench_quad_rate_whole_pct,86.2
rop_eco,bench_rate_window_end_ns,2743.8
rop_eco,bench_rate_window_start_ns,45
rop_eco,cell_area_um2,8616.81
rop_eco,core_area_um2,21947
rop_eco,die_area_um2,23272
rop_eco,excepted_endpoints,8580
rop_eco,exceptions,18
rop_eco,hold_slack_ns,0.003801
rop_eco,max_delays_ns,14.509
rop_eco,nets_rerouted_beyond_eco,0
rop_eco,period_ns,0.909
rop_eco,power_mw,103.163
rop_eco,setup_slack_ns,0.029964
rop_eco,synth_cells,46294
rop_eco,timed_endpoints,62043
rop_eco,wire_length_um,428845
