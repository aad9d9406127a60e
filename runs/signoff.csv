name,figure,value
roe,bench_busy_end_ns,31812
roe,bench_busy_start_ns,852
roe,bench_cycles,4690
roe,bench_idle_end_ns,34100
roe,bench_idle_start_ns,32101
roe,bench_throughput_pct,100
roe,cell_area_um2,628993
roe,core_area_um2,3.31887e+06
roe,die_area_um2,3.40062e+06
roe,excepted_endpoints,11696
roe,exceptions,24
roe,hold_slack_ns,0.104624
roe,max_delays_ns,30.9
roe,period_ns,7.27
roe,power_mw,70.7534
roe,setup_slack_ns,1.06445
roe,synth_cells,24206
roe,timed_endpoints,29522
roe,wire_length_um,2.73954e+06
roe_160,bench_busy_end_ns,31812
roe_160,bench_busy_start_ns,852
roe_160,bench_cycles,4690
roe_160,bench_idle_end_ns,34100
roe_160,bench_idle_start_ns,32101
roe_160,bench_throughput_pct,100
roe_160,cell_area_um2,628993
roe_160,core_area_um2,3.31887e+06
roe_160,die_area_um2,3.40062e+06
roe_160,excepted_endpoints,11696
roe_160,exceptions,24
roe_160,hold_slack_ns,0.104624
roe_160,max_delays_ns,29.37
roe_160,period_ns,6.25
roe_160,power_mw,80.6484
roe_160,setup_slack_ns,0.044455
roe_160,synth_cells,24206
roe_160,timed_endpoints,29522
roe_160,wire_length_um,2.73954e+06
roe_compact,bench_busy_end_ns,31812
roe_compact,bench_busy_start_ns,852
roe_compact,bench_cycles,4690
roe_compact,bench_idle_end_ns,34100
roe_compact,bench_idle_start_ns,32101
roe_compact,bench_throughput_pct,100
roe_compact,cell_area_um2,630219
roe_compact,core_area_um2,2.66285e+06
roe_compact,die_area_um2,2.73414e+06
roe_compact,excepted_endpoints,11694
roe_compact,exceptions,24
roe_compact,hold_slack_ns,0.065543
roe_compact,max_delays_ns,30.9
roe_compact,period_ns,7.27
roe_compact,power_mw,72.7473
roe_compact,setup_slack_ns,0.850903
roe_compact,synth_cells,24206
roe_compact,timed_endpoints,29521
roe_compact,wire_length_um,2.70315e+06
roe_eco,bench_busy_end_ns,31812
roe_eco,bench_busy_start_ns,852
roe_eco,bench_cycles,4690
roe_eco,bench_idle_end_ns,34100
roe_eco,bench_idle_start_ns,32101
roe_eco,bench_throughput_pct,100
roe_eco,cell_area_um2,628993
roe_eco,core_area_um2,3.31887e+06
roe_eco,die_area_um2,3.40062e+06
roe_eco,eco_cells,262
roe_eco,excepted_endpoints,11696
roe_eco,exceptions,24
roe_eco,hold_slack_ns,0.104919
roe_eco,max_delays_ns,30.9
roe_eco,period_ns,7.27
roe_eco,power_mw,71.7586
roe_eco,setup_slack_ns,0.231235
roe_eco,synth_cells,24206
roe_eco,timed_endpoints,29522
roe_eco,wire_length_um,2.88802e+06
roe_meco,bench_busy_end_ns,31812
roe_meco,bench_busy_start_ns,852
roe_meco,bench_cycles,4690
roe_meco,bench_idle_end_ns,34100
roe_meco,bench_idle_start_ns,32101
roe_meco,bench_throughput_pct,100
roe_meco,cell_area_um2,628993
roe_meco,core_area_um2,3.31887e+06
roe_meco,die_area_um2,3.40062e+06
roe_meco,excepted_endpoints,11704
roe_meco,exceptions,24
roe_meco,hold_slack_ns,0.032865
roe_meco,max_delays_ns,30.9
roe_meco,period_ns,7.27
roe_meco,power_mw,70.7607
roe_meco,setup_slack_ns,1.03847
roe_meco,synth_cells,24364
roe_meco,timed_endpoints,29538
roe_meco,wire_length_um,2.74193e+06
roe_seg512,bench_busy_end_ns,31812
roe_seg512,bench_busy_start_ns,852
roe_seg512,bench_cycles,4690
roe_seg512,bench_idle_end_ns,34100
roe_seg512,bench_idle_start_ns,32101
roe_seg512,bench_throughput_pct,100
roe_seg512,cell_area_um2,615532
roe_seg512,core_area_um2,2.59368e+06
roe_seg512,die_area_um2,2.66422e+06
roe_seg512,excepted_endpoints,11684
roe_seg512,exceptions,24
roe_seg512,hold_slack_ns,0.110822
roe_seg512,max_delays_ns,30.9
roe_seg512,period_ns,7.27
roe_seg512,power_mw,73.1923
roe_seg512,setup_slack_ns,0.417129
roe_seg512,synth_cells,23531
roe_seg512,timed_endpoints,29437
roe_seg512,wire_length_um,2.63944e+06
