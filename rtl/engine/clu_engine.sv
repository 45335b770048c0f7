// Engine partition: clusters one hit lane and sends one record per cluster.
module clu_engine
    import clu_pkg::*;
    import clu_engine_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,

    input  logic [31:0]         hit_data,
    input  logic                hit_valid,
    output logic                hit_ready,

    output logic [REC_BITS-1:0] rec_data,
    output logic                rec_valid,
    input  logic                rec_ready,

    input  logic                bist_start,
    output logic                bist_done,
    output logic [3:0]          bist_fail,

    input  logic                scan_en,
    input  logic                test_mode,
    input  logic [3:0]          scan_in,
    output logic [3:0]          scan_out
);

    // SCAN
    // Chains are stitched after placement.
    logic unused_scan;

    assign unused_scan = scan_en ^ (^scan_in);
    assign scan_out    = 4'd0;

    // DATA PATH RESET
    logic dp_rst_n;
    logic label_bist_en;
    logic record_bist_en;

    engine_test_hold u_test_hold (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .bist_start   (bist_start),
        .bist_running (label_bist_en | record_bist_en),
        .dp_rst_n     (dp_rst_n)
    );

    // INPUT FIFO
    logic        head_valid;
    logic [31:0] head_data;
    logic        head_pop;
    logic        event_drained;

    engine_input_fifo u_input_fifo (
        .clk           (clk),
        .rst_n         (dp_rst_n),
        .hit_data      (hit_data),
        .hit_valid     (hit_valid),
        .hit_ready     (hit_ready),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .pop           (head_pop),
        .event_drained (event_drained)
    );

    // DECODE
    logic        front_hold;
    logic        hit_room;
    logic        batch_room;
    logic        d_valid;
    slot_t       d_kind;
    step_t       d_step;
    logic [1:0]  d_stream;
    logic [8:0]  d_col;
    logic [8:0]  d_row;
    logic [3:0]  d_charge;
    logic        label_read [2];
    logic [7:0]  label_read_addr [2];

    logic [3:0]  fold_count;
    logic [1:0]  inflight_hits;
    logic [1:0]  inflight_changes;
    logic [2:0]  free_batches;

    assign hit_room   = ({2'd0, fold_count} + {4'd0, inflight_hits}) < 6'(FOLD_DEPTH);
    assign batch_room = free_batches > {1'b0, inflight_changes};

    engine_decode u_decode (
        .clk         (clk),
        .rst_n       (dp_rst_n),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .pop         (head_pop),
        .freeze      (front_hold),
        .hit_room    (hit_room),
        .batch_room  (batch_room),
        .slot_valid  (d_valid),
        .slot_kind   (d_kind),
        .slot_step   (d_step),
        .slot_stream (d_stream),
        .slot_col    (d_col),
        .slot_row    (d_row),
        .slot_charge (d_charge),
        .bank_read   (label_read),
        .bank_addr   (label_read_addr)
    );

    // LABELER
    logic [31:0]           label_dout [2];
    logic                  label_write [2];
    logic [7:0]            label_write_addr [2];
    logic [31:0]           label_write_data [2];
    logic [31:0]           label_write_mask [2];

    logic                  free_found;
    logic [LABEL_BITS-1:0] free_label;
    logic                  any_closing;
    logic                  alloc;
    logic [1:0]            alloc_stream;
    logic                  page;

    logic                  l2_valid;
    slot_t                 l2_kind;
    step_t                 l2_step;
    logic [1:0]            l2_stream;
    logic [8:0]            l2_col;
    logic [8:0]            l2_row;
    logic [3:0]            l2_charge;
    logic                  l2_page;
    logic                  l2_labeled;
    logic                  l2_new;
    logic [LABEL_BITS-1:0] l2_new_label;
    logic                  l2_u_valid;
    logic [LABEL_BITS-1:0] l2_u_label;
    logic                  l2_v_valid;
    logic [LABEL_BITS-1:0] l2_v_label;
    logic                  event_end;
    logic [15:0]           event_drops;

    engine_labeler u_labeler (
        .clk              (clk),
        .rst_n            (dp_rst_n),
        .d_valid          (d_valid),
        .d_kind           (d_kind),
        .d_step           (d_step),
        .d_stream         (d_stream),
        .d_col            (d_col),
        .d_row            (d_row),
        .d_charge         (d_charge),
        .front_hold       (front_hold),
        .bank_dout        (label_dout),
        .bank_write       (label_write),
        .bank_waddr       (label_write_addr),
        .bank_wdata       (label_write_data),
        .bank_wmask       (label_write_mask),
        .free_found       (free_found),
        .free_label       (free_label),
        .any_closing      (any_closing),
        .alloc            (alloc),
        .alloc_stream     (alloc_stream),
        .page             (page),
        .l2_valid         (l2_valid),
        .l2_kind          (l2_kind),
        .l2_step          (l2_step),
        .l2_stream        (l2_stream),
        .l2_col           (l2_col),
        .l2_row           (l2_row),
        .l2_charge        (l2_charge),
        .l2_page          (l2_page),
        .l2_labeled       (l2_labeled),
        .l2_new           (l2_new),
        .l2_new_label     (l2_new_label),
        .l2_u_valid       (l2_u_valid),
        .l2_u_label       (l2_u_label),
        .l2_v_valid       (l2_v_valid),
        .l2_v_label       (l2_v_label),
        .event_end        (event_end),
        .event_drops      (event_drops),
        .inflight_hits    (inflight_hits),
        .inflight_changes (inflight_changes)
    );

    // EQUIVALENCE TABLE
    logic [LABEL_BITS-1:0]  u_root;
    logic [LABEL_BITS-1:0]  v_root;
    logic                   touch;
    logic [LABEL_BITS-1:0]  touch_root;
    logic                   merge;
    logic [LABEL_BITS-1:0]  merge_loser;
    logic                   pending_merge;
    logic [LABEL_BITS-1:0]  pending_survivor;
    logic [LABEL_BITS-1:0]  pending_loser;
    logic                   mark;
    logic                   column_seen;
    logic                   allowed_page;
    logic                   marked_last;
    logic                   fold_in_flight;
    logic                   close_hold;
    logic                   pick;
    logic                   read_valid;
    logic [LABEL_BITS-1:0]  read_root;
    logic                   span_valid;
    logic [LABEL_BITS-1:0]  span_root;
    logic [OPEN_LABELS-1:0] candidates;
    logic [1:0]             read_stream;
    logic [1:0]             read_batch;
    logic                   read_touched;
    logic [1:0]             span_stream;
    logic [1:0]             span_batch;
    logic [8:0]             span_mark_col;
    logic                   drain_busy;

    assign mark        = l2_valid && (l2_kind == SLOT_CHANGE) && (l2_step != STEP_NONE);
    assign column_seen = l2_valid && (l2_kind == SLOT_HIT);
    assign close_hold  = marked_last || fold_in_flight || (fold_count != 4'd0);

    engine_label_table u_label_table (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .alloc           (alloc),
        .alloc_stream    (alloc_stream),
        .page            (page),
        .free_found      (free_found),
        .free_label      (free_label),
        .any_closing     (any_closing),
        .u_label         (l2_u_label),
        .v_label         (l2_v_label),
        .u_root          (u_root),
        .v_root          (v_root),
        .touch           (touch),
        .touch_root      (touch_root),
        .merge           (merge),
        .merge_loser     (merge_loser),
        .pending_merge   (pending_merge),
        .pending_survivor (pending_survivor),
        .pending_loser   (pending_loser),
        .mark            (mark),
        .mark_step       (l2_step),
        .mark_stream     (l2_stream),
        .column_seen     (column_seen),
        .column_stream   (l2_stream),
        .column_value    (l2_col),
        .free_batches    (free_batches),
        .allowed_page    (allowed_page),
        .read_valid      (read_valid),
        .read_root       (read_root),
        .span_valid      (span_valid),
        .span_root       (span_root),
        .candidates      (candidates),
        .marked_last     (marked_last),
        .read_stream     (read_stream),
        .read_batch      (read_batch),
        .read_touched    (read_touched),
        .span_stream     (span_stream),
        .span_batch      (span_batch),
        .span_mark_col   (span_mark_col),
        .release_root    (span_valid),
        .release_label   (span_root),
        .drain_page      (allowed_page),
        .drain_busy      (drain_busy)
    );

    // FOLD QUEUE
    logic                  fold_push;
    logic                  fold_pop;
    logic                  fold_valid;
    logic                  fold_page;
    logic [LABEL_BITS-1:0] fold_survivor;
    logic [LABEL_BITS-1:0] fold_loser;

    engine_fold_queue u_fold_queue (
        .clk            (clk),
        .rst_n          (dp_rst_n),
        .push           (fold_push),
        .push_page      (l2_page),
        .push_survivor  (touch_root),
        .push_loser     (merge_loser),
        .merge          (pending_merge),
        .merge_survivor (pending_survivor),
        .merge_loser    (pending_loser),
        .pop            (fold_pop),
        .head_valid     (fold_valid),
        .head_page      (fold_page),
        .head_survivor  (fold_survivor),
        .head_loser     (fold_loser),
        .count          (fold_count)
    );

    // ACCUMULATOR
    logic                record_a_read;
    logic [KEY_BITS-1:0] record_a_addr;
    record_t             record_a_data;
    logic                record_b_read;
    logic                record_b_write;
    logic [KEY_BITS-1:0] record_b_addr;
    record_t             record_b_wdata;
    record_t             record_b_data;
    logic                port_a_free;
    logic                port_b_free;
    logic                close_port_b;
    logic [KEY_BITS-1:0] close_key;

    logic                acc_valid_next;
    logic [KEY_BITS-1:0] acc_key_next;
    logic                acc_write;
    logic [KEY_BITS-1:0] acc_key;
    logic                write1_valid;
    logic [KEY_BITS-1:0] write1_key;
    record_t             acc_data;
    record_t             write1_data;
    record_t             write2_data;

    engine_accumulator u_accumulator (
        .clk           (clk),
        .rst_n         (dp_rst_n),
        .l2_labeled    (l2_labeled),
        .l2_new        (l2_new),
        .l2_new_label  (l2_new_label),
        .l2_u_valid    (l2_u_valid),
        .l2_v_valid    (l2_v_valid),
        .l2_page       (l2_page),
        .l2_col        (l2_col),
        .l2_row        (l2_row),
        .l2_charge     (l2_charge),
        .u_root        (u_root),
        .v_root        (v_root),
        .touch         (touch),
        .touch_root    (touch_root),
        .merge         (merge),
        .merge_loser   (merge_loser),
        .fold_push     (fold_push),
        .fold_pop      (fold_pop),
        .fold_valid    (fold_valid),
        .fold_page     (fold_page),
        .fold_survivor (fold_survivor),
        .fold_loser    (fold_loser),
        .fold_in_flight (fold_in_flight),
        .port_a_read   (record_a_read),
        .port_a_addr   (record_a_addr),
        .port_a_data   (record_a_data),
        .port_b_read   (record_b_read),
        .port_b_write  (record_b_write),
        .port_b_addr   (record_b_addr),
        .port_b_wdata  (record_b_wdata),
        .port_b_data   (record_b_data),
        .port_a_free   (port_a_free),
        .port_b_free   (port_b_free),
        .close_read    (pick),
        .close_port_b  (close_port_b),
        .close_key     (close_key),
        .acc_valid_next (acc_valid_next),
        .acc_key_next  (acc_key_next),
        .acc_write     (acc_write),
        .acc_key       (acc_key),
        .write1_valid  (write1_valid),
        .write1_key    (write1_key),
        .acc_data      (acc_data),
        .write1_data   (write1_data),
        .write2_data   (write2_data)
    );

    // CLOSER
    engine_closer u_closer (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .candidates      (candidates),
        .hold            (close_hold),
        .pick            (pick),
        .port_a_free     (port_a_free),
        .port_b_free     (port_b_free),
        .close_port_b    (close_port_b),
        .close_key       (close_key),
        .port_a_data     (record_a_data),
        .port_b_data     (record_b_data),
        .acc_valid_next  (acc_valid_next),
        .acc_key_next    (acc_key_next),
        .acc_write       (acc_write),
        .acc_key         (acc_key),
        .write1_valid    (write1_valid),
        .write1_key      (write1_key),
        .acc_data        (acc_data),
        .write1_data     (write1_data),
        .write2_data     (write2_data),
        .read_valid      (read_valid),
        .read_root       (read_root),
        .read_stream     (read_stream),
        .read_batch      (read_batch),
        .read_touched    (read_touched),
        .span_valid      (span_valid),
        .span_root       (span_root),
        .span_stream     (span_stream),
        .span_batch      (span_batch),
        .span_mark_col   (span_mark_col),
        .page            (page),
        .event_end       (event_end),
        .event_drops     (event_drops),
        .allowed_page    (allowed_page),
        .drain_busy      (drain_busy),
        .event_drained   (event_drained),
        .rec_data        (rec_data),
        .rec_valid       (rec_valid),
        .rec_ready       (rec_ready)
    );

    // MEMORY TEST
    logic        label_bist_done;
    logic [1:0]  label_bist_fail;
    logic        label_a_men;
    logic        label_a_wen;
    logic        label_a_ren;
    logic [7:0]  label_a_addr;
    logic [31:0] label_a_din;
    logic [31:0] label_a_bm;
    logic        label_b_men;
    logic        label_b_wen;
    logic        label_b_ren;
    logic [7:0]  label_b_addr;
    logic [31:0] label_b_din;
    logic [31:0] label_b_bm;
    logic [31:0] label_b_dout [2];

    logic        record_bist_done;
    logic [1:0]  record_bist_fail;
    logic        record_a_men;
    logic        record_a_wen;
    logic        record_a_ren;
    logic [7:0]  record_a_bist_addr;
    logic [31:0] record_a_din;
    logic [31:0] record_a_bm;
    logic        record_b_men;
    logic        record_b_wen;
    logic        record_b_ren;
    logic [7:0]  record_b_bist_addr;
    logic [31:0] record_b_din;
    logic [31:0] record_b_bm;
    logic [31:0] record_low_a_dout;
    logic [31:0] record_low_b_dout;
    logic [31:0] record_high_a_dout;
    logic [31:0] record_high_b_dout;

    mbist_pair u_bist_label (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (bist_start),
        .done      (label_bist_done),
        .fail      (label_bist_fail),
        .bist_en   (label_bist_en),
        .a_men     (label_a_men),
        .a_wen     (label_a_wen),
        .a_ren     (label_a_ren),
        .a_addr    (label_a_addr),
        .a_din     (label_a_din),
        .a_bm      (label_a_bm),
        .b_men     (label_b_men),
        .b_wen     (label_b_wen),
        .b_ren     (label_b_ren),
        .b_addr    (label_b_addr),
        .b_din     (label_b_din),
        .b_bm      (label_b_bm),
        .m0_a_dout (label_dout[0]),
        .m0_b_dout (label_b_dout[0]),
        .m1_a_dout (label_dout[1]),
        .m1_b_dout (label_b_dout[1])
    );

    mbist_pair u_bist_record (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (bist_start),
        .done      (record_bist_done),
        .fail      (record_bist_fail),
        .bist_en   (record_bist_en),
        .a_men     (record_a_men),
        .a_wen     (record_a_wen),
        .a_ren     (record_a_ren),
        .a_addr    (record_a_bist_addr),
        .a_din     (record_a_din),
        .a_bm      (record_a_bm),
        .b_men     (record_b_men),
        .b_wen     (record_b_wen),
        .b_ren     (record_b_ren),
        .b_addr    (record_b_bist_addr),
        .b_din     (record_b_din),
        .b_bm      (record_b_bm),
        .m0_a_dout (record_low_a_dout),
        .m0_b_dout (record_low_b_dout),
        .m1_a_dout (record_high_a_dout),
        .m1_b_dout (record_high_b_dout)
    );

    assign bist_done = label_bist_done & record_bist_done;
    assign bist_fail = {record_bist_fail, label_bist_fail};

    // LABEL BANKS
    // Port A reads the rows around a hit, port B writes the hit's label.
    sram_2p256x32 u_label_bank0 (
        .clk         (clk),
        .a_men       (label_read[0]),
        .a_wen       (1'b0),
        .a_ren       (label_read[0]),
        .a_addr      (label_read_addr[0]),
        .a_din       (32'd0),
        .a_bm        (32'd0),
        .a_dout      (label_dout[0]),
        .b_men       (label_write[0]),
        .b_wen       (label_write[0]),
        .b_ren       (1'b0),
        .b_addr      (label_write_addr[0]),
        .b_din       (label_write_data[0]),
        .b_bm        (label_write_mask[0]),
        .b_dout      (label_b_dout[0]),
        .bist_en     (label_bist_en),
        .a_bist_men  (label_a_men),
        .a_bist_wen  (label_a_wen),
        .a_bist_ren  (label_a_ren),
        .a_bist_addr (label_a_addr),
        .a_bist_din  (label_a_din),
        .a_bist_bm   (label_a_bm),
        .b_bist_men  (label_b_men),
        .b_bist_wen  (label_b_wen),
        .b_bist_ren  (label_b_ren),
        .b_bist_addr (label_b_addr),
        .b_bist_din  (label_b_din),
        .b_bist_bm   (label_b_bm)
    );

    sram_2p256x32 u_label_bank1 (
        .clk         (clk),
        .a_men       (label_read[1]),
        .a_wen       (1'b0),
        .a_ren       (label_read[1]),
        .a_addr      (label_read_addr[1]),
        .a_din       (32'd0),
        .a_bm        (32'd0),
        .a_dout      (label_dout[1]),
        .b_men       (label_write[1]),
        .b_wen       (label_write[1]),
        .b_ren       (1'b0),
        .b_addr      (label_write_addr[1]),
        .b_din       (label_write_data[1]),
        .b_bm        (label_write_mask[1]),
        .b_dout      (label_b_dout[1]),
        .bist_en     (label_bist_en),
        .a_bist_men  (label_a_men),
        .a_bist_wen  (label_a_wen),
        .a_bist_ren  (label_a_ren),
        .a_bist_addr (label_a_addr),
        .a_bist_din  (label_a_din),
        .a_bist_bm   (label_a_bm),
        .b_bist_men  (label_b_men),
        .b_bist_wen  (label_b_wen),
        .b_bist_ren  (label_b_ren),
        .b_bist_addr (label_b_addr),
        .b_bist_din  (label_b_din),
        .b_bist_bm   (label_b_bm)
    );

    // RECORD BANKS
    // Both halves of a record share every address. Port A reads, port B
    // writes back the accumulator or reads when no write is due.
    logic [63:0] record_b_word;

    assign record_b_word = record_b_wdata;
    assign record_a_data = {record_high_a_dout, record_low_a_dout};
    assign record_b_data = {record_high_b_dout, record_low_b_dout};

    sram_2p256x32 u_record_bank_low (
        .clk         (clk),
        .a_men       (record_a_read),
        .a_wen       (1'b0),
        .a_ren       (record_a_read),
        .a_addr      (record_a_addr),
        .a_din       (32'd0),
        .a_bm        (32'd0),
        .a_dout      (record_low_a_dout),
        .b_men       (record_b_read | record_b_write),
        .b_wen       (record_b_write),
        .b_ren       (record_b_read),
        .b_addr      (record_b_addr),
        .b_din       (record_b_word[31:0]),
        .b_bm        (32'hFFFF_FFFF),
        .b_dout      (record_low_b_dout),
        .bist_en     (record_bist_en),
        .a_bist_men  (record_a_men),
        .a_bist_wen  (record_a_wen),
        .a_bist_ren  (record_a_ren),
        .a_bist_addr (record_a_bist_addr),
        .a_bist_din  (record_a_din),
        .a_bist_bm   (record_a_bm),
        .b_bist_men  (record_b_men),
        .b_bist_wen  (record_b_wen),
        .b_bist_ren  (record_b_ren),
        .b_bist_addr (record_b_bist_addr),
        .b_bist_din  (record_b_din),
        .b_bist_bm   (record_b_bm)
    );

    sram_2p256x32 u_record_bank_high (
        .clk         (clk),
        .a_men       (record_a_read),
        .a_wen       (1'b0),
        .a_ren       (record_a_read),
        .a_addr      (record_a_addr),
        .a_din       (32'd0),
        .a_bm        (32'd0),
        .a_dout      (record_high_a_dout),
        .b_men       (record_b_read | record_b_write),
        .b_wen       (record_b_write),
        .b_ren       (record_b_read),
        .b_addr      (record_b_addr),
        .b_din       (record_b_word[63:32]),
        .b_bm        (32'hFFFF_FFFF),
        .b_dout      (record_high_b_dout),
        .bist_en     (record_bist_en),
        .a_bist_men  (record_a_men),
        .a_bist_wen  (record_a_wen),
        .a_bist_ren  (record_a_ren),
        .a_bist_addr (record_a_bist_addr),
        .a_bist_din  (record_a_din),
        .a_bist_bm   (record_a_bm),
        .b_bist_men  (record_b_men),
        .b_bist_wen  (record_b_wen),
        .b_bist_ren  (record_b_ren),
        .b_bist_addr (record_b_bist_addr),
        .b_bist_din  (record_b_din),
        .b_bist_bm   (record_b_bm)
    );

endmodule
