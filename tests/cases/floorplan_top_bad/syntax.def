VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
COMPONENTS 6 ;
REGION r0 ( 0 0 ) ( 10 10 ) ;
    - u_engine0 clu_engine + FIXED ( 10000 10000 ) N ;
    - u_engine1 clu_engine + FIXED ( 530000 10000 ) N ;
    - u_engine2 clu_engine + FIXED ( 270000 10000 ) N ;
    - u_engine3 clu_engine + FIXED ( 790000 10000 ) N ;
    - u_queue_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 600000 ) N ;
    - u_queue_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 250000 600000 ) N ;
END COMPONENTS
PINS 11 ;
    - hit0_data[0] + NET hit0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 600000 799500 ) S ;
    - hit1_data[0] + NET hit1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 300000 799500 ) S ;
    - hit2_data[0] + NET hit2_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 400000 799500 ) S ;
    - hit3_data[0] + NET hit3_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 900000 799500 ) S ;
    - cluster_data[0] + NET cluster_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 500000 799500 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 100000 799500 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 510000 799500 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 700000 799500 ) S ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 500000 500 ) N ;
    - tap_tdo + NET tap_tdo + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
END DESIGN
