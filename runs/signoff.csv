name,figure,value
dfa_engine,bench_hit_gbps,6.802
dfa_engine,bench_miss_slack_cycles,7
dfa_engine,cell_area_um2,7651.82
dfa_engine,core_area_um2,42044.2
dfa_engine,die_area_um2,43306.2
dfa_engine,excepted_endpoints,10564
dfa_engine,exceptions,11
dfa_engine,hold_slack_ns,0.00299
dfa_engine,max_delays_ns,1.176
dfa_engine,period_ns,1.176
dfa_engine,power_mw,51.3225
dfa_engine,setup_slack_ns,0.077911
dfa_engine,synth_cells,28867
dfa_engine,timed_endpoints,47538
dfa_engine,wire_length_um,449919
