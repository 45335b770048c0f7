`timescale 1ns/1ps

module xcheck_top_tb;

    localparam real CLK_PERIOD_NS  = 7.142;
    localparam real TCK_PERIOD_NS  = 50.0;
    localparam int  RESET_CLOCKS   = 4;       // rst_n minimum length in clk cycles
    localparam int  RESET_TCKS     = 3;       // and in tck cycles while tck runs
    localparam int  IDLE_CYCLES    = 200;
    localparam int  DRAIN_CYCLES   = 400;
    localparam logic [3:0] IR_IDCODE       = 4'b0001;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    // CLOCKS
    logic clk = 1'b0;
    logic tck = 1'b0;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    // tck runs apart from clk, with its first edge away from any clk edge
    initial begin
        #3.3;
        forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
    end

    // DESIGN
    // Every input starts unknown, as the registers do.
    logic        rst_n = 1'bx;
    logic        trst_n = 1'bx;
    logic [31:0] hit_data [4];
    logic [3:0]  hit_valid = 4'bxxxx;
    logic [3:0]  hit_ready;
    logic [63:0] cluster_data;
    logic        cluster_valid;
    logic        cluster_ready = 1'bx;
    logic        tap_tms = 1'bx;
    logic        tap_tdi = 1'bx;
    logic        tap_tdo;
    logic [15:0] scan_out;

    initial
        for (int lane = 0; lane < 4; lane++)
            hit_data[lane] = 'x;

    clu_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hit0_data     (hit_data[0]),
        .hit0_valid    (hit_valid[0]),
        .hit0_ready    (hit_ready[0]),
        .hit1_data     (hit_data[1]),
        .hit1_valid    (hit_valid[1]),
        .hit1_ready    (hit_ready[1]),
        .hit2_data     (hit_data[2]),
        .hit2_valid    (hit_valid[2]),
        .hit2_ready    (hit_ready[2]),
        .hit3_data     (hit_data[3]),
        .hit3_valid    (hit_valid[3]),
        .hit3_ready    (hit_ready[3]),
        .cluster_data  (cluster_data),
        .cluster_valid (cluster_valid),
        .cluster_ready (cluster_ready),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out),
        .tck           (tck),
        .trst_n        (trst_n),
        .tap_tms       (tap_tms),
        .tap_tdi       (tap_tdi),
        .tap_tdo       (tap_tdo)
    );

    // CONTROL OUTPUT MONITOR
    // Outputs change at clock edges, so they are sampled half a period later.
    bit clk_checks = 1'b0;
    bit tck_checks = 1'b0;
    int clk_samples = 0;
    int tck_samples = 0;
    int unknown_count = 0;
    int records = 0;

    always @(negedge clk) begin
        if (clk_checks) begin
            clk_samples++;
            if ($isunknown(hit_ready) || $isunknown(cluster_valid)) begin
                unknown_count++;
                if (unknown_count <= 20)
                    $display("UNKNOWN at %0t: hit_ready %b cluster_valid %b", $realtime, hit_ready, cluster_valid);
            end
            if (cluster_valid === 1'b1 && cluster_ready === 1'b1)
                records++;
        end
    end

    always @(posedge tck) begin
        if (tck_checks) begin
            tck_samples++;
            if ($isunknown(tap_tdo)) begin
                unknown_count++;
                if (unknown_count <= 20)
                    $display("UNKNOWN at %0t: tap_tdo %b", $realtime, tap_tdo);
            end
        end
    end

    // LANE TRAFFIC
    function automatic logic [31:0] hit_word(int stream, int column, int row, int charge);
        return {2'b00, 6'd0, 2'(stream), 9'(column), 9'(row), 4'(charge)};
    endfunction

    function automatic logic [31:0] marker_word(int number);
        return {2'b10, 23'd0, 7'(number)};
    endfunction

    task automatic send_all(logic [31:0] word);
        for (int lane = 0; lane < 4; lane++) begin
            hit_data[lane]  = word;
            hit_valid[lane] = 1'b1;
        end
        for (int pending = 4'hF; pending != 0;) begin
            @(posedge clk);
            for (int lane = 0; lane < 4; lane++)
                if (pending[lane] && hit_ready[lane] === 1'b1)
                    pending[lane] = 1'b0;
            #1;
            for (int lane = 0; lane < 4; lane++)
                if (!pending[lane]) begin
                    hit_valid[lane] = 1'b0;
                    hit_data[lane]  = 'x;
                end
        end
    endtask

    // TAP
    task automatic tap_step(bit tms, bit tdi);
        @(negedge tck);
        tap_tms = tms;
        tap_tdi = tdi;
    endtask

    task automatic tap_read(logic [3:0] instruction, int length);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int i = 0; i < 4; i++)
            tap_step(i == 3, instruction[i]);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int i = 0; i < length; i++)
            tap_step(i == length - 1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    // WATCHDOG
    initial begin
        #200_000;
        $display("FIGURE xcheck_top_unknown %0d", unknown_count);
        $error("the run did not end within 200,000 ns");
        $finish;
    end

    // SEQUENCE
    // The registers start unknown; reset comes before the first clock edge,
    // so that the design's own assertions see no unknown reset.
    initial begin
        #1;

        // Both resets from an unknown start, at their minimum lengths
        rst_n  = 1'b0;
        trst_n = 1'b0;
        hit_valid = 4'b0000;
        cluster_ready = 1'b1;
        tap_tms = 1'b1;
        tap_tdi = 1'b0;
        repeat (1) @(posedge tck);
        #1 trst_n = 1'b1;
        tck_checks = 1'b1;
        repeat (RESET_TCKS - 1) @(posedge tck);
        repeat (RESET_CLOCKS) @(posedge clk);
        clk_checks = 1'b1;
        @(posedge clk);
        #1 rst_n = 1'b1;

        // Idle, one event on every lane, and two TAP reads
        repeat (IDLE_CYCLES) @(posedge clk);
        #1;
        send_all(marker_word(127));
        send_all(hit_word(0, 5, 10, 7));
        send_all(hit_word(0, 5, 11, 3));
        send_all(hit_word(1, 5, 40, 9));
        send_all(hit_word(0, 6, 10, 2));
        send_all(hit_word(0, 9, 200, 5));
        send_all(marker_word(0));
        tap_step(1'b0, 1'b0);
        tap_read(IR_IDCODE, 32);
        tap_read(IR_MBIST_STATUS, 20);
        repeat (DRAIN_CYCLES) @(posedge clk);

        $display("FIGURE xcheck_top_clk_samples %0d", clk_samples);
        $display("FIGURE xcheck_top_tck_samples %0d", tck_samples);
        $display("FIGURE xcheck_top_records %0d", records);
        $display("FIGURE xcheck_top_unknown %0d", unknown_count);
        if (unknown_count != 0)
            $error("control outputs were unknown %0d times after reset had acted", unknown_count);
        else if (records == 0)
            $error("no record left the top, so the run did not reach the output");
        else
            $display("xcheck_top: no control output unknown after reset");
        $finish;
    end

endmodule
