// IDCODE read through the TAP of a final top netlist.
`timescale 1ns/1ps

module idcode_netlist_tb;

    localparam real CLK_PERIOD_NS = 7.142;
    localparam real TCK_PERIOD_NS = 50.0;
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BYPASS = 4'b1111;

    // CLOCKS
    logic clk = 1'b0;
    logic tck = 1'b0;

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #3.3;
        forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
    end

    // DESIGN
    logic        rst_n = 1'bx;
    logic        trst_n = 1'bx;
    logic [3:0]  hit_ready;
    logic [63:0] cluster_data;
    logic        cluster_valid;
    logic        tap_tms = 1'b1;
    logic        tap_tdi = 1'b0;
    logic        tap_tdo;
    logic [15:0] scan_out;

    clu_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hit0_data     (32'h0),
        .hit0_valid    (1'b0),
        .hit0_ready    (hit_ready[0]),
        .hit1_data     (32'h0),
        .hit1_valid    (1'b0),
        .hit1_ready    (hit_ready[1]),
        .hit2_data     (32'h0),
        .hit2_valid    (1'b0),
        .hit2_ready    (hit_ready[2]),
        .hit3_data     (32'h0),
        .hit3_valid    (1'b0),
        .hit3_ready    (hit_ready[3]),
        .cluster_data  (cluster_data),
        .cluster_valid (cluster_valid),
        .cluster_ready (1'b1),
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

    // TAP
    // TMS and TDI change on the falling edge of tck, TDO is sampled on the rising edge.
    task automatic tap_clock(input bit tms, input bit tdi, output logic tdo);
        @(negedge tck);
        tap_tms = tms;
        tap_tdi = tdi;
        @(posedge tck);
        tdo = tap_tdo;
    endtask

    task automatic shift_ir(input logic [3:0] instruction);
        logic tdo;
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        for (int i = 0; i < 4; i++)
            tap_clock(i == 3, instruction[i], tdo);
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
    endtask

    task automatic shift_dr(input int length, output logic [31:0] value);
        logic tdo;
        value = '0;
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
        for (int i = 0; i < length; i++) begin
            tap_clock(i == length - 1, 1'b0, tdo);
            value[i] = tdo;
        end
        tap_clock(1'b1, 1'b0, tdo);
        tap_clock(1'b0, 1'b0, tdo);
    endtask

    // WATCHDOG
    initial begin
        #100_000;
        $error("the run did not end within 100,000 ns");
        $finish;
    end

    // SEQUENCE
    // The IDCODE is read twice: as the instruction that Test-Logic-Reset
    // selects, and loaded into the instruction register after another.
    logic [31:0] expected;
    logic [31:0] value;
    int          errors = 0;

    initial begin
        if (!$value$plusargs("idcode=%h", expected)) begin
            $error("no +idcode=HEX given");
            $finish;
        end

        #1;
        rst_n  = 1'b0;
        trst_n = 1'b0;
        repeat (4) @(posedge tck);
        #1 trst_n = 1'b1;
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (20) @(posedge clk);
        tap_clock(1'b0, 1'b0, value[0]);

        shift_dr(32, value);
        $display("FIGURE idcode_after_reset %h", value);
        if (value !== expected) begin
            $error("IDCODE after reset read %h, expected %h", value, expected);
            errors++;
        end

        shift_ir(IR_BYPASS);
        shift_ir(IR_IDCODE);
        shift_dr(32, value);
        $display("FIGURE idcode_loaded %h", value);
        if (value !== expected) begin
            $error("IDCODE after IR load read %h, expected %h", value, expected);
            errors++;
        end

        if (errors == 0)
            $display("idcode_netlist: IDCODE %h as expected", value);
        $finish;
    end

endmodule
