`timescale 1ns/1ps

module xcheck_engine_tb;

    localparam real CLK_PERIOD_NS = 7.142;
    localparam int  RESET_CLOCKS  = 4;
    localparam int  IDLE_CYCLES   = 100;
    localparam int  DRAIN_CYCLES  = 200;

    // CLOCK
    logic clk = 1'b0;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    // DESIGN
    logic        rst_n = 1'bx;
    logic [31:0] hit_data = 'x;
    logic        hit_valid = 1'bx;
    logic        hit_ready;
    logic [66:0] rec_data;
    logic        rec_valid;
    logic        rec_ready = 1'bx;
    logic        bist_start = 1'bx;
    logic        bist_done;
    logic [3:0]  bist_fail;
    logic [3:0]  scan_out;

    clu_engine dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .hit_data   (hit_data),
        .hit_valid  (hit_valid),
        .hit_ready  (hit_ready),
        .rec_data   (rec_data),
        .rec_valid  (rec_valid),
        .rec_ready  (rec_ready),
        .bist_start (bist_start),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (4'h0),
        .scan_out   (scan_out)
    );

    // CONTROL OUTPUT MONITOR
    bit checks = 1'b0;
    int samples = 0;
    int unknown_count = 0;
    int records = 0;

    always @(negedge clk) begin
        if (checks) begin
            samples++;
            if ($isunknown({hit_ready, rec_valid, bist_done})) begin
                unknown_count++;
                if (unknown_count <= 20)
                    $display("UNKNOWN at %0t: hit_ready %b rec_valid %b bist_done %b",
                             $realtime, hit_ready, rec_valid, bist_done);
            end
            if (rec_valid === 1'b1 && rec_ready === 1'b1)
                records++;
        end
    end

    // LANE TRAFFIC
    function automatic logic [31:0] hit_word(int stream, int column, int row, int charge);
        return {2'b00, 6'd0, 2'(stream), 9'(column), 9'(row), 4'(charge)};
    endfunction

    function automatic logic [31:0] marker_word(int number);
        return {2'b10, 23'd0, 7'(number)};
    endfunction

    task automatic send(logic [31:0] word);
        hit_data  = word;
        hit_valid = 1'b1;
        do
            @(posedge clk);
        while (hit_ready !== 1'b1);
        #1;
        hit_valid = 1'b0;
        hit_data  = 'x;
    endtask

    // WATCHDOG
    initial begin
        #50_000;
        $display("FIGURE xcheck_engine_unknown %0d", unknown_count);
        $error("the run did not end within 50,000 ns");
        $finish;
    end

    // SEQUENCE
    // The registers start unknown; reset comes before the first clock edge,
    // so that the design's own assertions see no unknown reset.
    initial begin
        #1;
        rst_n = 1'b0;
        hit_valid = 1'b0;
        rec_ready = 1'b1;
        bist_start = 1'b0;
        repeat (RESET_CLOCKS) @(posedge clk);
        checks = 1'b1;
        @(posedge clk);
        #1 rst_n = 1'b1;

        repeat (IDLE_CYCLES) @(posedge clk);
        #1;
        send(hit_word(0, 5, 10, 7));
        send(hit_word(0, 5, 11, 3));
        send(hit_word(2, 5, 40, 9));
        send(hit_word(0, 6, 10, 2));
        send(hit_word(0, 9, 200, 5));
        send(marker_word(0));
        repeat (DRAIN_CYCLES) @(posedge clk);

        $display("FIGURE xcheck_engine_samples %0d", samples);
        $display("FIGURE xcheck_engine_records %0d", records);
        $display("FIGURE xcheck_engine_unknown %0d", unknown_count);
        if (unknown_count != 0)
            $error("control outputs were unknown %0d times after reset had acted", unknown_count);
        else if (records == 0)
            $error("no record left the engine, so the run did not reach the output");
        else
            $display("xcheck_engine: no control output unknown after reset");
        $finish;
    end

endmodule
