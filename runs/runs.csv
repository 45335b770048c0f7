run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
engine_first_route_1,clu_engine,8722d0a,place,0.327,0.000,0.057,,,508150
engine_first_route_1,clu_engine,8722d0a,cts,0.633,0.000,0.100,,,523986
engine_first_route_1,clu_engine,8722d0a,grt,0.665,0.000,0.100,0,,525978
engine_first_route_1,clu_engine,8722d0a,final,0.720,0.000,0.073,0,0,525989
engine_first_route_1,clu_engine,8722d0a,signoff,,,,,1041,
engine_first_route_2,clu_engine,d3852bb,place,0.043,0.000,0.036,,,511496
engine_first_route_2,clu_engine,d3852bb,cts,0.400,0.000,0.100,,,525946
engine_first_route_2,clu_engine,d3852bb,grt,0.453,0.000,0.100,0,,526247
engine_first_route_2,clu_engine,d3852bb,final,0.404,0.000,0.069,0,0,526247
engine_first_route_2,clu_engine,d3852bb,signoff,0.381,,0.050,0,0,526247
top_testmode_fix,clu_top,7c3b39f,place,-0.120,-0.630,,,,
top_first_route,clu_top,379b438,place,-2.005,-10.020,,,,
top_first_route,clu_top,379b438,place_repaired,0.440,0.000,,,,
top_first_route,clu_top,379b438,cts,0.126,0.000,0.100,,,
top_first_route,clu_top,379b438,grt,0.340,0.000,,0,,
top_first_route,clu_top,379b438,final,0.460,0.000,,0,0,316938
top_first_route,clu_top,379b438,signoff,0.145,,0.055,0,,316938
top_scan_budget,clu_top,9ea6fa6,signoff,0.116,,0.064,0,0,314740
top_south_grid,clu_top,0cd0569,signoff,0.067,,0.085,0,0,314150
engine_congestion_base,clu_engine,a72facd,grt,0.453,0.000,0.100,0,,526247
engine_congestion_pad,clu_engine,67948b7,grt,0.253,0.000,0.100,0,,529315
engine_congestion_pad,clu_engine,67948b7,final,0.376,0.000,0.059,,0,529331
engine_congestion_pad,clu_engine,67948b7,signoff_slack,0.109,,0.045,,,529331
flat_gap_allowance,clu_top,35d9322,signoff,-0.033,,0.084,0,,
closure_release,clu_engine,4bc09a6,signoff,0.381,,0.050,0,0,526247
closure_release,clu_top,4bc09a6,signoff,0.067,,0.085,0,0,314152
closure_repeat,clu_engine,4bc09a6,signoff,0.381,,0.050,0,0,526247
closure_repeat,clu_top,4bc09a6,signoff,0.067,,0.085,0,0,314152
closure_release_final,clu_engine,35fb197,signoff,0.381,,0.050,0,0,526247
closure_release_final,clu_top,35fb197,signoff,0.067,,0.085,0,0,314152
plain_drc,clu_engine,4bc09a6,drc_extra_rules,,,,,0,
plain_drc,clu_top,4bc09a6,drc_extra_rules,,,,,0,
fill_batch,clu_engine,3d92505,drc_density_filled,,,,,29,
fill_batch,clu_top,3d92505,drc_density_filled,,,,,182,
fill_metal_042,clu_engine,4ad72e2,drc_density_filled,,,,,3,
spares_after_tree_any_net,clu_engine,6fcf9da,signoff,0.362,,0.032,0,0,535912
spares_final,clu_engine,ad8e447,final,0.437,0.000,0.063,0,0,
spares_final,clu_top,ad8e447,signoff_timing_logic_layout,0.023,,0.053,0,,327933
merge_flops_on_tree,clu_top,e9f640f,flat_check,-0.202,,-0.018,,,
spares_ahead_of_tree,clu_top,5d8349b,signoff,0.087,,0.085,0,0,
spares_ahead_of_tree,clu_top,5d8349b,flat_check,-0.092,,0.052,,,
exit_lockup_three_up,clu_top,08f497a,flat_check,-0.074,,,,,
exit_lockup_two_up,clu_top,56489dd,flat_check,-0.057,,0.025,,,
release_1_1,clu_engine,4b1d6d0,signoff,0.158,,0.064,0,0,542126
release_1_1,clu_top,4b1d6d0,signoff,0.129,,0.072,0,0,331798
release_1_1,flat,4b1d6d0,flat_check,-0.057,,0.025,,,
release_1_1_plain,clu_engine,4b1d6d0,signoff,0.158,,0.064,0,0,542126
release_1_1_plain,clu_top,4b1d6d0,signoff,0.129,,0.072,0,0,331798
release_1_1b,clu_engine,36c945f,signoff,0.158,,0.064,0,0,542126
release_1_1b,clu_top,36c945f,signoff,0.183,,0.073,0,0,331407
release_1_1b,flat,36c945f,flat_check,0.050,,0.050,,,
release_1_1b_plain,clu_engine,36c945f,signoff,0.158,,0.064,0,0,542126
release_1_1b_plain,clu_top,36c945f,signoff,0.183,,0.073,0,0,331407
release_1_1c,clu_engine,73996d9,signoff,0.158,,0.064,0,0,542126
release_1_1c,clu_top,73996d9,signoff,0.183,,0.073,0,0,331407
release_1_1c,flat,73996d9,flat_check,0.050,,0.050,,,
release_1_1c_plain,clu_engine,73996d9,signoff,0.158,,0.064,0,0,542126
release_1_1c_plain,clu_top,73996d9,signoff,0.183,,0.073,0,0,331407
metal_change_v2,clu_top,30e051c,signoff,0.183,,0.073,0,0,331407
revb_trial,clu_engine_revb,5cd0145,signoff,0.158,,0.064,0,0,542126
revb_trial,clu_top_revb,5cd0145,signoff,0.183,,0.073,0,0,331407
release_1_2,clu_engine,a872f5f,signoff,0.158,,0.064,0,0,542126
release_1_2,clu_top,a872f5f,signoff,0.183,,0.073,0,0,331407
release_1_2,clu_engine_revb,a872f5f,signoff,0.158,,0.064,0,0,542126
release_1_2,clu_top_revb,a872f5f,signoff,0.183,,0.073,0,0,331407
release_1_2,flat,a872f5f,flat_check,0.050,,0.050,,,
release_1_2,flat_revb,a872f5f,flat_check,0.050,,0.050,,,
release_1_2_plain,clu_engine,a872f5f,signoff,0.158,,0.064,0,0,542126
release_1_2_plain,clu_top,a872f5f,signoff,0.183,,0.073,0,0,331407
release_1_2_plain,clu_engine_revb,a872f5f,signoff,0.158,,0.064,0,0,542126
release_1_2_plain,clu_top_revb,a872f5f,signoff,0.183,,0.073,0,0,331407
revc_trial,clu_engine,c934a65,signoff,0.317,,0.065,0,0,536554
revc_trial,clu_top,c934a65,signoff,0.202,,0.076,0,0,329240
revc_trial,flat,c934a65,flat_check,0.074,,0.072,,,
revc_trial_fill_timing,flat,c934a65,fill_check,-0.045,,-0.058,,,
revc_trial_fill_keepout,flat,dc17128,fill_check,0.071,,0.068,,,
revc_release_form,clu_engine,521979d,signoff,0.317,,0.065,0,0,536554
revc_release_form,clu_top,521979d,signoff,0.202,,0.076,0,0,329243
revc_release_form,flat,521979d,flat_check,0.074,,0.072,,,
revc_release_form,flat,521979d,fill_check,-0.045,,-0.058,,,
release_1_3,clu_engine,086bb07,signoff,0.317,,0.065,0,0,536554
release_1_3,clu_engine_in_top,086bb07,signoff,0.317,,0.065,0,0,536554
release_1_3,clu_top,086bb07,signoff,0.202,,0.076,0,0,329243
release_1_3,flat,086bb07,flat_check,0.074,,0.072,,,
release_1_3,flat,086bb07,fill_check,0.071,,0.068,,,
release_1_3_plain,clu_engine,086bb07,signoff,0.317,,0.065,0,0,536554
release_1_3_plain,clu_engine_in_top,086bb07,signoff,0.317,,0.065,0,0,536554
release_1_3_plain,clu_top,086bb07,signoff,0.202,,0.076,0,0,329243
release_1_3_plain,flat,086bb07,flat_check,0.074,,0.072,,,
release_1_3_plain,flat,086bb07,fill_check,0.071,,0.068,,,
release_1_3_plain_alone,clu_engine,086bb07,signoff,0.317,,0.065,0,0,536554
release_1_3_plain_alone,clu_engine_in_top,086bb07,signoff,0.317,,0.065,0,0,536554
release_1_3_plain_alone,clu_top,086bb07,signoff,0.202,,0.076,0,0,329243
power_attempt_1,clu_engine,af5f6f9,route,0.693,0.000,0.080,,,531594
power_attempt_2,clu_engine,2f6279a,route,0.723,0.000,0.070,,,543484
power_attempt_2b,clu_engine,4c3995a,cts,,,,,,
power_build_b0ec029,clu_engine,b0ec029,signoff,0.142,,0.077,0,0,538211
power_build_b0ec029,clu_engine_in_top,b0ec029,signoff,0.142,,0.077,0,0,538211
power_build_b0ec029,clu_top,b0ec029,signoff,0.160,,0.081,0,0,335900
power_build_b0ec029,flat,b0ec029,flat_check,0.045,,0.057,,,
power_build_b0ec029,flat,b0ec029,fill_check,-0.130,,0.037,,,
power_margin_trial,clu_engine,c912a7f,signoff_slack,0.646,,0.064,,,538135
release_1_4,clu_engine,8232539,signoff,0.646,,0.064,0,0,538130
release_1_4,clu_engine_in_top,8232539,signoff,0.646,,0.064,0,0,538130
release_1_4,clu_top,cd1e89b,signoff,0.165,,0.056,0,0,332170
release_1_4,flat,8232539,flat_check,0.121,,0.065,,,
power_fill_trial,flat,9b7f648,fill_check,0.114,,0.037,,,
release_1_4_b,clu_engine,955034a,signoff,0.646,,0.064,0,0,538130
release_1_4_b,clu_engine_in_top,955034a,signoff,0.646,,0.064,0,0,538130
release_1_4_b,clu_top,955034a,signoff,0.281,,0.099,0,0,330794
release_1_4_b,flat,955034a,flat_check,0.155,,0.065,,,
release_1_4_b,flat,955034a,fill_check,0.093,,0.046,,,
release_1_4_c,clu_engine,77b9039,signoff,0.646,,0.064,0,0,538130
release_1_4_c,clu_engine_in_top,77b9039,signoff,0.646,,0.064,0,0,538130
release_1_4_c,clu_top,77b9039,signoff,0.281,,0.099,0,0,330794
release_1_4_c,flat,77b9039,flat_check,0.155,,0.065,,,
release_1_4_c,flat,77b9039,fill_check,0.093,,0.046,,,
release_1_5_trial,clu_engine,1bac210,signoff,0.646,,0.064,0,0,538130
release_1_5_trial,clu_engine_in_top,1bac210,signoff,0.646,,0.064,0,0,538130
release_1_5_trial,clu_top,1bac210,signoff,0.217,,0.084,0,0,333980
release_1_5_trial,flat,1bac210,flat_check,0.217,,0.065,,,
release_1_5_trial,flat,1bac210,fill_check,-0.351,,0.060,,,
release_1_5_top,clu_top,8b4b86f,signoff_partial,0.092,,0.087,0,,334610
release_1_5_top,flat,8b4b86f,fill_check,0.117,,0.060,,,
release_1_5_a,clu_engine,aae95ab,signoff,0.646,,0.064,0,0,538130
release_1_5_a,clu_engine_in_top,aae95ab,signoff,0.646,,0.064,0,0,538130
release_1_5_a,clu_top,aae95ab,signoff,0.092,,0.087,0,0,334610
release_1_5_a,flat,aae95ab,flat_check,0.124,,0.065,,,
release_1_5_a,flat,aae95ab,fill_check,0.117,,0.060,,,
release_1_5,clu_engine,9a2e659,signoff,0.646,,0.064,0,0,538130
release_1_5,clu_engine_in_top,9a2e659,signoff,0.646,,0.064,0,0,538130
release_1_5,clu_top,9a2e659,signoff,0.092,,0.087,0,0,334610
release_1_5,flat,9a2e659,flat_check,0.124,,0.065,,,
release_1_5,flat,9a2e659,fill_check,0.117,,0.060,,,
release_1_6_top,clu_top,56c196a,signoff_partial,0.149,,0.072,0,,333231
release_1_6_top,flat,56c196a,flat_check,0.159,,0.065,,,
release_1_6_top,flat,56c196a,fill_check,-0.019,,0.060,,,
release_1_6_top_keepout,flat,710d171,fill_check,0.151,,0.060,,,
release_1_6,clu_engine,528deac,signoff,0.646,,0.064,0,0,538135
release_1_6,clu_engine_in_top,528deac,signoff,0.646,,0.064,0,0,538135
release_1_6,clu_top,528deac,signoff,0.149,,0.072,0,0,333231
release_1_6,flat,528deac,flat_check,0.159,,0.065,,,
release_1_6,flat,528deac,fill_check,0.151,,0.060,,,
release_1_6_plain,clu_engine,528deac,signoff,0.646,,0.064,0,0,538135
release_1_6_plain,clu_engine_in_top,528deac,signoff,0.646,,0.064,0,0,538135
release_1_6_plain,clu_top,528deac,signoff,0.149,,0.072,0,0,333231
