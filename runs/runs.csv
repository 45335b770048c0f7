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
