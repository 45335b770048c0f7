name,figure,value
clu_engine,bench_cycles,11212
clu_engine,bench_throughput_pct,100
clu_engine,cell_area_um2,542126
clu_engine,core_area_um2,1.75748e+06
clu_engine,die_area_um2,1.75748e+06
clu_engine,excepted_endpoints,0
clu_engine,exceptions,6
clu_engine,hold_slack_ns,0.063631
clu_engine,period_ns,7.142
clu_engine,power_mw,35.4172
clu_engine,setup_slack_ns,0.157555
clu_engine,synth_cells,24123
clu_engine,timed_endpoints,55819
clu_engine,wire_length_um,2.20945e+06
clu_engine_revb,bench_cycles,11212
clu_engine_revb,bench_throughput_pct,100
clu_engine_revb,cell_area_um2,542126
clu_engine_revb,core_area_um2,1.75748e+06
clu_engine_revb,die_area_um2,1.75748e+06
clu_engine_revb,excepted_endpoints,0
clu_engine_revb,exceptions,6
clu_engine_revb,hold_slack_ns,0.063631
clu_engine_revb,period_ns,7.142
clu_engine_revb,power_mw,35.4177
clu_engine_revb,setup_slack_ns,0.157555
clu_engine_revb,synth_cells,24114
clu_engine_revb,timed_endpoints,55819
clu_engine_revb,wire_length_um,2.20982e+06
clu_top,bench_cycles,11212
clu_top,bench_throughput_pct,100
clu_top,cell_area_um2,331798
clu_top,core_area_um2,8.74305e+06
clu_top,die_area_um2,8.93274e+06
clu_top,excepted_endpoints,1996
clu_top,exceptions,14
clu_top,hold_slack_ns,0.072444
clu_top,max_delays_ns,27.142
clu_top,period_ns,7.142
clu_top,power_mw,171.104
clu_top,setup_slack_ns,0.128767
clu_top,synth_cells,13505
clu_top,timed_endpoints,28796
clu_top,wire_length_um,1.39891e+06
clu_top_revb,bench_cycles,11212
clu_top_revb,bench_throughput_pct,100
clu_top_revb,cell_area_um2,331407
clu_top_revb,core_area_um2,8.74305e+06
clu_top_revb,die_area_um2,8.93274e+06
clu_top_revb,excepted_endpoints,1996
clu_top_revb,exceptions,14
clu_top_revb,hold_slack_ns,0.073261
clu_top_revb,max_delays_ns,27.142
clu_top_revb,period_ns,7.142
clu_top_revb,power_mw,170.781
clu_top_revb,setup_slack_ns,0.182507
clu_top_revb,synth_cells,13465
clu_top_revb,timed_endpoints,28796
clu_top_revb,wire_length_um,1.40966e+06
