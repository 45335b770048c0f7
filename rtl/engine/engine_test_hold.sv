// Data path reset while the memory test is requested or running.
module engine_test_hold (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic bist_start,
    input  logic bist_running,    // BIST_EN of either macro pair
    output logic dp_rst_n
);

    // The hold lasts a few cycles past the fall of BIST_EN, so the wrapper's
    // access guard has settled before the data path touches a macro.
    localparam logic [2:0] HOLD_CYCLES = 3'd4;

    logic [2:0] hold_count;
    logic       hold_n;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 3'd0;
            hold_n     <= 1'b1;
        end else begin
            if (bist_start || bist_running) begin
                hold_count <= HOLD_CYCLES;
            end else if (hold_count != 3'd0) begin
                hold_count <= hold_count - 3'd1;
            end
            hold_n <= !(bist_start || bist_running || (hold_count != 3'd0));
        end
    end

    // Scan controls the data path reset directly
    assign dp_rst_n = test_mode ? rst_n : (rst_n & hold_n);

endmodule
