name,figure,value
roe,bench_busy_end_ns,28912
roe,bench_busy_start_ns,832
roe,bench_cycles,4291
roe,bench_idle_end_ns,31199
roe,bench_idle_start_ns,29200
roe,bench_throughput_pct,100
roe,cell_area_um2,586149
roe,core_area_um2,3.31887e+06
roe,die_area_um2,3.40062e+06
roe,excepted_endpoints,11967
roe,exceptions,24
roe,hold_slack_ns,0.078226
roe,max_delays_ns,30.87
roe,period_ns,7.27
roe,power_mw,76.6177
roe,setup_slack_ns,0.566327
roe,synth_cells,24176
roe,timed_endpoints,32519
roe,wire_length_um,2.65287e+06
roe_eco,bench_busy_end_ns,28912
roe_eco,bench_busy_start_ns,832
roe_eco,bench_cycles,4291
roe_eco,bench_idle_end_ns,31199
roe_eco,bench_idle_start_ns,29200
roe_eco,bench_throughput_pct,100
roe_eco,cell_area_um2,586155
roe_eco,core_area_um2,3.31887e+06
roe_eco,die_area_um2,3.40062e+06
roe_eco,eco_cells,262
roe_eco,excepted_endpoints,11967
roe_eco,exceptions,24
roe_eco,hold_slack_ns,0.078226
roe_eco,max_delays_ns,30.87
roe_eco,period_ns,7.27
roe_eco,power_mw,77.6966
roe_eco,setup_slack_ns,0.177037
roe_eco,synth_cells,24176
roe_eco,timed_endpoints,32519
roe_eco,wire_length_um,2.82772e+06
