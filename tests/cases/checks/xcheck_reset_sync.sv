// Reset synchronizer whose release stage has no reset, so that it stays unknown while rst_n is low.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_n_out
);

    logic stage1;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in)
            stage1 <= 1'b0;
        else
            stage1 <= 1'b1;
    end

    always_ff @(posedge clk)
        rst_n_out <= rst_n_out | stage1;

endmodule
