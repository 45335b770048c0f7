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

    // A write in event e applies from e + 2 on, the first event that no lane
    // can start before the trailer of e, so the value for every record that
    // can reach the arbiter is already final. Among writes that apply to one
    // event, the one from the later event wins, and within an event the
    // higher lane.
    logic [5:0] value_second;      // in force two events after the head
    logic       second_written;    // value_second set by a write in the head event
    logic [1:0] second_lane;
    logic [5:0] value_third;       // in force three events after the head
    logic       third_from_head;   // value_third set by a write in the head event
    logic       third_from_next;   // value_third set by a write in the one after it
    logic [1:0] third_lane;

    logic [5:0] second_value_d;
    logic       second_written_d;
    logic [1:0] second_lane_d;
    logic [5:0] third_value_d;
    logic       third_from_head_d;
    logic       third_from_next_d;
    logic [1:0] third_lane_d;

    // WRITES
    always_comb begin
        second_value_d    = value_second;
        second_written_d  = second_written;
        second_lane_d     = second_lane;
        third_value_d     = value_third;
        third_from_head_d = third_from_head;
        third_from_next_d = third_from_next;
        third_lane_d      = third_lane;
        for (int k = 0; k < 4; k++) begin
            if (write[k]) begin
                if (write_slot[k] == head_slot) begin
                    if (!second_written_d || (2'(k) >= second_lane_d)) begin
                        second_value_d   = write_data[k];
                        second_written_d = 1'b1;
                        second_lane_d    = 2'(k);
                    end
                    if (!third_from_next_d && (!third_from_head_d || (2'(k) >= third_lane_d))) begin
                        third_value_d     = write_data[k];
                        third_from_head_d = 1'b1;
                        third_lane_d      = 2'(k);
                    end
                end else begin
                    if (!third_from_next_d || (2'(k) >= third_lane_d)) begin
                        third_value_d     = write_data[k];
                        third_from_next_d = 1'b1;
                        third_lane_d      = 2'(k);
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
            value_second    <= RESET_VALUE;
            second_written  <= 1'b0;
            second_lane     <= 2'd0;
            value_third     <= RESET_VALUE;
            third_from_head <= 1'b0;
            third_from_next <= 1'b0;
            third_lane      <= 2'd0;
        end else if (advance) begin
            value_head      <= value_next;
            value_next      <= second_value_d;
            value_second    <= third_value_d;
            second_written  <= third_from_next_d;
            second_lane     <= third_lane_d;
            value_third     <= third_value_d;
            third_from_head <= third_from_next_d;
            third_from_next <= 1'b0;
            third_lane      <= third_lane_d;
        end else begin
            value_second    <= second_value_d;
            second_written  <= second_written_d;
            second_lane     <= second_lane_d;
            value_third     <= third_value_d;
            third_from_head <= third_from_head_d;
            third_from_next <= third_from_next_d;
            third_lane      <= third_lane_d;
        end
    end

endmodule
