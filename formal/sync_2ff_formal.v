// Two-stage synchronizer whose first stage can resolve either way near an edge of d.
module sync_2ff #(
    parameter EITHER_WAY = 1            // 0 takes d from just before the edge
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    // GLOBAL-STEP HISTORY
    reg clk_last;
    reg d_last;
    reg d_before;
    reg stage1_held;
    reg q_held;

    (* anyseq *) wire [1:0] pick;

    // FIRST STAGE
    // At a rising clk edge the first stage takes d from just before the edge,
    // or the value one step either side of it, so a change of d within one
    // step of the edge resolves to the old or the new value.
    wire rising = clk && !clk_last;

    reg sample;

    always @(*) begin
        case (EITHER_WAY ? pick : 2'd0)
            2'd1:    sample = d_before;
            2'd2:    sample = d;
            default: sample = d_last;
        endcase
    end

    wire stage1 = !rst_n ? 1'b0 : (rising ? sample : stage1_held);

    assign q = !rst_n ? 1'b0 : (rising ? stage1_held : q_held);

    always @($global_clock) begin
        clk_last    <= clk;
        d_last      <= d;
        d_before    <= d_last;
        stage1_held <= stage1;
        q_held      <= q;
    end

    // EITHER WAY
    always @($global_clock) begin
        if (rst_n) begin
            cover_off_edge: cover (rising && (d != d_last || d_last != d_before) && stage1 != d_last);
            cover_at_edge:  cover (rising && (d != d_last || d_last != d_before) && stage1 == d_last);
        end
    end

endmodule
