// Labeler: group flags, shadows, neighbour labels and label bank writes.
module engine_labeler
    import clu_engine_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  d_valid,
    input  slot_t                 d_kind,
    input  step_t                 d_step,
    input  logic [1:0]            d_stream,
    input  logic [8:0]            d_col,
    input  logic [8:0]            d_row,
    input  logic [3:0]            d_charge,
    output logic                  front_hold,

    input  logic [31:0]           bank_dout [2],
    output logic                  bank_write [2],
    output logic [7:0]            bank_waddr [2],
    output logic [31:0]           bank_wdata [2],
    output logic [31:0]           bank_wmask [2],

    input  logic                  free_found,
    input  logic [LABEL_BITS-1:0] free_label,
    input  logic                  any_closing,
    output logic                  alloc,
    output logic [1:0]            alloc_stream,
    output logic                  page,

    output logic                  l2_valid,
    output slot_t                 l2_kind,
    output step_t                 l2_step,
    output logic [1:0]            l2_stream,
    output logic [8:0]            l2_col,
    output logic [8:0]            l2_row,
    output logic [3:0]            l2_charge,
    output logic                  l2_page,
    output logic                  l2_labeled,
    output logic                  l2_new,
    output logic [LABEL_BITS-1:0] l2_new_label,
    output logic                  l2_u_valid,
    output logic [LABEL_BITS-1:0] l2_u_label,
    output logic                  l2_v_valid,
    output logic [LABEL_BITS-1:0] l2_v_label,

    output logic                  event_end,
    output logic [15:0]           event_drops,

    output logic [1:0]            inflight_hits,
    output logic [1:0]            inflight_changes
);

    // GROUP FLAGS
    // cur: the group word was written in the stream's current column.
    // prev: the group word was written in the column before it.
    logic [GROUPS-1:0] cur_flags [STREAMS];
    logic [GROUPS-1:0] prev_flags [STREAMS];

    // MEMORY STAGE
    logic       m_valid;
    slot_t      m_kind;
    step_t      m_step;
    logic [1:0] m_stream;
    logic [8:0] m_col;
    logic [8:0] m_row;
    logic [3:0] m_charge;

    logic [6:0] m_group;
    logic [5:0] m_neighbour_word;    // word of group+1 for rows 4g+3, of group-1 for rows 4g
    logic       m_cur [2];
    logic       m_prev [2];

    assign m_group     = m_row[8:2];
    assign m_neighbour_word = m_group[6:1] + {5'd0, m_row[1] & m_group[0]} - {5'd0, !m_row[1] & !m_group[0]};

    // Each parity reads only groups of that parity, so the low index bit is
    // a constant and each read selects among 256 flags.
    for (genvar parity = 0; parity < 2; parity++) begin : g_flag_read
        logic [5:0] flag_word;
        assign flag_word      = (m_group[0] == parity[0]) ? m_group[6:1] : m_neighbour_word;
        assign m_cur[parity]  = cur_flags[m_stream][{flag_word, parity[0]}];
        assign m_prev[parity] = prev_flags[m_stream][{flag_word, parity[0]}];
    end

    // LABEL STAGE REGISTERS
    logic       l1_valid;
    slot_t      l1_kind;
    step_t      l1_step;
    logic [1:0] l1_stream;
    logic [8:0] l1_col;
    logic [8:0] l1_row;
    logic [3:0] l1_charge;
    logic       l1_cur [2];
    logic       l1_prev [2];

    // Last written group, for the flag read that missed it
    logic       f1_valid;
    logic [6:0] f1_group;

    // Shadow of the previous-column word of the group last opened in the column
    logic       shadow_valid [STREAMS];
    logic [6:0] shadow_group [STREAMS];
    logic [31:0] shadow_word [STREAMS];

    // Last written hit of each stream
    logic                  last_valid [STREAMS];
    logic [8:0]            last_col [STREAMS];
    logic [8:0]            last_row [STREAMS];
    logic [LABEL_BITS-1:0] last_label [STREAMS];

    logic [15:0] drop_count;

    // GEOMETRY
    logic [6:0] group;
    logic [1:0] slot;
    logic [6:0] neighbour;
    logic       neighbour_valid;
    logic       own;

    assign group           = l1_row[8:2];
    assign slot            = l1_row[1:0];
    assign neighbour       = l1_row[1] ? (group + 7'd1) : (group - 7'd1);
    assign neighbour_valid = ((slot == 2'd0) && (group != 7'd0)) || ((slot == 2'd3) && (group != 7'd127));
    assign own             = group[0];

    // PREVIOUS-COLUMN WORDS
    // A group opened in this column holds current-column rows, and its
    // previous-column word is in the shadow.
    logic       cur_now [2];
    logic       word_valid [2];
    logic [31:0] word [2];

    for (genvar parity = 0; parity < 2; parity++) begin : g_word
        logic [6:0] word_group;
        logic       present;
        assign word_group      = (own == parity[0]) ? group : neighbour;
        assign present         = (own == parity[0]) || neighbour_valid;
        assign cur_now[parity] = l1_cur[parity] || (f1_valid && (f1_group == word_group));
        assign word[parity]    = cur_now[parity] ? shadow_word[l1_stream] : bank_dout[parity];
        assign word_valid[parity] = present && (cur_now[parity] ? (shadow_valid[l1_stream] && (shadow_group[l1_stream] == word_group))
                                                                : l1_prev[parity]);
    end

    // NEIGHBOURS
    // Every neighbour but row r+1 of the previous column lies on one root, so
    // two labels cover them all.
    logic [7:0] entry_up;       // row r-1, previous column
    logic [7:0] entry_mid;      // row r, previous column
    logic [7:0] entry_down;     // row r+1, previous column
    logic       same_col;
    logic       u_valid;
    logic [LABEL_BITS-1:0] u_label;
    logic       v_valid;
    logic [LABEL_BITS-1:0] v_label;

    always_comb begin
        entry_mid = word[own][{slot, 3'd0} +: 8] & {word_valid[own], 7'h7F};
        if (slot == 2'd0) begin
            entry_up = word[!own][31:24] & {word_valid[!own], 7'h7F};
        end else begin
            entry_up = word[own][{slot - 2'd1, 3'd0} +: 8] & {word_valid[own], 7'h7F};
        end
        if (slot == 2'd3) begin
            entry_down = word[!own][7:0] & {word_valid[!own], 7'h7F};
        end else begin
            entry_down = word[own][{slot + 2'd1, 3'd0} +: 8] & {word_valid[own], 7'h7F};
        end
    end

    assign same_col = last_valid[l1_stream] && (last_col[l1_stream] == l1_col)
                      && ((last_row[l1_stream] == l1_row) || (last_row[l1_stream] + 9'd1 == l1_row));

    // WAIT HOLD
    // While a hit waits for a label, the bank output register takes the read
    // data of the hit behind it, so the waiting hit keeps its finding of no
    // neighbour. Its shadow word needs no hold: a hit behind it that reads
    // another word of the same bank is past every row the shadow serves.
    logic waiting;

    always_comb begin
        u_valid = !waiting;
        if (same_col) begin
            u_label = last_label[l1_stream];
        end else if (entry_mid[7]) begin
            u_label = entry_mid[LABEL_BITS-1:0];
        end else begin
            u_label = entry_up[LABEL_BITS-1:0];
            u_valid = entry_up[7] && !waiting;
        end
    end

    assign v_valid = entry_down[7] && !waiting;
    assign v_label = entry_down[LABEL_BITS-1:0];

    // LABEL DECISION
    // A hit without a neighbour waits while closes are pending and no label
    // is free, and is dropped when nothing is pending.
    logic is_hit;
    logic needs_label;
    logic drop;
    logic advance;
    logic write;
    logic first;
    logic [LABEL_BITS-1:0] label;

    logic freeze;

    assign is_hit      = l1_valid && (l1_kind == SLOT_HIT);
    assign needs_label = !u_valid && !v_valid;
    assign freeze      = is_hit && needs_label && !free_found && any_closing;
    assign drop        = is_hit && needs_label && !free_found && !any_closing;
    assign advance     = !freeze;
    assign write       = advance && is_hit && !drop;
    assign first       = !cur_now[own];
    assign label       = u_valid ? u_label : (v_valid ? v_label : free_label);

    assign alloc        = write && needs_label;

    // The front stops on registers alone whenever the hit here might wait,
    // which keeps the label decision off the bank read enables. It costs a
    // cycle only while labels run out.
    assign front_hold   = is_hit && !free_found && any_closing;
    assign alloc_stream = l1_stream;

    // LABEL BANK WRITE
    // The first write of a group in a column clears the other rows of the word.
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_write
        assign bank_write[bank] = write && (own == bank[0]);
        assign bank_waddr[bank] = {l1_stream, group[6:1]};
        assign bank_wdata[bank] = {24'd0, 1'b1, label} << {slot, 3'd0};
        assign bank_wmask[bank] = first ? 32'hFFFF_FFFF : (32'h0000_00FF << {slot, 3'd0});
    end

    // CHANGE ACTIONS
    logic is_change;
    logic shift [STREAMS];
    logic clear [STREAMS];

    assign is_change = advance && l1_valid && (l1_kind == SLOT_CHANGE);

    for (genvar s = 0; s < STREAMS; s++) begin : g_change
        assign shift[s] = is_change && (l1_step == STEP_NEXT) && (l1_stream == 2'(s));
        assign clear[s] = is_change && ((l1_step == STEP_END) || ((l1_step == STEP_JUMP) && (l1_stream == 2'(s))));
    end

    assign event_end   = advance && l1_valid && (l1_kind == SLOT_END);
    assign event_drops = drop_count;

    // PIPELINE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid  <= 1'b0;
            l1_valid <= 1'b0;
            l2_valid <= 1'b0;
        end else begin
            if (advance) begin
                m_valid  <= d_valid;
                l1_valid <= m_valid;
            end
            l2_valid <= l1_valid && advance;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            m_kind     <= d_kind;
            m_step     <= d_step;
            m_stream   <= d_stream;
            m_col      <= d_col;
            m_row      <= d_row;
            m_charge   <= d_charge;
            l1_kind    <= m_kind;
            l1_step    <= m_step;
            l1_stream  <= m_stream;
            l1_col     <= m_col;
            l1_row     <= m_row;
            l1_charge  <= m_charge;
            l1_cur     <= m_cur;
            l1_prev    <= m_prev;
        end
        l2_kind      <= l1_kind;
        l2_step      <= l1_step;
        l2_stream    <= l1_stream;
        l2_col       <= l1_col;
        l2_row       <= l1_row;
        l2_charge    <= l1_charge;
        l2_page      <= page;
        l2_new       <= needs_label;
        l2_new_label <= free_label;
        l2_u_valid   <= u_valid;
        l2_u_label   <= u_label;
        l2_v_valid   <= v_valid;
        l2_v_label   <= v_label;
    end

    // LABEL STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting    <= 1'b0;
            l2_labeled <= 1'b0;
            f1_valid   <= 1'b0;
            f1_group   <= 7'd0;
            page       <= 1'b0;
            drop_count <= 16'd0;
            for (int s = 0; s < STREAMS; s++) begin
                prev_flags[s]   <= '0;
                shadow_valid[s] <= 1'b0;
                shadow_group[s] <= 7'd0;
                last_valid[s]   <= 1'b0;
                last_col[s]     <= 9'd0;
                last_row[s]     <= 9'd0;
                last_label[s]   <= '0;
            end
        end else begin
            waiting    <= freeze;
            l2_labeled <= write;

            if (advance) begin
                f1_valid <= write;
                f1_group <= group;
            end

            if (event_end) begin
                page       <= !page;
                drop_count <= 16'd0;
            end else if (advance && drop && (drop_count != 16'hFFFF)) begin
                drop_count <= drop_count + 16'd1;
            end

            for (int s = 0; s < STREAMS; s++) begin
                if (clear[s]) begin
                    prev_flags[s]   <= '0;
                    shadow_valid[s] <= 1'b0;
                end else if (shift[s]) begin
                    prev_flags[s]   <= cur_flags[s];
                    shadow_valid[s] <= 1'b0;
                end else if (write && (l1_stream == 2'(s))) begin
                    if (first) begin
                        shadow_valid[s] <= l1_prev[own];
                        shadow_group[s] <= group;
                    end
                end

                if (event_end) begin
                    last_valid[s] <= 1'b0;
                end else if (write && (l1_stream == 2'(s))) begin
                    last_valid[s] <= 1'b1;
                    last_col[s]   <= l1_col;
                    last_row[s]   <= l1_row;
                    last_label[s] <= label;
                end
            end
        end
    end

    // CURRENT-COLUMN FLAGS
    // A stream's flags load as one word, so that synthesis gates its clock.
    // The word loads only at a clear, a shift or a write of that stream, the
    // only cycles in which a bit of it changes.
    logic             flags_load [STREAMS];
    logic [GROUPS-1:0] flags_next [STREAMS];

    for (genvar s = 0; s < STREAMS; s++) begin : g_flags_next
        assign flags_load[s] = clear[s] || shift[s] || (write && (l1_stream == 2'(s)));
        assign flags_next[s] = (clear[s] || shift[s]) ? '0 : (cur_flags[s] | (GROUPS'(1) << group));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < STREAMS; s++) begin
                cur_flags[s] <= '0;
            end
        end else begin
            for (int s = 0; s < STREAMS; s++) begin
                if (flags_load[s]) begin
                    cur_flags[s] <= flags_next[s];
                end
            end
        end
    end

    // Shadow data needs no reset: it is read only with a valid shadow
    always_ff @(posedge clk) begin
        for (int s = 0; s < STREAMS; s++) begin
            if (write && first && (l1_stream == 2'(s))) begin
                shadow_word[s] <= bank_dout[own];
            end
        end
    end

    // IN-FLIGHT SLOTS
    logic m_hit;
    logic l1_hit;
    logic l2_hit;
    logic m_closes;
    logic l1_closes;
    logic l2_closes;

    assign m_hit     = m_valid && (m_kind == SLOT_HIT);
    assign l1_hit    = l1_valid && (l1_kind == SLOT_HIT);
    assign l2_hit    = l2_valid && (l2_kind == SLOT_HIT);
    assign m_closes  = m_valid && (m_kind == SLOT_CHANGE) && (m_step != STEP_NONE);
    assign l1_closes = l1_valid && (l1_kind == SLOT_CHANGE) && (l1_step != STEP_NONE);
    assign l2_closes = l2_valid && (l2_kind == SLOT_CHANGE) && (l2_step != STEP_NONE);

    assign inflight_hits    = 2'(m_hit) + 2'(l1_hit) + 2'(l2_hit);
    assign inflight_changes = 2'(m_closes) + 2'(l1_closes) + 2'(l2_closes);

endmodule
