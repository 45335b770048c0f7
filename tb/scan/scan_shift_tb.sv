`timescale 1ns/10ps

// Shifts a random pattern through every scan chain of a netlist and checks that each scan output returns it after exactly the chain's length.
module scan_shift_tb;

`ifdef SCAN_ENGINE
    localparam int CHAINS = 4;
`else
    localparam int CHAINS = 16;
`endif
    localparam real PERIOD = 20.0;
    localparam int MAX_LENGTH = 8192;
    localparam int PATTERN_BITS = 256;

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              scan_en = 1'b0;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

    // DESIGN
`ifdef SCAN_ENGINE
    wire        hit_ready;
    wire [66:0] rec_data;
    wire        rec_valid;
    wire        bist_done;
    wire [3:0]  bist_fail;

    clu_engine dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .hit_data   (32'd0),
        .hit_valid  (1'b0),
        .hit_ready  (hit_ready),
        .rec_data   (rec_data),
        .rec_valid  (rec_valid),
        .rec_ready  (1'b1),
        .bist_start (1'b0),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    wire [3:0]  hit_ready;
    wire [63:0] cluster_data;
    wire        cluster_valid;
    wire        tap_tdo;

    clu_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hit0_data     (32'd0),
        .hit0_valid    (1'b0),
        .hit0_ready    (hit_ready[0]),
        .hit1_data     (32'd0),
        .hit1_valid    (1'b0),
        .hit1_ready    (hit_ready[1]),
        .hit2_data     (32'd0),
        .hit2_valid    (1'b0),
        .hit2_ready    (hit_ready[2]),
        .hit3_data     (32'd0),
        .hit3_valid    (1'b0),
        .hit3_ready    (hit_ready[3]),
        .cluster_data  (cluster_data),
        .cluster_valid (cluster_valid),
        .cluster_ready (1'b1),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .tck           (1'b0),
        .trst_n        (1'b0),
        .tap_tms       (1'b1),
        .tap_tdi       (1'b0),
        .tap_tdo       (tap_tdo)
    );
`endif

    // CHAIN LENGTHS
    // One decimal length a line, chain 0 first, taken from the definition.
    int length [CHAINS];
    int longest;

    initial begin
        string path;
        int    file;
        if (!$value$plusargs("lengths=%s", path)) begin
            $fatal(1, "scan shift: no +lengths=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan shift: cannot read %s", path);
        end
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if ($fscanf(file, "%d", length[k]) != 1 || length[k] < 1 || length[k] > MAX_LENGTH) begin
                $fatal(1, "scan shift: no valid length for chain %0d in %s", k, path);
            end
            if (length[k] > longest) begin
                longest = length[k];
            end
        end
        $fclose(file);
    end

    // SHIFT
    // Test mode hands every reset to rst_n, which clears the flops once before
    // the shift. Inputs change 1 ns after the rising edge and the outputs are
    // sampled 1 ns before it, after the output lockup latch has opened, so the
    // bit sent in cycle n must come out in cycle n + length.
    logic [CHAINS-1:0] sent     [MAX_LENGTH + PATTERN_BITS];
    int                compared [CHAINS];
    int                wrong    [CHAINS];
    int                failed;

    initial begin
        int cycles;
        process::self().srandom(7);
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        scan_en = 1'b1;
        repeat (2) @(posedge clk);
        #1;
        for (int k = 0; k < CHAINS; k++) begin
            compared[k] = 0;
            wrong[k] = 0;
        end
        cycles = longest + PATTERN_BITS;
        for (int n = 0; n < cycles; n++) begin
            sent[n] = CHAINS'($urandom());
            scan_in = sent[n];
            #(PERIOD - 2.0);
            for (int k = 0; k < CHAINS; k++) begin
                if (n >= length[k]) begin
                    compared[k]++;
                    if (scan_out[k] !== sent[n - length[k]][k]) begin
                        if (wrong[k] < 4) begin
                            $display("scan shift: chain %0d cycle %0d: scan_out %b, sent %b", k, n,
                                     scan_out[k], sent[n - length[k]][k]);
                        end
                        wrong[k]++;
                    end
                end
            end
            @(posedge clk);
            #1;
        end

        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            $display("scan shift: chain %2d  length %5d  %4d bits compared  %4d wrong", k, length[k], compared[k], wrong[k]);
            if (wrong[k] != 0 || compared[k] == 0) begin
                failed++;
            end
        end
        $display("%0d passed, %0d failed", CHAINS - failed, failed);
        if (failed != 0) begin
            $error("scan shift: %0d chains failed", failed);
        end
        $finish;
    end

endmodule
