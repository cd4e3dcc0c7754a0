name,figure,value
l2p,bench_hit_latency_cycles,6
l2p,bench_hit_lookups_per_kcycle,4000
l2p,cell_area_um2,2.2913e+06
l2p,core_area_um2,5.91591e+06
l2p,die_area_um2,6.23161e+06
l2p,excepted_endpoints,214
l2p,exceptions,16
l2p,hold_slack_ns,0.060251
l2p,max_delays_ns,7.692
l2p,multicycles,-1
l2p,period_ns,7.692
l2p,power_mw,124.353
l2p,setup_slack_ns,0.112229
l2p,synth_cells,105467
l2p,timed_endpoints,55492
l2p,wire_length_um,1.22302e+07
l2p_eco1,bench_hit_latency_cycles,6
l2p_eco1,bench_hit_lookups_per_kcycle,4000
l2p_eco1,cell_area_um2,2.33369e+06
l2p_eco1,core_area_um2,5.91591e+06
l2p_eco1,die_area_um2,6.23161e+06
l2p_eco1,excepted_endpoints,214
l2p_eco1,exceptions,16
l2p_eco1,hold_slack_ns,0.055132
l2p_eco1,max_delays_ns,7.692
l2p_eco1,multicycles,-1
l2p_eco1,period_ns,7.692
l2p_eco1,power_mw,125.859
l2p_eco1,setup_slack_ns,0.036398
l2p_eco1,synth_cells,107185
l2p_eco1,timed_endpoints,55968
l2p_eco1,wire_length_um,1.27689e+07
l2p_eco2,bench_hit_latency_cycles,6
l2p_eco2,bench_hit_lookups_per_kcycle,4000
l2p_eco2,cell_area_um2,2.24756e+06
l2p_eco2,core_area_um2,5.91591e+06
l2p_eco2,die_area_um2,6.23161e+06
l2p_eco2,excepted_endpoints,218
l2p_eco2,exceptions,16
l2p_eco2,hold_slack_ns,0.060353
l2p_eco2,max_delays_ns,7.692
l2p_eco2,multicycles,-1
l2p_eco2,period_ns,7.692
l2p_eco2,power_mw,117.945
l2p_eco2,setup_slack_ns,0.010678
l2p_eco2,synth_cells,107185
l2p_eco2,timed_endpoints,55970
l2p_eco2,wire_length_um,1.27687e+07
l2p_eco3,bench_hit_latency_cycles,6
l2p_eco3,bench_hit_lookups_per_kcycle,4000
l2p_eco3,cell_area_um2,2.24785e+06
l2p_eco3,core_area_um2,5.91591e+06
l2p_eco3,die_area_um2,6.23161e+06
l2p_eco3,excepted_endpoints,218
l2p_eco3,exceptions,16
l2p_eco3,hold_slack_ns,0.060762
l2p_eco3,max_delays_ns,7.692
l2p_eco3,multicycles,-1
l2p_eco3,period_ns,7.692
l2p_eco3,power_mw,117.967
l2p_eco3,setup_slack_ns,0.010675
l2p_eco3,synth_cells,107196
l2p_eco3,timed_endpoints,55982
l2p_eco3,wire_length_um,1.27699e+07
