VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clu_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 8 ;
    - capture_reg sg13g2_dfrbpq_1 + PLACED ( 1000 3780 ) N ;
    - launch_reg sg13g2_dfrbpq_1 + PLACED ( 1000 7560 ) N ;
    - logic_1 sg13g2_nand2_1 + PLACED ( 12000 3780 ) N ;
    - logic_2 sg13g2_inv_1 + PLACED ( 14000 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 16000 3780 ) N ;
    - hold2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 22000 3780 ) N ;
    - delay_3 sg13g2_dlygate4sd1_1 + PLACED ( 26000 3780 ) N ;
    - filler_1 sg13g2_fill_8 + PLACED ( 30000 3780 ) N ;
END COMPONENTS
END DESIGN
