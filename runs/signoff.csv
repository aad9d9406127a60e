name,figure,value
roe,bench_busy_end_ns,28912
roe,bench_busy_start_ns,832
roe,bench_cycles,4291
roe,bench_idle_end_ns,31199
roe,bench_idle_start_ns,29200
roe,bench_throughput_pct,100
roe,cell_area_um2,596108
roe,core_area_um2,3.31887e+06
roe,die_area_um2,3.40062e+06
roe,excepted_endpoints,11967
roe,exceptions,24
roe,hold_slack_ns,0.05218
roe,max_delays_ns,30.87
roe,period_ns,7.27
roe,power_mw,72.2147
roe,setup_slack_ns,0.585843
roe,synth_cells,24176
roe,timed_endpoints,32520
roe,wire_length_um,2.60628e+06
roe_eco,bench_busy_end_ns,28912
roe_eco,bench_busy_start_ns,832
roe_eco,bench_cycles,4291
roe_eco,bench_idle_end_ns,31199
roe_eco,bench_idle_start_ns,29200
roe_eco,bench_throughput_pct,100
roe_eco,cell_area_um2,599518
roe_eco,core_area_um2,3.31887e+06
roe_eco,die_area_um2,3.40062e+06
roe_eco,eco_cells,726
roe_eco,excepted_endpoints,11967
roe_eco,exceptions,24
roe_eco,hold_slack_ns,0.088041
roe_eco,max_delays_ns,30.87
roe_eco,period_ns,7.27
roe_eco,power_mw,73.4883
roe_eco,setup_slack_ns,0.126601
roe_eco,synth_cells,24176
roe_eco,timed_endpoints,32520
roe_eco,wire_length_um,2.80967e+06
roe_meco,bench_busy_end_ns,28912
roe_meco,bench_busy_start_ns,832
roe_meco,bench_cycles,4291
roe_meco,bench_idle_end_ns,31199
roe_meco,bench_idle_start_ns,29200
roe_meco,bench_throughput_pct,100
roe_meco,cell_area_um2,596108
roe_meco,core_area_um2,3.31887e+06
roe_meco,die_area_um2,3.40062e+06
roe_meco,excepted_endpoints,11977
roe_meco,exceptions,24
roe_meco,hold_slack_ns,0.052181
roe_meco,max_delays_ns,30.87
roe_meco,period_ns,7.27
roe_meco,power_mw,72.2314
roe_meco,setup_slack_ns,0.585843
roe_meco,synth_cells,24116
roe_meco,timed_endpoints,32537
roe_meco,wire_length_um,2.62681e+06
