VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clu_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2500000 2500000 ) ;
COMPONENTS 37 ;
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
    - spare_001_tielo0 sg13g2_tielo + FIXED ( 1000000 1000000 ) N ;
    - spare_001_tielo1 sg13g2_tielo + FIXED ( 1001920 1000000 ) N ;
    - spare_001_tiehi sg13g2_tiehi + FIXED ( 1003840 1000000 ) N ;
    - spare_001_inv0 sg13g2_inv_1 + FIXED ( 1005760 1000000 ) N ;
    - spare_001_inv1 sg13g2_inv_1 + FIXED ( 1007200 1000000 ) N ;
    - spare_001_nand2 sg13g2_nand2_1 + FIXED ( 1008640 1000000 ) N ;
    - spare_001_nor2 sg13g2_nor2_1 + FIXED ( 1010560 1000000 ) N ;
    - spare_001_buf sg13g2_buf_1 + FIXED ( 1012480 1000000 ) N ;
    - spare_001_a22oi sg13g2_a22oi_1 + FIXED ( 1014400 1000000 ) N ;
    - spare_001_mux2 sg13g2_mux2_1 + FIXED ( 1017280 1000000 ) N ;
    - spare_001_flop sg13g2_dfrbpq_1 + FIXED ( 1022080 1000000 ) N ;
    - spare_001_buf4 sg13g2_buf_4 + FIXED ( 1035040 1000000 ) N ;
    - spare_002_tielo0 sg13g2_tielo + FIXED ( 2000000 2000000 ) N ;
    - spare_002_tielo1 sg13g2_tielo + FIXED ( 2001920 2000000 ) N ;
    - spare_002_tiehi sg13g2_tiehi + FIXED ( 2003840 2000000 ) N ;
    - spare_002_inv0 sg13g2_inv_1 + FIXED ( 2005760 2000000 ) N ;
    - spare_002_inv1 sg13g2_inv_1 + FIXED ( 2007200 2000000 ) N ;
    - spare_002_nand2 sg13g2_nand2_1 + FIXED ( 2008640 2000000 ) N ;
    - spare_002_nor2 sg13g2_nor2_1 + FIXED ( 2010560 2000000 ) N ;
    - spare_002_buf sg13g2_buf_1 + FIXED ( 2012480 2000000 ) N ;
    - spare_002_a22oi sg13g2_a22oi_1 + FIXED ( 2014400 2000000 ) N ;
    - spare_002_mux2 sg13g2_mux2_1 + FIXED ( 2017280 2000000 ) N ;
    - spare_002_flop sg13g2_dfrbpq_1 + FIXED ( 2022080 2000000 ) N ;
    - spare_002_buf4 sg13g2_buf_4 + FIXED ( 2035040 2000000 ) N ;
    - _1_ sg13g2_inv_1 + PLACED ( 214040 0 ) N ;
END COMPONENTS
NETS 4 ;
    - net__1_ ( _1_ Y ) ;
    - spare_000_low0 ( spare_000_tielo0 L_LO ) ( spare_000_inv0 A ) ;
    - spare_001_low0 ( spare_001_tielo0 L_LO ) ( spare_001_inv0 A ) ;
    - spare_002_low0 ( spare_002_tielo0 L_LO ) ( spare_002_inv0 A ) ;
END NETS
END DESIGN
