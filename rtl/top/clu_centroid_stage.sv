// Centroid dividers for row and column, with the record carried beside them.
module clu_centroid_stage
    import clu_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   in_valid,
    input  logic [63:OUT_STREAM_LSB]  in_upper,
    input  logic [OUT_COLUMN_LSB-1:0] in_lower,
    input  logic [SUM_BITS-1:0]    in_sum_row,
    input  logic [SUM_BITS-1:0]    in_sum_col,
    input  logic [CHARGE_BITS-1:0] in_charge,
    output logic                   out_valid,
    output logic [63:0]            out_word
);

    localparam int DEPTH = 5;

    // DIVIDERS
    logic [CENTROID_BITS-1:0] row;
    logic [CENTROID_BITS-1:0] column;

    clu_centroid_divider u_divide_row (
        .clk      (clk),
        .sum      (in_sum_row),
        .charge   (in_charge),
        .centroid (row)
    );

    clu_centroid_divider u_divide_col (
        .clk      (clk),
        .sum      (in_sum_col),
        .charge   (in_charge),
        .centroid (column)
    );

    // RECORD DELAY LINE
    localparam int UPPER_BITS = 64 - OUT_STREAM_LSB;
    localparam int LOWER_BITS = OUT_COLUMN_LSB;

    logic [DEPTH-1:0]                 valid;
    logic [DEPTH-1:0][UPPER_BITS-1:0] upper;
    logic [DEPTH-1:0][LOWER_BITS-1:0] lower;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[DEPTH-2:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        upper <= {upper[DEPTH-2:0], in_upper};
        lower <= {lower[DEPTH-2:0], in_lower};
    end

    // ASSEMBLY
    assign out_valid = valid[DEPTH-1];

    always_comb begin
        out_word = '0;
        out_word[63:OUT_STREAM_LSB]               = upper[DEPTH-1];
        out_word[OUT_ROW_LSB +: CENTROID_BITS]    = row;
        out_word[OUT_COLUMN_LSB +: CENTROID_BITS] = column;
        out_word[OUT_COLUMN_LSB-1:0]              = lower[DEPTH-1];
    end

endmodule
