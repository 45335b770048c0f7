// Word formats shared by the lane slices, the engines and the output path.
package clu_pkg;

    // LANE WORD
    localparam logic [1:0] KIND_HIT    = 2'b00;
    localparam logic [1:0] KIND_CONFIG = 2'b01;
    localparam logic [1:0] KIND_MARKER = 2'b10;

    localparam int LANE_KIND_MSB   = 31;
    localparam int LANE_TARGET_BIT = 29;
    localparam int HIT_STREAM_LSB  = 22;
    localparam int HIT_COLUMN_LSB  = 13;
    localparam int HIT_ROW_LSB     = 4;
    localparam int CFG_ADDR_LSB    = 16;
    localparam int EVENT_BITS      = 7;

    // ENGINE CONFIGURATION ADDRESSES
    localparam logic [7:0] CFG_STREAM_ENABLE = 8'h00;
    localparam logic [7:0] CFG_CHARGE_MIN    = 8'h01;

    // TOP CONFIGURATION ADDRESSES
    localparam logic [7:0] CFG_MIN_PIXELS = 8'h00;

    // ENGINE RECORD WORD
    localparam int REC_BITS       = 67;
    localparam int REC_KIND_BIT   = 66;
    localparam int REC_STREAM_LSB = 64;

    localparam int CHARGE_BITS = 10;
    localparam int COUNT_BITS  = 6;
    localparam int SUM_BITS    = 19;
    localparam int SPAN_BITS   = 9;

    localparam int REC_CHARGE_LSB = 54;
    localparam int REC_COUNT_LSB  = 48;
    localparam int REC_SUM_ROW_LSB = 29;
    localparam int REC_SUM_COL_LSB = 10;
    localparam int REC_SPAN_LSB   = 1;
    localparam int REC_SAT_BIT    = 0;

    // OUTPUT RECORD
    localparam int OUT_TRAILER_BIT  = 63;
    localparam int OUT_EVENT_LSB    = 56;
    localparam int OUT_SAT_BIT      = 55;
    localparam int OUT_LANE_LSB     = 53;
    localparam int OUT_STREAM_LSB   = 51;
    localparam int OUT_ROW_LSB      = 38;
    localparam int OUT_COLUMN_LSB   = 25;
    localparam int OUT_CHARGE_LSB   = 15;
    localparam int OUT_COUNT_LSB    = 9;
    localparam int OUT_SPAN_LSB     = 0;
    localparam int CENTROID_BITS    = 13;

    localparam int TRL_FLAGS_LSB = 52;
    localparam int DROP_BITS     = 16;

endpackage
