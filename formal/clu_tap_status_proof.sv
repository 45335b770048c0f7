// Formal harness for the TAP's copy of the memory BIST status.
module clu_tap_status_proof #(
    parameter TCK_HALF  = 1,            // shortest tck phase, in global steps
    parameter TRST_FREE = 1             // 0 holds trst_n high
) (
    input  wire        tck_toggle,
    input  wire        trst_free,
    input  wire        tms,
    input  wire        tdi,
    input  wire [3:0]  engine_done,
    input  wire [15:0] engine_fail,
    input  wire        queue_done,
    input  wire [1:0]  queue_fail
);

    // CLOCKS AND RESETS
    // clk toggles at every global step. tck toggles when tck_toggle asks,
    // after at least TCK_HALF steps in each phase, and may stop in either.
    // rst_n and the status reset are asserted for the first three steps only,
    // so a reset during a run is not covered. The TAP controller starts in
    // any state.
    reg       clk = 1'b0;
    reg       tck = 1'b0;
    reg [3:0] tck_phase = 4'd0;
    reg [1:0] start = 2'd0;

    wire tck_edge = tck_toggle && (tck_phase >= TCK_HALF - 1);

    always @($global_clock) begin
        clk <= !clk;

        if (tck_edge) begin
            tck       <= !tck;
            tck_phase <= 4'd0;
        end else if (tck_phase != 4'd15) begin
            tck_phase <= tck_phase + 4'd1;
        end

        if (start != 2'd3) begin
            start <= start + 2'd1;
        end
    end

    wire rst_n        = (start == 2'd3);
    wire status_rst_n = rst_n;
    wire trst_n       = trst_free || !TRST_FREE;

    // TAP
    wire        tdo;
    wire        run_request;
    wire        run_acknowledge;
    wire        bist_done;
    wire [17:0] bist_fail;
    wire [19:0] status_word;
    wire [1:0]  status_state;
    wire        done_sync;
    wire        acknowledge_sync;

    clu_tap dut (
        .tck              (tck),
        .trst_n           (trst_n),
        .tms              (tms),
        .tdi              (tdi),
        .tdo              (tdo),
        .status_rst_n     (status_rst_n),
        .run_request      (run_request),
        .run_acknowledge  (run_acknowledge),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .status_word      (status_word),
        .status_state     (status_state),
        .done_sync        (done_sync),
        .acknowledge_sync (acknowledge_sync)
    );

    // CLK SIDE
    // The sequencer itself, with the engines and the queue's BIST left free,
    // so a run ends at any clk edge from the eighth after it starts.
    wire       bist_start;
    wire       hold_n;
    wire [1:0] sequencer_state;

    clu_bist_sequencer sequencer (
        .clk             (clk),
        .rst_n           (rst_n),
        .run_request     (run_request),
        .run_acknowledge (run_acknowledge),
        .bist_start      (bist_start),
        .engine_done     (engine_done),
        .engine_fail     (engine_fail),
        .queue_done      (queue_done),
        .queue_fail      (queue_fail),
        .hold_n          (hold_n),
        .status_done     (bist_done),
        .status_fail     (bist_fail),
        .state           (sequencer_state)
    );

    wire clk_side_idle = (sequencer_state == 2'd0);

    // REQUEST TRACKING
    // A request is outstanding from the rise of run_request until the clk
    // side shows done at or after the edge that acknowledged it. That done
    // ends the run the request started, or the run it was dropped in.
    reg request_last      = 1'b0;
    reg acknowledge_last  = 1'b0;
    reg pending_held      = 1'b0;
    reg acknowledged_held = 1'b0;

    wire request_rise     = run_request && !request_last;
    wire acknowledge_rise = run_acknowledge && !acknowledge_last;
    wire acknowledged     = acknowledged_held || (pending_held && acknowledge_rise);
    wire finished         = acknowledged && bist_done;
    wire pending          = (pending_held && !finished) || request_rise;

    always @($global_clock) begin
        request_last      <= run_request;
        acknowledge_last  <= run_acknowledge;
        pending_held      <= pending;
        acknowledged_held <= pending && acknowledged && !request_rise;
    end

    // STATUS WORD
    wire        shown_done    = status_word[0];
    wire        shown_running = status_word[1];
    wire [17:0] fail_shown    = status_word[19:2];

    // PROPERTIES
    always @($global_clock) begin
        if (rst_n) begin
            if (shown_done) begin
                assert_done_idle:    assert (clk_side_idle && bist_done);
                assert_done_settled: assert (!pending);
                assert_done_fail:    assert (fail_shown == bist_fail);
            end

            if (pending) begin
                assert_running: assert (shown_running && !shown_done);
            end
        end
    end

    // COVERS
    localparam STATUS_SHOWN     = 2'd0;
    localparam STATUS_REQUESTED = 2'd1;
    localparam STATUS_TAKEN     = 2'd2;

    reg second_request = 1'b0;
    reg old_done_first = 1'b0;
    reg old_done_after = 1'b0;

    always @($global_clock) begin
        if (request_rise && (status_state == STATUS_TAKEN)) begin
            second_request <= 1'b1;
        end

        // old done seen before the new acknowledge
        if (second_request && pending && !clk_side_idle && done_sync && !acknowledge_sync) begin
            old_done_first <= 1'b1;
        end

        // old done still seen after the new acknowledge
        if (second_request && pending && !clk_side_idle && !bist_done && done_sync && acknowledge_sync) begin
            old_done_after <= 1'b1;
        end
    end

    always @($global_clock) begin
        if (rst_n) begin
            cover_second_request: cover (second_request && pending && !clk_side_idle);
            cover_old_done_first: cover (old_done_first);
            cover_old_done_after: cover (old_done_after);
            cover_first_then_shown: cover (old_done_first && shown_done && (fail_shown != 18'd0));
            cover_after_then_shown: cover (old_done_after && shown_done && (fail_shown != 18'd0));
        end
    end

endmodule
