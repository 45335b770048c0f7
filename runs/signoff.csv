name,figure,value
clu_engine,bench_cycles,11212
clu_engine,bench_throughput_pct,100
clu_engine,cell_area_um2,5.3814e+05
clu_engine,core_area_um2,1.7541e+06
clu_engine,die_area_um2,1.7541e+06
clu_engine,excepted_endpoints,0
clu_engine,exceptions,6
clu_engine,hold_slack_ns,0.064495
clu_engine,period_ns,7.142
clu_engine,power_mw,28.194
clu_engine,setup_slack_ns,0.64567
clu_engine,synth_cells,22407
clu_engine,timed_endpoints,58851
clu_engine,wire_length_um,2.1259e+06
clu_engine_in_top,bench_cycles,11212
clu_engine_in_top,bench_throughput_pct,100
clu_engine_in_top,cell_area_um2,5.3814e+05
clu_engine_in_top,core_area_um2,1.7541e+06
clu_engine_in_top,die_area_um2,1.7541e+06
clu_engine_in_top,excepted_endpoints,0
clu_engine_in_top,exceptions,6
clu_engine_in_top,hold_slack_ns,0.064495
clu_engine_in_top,period_ns,7.142
clu_engine_in_top,power_mw,28.194
clu_engine_in_top,setup_slack_ns,0.64567
clu_engine_in_top,synth_cells,22407
clu_engine_in_top,timed_endpoints,58851
clu_engine_in_top,wire_length_um,2.1259e+06
clu_top,bench_cycles,11212
clu_top,bench_throughput_pct,100
clu_top,cell_area_um2,3.3323e+05
clu_top,core_area_um2,8.743e+06
clu_top,die_area_um2,8.9327e+06
clu_top,excepted_endpoints,1984
clu_top,exceptions,14
clu_top,hold_slack_ns,0.072417
clu_top,max_delays_ns,27.142
clu_top,period_ns,7.142
clu_top,power_mw,141.32
clu_top,setup_slack_ns,0.14938
clu_top,synth_cells,13497
clu_top,timed_endpoints,28899
clu_top,wire_length_um,1.4475e+06
