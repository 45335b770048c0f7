// Common restart event of the four lanes after reset or a BIST run.
module clu_lane_align (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0]      first_seen,
    input  logic [3:0]      at_target,
    input  logic [3:0][6:0] next_event,
    output logic            target_valid,
    output logic [6:0]      target,
    output logic            all_aligned
);

    // LATEST NEXT EVENT
    // A lane is latest when no other lane is ahead of it within half the
    // event number range.
    logic [2:0] latest;
    logic [6:0] target_next;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            latest[i] = 1'b1;
            for (int j = 0; j < 4; j++) begin
                if (((next_event[i] - next_event[j]) & 7'h40) != 7'h00) begin
                    latest[i] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        if (latest[0]) begin
            target_next = next_event[0];
        end else if (latest[1]) begin
            target_next = next_event[1];
        end else if (latest[2]) begin
            target_next = next_event[2];
        end else begin
            target_next = next_event[3];
        end
    end

    // TARGET AND ALIGNED FLAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_valid <= 1'b0;
            target       <= 7'd0;
            all_aligned  <= 1'b0;
        end else begin
            if (!target_valid && (first_seen == 4'hF)) begin
                target_valid <= 1'b1;
                target       <= target_next;
            end
            if (target_valid && (at_target == 4'hF)) begin
                all_aligned <= 1'b1;
            end
        end
    end

endmodule
