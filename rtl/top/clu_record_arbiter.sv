// Round-robin record arbiter with input buffers, event tags, trailers and output credits.
module clu_record_arbiter
    import clu_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     all_aligned,
    input  logic [6:0]               target,

    input  logic [3:0][REC_BITS-1:0] rec_data,
    input  logic [3:0]               rec_valid,
    output logic [3:0]               rec_ready,

    input  logic [3:0]               marker_pass,
    input  logic [3:0][6:0]          marker_value,
    input  logic [3:0]               marker_mismatch,
    input  logic [3:0][6:0]          lane_event,

    input  logic [5:0]               min_pixels_head,  // in force for the oldest open event
    input  logic [5:0]               min_pixels_next,  // in force for the one after it
    output logic                     head_slot,        // low bit of the oldest event without a trailer
    output logic                     trailer_issue,

    input  logic                     trailer_queued,
    input  logic                     released,
    output logic [6:0]               queued_event,

    output logic                     out_valid,
    output logic [63:OUT_STREAM_LSB] out_upper,
    output logic [OUT_COLUMN_LSB-1:0] out_lower,
    output logic [SUM_BITS-1:0]      out_sum_row,
    output logic [SUM_BITS-1:0]      out_sum_col,
    output logic [CHARGE_BITS-1:0]   out_charge
);

    localparam logic [8:0] QUEUE_ENTRIES = 9'd256;
    localparam int         UPPER_LSB     = OUT_STREAM_LSB;
    localparam int         UPPER_BITS    = 64 - OUT_STREAM_LSB;
    localparam int         LOWER_BITS    = OUT_COLUMN_LSB;

    // PER-EVENT STATE
    // Events are counted in order of their markers. Two can be open at once,
    // head_event and head_event + 1, so their state is kept in two slots
    // selected by the low count bit. The number sent for an event is the
    // number on its first marker to pass, and until then the number after
    // the previous event's.
    logic [6:0]       head_event;
    logic [3:0][6:0]  engine_event;
    logic [1:0][3:0]  finished;
    logic [1:0][3:0]  mismatch;
    logic [1:0][6:0]  number;
    logic [1:0]       number_known;
    logic [6:0]       last_number;
    logic [6:0]       head_number;
    logic [6:0]       next_number;
    logic [1:0][15:0] dropped;
    logic [1:0]       pointer;
    logic [8:0]       credits;
    logic             credit_ok;

    assign head_slot   = head_event[0];
    assign credit_ok   = (credits != 9'd0);
    assign head_number = number_known[head_slot] ? number[head_slot] : last_number + 7'd1;
    assign next_number = number_known[!head_slot] ? number[!head_slot] : head_number + 7'd1;

    // The lowest lane's marker names the event when several pass at once.
    logic [1:0]      number_claim;
    logic [1:0][6:0] number_value;

    always_comb begin
        number_claim = 2'b00;
        number_value = '0;
        for (int k = 3; k >= 0; k--) begin
            if (marker_pass[k]) begin
                number_claim[lane_event[k][0]] = 1'b1;
                number_value[lane_event[k][0]] = marker_value[k];
            end
        end
    end

    // INPUT BUFFERS
    // Each engine's words go straight into a two-entry buffer and rec_ready
    // comes from a register, so the engine boundary is register to register
    // in both directions.
    logic [3:0][REC_BITS-1:0] buffer0;
    logic [3:0][REC_BITS-1:0] buffer1;
    logic [3:0][1:0]          buffer_count;
    logic [3:0][1:0]          buffer_next;
    logic [3:0]               accept;
    logic [3:0]               head_valid;
    logic [3:0]               grant;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            accept[k]      = rec_valid[k] && rec_ready[k];
            head_valid[k]  = (buffer_count[k] != 2'd0);
            buffer_next[k] = buffer_count[k] + {1'b0, accept[k]} - {1'b0, grant[k]};
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (accept[k] && (buffer_count[k] == {1'b0, grant[k]})) begin
                buffer0[k] <= rec_data[k];
            end else if (grant[k]) begin
                buffer0[k] <= buffer1[k];
            end
            if (accept[k]) begin
                buffer1[k] <= rec_data[k];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count <= '0;
            rec_ready    <= 4'h0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                buffer_count[k] <= buffer_next[k];
                rec_ready[k]    <= all_aligned && (buffer_next[k] != 2'd2);
                assert (!(accept[k] && (buffer_count[k] == 2'd2)));
            end
        end
    end

    // REQUESTS
    logic [3:0] is_end;
    logic [3:0] ahead;
    logic [3:0] big_enough;
    logic [3:0] request;

    assign trailer_issue = all_aligned && (finished[head_slot] == 4'hF) && credit_ok;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            is_end[k]  = buffer0[k][REC_KIND_BIT];
            ahead[k]   = (engine_event[k][0] != head_slot);
            big_enough[k]   = (buffer0[k][REC_COUNT_LSB +: COUNT_BITS] >= (ahead[k] ? min_pixels_next : min_pixels_head));
            request[k] = head_valid[k] && (is_end[k] || (!trailer_issue && credit_ok));
        end
    end

    // ROUND ROBIN
    logic [1:0] grant_index;
    logic       grant_any;

    always_comb begin
        grant       = 4'b0000;
        grant_index = pointer;
        grant_any   = 1'b0;
        for (int i = 0; i < 4; i++) begin
            if (!grant_any && request[2'(pointer + 2'(i))]) begin
                grant_any   = 1'b1;
                grant_index = 2'(pointer + 2'(i));
            end
        end
        if (grant_any) begin
            grant[grant_index] = 1'b1;
        end
    end

    // SELECTED WORD
    logic [REC_BITS-1:0]    selected;
    logic                   selected_end;
    logic [6:0]             selected_event;
    logic                   selected_slot;
    logic [6:0]             selected_number;
    logic                   take_any_record;
    logic                   take_record;
    logic                   take_end;

    assign selected         = buffer0[grant_index];
    assign selected_end     = selected[REC_KIND_BIT];
    assign selected_event   = engine_event[grant_index];
    assign selected_slot    = selected_event[0];
    assign selected_number  = ahead[grant_index] ? next_number : head_number;
    assign take_end         = grant_any && selected_end;
    assign take_any_record  = grant_any && !selected_end;
    assign take_record      = take_any_record && big_enough[grant_index];

    // OUTPUT REGISTER
    // The centroid fields, bits 50:25, are filled in after the dividers.
    logic                  out_valid_next;
    logic [UPPER_BITS-1:0] record_upper;
    logic [LOWER_BITS-1:0] record_lower;
    logic [UPPER_BITS-1:0] trailer_upper;
    logic [LOWER_BITS-1:0] trailer_lower;

    always_comb begin
        record_upper = '0;
        record_upper[OUT_EVENT_LSB - UPPER_LSB +: EVENT_BITS] = selected_number;
        record_upper[OUT_SAT_BIT - UPPER_LSB]                 = selected[REC_SAT_BIT];
        record_upper[OUT_LANE_LSB - UPPER_LSB +: 2]           = grant_index;
        record_upper[OUT_STREAM_LSB - UPPER_LSB +: 2]         = selected[REC_STREAM_LSB +: 2];
        record_lower = '0;
        record_lower[OUT_CHARGE_LSB +: CHARGE_BITS] = selected[REC_CHARGE_LSB +: CHARGE_BITS];
        record_lower[OUT_COUNT_LSB +: COUNT_BITS]   = selected[REC_COUNT_LSB +: COUNT_BITS];
        record_lower[OUT_SPAN_LSB +: SPAN_BITS]     = selected[REC_SPAN_LSB +: SPAN_BITS];
    end

    always_comb begin
        trailer_upper = '0;
        trailer_upper[OUT_TRAILER_BIT - UPPER_LSB]             = 1'b1;
        trailer_upper[OUT_EVENT_LSB - UPPER_LSB +: EVENT_BITS] = head_number;
        trailer_upper[TRL_FLAGS_LSB - UPPER_LSB +: 4]          = mismatch[head_slot];
        trailer_lower = '0;
        trailer_lower[DROP_BITS-1:0] = dropped[head_slot];
    end

    assign out_valid_next = trailer_issue || take_record;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= out_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (trailer_issue) begin
            out_upper   <= trailer_upper;
            out_lower   <= trailer_lower;
            out_sum_row <= '0;
            out_sum_col <= '0;
            out_charge  <= '0;
        end else begin
            out_upper   <= record_upper;
            out_lower   <= record_lower;
            out_sum_row <= selected[REC_SUM_ROW_LSB +: SUM_BITS];
            out_sum_col <= selected[REC_SUM_COL_LSB +: SUM_BITS];
            out_charge  <= selected[REC_CHARGE_LSB +: CHARGE_BITS];
        end
    end

    // END OF EVENT
    // An end-of-event word is counted a cycle after it is taken, which only
    // delays the trailer. The engine's event number moves at once, because
    // its next record may follow in the next cycle.
    logic        end_taken;
    logic        end_slot;
    logic [1:0]  end_engine;
    logic [15:0] end_dropped;
    logic        record_refused;   // a record below MIN_PIXELS gives its credit back
    logic [16:0] drop_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_taken      <= 1'b0;
            record_refused <= 1'b0;
        end else begin
            end_taken      <= take_end;
            record_refused <= take_any_record && !big_enough[grant_index];
            assert (!(end_taken && trailer_issue && (end_slot == head_slot)));
        end
    end

    always_ff @(posedge clk) begin
        end_slot    <= selected_slot;
        end_engine  <= grant_index;
        end_dropped <= selected[DROP_BITS-1:0];
    end

    assign drop_sum = {1'b0, dropped[end_slot]} + {1'b0, end_dropped};

    // EVENT BOOKKEEPING
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_event <= '0;
            head_event   <= 7'd0;
            queued_event <= 7'd0;
            finished     <= '0;
            number       <= '0;
            number_known <= 2'b00;
            last_number  <= 7'd0;
            mismatch     <= '0;
            dropped      <= '0;
            pointer      <= 2'd0;
            credits      <= QUEUE_ENTRIES;
        end else if (!all_aligned) begin
            for (int k = 0; k < 4; k++) begin
                engine_event[k] <= target;
            end
            head_event   <= target;
            queued_event <= target;
            last_number  <= target - 7'd1;
        end else begin
            if (trailer_issue) begin
                head_event              <= head_event + 7'd1;
                last_number             <= head_number;
                finished[head_slot]     <= 4'h0;
                number_known[head_slot] <= 1'b0;
                mismatch[head_slot]     <= 4'h0;
                dropped[head_slot]      <= 16'd0;
            end

            if (take_end) begin
                engine_event[grant_index] <= selected_event + 7'd1;
            end

            if (end_taken) begin
                finished[end_slot][end_engine] <= 1'b1;
                dropped[end_slot]              <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
            end

            for (int slot = 0; slot < 2; slot++) begin
                if (number_claim[slot] && !number_known[slot]) begin
                    number[slot]       <= number_value[slot];
                    number_known[slot] <= 1'b1;
                end
            end

            for (int k = 0; k < 4; k++) begin
                if (marker_mismatch[k]) begin
                    mismatch[lane_event[k][0]][k] <= 1'b1;
                end
            end

            if (grant_any) begin
                pointer <= grant_index + 2'd1;
            end

            if (trailer_queued) begin
                queued_event <= queued_event + 7'd1;
            end

            credits <= credits - {8'd0, trailer_issue || take_any_record} + {8'd0, released} + {8'd0, record_refused};
        end
    end

endmodule
