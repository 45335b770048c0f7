VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;

PINS 22 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - hit0_data[0] + NET hit0_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - hit0_data[1] + NET hit0_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - hit0_valid + NET hit0_valid + DIRECTION INPUT + USE SIGNAL ;
    - hit0_ready + NET hit0_ready + DIRECTION OUTPUT + USE SIGNAL ;
    - cluster_data[0] + NET cluster_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - cluster_valid + NET cluster_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - cluster_ready + NET cluster_ready + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL ;
    - trst_n + NET trst_n + DIRECTION INPUT + USE SIGNAL ;
    - tap_tms + NET tap_tms + DIRECTION INPUT + USE SIGNAL ;
    - tap_tdi + NET tap_tdi + DIRECTION INPUT + USE SIGNAL ;
    - tap_tdo + NET tap_tdo + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

END DESIGN
