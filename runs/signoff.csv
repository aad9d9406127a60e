name,figure,value
roe,bench_busy_end_ns,28912
roe,bench_busy_start_ns,832
roe,bench_cycles,4291
roe,bench_idle_end_ns,31199
roe,bench_idle_start_ns,29200
roe,bench_throughput_pct,100
roe,cell_area_um2,559106
roe,core_area_um2,3.31887e+06
roe,die_area_um2,3.40062e+06
roe,excepted_endpoints,11968
roe,exceptions,24
roe,hold_slack_ns,0.043268
roe,max_delays_ns,30.87
roe,period_ns,7.27
roe,power_mw,72.1762
roe,setup_slack_ns,0.69587
roe,synth_cells,24176
roe,timed_endpoints,32520
roe,wire_length_um,2.60628e+06
roe_eco,bench_busy_end_ns,28912
roe_eco,bench_busy_start_ns,832
roe_eco,bench_cycles,4291
roe_eco,bench_idle_end_ns,31199
roe_eco,bench_idle_start_ns,29200
roe_eco,bench_throughput_pct,100
roe_eco,cell_area_um2,559106
roe_eco,core_area_um2,3.31887e+06
roe_eco,die_area_um2,3.40062e+06
roe_eco,eco_cells,262
roe_eco,excepted_endpoints,11968
roe_eco,exceptions,24
roe_eco,hold_slack_ns,0.045141
roe_eco,max_delays_ns,30.87
roe_eco,period_ns,7.27
roe_eco,power_mw,73.4573
roe_eco,setup_slack_ns,0.096271
roe_eco,synth_cells,24176
roe_eco,timed_endpoints,32520
roe_eco,wire_length_um,2.80967e+06
