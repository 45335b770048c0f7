// Data path reset taken from a hold flag that has no reset, so that the data path is never reset.
module engine_test_hold (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic bist_start,
    input  logic bist_running,
    output logic dp_rst_n
);

    logic hold_n;

    always_ff @(posedge clk)
        hold_n <= hold_n & !(bist_start || bist_running);

    assign dp_rst_n = test_mode ? rst_n : hold_n;

endmodule
