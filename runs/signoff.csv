name,figure,value
roc,bench_bist_cycles,5120
roc,bench_cycles_per_hit,8
roc,bench_frame_cycles_per_hit,8.036
roc,bench_idle_end_ns,817294
roc,bench_idle_start_ns,797294
roc,bench_load_end_ns,779098
roc,bench_load_start_ns,638598
roc,cell_area_um2,1.23906e+06
roc,core_area_um2,3.22163e+06
roc,die_area_um2,6.37563e+06
roc,excepted_endpoints,992
roc,exceptions,13
roc,hold_slack_ns,0.047856
roc,max_delays_ns,23
roc,period_ns,7.407
roc,power_mw,62.951
roc,setup_slack_ns,0.768065
roc,synth_cells,49684
roc,timed_endpoints,116639
roc,wire_length_um,3.891e+06
roc_150,bench_bist_cycles,5119
roc_150,bench_cycles_per_hit,8
roc_150,bench_frame_cycles_per_hit,8.033
roc_150,bench_idle_end_ns,817249
roc_150,bench_idle_start_ns,797249
roc_150,bench_load_end_ns,779083
roc_150,bench_load_start_ns,638583
roc_150,cell_area_um2,1.23906e+06
roc_150,core_area_um2,3.22163e+06
roc_150,die_area_um2,6.37563e+06
roc_150,excepted_endpoints,992
roc_150,exceptions,13
roc_150,hold_slack_ns,0.047856
roc_150,max_delays_ns,22.2
roc_150,period_ns,6.667
roc_150,power_mw,68.5008
roc_150,setup_slack_ns,0.295185
roc_150,synth_cells,49684
roc_150,timed_endpoints,116639
roc_150,wire_length_um,3.891e+06
roc_eco1,bench_bist_cycles,5120
roc_eco1,bench_cycles_per_hit,8
roc_eco1,bench_frame_cycles_per_hit,8.036
roc_eco1,bench_idle_end_ns,817294
roc_eco1,bench_idle_start_ns,797294
roc_eco1,bench_load_end_ns,779098
roc_eco1,bench_load_start_ns,638598
roc_eco1,cell_area_um2,1.23906e+06
roc_eco1,core_area_um2,3.22163e+06
roc_eco1,die_area_um2,6.37563e+06
roc_eco1,excepted_endpoints,992
roc_eco1,exceptions,13
roc_eco1,hold_slack_ns,0.047706
roc_eco1,max_delays_ns,23
roc_eco1,period_ns,7.407
roc_eco1,power_mw,62.9811
roc_eco1,setup_slack_ns,0.768101
roc_eco1,synth_cells,49695
roc_eco1,timed_endpoints,116663
roc_eco1,wire_length_um,3.89747e+06
roc_eco1_150,bench_bist_cycles,5119
roc_eco1_150,bench_cycles_per_hit,8
roc_eco1_150,bench_frame_cycles_per_hit,8.033
roc_eco1_150,bench_idle_end_ns,817249
roc_eco1_150,bench_idle_start_ns,797249
roc_eco1_150,bench_load_end_ns,779083
roc_eco1_150,bench_load_start_ns,638583
roc_eco1_150,cell_area_um2,1.23906e+06
roc_eco1_150,core_area_um2,3.22163e+06
roc_eco1_150,die_area_um2,6.37563e+06
roc_eco1_150,excepted_endpoints,992
roc_eco1_150,exceptions,13
roc_eco1_150,hold_slack_ns,0.047706
roc_eco1_150,max_delays_ns,22.2
roc_eco1_150,period_ns,6.667
roc_eco1_150,power_mw,68.5343
roc_eco1_150,setup_slack_ns,0.294899
roc_eco1_150,synth_cells,49695
roc_eco1_150,timed_endpoints,116663
roc_eco1_150,wire_length_um,3.89747e+06
roc_w12,bench_bist_cycles,10240
roc_w12,bench_cycles_per_hit,8
roc_w12,bench_frame_cycles_per_hit,8.036
roc_w12,bench_idle_end_ns,1.39689e+06
roc_w12,bench_idle_start_ns,1.37689e+06
roc_w12,bench_load_end_ns,1.3587e+06
roc_w12,bench_load_start_ns,1.2182e+06
roc_w12,cell_area_um2,1.47312e+06
roc_w12,core_area_um2,3.22163e+06
roc_w12,die_area_um2,6.37563e+06
roc_w12,excepted_endpoints,992
roc_w12,exceptions,13
roc_w12,hold_slack_ns,0.063177
roc_w12,max_delays_ns,23
roc_w12,period_ns,7.407
roc_w12,power_mw,59.6356
roc_w12,setup_slack_ns,0.81338
roc_w12,synth_cells,56200
roc_w12,timed_endpoints,146946
roc_w12,wire_length_um,4.20844e+06
roc_w12_150,bench_bist_cycles,10239
roc_w12_150,bench_cycles_per_hit,8
roc_w12_150,bench_frame_cycles_per_hit,8.033
roc_w12_150,bench_idle_end_ns,1.39684e+06
roc_w12_150,bench_idle_start_ns,1.37684e+06
roc_w12_150,bench_load_end_ns,1.35868e+06
roc_w12_150,bench_load_start_ns,1.21818e+06
roc_w12_150,cell_area_um2,1.47312e+06
roc_w12_150,core_area_um2,3.22163e+06
roc_w12_150,die_area_um2,6.37563e+06
roc_w12_150,excepted_endpoints,992
roc_w12_150,exceptions,13
roc_w12_150,hold_slack_ns,0.063177
roc_w12_150,max_delays_ns,22.2
roc_w12_150,period_ns,6.667
roc_w12_150,power_mw,65.2
roc_w12_150,setup_slack_ns,0.155842
roc_w12_150,synth_cells,56200
roc_w12_150,timed_endpoints,146946
roc_w12_150,wire_length_um,4.20844e+06
