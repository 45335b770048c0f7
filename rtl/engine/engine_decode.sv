// Word decode, engine registers, change detection and label bank reads.
module engine_decode
    import clu_pkg::*;
    import clu_engine_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        head_valid,
    input  logic [31:0] head_data,
    output logic        pop,

    input  logic        freeze,          // labeler may hold its hit
    input  logic        hit_room,        // fold queue can take the hits in flight
    input  logic        batch_room,      // a close batch is free for a change

    output logic        slot_valid,
    output slot_t       slot_kind,
    output step_t       slot_step,
    output logic [1:0]  slot_stream,
    output logic [8:0]  slot_col,
    output logic [8:0]  slot_row,
    output logic [3:0]  slot_charge,

    output logic        bank_read [2],
    output logic [7:0]  bank_addr [2]
);

    // ENGINE REGISTERS
    logic [3:0] enable_staged;
    logic [3:0] enable_active;
    logic [3:0] charge_min_staged;
    logic [3:0] charge_min_active;

    // CHANGE STATE
    logic [1:0] phase;              // lost cycles already issued for the head word
    logic       last_valid;
    logic [1:0] last_stream;
    logic [8:0] last_col;
    logic       stream_valid [STREAMS];
    logic [8:0] stream_col [STREAMS];

    // FIELDS
    logic [1:0] kind;
    logic [1:0] stream;
    logic [8:0] col;
    logic [8:0] row;
    logic [3:0] charge;

    assign kind   = head_data[LANE_KIND_MSB -: 2];
    assign stream = head_data[HIT_STREAM_LSB +: 2];
    assign col    = head_data[HIT_COLUMN_LSB +: 9];
    assign row    = head_data[HIT_ROW_LSB +: 9];
    assign charge = head_data[3:0];

    logic is_hit;
    logic is_kept;
    logic is_marker;
    logic is_config;
    logic is_change;
    step_t step;

    assign is_hit    = head_valid && (kind == KIND_HIT);
    assign is_kept   = is_hit && enable_active[stream] && (charge >= charge_min_active);
    assign is_marker = head_valid && (kind == KIND_MARKER);
    assign is_config = head_valid && (kind == KIND_CONFIG) && !head_data[LANE_TARGET_BIT];
    assign is_change = is_kept && last_valid && ((stream != last_stream) || (col != last_col));

    always_comb begin
        if (stream_valid[stream] && (col == stream_col[stream])) begin
            step = STEP_NONE;
        end else if (stream_valid[stream] && (col == stream_col[stream] + 9'd1)) begin
            step = STEP_NEXT;
        end else begin
            step = STEP_JUMP;
        end
    end

    // ISSUE
    // A change issues its two lost cycles before the hit, and a marker issues
    // them before its own slot. A change that may close roots needs a free
    // close batch.
    logic issue_hit;
    logic issue_end;

    always_comb begin
        slot_valid = 1'b0;
        slot_kind  = SLOT_HIT;
        slot_step  = step;
        pop        = 1'b0;
        issue_hit  = 1'b0;
        issue_end  = 1'b0;
        if (!freeze && head_valid) begin
            if (phase == 2'd1) begin
                slot_valid = 1'b1;
                slot_kind  = SLOT_GAP;
            end else if (phase == 2'd2) begin
                if (is_marker) begin
                    slot_valid = 1'b1;
                    slot_kind  = SLOT_END;
                    pop        = 1'b1;
                    issue_end  = 1'b1;
                end else if (hit_room) begin
                    slot_valid = 1'b1;
                    pop        = 1'b1;
                    issue_hit  = 1'b1;
                end
            end else if (is_marker) begin
                if (batch_room) begin
                    slot_valid = 1'b1;
                    slot_kind  = SLOT_CHANGE;
                    slot_step  = STEP_END;
                end
            end else if (is_change) begin
                if (batch_room || (step == STEP_NONE)) begin
                    slot_valid = 1'b1;
                    slot_kind  = SLOT_CHANGE;
                end
            end else if (is_kept) begin
                if (hit_room) begin
                    slot_valid = 1'b1;
                    pop        = 1'b1;
                    issue_hit  = 1'b1;
                end
            end else begin
                pop = 1'b1;
            end
        end
    end

    assign slot_stream = stream;
    assign slot_col    = col;
    assign slot_row    = row;
    assign slot_charge = charge;

    // LABEL BANK READS
    // Rows r-1 to r+1 fall in the hit's own group and at most one neighbour
    // group of the other parity, so each bank is read at most once.
    logic [6:0] group;
    logic [5:0] neighbour_word;    // word of group+1 for rows 4g+3, of group-1 for rows 4g
    logic       neighbour_valid;

    assign group           = row[8:2];
    assign neighbour_word  = group[6:1] + {5'd0, row[1] & group[0]} - {5'd0, !row[1] & !group[0]};
    assign neighbour_valid = ((row[1:0] == 2'd0) && (group != 7'd0)) || ((row[1:0] == 2'd3) && (group != 7'd127));

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic own;
        logic [5:0] read_word;
        assign own             = (group[0] == bank[0]);
        assign read_word       = own ? group[6:1] : neighbour_word;
        assign bank_read[bank] = issue_hit && (own || neighbour_valid);
        assign bank_addr[bank] = {stream, read_word};
    end

    // STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_staged     <= 4'hF;
            enable_active     <= 4'hF;
            charge_min_staged <= 4'h1;
            charge_min_active <= 4'h1;
            phase             <= 2'd0;
            last_valid        <= 1'b0;
            last_stream       <= 2'd0;
            last_col          <= 9'd0;
            for (int s = 0; s < STREAMS; s++) begin
                stream_valid[s] <= 1'b0;
                stream_col[s]   <= 9'd0;
            end
        end else begin
            if (pop) begin
                phase <= 2'd0;
            end else if (slot_valid) begin
                phase <= phase + 2'd1;
            end

            if (pop && is_config) begin
                if (head_data[CFG_ADDR_LSB +: 8] == CFG_STREAM_ENABLE) begin
                    enable_staged <= head_data[3:0];
                end
                if (head_data[CFG_ADDR_LSB +: 8] == CFG_CHARGE_MIN) begin
                    charge_min_staged <= head_data[3:0];
                end
            end

            if (issue_hit) begin
                last_valid           <= 1'b1;
                last_stream          <= stream;
                last_col             <= col;
                stream_valid[stream] <= 1'b1;
                stream_col[stream]   <= col;
            end

            if (issue_end) begin
                enable_active     <= enable_staged;
                charge_min_active <= charge_min_staged;
                last_valid        <= 1'b0;
                for (int s = 0; s < STREAMS; s++) begin
                    stream_valid[s] <= 1'b0;
                end
            end
        end
    end

endmodule
