name,figure,value
roc,bench_bist_cycles,5120
roc,bench_cycles_per_hit,8
roc,bench_frame_cycles_per_hit,8.033
roc,bench_idle_end_ns,817294
roc,bench_idle_start_ns,797294
roc,bench_load_end_ns,779098
roc,bench_load_start_ns,638598
roc,cell_area_um2,1.22916e+06
roc,core_area_um2,3.22163e+06
roc,die_area_um2,6.37563e+06
roc,excepted_endpoints,800
roc,exceptions,13
roc,hold_slack_ns,0.062343
roc,max_delays_ns,23
roc,period_ns,7.407
roc,power_mw,63.9903
roc,setup_slack_ns,0.435096
roc,synth_cells,48652
roc,timed_endpoints,116642
roc,wire_length_um,4.01579e+06
roc_eco1,bench_bist_cycles,5120
roc_eco1,bench_cycles_per_hit,8
roc_eco1,bench_frame_cycles_per_hit,8.033
roc_eco1,bench_idle_end_ns,817294
roc_eco1,bench_idle_start_ns,797294
roc_eco1,bench_load_end_ns,779098
roc_eco1,bench_load_start_ns,638598
roc_eco1,cell_area_um2,1.22916e+06
roc_eco1,core_area_um2,3.22163e+06
roc_eco1,die_area_um2,6.37563e+06
roc_eco1,excepted_endpoints,800
roc_eco1,exceptions,13
roc_eco1,hold_slack_ns,0.062343
roc_eco1,max_delays_ns,23
roc_eco1,period_ns,7.407
roc_eco1,power_mw,64.0232
roc_eco1,setup_slack_ns,0.389385
roc_eco1,synth_cells,48647
roc_eco1,timed_endpoints,116666
roc_eco1,wire_length_um,4.02126e+06
