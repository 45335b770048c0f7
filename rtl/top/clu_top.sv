// Speedwell-CLU top: lane slices, engines, record arbiter, centroid dividers, output queue and test access.
module clu_top
    import clu_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] hit0_data,
    input  logic        hit0_valid,
    output logic        hit0_ready,
    input  logic [31:0] hit1_data,
    input  logic        hit1_valid,
    output logic        hit1_ready,
    input  logic [31:0] hit2_data,
    input  logic        hit2_valid,
    output logic        hit2_ready,
    input  logic [31:0] hit3_data,
    input  logic        hit3_valid,
    output logic        hit3_ready,

    output logic [63:0] cluster_data,
    output logic        cluster_valid,
    input  logic        cluster_ready,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,

    input  logic        tck,
    input  logic        trst_n,
    input  logic        tap_tms,
    input  logic        tap_tdi,
    output logic        tap_tdo
);

    // RESETS
    // The engines and the top's clk logic run on the synchronized rst_n. The
    // data path also goes into reset while a BIST run holds it. In test mode
    // the raw rst_n takes over, so scan controls both directly.
    logic rst_sync_n;
    logic core_rst_n;
    logic dp_rst_n;
    logic status_rst_n;
    logic hold_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (rst_sync_n)
    );

    assign core_rst_n = test_mode ? rst_n : rst_sync_n;
    assign dp_rst_n   = test_mode ? rst_n : (rst_sync_n & hold_n);

    reset_sync u_reset_sync_tck (
        .clk       (tck),
        .rst_n_in  (rst_n),
        .rst_n_out (status_rst_n)
    );

    // LANE SLICES
    logic [3:0][31:0] hit_data;
    logic [3:0]       hit_valid;
    logic [3:0]       hit_ready;
    logic [3:0]       first_seen;
    logic [3:0]       at_target;
    logic [3:0][6:0]  lane_event;
    logic [3:0][6:0]  taken_event;
    logic [3:0]       marker_pass;
    logic [3:0][6:0]  marker_value;
    logic [3:0]       marker_mismatch;
    logic [3:0]       config_write;
    logic [3:0][5:0]  config_data;
    logic             target_valid;
    logic [6:0]       target;
    logic             all_aligned;
    logic [6:0]       queued_event;

    clu_lane_slice u_lane0 (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .lane_data       (hit0_data),
        .lane_valid      (hit0_valid),
        .lane_ready      (hit0_ready),
        .hit_data        (hit_data[0]),
        .hit_valid       (hit_valid[0]),
        .hit_ready       (hit_ready[0]),
        .first_seen      (first_seen[0]),
        .at_target       (at_target[0]),
        .lane_event      (lane_event[0]),
        .taken_event     (taken_event[0]),
        .lane_taken      (taken_event),
        .target_valid    (target_valid),
        .target          (target),
        .all_aligned     (all_aligned),
        .queued_event    (queued_event),
        .marker_pass     (marker_pass[0]),
        .marker_value    (marker_value[0]),
        .marker_mismatch (marker_mismatch[0]),
        .config_write    (config_write[0]),
        .config_data     (config_data[0])
    );

    clu_lane_slice u_lane1 (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .lane_data       (hit1_data),
        .lane_valid      (hit1_valid),
        .lane_ready      (hit1_ready),
        .hit_data        (hit_data[1]),
        .hit_valid       (hit_valid[1]),
        .hit_ready       (hit_ready[1]),
        .first_seen      (first_seen[1]),
        .at_target       (at_target[1]),
        .lane_event      (lane_event[1]),
        .taken_event     (taken_event[1]),
        .lane_taken      (taken_event),
        .target_valid    (target_valid),
        .target          (target),
        .all_aligned     (all_aligned),
        .queued_event    (queued_event),
        .marker_pass     (marker_pass[1]),
        .marker_value    (marker_value[1]),
        .marker_mismatch (marker_mismatch[1]),
        .config_write    (config_write[1]),
        .config_data     (config_data[1])
    );

    clu_lane_slice u_lane2 (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .lane_data       (hit2_data),
        .lane_valid      (hit2_valid),
        .lane_ready      (hit2_ready),
        .hit_data        (hit_data[2]),
        .hit_valid       (hit_valid[2]),
        .hit_ready       (hit_ready[2]),
        .first_seen      (first_seen[2]),
        .at_target       (at_target[2]),
        .lane_event      (lane_event[2]),
        .taken_event     (taken_event[2]),
        .lane_taken      (taken_event),
        .target_valid    (target_valid),
        .target          (target),
        .all_aligned     (all_aligned),
        .queued_event    (queued_event),
        .marker_pass     (marker_pass[2]),
        .marker_value    (marker_value[2]),
        .marker_mismatch (marker_mismatch[2]),
        .config_write    (config_write[2]),
        .config_data     (config_data[2])
    );

    clu_lane_slice u_lane3 (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .lane_data       (hit3_data),
        .lane_valid      (hit3_valid),
        .lane_ready      (hit3_ready),
        .hit_data        (hit_data[3]),
        .hit_valid       (hit_valid[3]),
        .hit_ready       (hit_ready[3]),
        .first_seen      (first_seen[3]),
        .at_target       (at_target[3]),
        .lane_event      (lane_event[3]),
        .taken_event     (taken_event[3]),
        .lane_taken      (taken_event),
        .target_valid    (target_valid),
        .target          (target),
        .all_aligned     (all_aligned),
        .queued_event    (queued_event),
        .marker_pass     (marker_pass[3]),
        .marker_value    (marker_value[3]),
        .marker_mismatch (marker_mismatch[3]),
        .config_write    (config_write[3]),
        .config_data     (config_data[3])
    );

    clu_lane_align u_align (
        .clk          (clk),
        .rst_n        (dp_rst_n),
        .first_seen   (first_seen),
        .at_target    (at_target),
        .next_event   (lane_event),
        .target_valid (target_valid),
        .target       (target),
        .all_aligned  (all_aligned)
    );

    // ENGINES
    logic [3:0][REC_BITS-1:0] rec_data;
    logic [3:0]               rec_valid;
    logic [3:0]               rec_ready;
    logic                     bist_start;
    logic [3:0]               engine_done;
    logic [3:0][3:0]          engine_fail;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][3:0]          engine_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // Each engine's scan inputs are held at 0 outside shift. Scan stitching
    // later puts a top segment and a lockup latch ahead of this gate, so the
    // engines' inputs stay the same function of the ports and registers in
    // the RTL and in the stitched netlist whenever scan_en is low.
    logic [15:0]              engine_scan_in;

    assign engine_scan_in = scan_in & {16{scan_en}};

    clu_engine u_engine0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .hit_data   (hit_data[0]),
        .hit_valid  (hit_valid[0]),
        .hit_ready  (hit_ready[0]),
        .rec_data   (rec_data[0]),
        .rec_valid  (rec_valid[0]),
        .rec_ready  (rec_ready[0]),
        .bist_start (bist_start),
        .bist_done  (engine_done[0]),
        .bist_fail  (engine_fail[0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (engine_scan_in[3:0]),
        .scan_out   (engine_scan_out[0])
    );

    clu_engine u_engine1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .hit_data   (hit_data[1]),
        .hit_valid  (hit_valid[1]),
        .hit_ready  (hit_ready[1]),
        .rec_data   (rec_data[1]),
        .rec_valid  (rec_valid[1]),
        .rec_ready  (rec_ready[1]),
        .bist_start (bist_start),
        .bist_done  (engine_done[1]),
        .bist_fail  (engine_fail[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (engine_scan_in[7:4]),
        .scan_out   (engine_scan_out[1])
    );

    clu_engine u_engine2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .hit_data   (hit_data[2]),
        .hit_valid  (hit_valid[2]),
        .hit_ready  (hit_ready[2]),
        .rec_data   (rec_data[2]),
        .rec_valid  (rec_valid[2]),
        .rec_ready  (rec_ready[2]),
        .bist_start (bist_start),
        .bist_done  (engine_done[2]),
        .bist_fail  (engine_fail[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (engine_scan_in[11:8]),
        .scan_out   (engine_scan_out[2])
    );

    clu_engine u_engine3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .hit_data   (hit_data[3]),
        .hit_valid  (hit_valid[3]),
        .hit_ready  (hit_ready[3]),
        .rec_data   (rec_data[3]),
        .rec_valid  (rec_valid[3]),
        .rec_ready  (rec_ready[3]),
        .bist_start (bist_start),
        .bist_done  (engine_done[3]),
        .bist_fail  (engine_fail[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (engine_scan_in[15:12]),
        .scan_out   (engine_scan_out[3])
    );

    // Scan chains are stitched after placement.
    assign scan_out = 16'd0;

    // RECORD ARBITER
    logic [5:0]               min_pixels_head;
    logic [5:0]               min_pixels_next;
    logic                     head_slot;
    logic                     trailer_issue;
    logic                     trailer_queued;
    logic                     released;
    logic                     arbiter_valid;
    logic [63:OUT_STREAM_LSB] arbiter_upper;
    logic [OUT_COLUMN_LSB-1:0] arbiter_lower;
    logic [SUM_BITS-1:0]      arbiter_sum_row;
    logic [SUM_BITS-1:0]      arbiter_sum_col;
    logic [CHARGE_BITS-1:0]   arbiter_charge;

    clu_record_arbiter u_arbiter (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .all_aligned     (all_aligned),
        .target          (target),
        .rec_data        (rec_data),
        .rec_valid       (rec_valid),
        .rec_ready       (rec_ready),
        .marker_pass     (marker_pass),
        .marker_value    (marker_value),
        .marker_mismatch (marker_mismatch),
        .lane_event      (lane_event),
        .min_pixels_head (min_pixels_head),
        .min_pixels_next (min_pixels_next),
        .head_slot       (head_slot),
        .trailer_issue   (trailer_issue),
        .trailer_queued  (trailer_queued),
        .released        (released),
        .queued_event    (queued_event),
        .out_valid       (arbiter_valid),
        .out_upper       (arbiter_upper),
        .out_lower       (arbiter_lower),
        .out_sum_row     (arbiter_sum_row),
        .out_sum_col     (arbiter_sum_col),
        .out_charge      (arbiter_charge)
    );

    logic [3:0] lane_slot;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            lane_slot[k] = lane_event[k][0];
        end
    end

    clu_min_pixels u_min_pixels (
        .clk         (clk),
        .rst_n       (dp_rst_n),
        .write       (config_write),
        .write_data  (config_data),
        .write_slot  (lane_slot),
        .head_slot   (head_slot),
        .advance     (trailer_issue),
        .value_head  (min_pixels_head),
        .value_next  (min_pixels_next)
    );

    // CENTROIDS
    logic        record_valid;
    logic [63:0] record_word;

    clu_centroid_stage u_centroid (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .in_valid   (arbiter_valid),
        .in_upper   (arbiter_upper),
        .in_lower   (arbiter_lower),
        .in_sum_row (arbiter_sum_row),
        .in_sum_col (arbiter_sum_col),
        .in_charge  (arbiter_charge),
        .out_valid  (record_valid),
        .out_word   (record_word)
    );

    assign trailer_queued = record_valid && record_word[OUT_TRAILER_BIT];

    // OUTPUT QUEUE
    logic        queue_write;
    logic [7:0]  queue_write_address;
    logic        queue_read;
    logic [7:0]  queue_read_address;
    logic [63:0] queue_read_data;

    clu_output_queue u_queue (
        .clk           (clk),
        .rst_n         (dp_rst_n),
        .in_valid      (record_valid),
        .in_data       (record_word),
        .cluster_valid (cluster_valid),
        .cluster_data  (cluster_data),
        .cluster_ready (cluster_ready),
        .released      (released),
        .write_enable  (queue_write),
        .write_address (queue_write_address),
        .read_enable   (queue_read),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data)
    );

    // QUEUE MEMORIES AND THEIR BIST
    logic        queue_bist_en;
    logic        queue_bist_done;
    logic [1:0]  queue_bist_fail;
    logic        bist_a_men;
    logic        bist_a_wen;
    logic        bist_a_ren;
    logic [7:0]  bist_a_addr;
    logic [31:0] bist_a_din;
    logic [31:0] bist_a_bm;
    logic        bist_b_men;
    logic        bist_b_wen;
    logic        bist_b_ren;
    logic [7:0]  bist_b_addr;
    logic [31:0] bist_b_din;
    logic [31:0] bist_b_bm;
    logic [31:0] low_a_dout;
    logic [31:0] low_b_dout;
    logic [31:0] high_a_dout;
    logic [31:0] high_b_dout;

    sram_2p256x32 u_queue_low (
        .clk         (clk),
        .a_men       (queue_write),
        .a_wen       (1'b1),
        .a_ren       (1'b0),
        .a_addr      (queue_write_address),
        .a_din       (record_word[31:0]),
        .a_bm        (32'hFFFF_FFFF),
        .a_dout      (low_a_dout),
        .b_men       (queue_read),
        .b_wen       (1'b0),
        .b_ren       (1'b1),
        .b_addr      (queue_read_address),
        .b_din       (32'd0),
        .b_bm        (32'd0),
        .b_dout      (low_b_dout),
        .bist_en     (queue_bist_en),
        .a_bist_men  (bist_a_men),
        .a_bist_wen  (bist_a_wen),
        .a_bist_ren  (bist_a_ren),
        .a_bist_addr (bist_a_addr),
        .a_bist_din  (bist_a_din),
        .a_bist_bm   (bist_a_bm),
        .b_bist_men  (bist_b_men),
        .b_bist_wen  (bist_b_wen),
        .b_bist_ren  (bist_b_ren),
        .b_bist_addr (bist_b_addr),
        .b_bist_din  (bist_b_din),
        .b_bist_bm   (bist_b_bm)
    );

    sram_2p256x32 u_queue_high (
        .clk         (clk),
        .a_men       (queue_write),
        .a_wen       (1'b1),
        .a_ren       (1'b0),
        .a_addr      (queue_write_address),
        .a_din       (record_word[63:32]),
        .a_bm        (32'hFFFF_FFFF),
        .a_dout      (high_a_dout),
        .b_men       (queue_read),
        .b_wen       (1'b0),
        .b_ren       (1'b1),
        .b_addr      (queue_read_address),
        .b_din       (32'd0),
        .b_bm        (32'd0),
        .b_dout      (high_b_dout),
        .bist_en     (queue_bist_en),
        .a_bist_men  (bist_a_men),
        .a_bist_wen  (bist_a_wen),
        .a_bist_ren  (bist_a_ren),
        .a_bist_addr (bist_a_addr),
        .a_bist_din  (bist_a_din),
        .a_bist_bm   (bist_a_bm),
        .b_bist_men  (bist_b_men),
        .b_bist_wen  (bist_b_wen),
        .b_bist_ren  (bist_b_ren),
        .b_bist_addr (bist_b_addr),
        .b_bist_din  (bist_b_din),
        .b_bist_bm   (bist_b_bm)
    );

    assign queue_read_data = {high_b_dout, low_b_dout};

    mbist_pair u_queue_bist (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .start     (bist_start),
        .done      (queue_bist_done),
        .fail      (queue_bist_fail),
        .bist_en   (queue_bist_en),
        .a_men     (bist_a_men),
        .a_wen     (bist_a_wen),
        .a_ren     (bist_a_ren),
        .a_addr    (bist_a_addr),
        .a_din     (bist_a_din),
        .a_bm      (bist_a_bm),
        .b_men     (bist_b_men),
        .b_wen     (bist_b_wen),
        .b_ren     (bist_b_ren),
        .b_addr    (bist_b_addr),
        .b_din     (bist_b_din),
        .b_bm      (bist_b_bm),
        .m0_a_dout (low_a_dout),
        .m0_b_dout (low_b_dout),
        .m1_a_dout (high_a_dout),
        .m1_b_dout (high_b_dout)
    );

    // BIST SEQUENCER
    logic        run_request;
    logic        run_acknowledge;
    logic        status_done;
    logic [17:0] status_fail;

    clu_bist_sequencer u_bist (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .run_request     (run_request),
        .run_acknowledge (run_acknowledge),
        .bist_start      (bist_start),
        .engine_done     (engine_done),
        .engine_fail     (engine_fail),
        .queue_done      (queue_bist_done),
        .queue_fail      (queue_bist_fail),
        .hold_n          (hold_n),
        .status_done     (status_done),
        .status_fail     (status_fail)
    );

    // TAP
    clu_tap u_tap (
        .tck             (tck),
        .trst_n          (trst_n),
        .tms             (tap_tms),
        .tdi             (tap_tdi),
        .tdo             (tap_tdo),
        .status_rst_n    (status_rst_n),
        .run_request     (run_request),
        .run_acknowledge (run_acknowledge),
        .bist_done       (status_done),
        .bist_fail       (status_fail)
    );

endmodule
