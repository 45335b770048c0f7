VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clu_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2500000 2500000 ) ;
COMPONENTS 25 ;
    - spare_000_tielo0 sg13g2_tielo + FIXED ( 0 0 ) N ;
    - spare_000_tielo1 sg13g2_tielo + FIXED ( 1920 0 ) N ;
    - spare_000_tiehi sg13g2_tiehi + FIXED ( 3840 0 ) N ;
    - spare_000_inv0 sg13g2_inv_1 + FIXED ( 5760 0 ) N ;
    - spare_000_inv1 sg13g2_inv_1 + FIXED ( 7200 0 ) N ;
    - spare_000_nand2 sg13g2_nand2_1 + FIXED ( 8640 0 ) N ;
    - spare_000_nor2 sg13g2_nor2_1 + FIXED ( 10560 0 ) N ;
    - spare_000_buf sg13g2_buf_1 + FIXED ( 12480 0 ) N ;
    - spare_000_a22oi sg13g2_a22oi_1 + FIXED ( 14400 0 ) N ;
    - spare_000_mux2 sg13g2_mux2_1 + FIXED ( 17280 0 ) N ;
    - spare_000_flop sg13g2_dfrbpq_1 + FIXED ( 22080 0 ) N ;
    - spare_000_buf4 sg13g2_buf_4 + FIXED ( 35040 0 ) N ;
    - spare_001_tielo0 sg13g2_tielo + FIXED ( 400000 0 ) N ;
    - spare_001_tielo1 sg13g2_tielo + FIXED ( 401920 0 ) N ;
    - spare_001_tiehi sg13g2_tiehi + FIXED ( 403840 0 ) N ;
    - spare_001_inv0 sg13g2_inv_1 + FIXED ( 405760 0 ) N ;
    - spare_001_inv1 sg13g2_inv_1 + FIXED ( 407200 0 ) N ;
    - spare_001_nand2 sg13g2_nand2_1 + FIXED ( 408640 0 ) N ;
    - spare_001_nor2 sg13g2_nor2_1 + FIXED ( 410560 0 ) N ;
    - spare_001_buf sg13g2_buf_1 + FIXED ( 412480 0 ) N ;
    - spare_001_a22oi sg13g2_a22oi_1 + FIXED ( 414400 0 ) N ;
    - spare_001_mux2 sg13g2_mux2_1 + FIXED ( 417280 0 ) N ;
    - spare_001_flop sg13g2_dfrbpq_1 + FIXED ( 422080 0 ) N ;
    - spare_001_buf4 sg13g2_buf_4 + FIXED ( 435040 0 ) N ;
    - _1_ sg13g2_inv_1 + PLACED ( 20000 10000 ) N ;
END COMPONENTS
NETS 3 ;
    - net__1_ ( _1_ Y ) ;
    - spare_000_low0 ( spare_000_tielo0 L_LO ) ( spare_000_inv0 A ) ;
    - spare_001_low0 ( spare_001_tielo0 L_LO ) ( spare_001_inv0 A ) ;
END NETS
END DESIGN
