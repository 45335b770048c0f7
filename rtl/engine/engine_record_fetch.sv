// Source of the newest copy of a root record one cycle ahead of its use.
module engine_record_fetch
    import clu_engine_pkg::*;
(
    input  logic [KEY_BITS-1:0] key,

    // Holders of record copies as they will be in the next cycle
    input  logic                acc_valid,
    input  logic [KEY_BITS-1:0] acc_key,
    input  logic                write1_valid,    // write at this edge
    input  logic [KEY_BITS-1:0] write1_key,
    input  logic                write2_valid,    // write at the edge before
    input  logic [KEY_BITS-1:0] write2_key,

    output fetch_t              source
);

    always_comb begin
        if (acc_valid && (acc_key == key)) begin
            source = FETCH_ACC;
        end else if (write1_valid && (write1_key == key)) begin
            source = FETCH_WRITE1;
        end else if (write2_valid && (write2_key == key)) begin
            source = FETCH_WRITE2;
        end else begin
            source = FETCH_BANK;
        end
    end

endmodule
