name,figure,value
roe,bench_busy_end_ns,28912
roe,bench_busy_start_ns,832
roe,bench_cycles,4291
roe,bench_idle_end_ns,31199
roe,bench_idle_start_ns,29200
roe,bench_throughput_pct,100
roe,cell_area_um2,600180
roe,core_area_um2,3.31887e+06
roe,die_area_um2,3.40062e+06
roe,excepted_endpoints,11970
roe,exceptions,24
roe,hold_slack_ns,0.038683
roe,max_delays_ns,30.9
roe,period_ns,7.27
roe,power_mw,71.892
roe,setup_slack_ns,1.05962
roe,synth_cells,24284
roe,timed_endpoints,32521
roe,wire_length_um,2.63684e+06
roe_160,bench_busy_end_ns,28912
roe_160,bench_busy_start_ns,832
roe_160,bench_cycles,4291
roe_160,bench_idle_end_ns,31199
roe_160,bench_idle_start_ns,29200
roe_160,bench_throughput_pct,100
roe_160,cell_area_um2,600180
roe_160,core_area_um2,3.31887e+06
roe_160,die_area_um2,3.40062e+06
roe_160,excepted_endpoints,11970
roe_160,exceptions,24
roe_160,hold_slack_ns,0.038683
roe_160,max_delays_ns,29.37
roe_160,period_ns,6.25
roe_160,power_mw,82.0589
roe_160,setup_slack_ns,0.039623
roe_160,synth_cells,24284
roe_160,timed_endpoints,32521
roe_160,wire_length_um,2.63684e+06
roe_compact,bench_busy_end_ns,28912
roe_compact,bench_busy_start_ns,832
roe_compact,bench_cycles,4291
roe_compact,bench_idle_end_ns,31199
roe_compact,bench_idle_start_ns,29200
roe_compact,bench_throughput_pct,100
roe_compact,cell_area_um2,596821
roe_compact,core_area_um2,2.66285e+06
roe_compact,die_area_um2,2.73414e+06
roe_compact,excepted_endpoints,11967
roe_compact,exceptions,24
roe_compact,hold_slack_ns,0.043758
roe_compact,max_delays_ns,30.9
roe_compact,period_ns,7.27
roe_compact,power_mw,72.9548
roe_compact,setup_slack_ns,0.857344
roe_compact,synth_cells,24284
roe_compact,timed_endpoints,32519
roe_compact,wire_length_um,2.62441e+06
roe_eco,bench_busy_end_ns,28912
roe_eco,bench_busy_start_ns,832
roe_eco,bench_cycles,4291
roe_eco,bench_idle_end_ns,31199
roe_eco,bench_idle_start_ns,29200
roe_eco,bench_throughput_pct,100
roe_eco,cell_area_um2,600180
roe_eco,core_area_um2,3.31887e+06
roe_eco,die_area_um2,3.40062e+06
roe_eco,eco_cells,262
roe_eco,excepted_endpoints,11970
roe_eco,exceptions,24
roe_eco,hold_slack_ns,0.040505
roe_eco,max_delays_ns,30.9
roe_eco,period_ns,7.27
roe_eco,power_mw,72.8812
roe_eco,setup_slack_ns,0.029831
roe_eco,synth_cells,24284
roe_eco,timed_endpoints,32521
roe_eco,wire_length_um,2.80065e+06
roe_meco,bench_busy_end_ns,28912
roe_meco,bench_busy_start_ns,832
roe_meco,bench_cycles,4291
roe_meco,bench_idle_end_ns,31199
roe_meco,bench_idle_start_ns,29200
roe_meco,bench_throughput_pct,100
roe_meco,cell_area_um2,600180
roe_meco,core_area_um2,3.31887e+06
roe_meco,die_area_um2,3.40062e+06
roe_meco,excepted_endpoints,11980
roe_meco,exceptions,24
roe_meco,hold_slack_ns,0.038461
roe_meco,max_delays_ns,30.9
roe_meco,period_ns,7.27
roe_meco,power_mw,71.9074
roe_meco,setup_slack_ns,1.05903
roe_meco,synth_cells,24311
roe_meco,timed_endpoints,32539
roe_meco,wire_length_um,2.64014e+06
roe_seg512,bench_busy_end_ns,28912
roe_seg512,bench_busy_start_ns,832
roe_seg512,bench_cycles,4291
roe_seg512,bench_idle_end_ns,31199
roe_seg512,bench_idle_start_ns,29200
roe_seg512,bench_throughput_pct,100
roe_seg512,cell_area_um2,575167
roe_seg512,core_area_um2,2.59368e+06
roe_seg512,die_area_um2,2.66422e+06
roe_seg512,excepted_endpoints,11953
roe_seg512,exceptions,24
roe_seg512,hold_slack_ns,0.041912
roe_seg512,max_delays_ns,30.9
roe_seg512,period_ns,7.27
roe_seg512,power_mw,72.3576
roe_seg512,setup_slack_ns,0.722396
roe_seg512,synth_cells,23518
roe_seg512,timed_endpoints,31922
roe_seg512,wire_length_um,2.4585e+06
