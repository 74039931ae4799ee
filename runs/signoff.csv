name,figure,value
dfa_engine,bench_hit_gbps,6.802
dfa_engine,bench_miss_slack_cycles,7
dfa_engine,cell_area_um2,7445.34
dfa_engine,core_area_um2,42044.2
dfa_engine,die_area_um2,43306.2
dfa_engine,excepted_endpoints,11131
dfa_engine,exceptions,13
dfa_engine,hold_slack_ns,0.007146
dfa_engine,max_delays_ns,1.176
dfa_engine,period_ns,1.176
dfa_engine,power_mw,51.3074
dfa_engine,setup_slack_ns,0.046018
dfa_engine,synth_cells,29326
dfa_engine,timed_endpoints,73519
dfa_engine,wire_length_um,449811
dfa_engine-eco,bench_hit_gbps,6.802
dfa_engine-eco,bench_miss_slack_cycles,7
dfa_engine-eco,cell_area_um2,7520.74
dfa_engine-eco,core_area_um2,42044.2
dfa_engine-eco,die_area_um2,43306.2
dfa_engine-eco,excepted_endpoints,11020
dfa_engine-eco,exceptions,13
dfa_engine-eco,hold_slack_ns,0.002453
dfa_engine-eco,max_delays_ns,1.176
dfa_engine-eco,period_ns,1.176
dfa_engine-eco,power_mw,51.4575
dfa_engine-eco,setup_slack_ns,0.018927
dfa_engine-eco,synth_cells,28862
dfa_engine-eco,timed_endpoints,72543
dfa_engine-eco,wire_length_um,458650
dfa_engine-fix,bench_hit_gbps,6.802
dfa_engine-fix,bench_miss_slack_cycles,7
dfa_engine-fix,cell_area_um2,7596.41
dfa_engine-fix,core_area_um2,42044.2
dfa_engine-fix,die_area_um2,43306.2
dfa_engine-fix,excepted_endpoints,11023
dfa_engine-fix,exceptions,13
dfa_engine-fix,hold_slack_ns,0.008643
dfa_engine-fix,max_delays_ns,1.176
dfa_engine-fix,period_ns,1.176
dfa_engine-fix,power_mw,51.5242
dfa_engine-fix,setup_slack_ns,0.110499
dfa_engine-fix,synth_cells,28989
dfa_engine-fix,timed_endpoints,72495
dfa_engine-fix,wire_length_um,475465
dfa_engine_1ghz,bench_hit_gbps,7.999
dfa_engine_1ghz,bench_miss_slack_cycles,7
dfa_engine_1ghz,cell_area_um2,7410.9
dfa_engine_1ghz,core_area_um2,42044.2
dfa_engine_1ghz,die_area_um2,43306.2
dfa_engine_1ghz,excepted_endpoints,11133
dfa_engine_1ghz,exceptions,13
dfa_engine_1ghz,hold_slack_ns,0.005012
dfa_engine_1ghz,max_delays_ns,2.176
dfa_engine_1ghz,period_ns,1
dfa_engine_1ghz,power_mw,60.3797
dfa_engine_1ghz,setup_slack_ns,0.047133
dfa_engine_1ghz,synth_cells,29474
dfa_engine_1ghz,timed_endpoints,73519
dfa_engine_1ghz,wire_length_um,454740
