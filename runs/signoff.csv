name,figure,value
clu_engine,bench_cycles,11212
clu_engine,bench_throughput_pct,100
clu_engine,cell_area_um2,5.3655e+05
clu_engine,core_area_um2,1.7541e+06
clu_engine,die_area_um2,1.7541e+06
clu_engine,excepted_endpoints,0
clu_engine,exceptions,6
clu_engine,hold_slack_ns,0.064808
clu_engine,period_ns,7.142
clu_engine,power_mw,35.386
clu_engine,setup_slack_ns,0.31668
clu_engine,synth_cells,24114
clu_engine,timed_endpoints,55819
clu_engine,wire_length_um,2.2213e+06
clu_engine_in_top,bench_cycles,11212
clu_engine_in_top,bench_throughput_pct,100
clu_engine_in_top,cell_area_um2,5.3655e+05
clu_engine_in_top,core_area_um2,1.7541e+06
clu_engine_in_top,die_area_um2,1.7541e+06
clu_engine_in_top,excepted_endpoints,0
clu_engine_in_top,exceptions,6
clu_engine_in_top,hold_slack_ns,0.064808
clu_engine_in_top,period_ns,7.142
clu_engine_in_top,power_mw,35.386
clu_engine_in_top,setup_slack_ns,0.31668
clu_engine_in_top,synth_cells,24114
clu_engine_in_top,timed_endpoints,55819
clu_engine_in_top,wire_length_um,2.2213e+06
clu_top,bench_cycles,11212
clu_top,bench_throughput_pct,100
clu_top,cell_area_um2,3.2924e+05
clu_top,core_area_um2,8.743e+06
clu_top,die_area_um2,8.9327e+06
clu_top,excepted_endpoints,1996
clu_top,exceptions,14
clu_top,hold_slack_ns,0.076401
clu_top,max_delays_ns,27.142
clu_top,period_ns,7.142
clu_top,power_mw,170.29
clu_top,setup_slack_ns,0.20199
clu_top,synth_cells,13522
clu_top,timed_endpoints,28796
clu_top,wire_length_um,1.4119e+06
