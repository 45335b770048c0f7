// Lane input slice with skid buffer, restart alignment, marker check and run-ahead limit.
module clu_lane_slice
    import clu_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,

    input  logic [31:0]     lane_data,
    input  logic            lane_valid,
    output logic            lane_ready,

    output logic [31:0]     hit_data,
    output logic            hit_valid,
    input  logic            hit_ready,

    output logic            first_seen,     // first marker since reset taken
    output logic            at_target,      // next event is the target, or running
    output logic [6:0]      lane_event,     // event of the word at the head
    output logic [6:0]      taken_event,    // event of the next word the port takes
    input  logic [3:0][6:0] lane_taken,     // taken_event of every lane
    input  logic            target_valid,
    input  logic [6:0]      target,
    input  logic            all_aligned,
    input  logic [6:0]      queued_event,   // oldest event whose trailer is not queued

    output logic            marker_pass,
    output logic [6:0]      marker_value,
    output logic            marker_mismatch,
    output logic            config_write,   // MIN_PIXELS write
    output logic [5:0]      config_data
);

    typedef enum logic [2:0] {
        SEEK,
        WAIT_TARGET,
        DISCARD,
        WAIT_ALIGNED,
        RUN
    } state_t;

    // CAPTURE
    // Port data and valid go straight into registers. The ready that was in
    // force is kept beside them to qualify the word.
    logic [31:0] capture_data;
    logic        capture_valid;
    logic        capture_ready;
    logic        enqueue;

    always_ff @(posedge clk) begin
        capture_data <= lane_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_ready <= 1'b0;
        end else begin
            capture_valid <= lane_valid;
            capture_ready <= lane_ready;
        end
    end

    assign enqueue = capture_valid && capture_ready;

    // SKID BUFFER
    logic [31:0] entry0;
    logic [31:0] entry1;
    logic [31:0] entry2;
    logic [1:0]  count;
    logic [1:0]  count_next;
    logic [1:0]  write_index;
    logic        dequeue;
    logic        head_valid;

    assign head_valid  = (count != 2'd0);
    assign write_index = count - {1'b0, dequeue};
    assign count_next  = count + {1'b0, enqueue} - {1'b0, dequeue};

    always_ff @(posedge clk) begin
        if (enqueue && (write_index == 2'd0)) begin
            entry0 <= capture_data;
        end else if (dequeue) begin
            entry0 <= entry1;
        end
        if (enqueue && (write_index == 2'd1)) begin
            entry1 <= capture_data;
        end else if (dequeue) begin
            entry1 <= entry2;
        end
        if (enqueue && (write_index == 2'd2)) begin
            entry2 <= capture_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else begin
            count <= count_next;
            assert (!(enqueue && !dequeue && (count == 2'd3)));
            assert (!(hit_valid && ((lane_event - queued_event) > 7'd1)));
        end
    end

    // HEAD DECODE
    logic [1:0] kind;
    logic       is_marker;
    logic       is_top_config;
    logic       is_local;
    logic [6:0] marker_number;
    logic [6:0] marker_following;

    assign kind             = entry0[LANE_KIND_MSB -: 2];
    assign is_marker        = (kind == KIND_MARKER);
    assign is_top_config    = (kind == KIND_CONFIG) && entry0[LANE_TARGET_BIT];
    assign is_local         = is_top_config || (kind == 2'b11);
    assign marker_number    = entry0[EVENT_BITS-1:0];
    assign marker_following = marker_number + 7'd1;

    // ALIGNMENT AND EVENT COUNT
    state_t     state;
    state_t     state_next;
    logic [6:0] event_next;
    logic [6:0] expected_marker;
    logic [6:0] expected_next;
    logic       gate_open;
    logic       pass_ok;
    logic       discarding;

    assign discarding = ((state == SEEK) || (state == DISCARD)) && head_valid;
    assign pass_ok    = (state == RUN) && head_valid && gate_open;

    assign hit_data        = entry0;
    assign hit_valid       = pass_ok && !is_local;
    assign dequeue         = discarding || (pass_ok && (is_local || hit_ready));
    assign marker_pass     = pass_ok && is_marker && hit_ready;
    assign marker_value    = marker_number;
    assign marker_mismatch = marker_pass && (marker_number != expected_marker);
    assign config_write    = pass_ok && is_top_config && (entry0[CFG_ADDR_LSB +: 8] == CFG_MIN_PIXELS);
    assign config_data     = entry0[5:0];

    always_comb begin
        state_next    = state;
        event_next    = lane_event;
        expected_next = expected_marker;
        case (state)
            SEEK: begin
                if (discarding && is_marker) begin
                    state_next    = WAIT_TARGET;
                    event_next    = marker_following;
                    expected_next = marker_following;
                end
            end

            WAIT_TARGET: begin
                if (target_valid) begin
                    if (lane_event == target) begin
                        state_next = WAIT_ALIGNED;
                    end else begin
                        state_next = DISCARD;
                    end
                end
            end

            DISCARD: begin
                if (discarding && is_marker) begin
                    event_next    = marker_following;
                    expected_next = marker_following;
                    if (marker_following == target) begin
                        state_next = WAIT_ALIGNED;
                    end
                end
            end

            WAIT_ALIGNED: begin
                if (all_aligned) begin
                    state_next = RUN;
                end
            end

            default: begin
                if (marker_pass) begin
                    event_next    = lane_event + 7'd1;
                    expected_next = marker_following;
                end
            end
        endcase
    end

    // ENGINE RUN-AHEAD
    // Only the events queued_event and queued_event + 1 may pass to the
    // engine. queued_event is a cycle old here, which only opens the gate a
    // cycle late.
    logic [6:0] ahead;

    assign ahead = event_next - queued_event;

    // PORT RUN-AHEAD
    // At the port no lane takes a word of event e while another lane has not
    // yet taken its marker of e - 2. Markers are counted from the capture
    // register on, and ready is decided before the word in flight on the port
    // is seen, so one word of e can still be taken after the marker of e - 1.
    logic [1:0] markers_held;
    logic [1:0] markers_held_next;
    logic       capture_marker;
    logic       head_marker_out;
    logic       lead_ok;

    assign capture_marker    = enqueue && (capture_data[LANE_KIND_MSB -: 2] == KIND_MARKER);
    assign head_marker_out   = dequeue && is_marker;
    assign taken_event       = lane_event + {5'd0, markers_held} + {6'd0, capture_marker};
    assign markers_held_next = markers_held + {1'b0, capture_marker} - {1'b0, head_marker_out};

    always_comb begin
        lead_ok = 1'b1;
        for (int j = 0; j < 4; j++) begin
            logic [6:0] lead;
            lead = taken_event - lane_taken[j];
            if ((lead > 7'd1) && (lead < 7'd64)) begin
                lead_ok = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            markers_held <= 2'd0;
        end else begin
            markers_held <= markers_held_next;
        end
    end

    // Ready assumes the word in flight on the port will arrive, so the skid
    // buffer always has a place for it. While the lane discards up to its
    // restart marker, ready falls for the cycle after each word taken and
    // stays low while a marker waits in the skid buffer, so the lane takes
    // nothing past that marker. The port's valid is the one input that
    // reaches ready without a register; it also goes straight into the
    // capture register.
    logic ready_next;
    logic seeking;
    logic taking;
    logic holding;

    assign seeking    = (state_next == SEEK) || (state_next == DISCARD);
    assign taking     = lane_valid && lane_ready;
    assign holding    = (state_next == WAIT_TARGET) || (state_next == WAIT_ALIGNED) || ((state == RUN) && !lead_ok)
                        || (seeking && (taking || (markers_held_next != 2'd0)));
    assign ready_next = !holding && (({1'b0, count_next} + {2'b00, lane_ready}) <= 3'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= SEEK;
            lane_event      <= 7'd0;
            expected_marker <= 7'd0;
            gate_open       <= 1'b0;
            lane_ready      <= 1'b0;
        end else begin
            state           <= state_next;
            lane_event      <= event_next;
            expected_marker <= expected_next;
            gate_open       <= (ahead < 7'd2);
            lane_ready      <= ready_next;
        end
    end

    assign first_seen = (state != SEEK);
    assign at_target  = (state == WAIT_ALIGNED) || (state == RUN);

endmodule
