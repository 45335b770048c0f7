// MIN_PIXELS register with per-event staging of lane writes.
module clu_min_pixels (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0]      write,
    input  logic [3:0][5:0] write_data,
    input  logic [3:0]      write_slot,    // low bit of each lane's event
    input  logic            head_slot,     // low bit of the oldest open event
    input  logic            advance,       // trailer of the oldest event issued
    output logic [5:0]      value_head,    // in force for the oldest open event
    output logic [5:0]      value_next     // in force for the one after it
);

    localparam logic [5:0] RESET_VALUE = 6'd1;

    // A write in event e applies from e + 1 on. Among writes that apply to
    // one event, the one from the later event wins, and within an event the
    // higher lane.
    logic [5:0] value_later;       // in force for the events after those two
    logic       next_written;      // value_next set by a write in the oldest event
    logic [1:0] next_lane;
    logic       later_from_head;   // value_later set by a write in the oldest event
    logic       later_from_next;   // value_later set by a write in the one after it
    logic [1:0] later_lane;

    logic [5:0] next_value_d;
    logic       next_written_d;
    logic [1:0] next_lane_d;
    logic [5:0] later_value_d;
    logic       later_from_head_d;
    logic       later_from_next_d;
    logic [1:0] later_lane_d;

    // WRITES
    always_comb begin
        next_value_d      = value_next;
        next_written_d    = next_written;
        next_lane_d       = next_lane;
        later_value_d     = value_later;
        later_from_head_d = later_from_head;
        later_from_next_d = later_from_next;
        later_lane_d      = later_lane;
        for (int k = 0; k < 4; k++) begin
            if (write[k]) begin
                if (write_slot[k] == head_slot) begin
                    if (!next_written_d || (2'(k) >= next_lane_d)) begin
                        next_value_d   = write_data[k];
                        next_written_d = 1'b1;
                        next_lane_d    = 2'(k);
                    end
                    if (!later_from_next_d && (!later_from_head_d || (2'(k) >= later_lane_d))) begin
                        later_value_d     = write_data[k];
                        later_from_head_d = 1'b1;
                        later_lane_d      = 2'(k);
                    end
                end else begin
                    if (!later_from_next_d || (2'(k) >= later_lane_d)) begin
                        later_value_d     = write_data[k];
                        later_from_next_d = 1'b1;
                        later_lane_d      = 2'(k);
                    end
                end
            end
        end
    end

    // EVENT ADVANCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value_head      <= RESET_VALUE;
            value_next      <= RESET_VALUE;
            value_later     <= RESET_VALUE;
            next_written    <= 1'b0;
            next_lane       <= 2'd0;
            later_from_head <= 1'b0;
            later_from_next <= 1'b0;
            later_lane      <= 2'd0;
        end else if (advance) begin
            value_head      <= next_value_d;
            value_next      <= later_value_d;
            value_later     <= later_value_d;
            next_written    <= later_from_next_d;
            next_lane       <= later_lane_d;
            later_from_head <= later_from_next_d;
            later_from_next <= 1'b0;
            later_lane      <= later_lane_d;
        end else begin
            value_next      <= next_value_d;
            value_later     <= later_value_d;
            next_written    <= next_written_d;
            next_lane       <= next_lane_d;
            later_from_head <= later_from_head_d;
            later_from_next <= later_from_next_d;
            later_lane      <= later_lane_d;
        end
    end

endmodule
