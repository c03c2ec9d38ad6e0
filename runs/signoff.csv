name,figure,value
roc,bench_bist_cycles,5120
roc,bench_cycles_per_hit,8
roc,bench_frame_cycles_per_hit,8.033
roc,bench_idle_end_ns,817294
roc,bench_idle_start_ns,797294
roc,bench_load_end_ns,779098
roc,bench_load_start_ns,638598
roc,cell_area_um2,1.21324e+06
roc,core_area_um2,3.22163e+06
roc,die_area_um2,6.37563e+06
roc,excepted_endpoints,800
roc,exceptions,13
roc,hold_slack_ns,0.027775
roc,max_delays_ns,23
roc,period_ns,7.407
roc,power_mw,64.3921
roc,setup_slack_ns,0.531541
roc,synth_cells,48652
roc,timed_endpoints,116642
roc,wire_length_um,4.0043e+06
