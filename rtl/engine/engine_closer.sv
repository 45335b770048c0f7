// Closer: reads the record of each closing root, adds its span and sends it.
module engine_closer
    import clu_pkg::*;
    import clu_engine_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,

    // Candidates from the table
    input  logic [OPEN_LABELS-1:0] candidates,
    input  logic                   hold,            // a mark or a fold is still on its way
    output logic                   pick,

    // Record bank read
    input  logic                   port_a_free,
    input  logic                   port_b_free,
    output logic                   close_port_b,
    output logic [KEY_BITS-1:0]    close_key,
    input  record_t                port_a_data,
    input  record_t                port_b_data,

    input  logic                   acc_valid_next,
    input  logic [KEY_BITS-1:0]    acc_key_next,
    input  logic                   acc_write,
    input  logic [KEY_BITS-1:0]    acc_key,
    input  logic                   write1_valid,
    input  logic [KEY_BITS-1:0]    write1_key,
    input  record_t                acc_data,
    input  record_t                write1_data,
    input  record_t                write2_data,

    // Root being read, and its details from the table
    output logic                   read_valid,
    output logic [LABEL_BITS-1:0]  read_root,
    input  logic [1:0]             read_stream,
    input  logic [1:0]             read_batch,
    input  logic                   read_touched,
    output logic                   span_valid,
    output logic [LABEL_BITS-1:0]  span_root,
    output logic [1:0]             span_stream,
    output logic [1:0]             span_batch,
    input  logic [8:0]             span_mark_col,

    // Events
    input  logic                   page,
    input  logic                   event_end,
    input  logic [15:0]            event_drops,
    output logic                   allowed_page,
    input  logic                   drain_busy,
    output logic                   event_drained,

    output logic [REC_BITS-1:0]    rec_data,
    output logic                   rec_valid,
    input  logic                   rec_ready
);

    // OUTPUT QUEUE
    logic [REC_BITS-1:0] out_entries [OUT_DEPTH];
    logic [1:0]          out_write;
    logic [1:0]          out_read;
    logic [2:0]          out_count;
    logic                out_push;
    logic [REC_BITS-1:0] out_word;
    logic                out_pop;
    logic [2:0]          out_count_next;

    // EVENTS IN FLIGHT
    // An event's end-of-event word waits until no root of its page is
    // closing. Roots of the next page wait for it.
    logic [1:0]  events;
    logic [15:0] drops [2];
    logic        drops_write;
    logic        drops_read;

    assign allowed_page = page ^ (events == 2'd1);

    // PICK
    logic                  found;
    logic [LABEL_BITS-1:0] pick_root;
    logic                  room;

    engine_first_set #(
        .WIDTH      (OPEN_LABELS),
        .INDEX_BITS (LABEL_BITS)
    ) u_pick (
        .bits  (candidates),
        .found (found),
        .index (pick_root)
    );

    assign room         = (out_count + 3'(read_valid) + 3'(span_valid)) < 3'(OUT_DEPTH);
    assign pick         = found && room && !hold && (port_a_free || port_b_free);
    assign close_port_b = !port_a_free;
    assign close_key    = {allowed_page, pick_root};

    // READ AND SPAN STAGES
    logic                read_port_b;
    logic [KEY_BITS-1:0] read_key;
    logic                span_port_b;
    fetch_t              read_source;
    fetch_t              span_source;
    logic                span_touched;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            span_valid <= 1'b0;
        end else begin
            read_valid <= pick;
            span_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_root     <= pick_root;
        read_port_b   <= close_port_b;
        read_key      <= close_key;
        span_root     <= read_root;
        span_port_b   <= read_port_b;
        span_source   <= read_source;
        span_stream   <= read_stream;
        span_batch    <= read_batch;
        span_touched  <= read_touched;
    end

    engine_record_fetch u_fetch (
        .key          (read_key),
        .acc_valid    (acc_valid_next),
        .acc_key      (acc_key_next),
        .write1_valid (acc_write),
        .write1_key   (acc_key),
        .write2_valid (write1_valid),
        .write2_key   (write1_key),
        .source       (read_source)
    );

    record_t record;

    assign record = record_pick(span_source, span_port_b ? port_b_data : port_a_data, acc_data, write1_data, write2_data);

    // RECORD WORD
    logic       end_word;
    logic [8:0] span;

    // The last column is the column at the mark, less one for a root not
    // touched in it.
    assign span     = span_mark_col + ~record.first_col + {8'd0, span_touched};
    assign end_word = (events != 2'd0) && !drain_busy && (out_count < 3'(OUT_DEPTH));

    always_comb begin
        if (span_valid) begin
            out_word = {1'b0, span_stream, record.charge, record.count, record.sum_row, record.sum_col, span, record.sat};
        end else begin
            out_word = {1'b1, 2'b00, 48'd0, drops[drops_read]};
        end
    end

    assign out_push       = span_valid || end_word;
    assign out_pop        = rec_valid && rec_ready;
    assign out_count_next = out_count + 3'(out_push) - 3'(out_pop);
    assign event_drained  = end_word;
    assign rec_data       = out_entries[out_read];

    always_ff @(posedge clk) begin
        if (out_push) begin
            out_entries[out_write] <= out_word;
        end
        if (event_end) begin
            drops[drops_write] <= event_drops;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_write   <= 2'd0;
            out_read    <= 2'd0;
            out_count   <= 3'd0;
            rec_valid   <= 1'b0;
            events      <= 2'd0;
            drops_write <= 1'b0;
            drops_read  <= 1'b0;
        end else begin
            if (out_push) begin
                out_write <= out_write + 2'd1;
            end
            if (out_pop) begin
                out_read <= out_read + 2'd1;
            end
            out_count <= out_count_next;
            rec_valid <= (out_count_next != 3'd0);

            events <= events + 2'(event_end) - 2'(end_word);
            if (event_end) begin
                drops_write <= !drops_write;
            end
            if (end_word) begin
                drops_read <= !drops_read;
            end
        end
    end

    // INVARIANTS
    // Checked at the falling edge, when every register has settled, so that a
    // reset held from time zero has cleared the state before the first check.
    always @(negedge clk) begin
        one_push : assert (!(span_valid && end_word));
        out_no_overflow : assert (!(out_push && !out_pop && (out_count == 3'(OUT_DEPTH))));
        events_bound : assert (!(event_end && !end_word && (events == 2'd2)));
    end

endmodule
