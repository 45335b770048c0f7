// Label equivalence table: root pointers, close marks and the free list.
module engine_label_table
    import clu_engine_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    // Allocation, from the labeler
    input  logic                  alloc,
    input  logic [1:0]            alloc_stream,
    input  logic                  page,
    output logic                  free_found,
    output logic [LABEL_BITS-1:0] free_label,
    output logic                  any_closing,

    // Roots of the two neighbour labels
    input  logic [LABEL_BITS-1:0] u_label,
    input  logic [LABEL_BITS-1:0] v_label,
    output logic [LABEL_BITS-1:0] u_root,
    output logic [LABEL_BITS-1:0] v_root,

    // Hit on a root, with an optional merge of a second root into it
    input  logic                  touch,
    input  logic [LABEL_BITS-1:0] touch_root,
    input  logic                  merge,
    input  logic [LABEL_BITS-1:0] merge_loser,
    output logic                  pending_merge,
    output logic [LABEL_BITS-1:0] pending_survivor,
    output logic [LABEL_BITS-1:0] pending_loser,

    // Close marks at a change, and the columns they close on
    input  logic                  mark,
    input  step_t                 mark_step,
    input  logic [1:0]            mark_stream,
    input  logic                  column_seen,
    input  logic [1:0]            column_stream,
    input  logic [8:0]            column_value,
    output logic [2:0]            free_batches,

    // Close candidates
    input  logic                  allowed_page,
    input  logic                  read_valid,
    input  logic [LABEL_BITS-1:0] read_root,
    input  logic                  span_valid,
    input  logic [LABEL_BITS-1:0] span_root,
    output logic [OPEN_LABELS-1:0] candidates,
    output logic                  marked_last,     // a change marked roots at the last edge

    // Close details of the root being read, and its column at the mark
    output logic [1:0]            read_stream,
    output logic [1:0]            read_batch,
    output logic                  read_touched,
    input  logic [1:0]            span_stream,
    input  logic [1:0]            span_batch,
    output logic [8:0]            span_mark_col,

    // Free a closed root and its labels
    input  logic                  release_root,
    input  logic [LABEL_BITS-1:0] release_label,

    input  logic                  drain_page,
    output logic                  drain_busy
);

    // ENTRIES
    logic [LABEL_BITS-1:0] root [OPEN_LABELS];
    logic [1:0]            stream [OPEN_LABELS];
    logic [1:0]            batch [OPEN_LABELS];
    logic [OPEN_LABELS-1:0] allocated;
    logic [OPEN_LABELS-1:0] touched;
    logic [OPEN_LABELS-1:0] closing;
    logic [OPEN_LABELS-1:0] entry_page;

    // Column of every stream's latest hit, and the copy each close batch took
    logic [8:0] column [STREAMS];
    logic [8:0] snapshot [BATCHES][STREAMS];

    // FREE LIST
    // A new label's entry is written at the edge after the labeler takes it,
    // which keeps the label decision off the entries. Until then the label
    // is left out of the search.
    logic                  new_entry;
    logic [LABEL_BITS-1:0] new_label;
    logic [1:0]            new_stream;
    logic                  new_page;
    logic [OPEN_LABELS-1:0] taken;

    for (genvar i = 0; i < OPEN_LABELS; i++) begin : g_taken
        assign taken[i] = allocated[i] || (new_entry && (new_label == LABEL_BITS'(i)));
    end

    engine_first_set #(
        .WIDTH      (OPEN_LABELS),
        .INDEX_BITS (LABEL_BITS)
    ) u_free_label (
        .bits  (~taken),
        .found (free_found),
        .index (free_label)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_entry  <= 1'b0;
            new_label  <= '0;
            new_stream <= 2'd0;
            new_page   <= 1'b0;
        end else begin
            new_entry  <= alloc;
            new_label  <= free_label;
            new_stream <= alloc_stream;
            new_page   <= page;
        end
    end

    assign any_closing = |closing;

    // PENDING UPDATE
    // A hit's touch and merge are applied at the edge after the hit, which
    // keeps the broadcast to every entry off the lookup path. Lookups, marks
    // and the fold queue see the pending merge through a bypass.
    logic                  pending_touch;
    logic [LABEL_BITS-1:0] u_entry;
    logic [LABEL_BITS-1:0] v_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_touch    <= 1'b0;
            pending_merge    <= 1'b0;
            pending_survivor <= '0;
            pending_loser    <= '0;
        end else begin
            pending_touch    <= touch;
            pending_merge    <= merge;
            pending_survivor <= touch_root;
            pending_loser    <= merge_loser;
        end
    end

    // LOOKUPS
    assign u_entry = root[u_label];
    assign v_entry = root[v_label];
    assign u_root  = (pending_merge && (u_entry == pending_loser)) ? pending_survivor : u_entry;
    assign v_root  = (pending_merge && (v_entry == pending_loser)) ? pending_survivor : v_entry;

    assign read_stream   = stream[read_root];
    assign read_batch    = batch[read_root];
    assign read_touched  = touched[read_root];
    assign span_mark_col = snapshot[span_batch][span_stream];

    // CLOSE BATCHES
    // A root alive at a change was touched in the stream's current column or
    // in the one before, so a close batch keeps only the columns at its mark.
    logic [BATCHES-1:0] batch_busy;
    logic               batch_found;
    logic [1:0]         batch_pick;

    always_comb begin
        batch_busy = '0;
        for (int i = 0; i < OPEN_LABELS; i++) begin
            if (closing[i]) begin
                batch_busy[batch[i]] = 1'b1;
            end
        end
    end

    engine_first_set #(
        .WIDTH      (BATCHES),
        .INDEX_BITS (2)
    ) u_free_batch (
        .bits  (~batch_busy),
        .found (batch_found),
        .index (batch_pick)
    );

    assign free_batches = 3'(!batch_busy[0]) + 3'(!batch_busy[1]) + 3'(!batch_busy[2]) + 3'(!batch_busy[3]);

    // MARK, MERGE, ALLOCATE, FREE
    // These touch disjoint entries in one cycle: marks only open roots,
    // merges only open roots, allocation only a free entry and a free only
    // the labels of a closing root. A new entry is first looked up two
    // cycles after its allocation, by the hit behind the one that took it.
    logic [OPEN_LABELS-1:0] marked;
    logic [OPEN_LABELS-1:0] untouch;
    logic [OPEN_LABELS-1:0] rewrite;
    logic [OPEN_LABELS-1:0] released;

    logic [OPEN_LABELS-1:0] retouch;

    for (genvar i = 0; i < OPEN_LABELS; i++) begin : g_entry_match
        logic is_root;
        logic in_scope;
        logic touched_now;
        assign is_root     = allocated[i] && (root[i] == LABEL_BITS'(i)) && !(pending_merge && (pending_loser == LABEL_BITS'(i)));
        assign in_scope    = (entry_page[i] == page) && ((mark_step == STEP_END) || (stream[i] == mark_stream));
        assign touched_now = touched[i] || retouch[i];
        assign marked[i]   = mark && is_root && !closing[i] && in_scope && ((mark_step != STEP_NEXT) || !touched_now);
        assign untouch[i]  = mark && (mark_step == STEP_NEXT) && (stream[i] == mark_stream) && !closing[i];
        assign retouch[i]  = pending_touch && (pending_survivor == LABEL_BITS'(i));
        assign rewrite[i]  = pending_merge && allocated[i] && (root[i] == pending_loser);
        assign released[i] = release_root && allocated[i] && (root[i] == release_label);
    end

    // ENTRY FLAGS
    // Each flag vector loads as one word, so that synthesis gates its clock,
    // and only in the cycles in which one of its bits can change. A touch of
    // a root that is already touched changes nothing.
    logic                   allocated_load;
    logic                   closing_load;
    logic                   touched_load;
    logic [OPEN_LABELS-1:0] allocated_next;
    logic [OPEN_LABELS-1:0] closing_next;
    logic [OPEN_LABELS-1:0] touched_next;

    assign allocated_load = new_entry || release_root;
    assign closing_load   = new_entry || mark || release_root;
    assign touched_load   = new_entry || (mark && (mark_step == STEP_NEXT)) || (pending_touch && !touched[pending_survivor]);

    for (genvar i = 0; i < OPEN_LABELS; i++) begin : g_entry_flags
        logic created;
        assign created = new_entry && (new_label == LABEL_BITS'(i));
        assign allocated_next[i] = !released[i] && (created || allocated[i]);
        assign closing_next[i]   = !released[i] && (marked[i] || (!created && closing[i]));
        assign touched_next[i]   = !untouch[i] && (retouch[i] || created || touched[i]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            allocated <= '0;
            closing   <= '0;
            touched   <= '0;
        end else begin
            if (allocated_load) begin
                allocated <= allocated_next;
            end
            if (closing_load) begin
                closing <= closing_next;
            end
            if (touched_load) begin
                touched <= touched_next;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < OPEN_LABELS; i++) begin
                root[i]       <= '0;
                stream[i]     <= 2'd0;
                batch[i]      <= 2'd0;
                entry_page[i] <= 1'b0;
            end
        end else begin
            for (int i = 0; i < OPEN_LABELS; i++) begin
                if (new_entry && (new_label == LABEL_BITS'(i))) begin
                    root[i]       <= LABEL_BITS'(i);
                    stream[i]     <= new_stream;
                    entry_page[i] <= new_page;
                end
                if (rewrite[i]) begin
                    root[i] <= pending_survivor;
                end
                if (marked[i]) begin
                    batch[i] <= batch_pick;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < STREAMS; s++) begin
                column[s] <= 9'd0;
                for (int b = 0; b < BATCHES; b++) begin
                    snapshot[b][s] <= 9'd0;
                end
            end
        end else begin
            if (column_seen) begin
                column[column_stream] <= column_value;
            end
            if (mark) begin
                for (int s = 0; s < STREAMS; s++) begin
                    snapshot[batch_pick][s] <= column[s];
                end
            end
        end
    end

    // CANDIDATES
    // The closer reads a root only after the last hit on it has reached the
    // accumulator register, so no root is taken in the cycle after a mark.
    logic [OPEN_LABELS-1:0] in_flight;

    for (genvar i = 0; i < OPEN_LABELS; i++) begin : g_in_flight
        assign in_flight[i] = (read_valid && (read_root == LABEL_BITS'(i))) || (span_valid && (span_root == LABEL_BITS'(i)));
    end

    assign candidates = closing & ~(entry_page ^ {OPEN_LABELS{allowed_page}}) & ~in_flight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marked_last <= 1'b0;
        end else begin
            marked_last <= mark;
        end
    end

    assign drain_busy = |(closing & ~(entry_page ^ {OPEN_LABELS{drain_page}}));

    // INVARIANTS
    // Checked at the falling edge, when every register has settled, so that a
    // reset held from time zero has cleared the state before the first check.
    always @(negedge clk) begin
        mark_has_batch : assert (!(mark && !batch_found));
        merge_open_root : assert (!(merge && closing[merge_loser]));
        touch_open_root : assert (!(touch && closing[touch_root]));
    end

endmodule
