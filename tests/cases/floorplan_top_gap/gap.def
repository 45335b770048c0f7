VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3330000 2220000 ) ;
COMPONENTS 6 ;
    - u_engine0 clu_engine + FIXED ( 20000 70000 ) N ;
    - u_engine1 clu_engine + FIXED ( 850000 70000 ) N ;
    - u_engine2 clu_engine + FIXED ( 1680000 70000 ) N ;
    - u_engine3 clu_engine + FIXED ( 2510000 70000 ) N ;
    - u_queue_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1690000 2000000 ) N ;
    - u_queue_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2560000 2000000 ) N ;
END COMPONENTS
PINS 9 ;
    - hit0_data[0] + NET hit0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 40000 2219500 ) S ;
    - hit1_data[0] + NET hit1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 870000 2219500 ) S ;
    - hit2_data[0] + NET hit2_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1650000 2219500 ) S ;
    - hit3_data[0] + NET hit3_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 2530000 2219500 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1665000 2219500 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1666000 2219500 ) S ;
    - cluster_data[0] + NET cluster_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 3300000 2219500 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1665000 500 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1666000 500 ) N ;
END PINS
END DESIGN
