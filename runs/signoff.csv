name,figure,value
roe,bench_busy_end_ns,26212
roe,bench_busy_start_ns,852
roe,bench_cycles,3920
roe,bench_idle_end_ns,28502
roe,bench_idle_start_ns,26503
roe,bench_throughput_pct,100
roe,cell_area_um2,614084
roe,core_area_um2,3.31887e+06
roe,die_area_um2,3.40062e+06
roe,excepted_endpoints,11668
roe,exceptions,24
roe,hold_slack_ns,0.077077
roe,max_delays_ns,30.9
roe,period_ns,7.27
roe,power_mw,68.2717
roe,setup_slack_ns,1.03057
roe,synth_cells,24220
roe,timed_endpoints,32521
roe,wire_length_um,2.65948e+06
roe_160,bench_busy_end_ns,26212
roe_160,bench_busy_start_ns,852
roe_160,bench_cycles,3920
roe_160,bench_idle_end_ns,28502
roe_160,bench_idle_start_ns,26503
roe_160,bench_throughput_pct,100
roe_160,cell_area_um2,614084
roe_160,core_area_um2,3.31887e+06
roe_160,die_area_um2,3.40062e+06
roe_160,excepted_endpoints,11668
roe_160,exceptions,24
roe_160,hold_slack_ns,0.077077
roe_160,max_delays_ns,29.37
roe_160,period_ns,6.25
roe_160,power_mw,87.2624
roe_160,setup_slack_ns,0.010573
roe_160,synth_cells,24220
roe_160,timed_endpoints,32521
roe_160,wire_length_um,2.65948e+06
roe_compact,bench_busy_end_ns,26212
roe_compact,bench_busy_start_ns,852
roe_compact,bench_cycles,3920
roe_compact,bench_idle_end_ns,28502
roe_compact,bench_idle_start_ns,26503
roe_compact,bench_throughput_pct,100
roe_compact,cell_area_um2,599226
roe_compact,core_area_um2,2.66285e+06
roe_compact,die_area_um2,2.73414e+06
roe_compact,excepted_endpoints,11670
roe_compact,exceptions,24
roe_compact,hold_slack_ns,0.088265
roe_compact,max_delays_ns,30.9
roe_compact,period_ns,7.27
roe_compact,power_mw,68.514
roe_compact,setup_slack_ns,0.024643
roe_compact,synth_cells,24220
roe_compact,timed_endpoints,32522
roe_compact,wire_length_um,2.60572e+06
roe_eco,bench_busy_end_ns,26212
roe_eco,bench_busy_start_ns,852
roe_eco,bench_cycles,3920
roe_eco,bench_idle_end_ns,28502
roe_eco,bench_idle_start_ns,26503
roe_eco,bench_throughput_pct,100
roe_eco,cell_area_um2,614093
roe_eco,core_area_um2,3.31887e+06
roe_eco,die_area_um2,3.40062e+06
roe_eco,eco_cells,262
roe_eco,excepted_endpoints,11668
roe_eco,exceptions,24
roe_eco,hold_slack_ns,0.077078
roe_eco,max_delays_ns,30.9
roe_eco,period_ns,7.27
roe_eco,power_mw,69.5301
roe_eco,setup_slack_ns,0.175336
roe_eco,synth_cells,24220
roe_eco,timed_endpoints,32521
roe_eco,wire_length_um,2.87631e+06
roe_meco,bench_busy_end_ns,26212
roe_meco,bench_busy_start_ns,852
roe_meco,bench_cycles,3920
roe_meco,bench_idle_end_ns,28502
roe_meco,bench_idle_start_ns,26503
roe_meco,bench_throughput_pct,100
roe_meco,cell_area_um2,614084
roe_meco,core_area_um2,3.31887e+06
roe_meco,die_area_um2,3.40062e+06
roe_meco,excepted_endpoints,11676
roe_meco,exceptions,24
roe_meco,hold_slack_ns,0.075227
roe_meco,max_delays_ns,30.9
roe_meco,period_ns,7.27
roe_meco,power_mw,68.2799
roe_meco,setup_slack_ns,1.03058
roe_meco,synth_cells,24244
roe_meco,timed_endpoints,32537
roe_meco,wire_length_um,2.6628e+06
roe_seg512,bench_busy_end_ns,26212
roe_seg512,bench_busy_start_ns,852
roe_seg512,bench_cycles,3920
roe_seg512,bench_idle_end_ns,28502
roe_seg512,bench_idle_start_ns,26503
roe_seg512,bench_throughput_pct,100
roe_seg512,cell_area_um2,578739
roe_seg512,core_area_um2,2.59368e+06
roe_seg512,die_area_um2,2.66422e+06
roe_seg512,excepted_endpoints,11656
roe_seg512,exceptions,24
roe_seg512,hold_slack_ns,0.086009
roe_seg512,max_delays_ns,30.9
roe_seg512,period_ns,7.27
roe_seg512,power_mw,68.6886
roe_seg512,setup_slack_ns,0.473999
roe_seg512,synth_cells,23527
roe_seg512,timed_endpoints,31925
roe_seg512,wire_length_um,2.48194e+06
