name,figure,value
roe,bench_busy_end_ns,26212
roe,bench_busy_start_ns,852
roe,bench_cycles,3920
roe,bench_idle_end_ns,28502
roe,bench_idle_start_ns,26503
roe,bench_throughput_pct,100
roe,cell_area_um2,605139
roe,core_area_um2,3.31887e+06
roe,die_area_um2,3.40062e+06
roe,excepted_endpoints,11678
roe,exceptions,24
roe,hold_slack_ns,0.103274
roe,max_delays_ns,30.9
roe,period_ns,7.27
roe,power_mw,68.4352
roe,setup_slack_ns,0.830815
roe,synth_cells,24304
roe,timed_endpoints,32544
roe,wire_length_um,2.63506e+06
roe_160,bench_busy_end_ns,26212
roe_160,bench_busy_start_ns,852
roe_160,bench_cycles,3920
roe_160,bench_idle_end_ns,28502
roe_160,bench_idle_start_ns,26503
roe_160,bench_throughput_pct,100
roe_160,cell_area_um2,605139
roe_160,core_area_um2,3.31887e+06
roe_160,die_area_um2,3.40062e+06
roe_160,excepted_endpoints,11678
roe_160,exceptions,24
roe_160,hold_slack_ns,0.103274
roe_160,max_delays_ns,29.37
roe_160,period_ns,6.25
roe_160,power_mw,87.3969
roe_160,setup_slack_ns,-0.189185
roe_160,synth_cells,24304
roe_160,timed_endpoints,32544
roe_160,wire_length_um,2.63506e+06
roe_compact,bench_busy_end_ns,26212
roe_compact,bench_busy_start_ns,852
roe_compact,bench_cycles,3920
roe_compact,bench_idle_end_ns,28502
roe_compact,bench_idle_start_ns,26503
roe_compact,bench_throughput_pct,100
roe_compact,cell_area_um2,593902
roe_compact,core_area_um2,2.66285e+06
roe_compact,die_area_um2,2.73414e+06
roe_compact,excepted_endpoints,11679
roe_compact,exceptions,24
roe_compact,hold_slack_ns,0.102813
roe_compact,max_delays_ns,30.9
roe_compact,period_ns,7.27
roe_compact,power_mw,68.6065
roe_compact,setup_slack_ns,1.00451
roe_compact,synth_cells,24304
roe_compact,timed_endpoints,32545
roe_compact,wire_length_um,2.63652e+06
roe_eco,bench_busy_end_ns,26212
roe_eco,bench_busy_start_ns,852
roe_eco,bench_cycles,3920
roe_eco,bench_idle_end_ns,28502
roe_eco,bench_idle_start_ns,26503
roe_eco,bench_throughput_pct,100
roe_eco,cell_area_um2,605139
roe_eco,core_area_um2,3.31887e+06
roe_eco,die_area_um2,3.40062e+06
roe_eco,eco_cells,262
roe_eco,excepted_endpoints,11678
roe_eco,exceptions,24
roe_eco,hold_slack_ns,0.101102
roe_eco,max_delays_ns,30.9
roe_eco,period_ns,7.27
roe_eco,power_mw,69.5725
roe_eco,setup_slack_ns,0.082019
roe_eco,synth_cells,24304
roe_eco,timed_endpoints,32544
roe_eco,wire_length_um,2.83567e+06
roe_meco,bench_busy_end_ns,26212
roe_meco,bench_busy_start_ns,852
roe_meco,bench_cycles,3920
roe_meco,bench_idle_end_ns,28502
roe_meco,bench_idle_start_ns,26503
roe_meco,bench_throughput_pct,100
roe_meco,cell_area_um2,605139
roe_meco,core_area_um2,3.31887e+06
roe_meco,die_area_um2,3.40062e+06
roe_meco,excepted_endpoints,11686
roe_meco,exceptions,24
roe_meco,hold_slack_ns,0.103299
roe_meco,max_delays_ns,30.9
roe_meco,period_ns,7.27
roe_meco,power_mw,68.4425
roe_meco,setup_slack_ns,0.830651
roe_meco,synth_cells,24193
roe_meco,timed_endpoints,32560
roe_meco,wire_length_um,2.63773e+06
roe_seg512,bench_busy_end_ns,26212
roe_seg512,bench_busy_start_ns,852
roe_seg512,bench_cycles,3920
roe_seg512,bench_idle_end_ns,28502
roe_seg512,bench_idle_start_ns,26503
roe_seg512,bench_throughput_pct,100
roe_seg512,cell_area_um2,591952
roe_seg512,core_area_um2,2.59368e+06
roe_seg512,die_area_um2,2.66422e+06
roe_seg512,excepted_endpoints,11668
roe_seg512,exceptions,24
roe_seg512,hold_slack_ns,0.081868
roe_seg512,max_delays_ns,30.9
roe_seg512,period_ns,7.27
roe_seg512,power_mw,69.2376
roe_seg512,setup_slack_ns,0.496955
roe_seg512,synth_cells,23482
roe_seg512,timed_endpoints,31949
roe_seg512,wire_length_um,2.51243e+06
