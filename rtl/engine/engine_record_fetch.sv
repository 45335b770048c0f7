// Latest copy of a root record: accumulator, the two writes a read missed, or the bank.
module engine_record_fetch
    import clu_engine_pkg::*;
(
    input  logic [KEY_BITS-1:0] key,
    input  record_t             bank_data,

    input  logic                acc_valid,
    input  logic [KEY_BITS-1:0] acc_key,
    input  record_t             acc_data,
    input  logic                write1_valid,   // write one edge ago
    input  logic [KEY_BITS-1:0] write1_key,
    input  record_t             write1_data,
    input  logic                write2_valid,   // write two edges ago
    input  logic [KEY_BITS-1:0] write2_key,
    input  record_t             write2_data,

    output record_t             data
);

    always_comb begin
        if (acc_valid && (acc_key == key)) begin
            data = acc_data;
        end else if (write1_valid && (write1_key == key)) begin
            data = write1_data;
        end else if (write2_valid && (write2_key == key)) begin
            data = write2_data;
        end else begin
            data = bank_data;
        end
    end

endmodule
