`timescale 1ns/1ps

module bist_netlist_tb;

    localparam real CLK_PERIOD_NS = 7.142;
    localparam real TCK_PERIOD_NS = 50.0;
    localparam int  STATUS_BITS   = 20;
    localparam int  LIMIT_US      = 200;
    localparam logic [3:0] IR_IDCODE       = 4'b0001;
    localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE_VALUE   = 32'h3C1D_0001;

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

    // MACRO ORDER
    // Status bit 2 + 4k + j is engine k macro j, and bits 18 and 19 are the
    // queue macros. The path part matches the model's %m at RTL and in a
    // flattened netlist alike.
    function automatic string macro_path(int status_bit);
        string banks [4] = '{"label_bank0", "label_bank1", "record_bank_low", "record_bank_high"};
        if (status_bit == 18)
            return "u_queue_low";
        if (status_bit == 19)
            return "u_queue_high";
        return $sformatf("u_engine%0d.u_%s", (status_bit - 2) / 4, banks[(status_bit - 2) % 4]);
    endfunction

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
        #1_000_000;
        $error("the run did not end within 1,000,000 ns");
        $finish;
    end

    // SEQUENCE
    int          stuck_bit;
    int          stuck_address;
    int          stuck_index;
    logic [31:0] value;
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] expected;
    realtime     started = 0.0;
    int          errors = 0;

    initial begin
        if (!$value$plusargs("stuck_macro=%d", stuck_bit))
            stuck_bit = -1;
        if (!$value$plusargs("stuck_address=%d", stuck_address))
            stuck_address = 93;
        if (!$value$plusargs("stuck_index=%d", stuck_index))
            stuck_index = 17;
        if (stuck_bit != -1 && !(stuck_bit >= 2 && stuck_bit < STATUS_BITS)) begin
            $error("+stuck_macro=%0d names no macro (2 to 19)", stuck_bit);
            $finish;
        end
        expected = 20'b01;
        if (stuck_bit != -1) begin
            sram_fault_pkg::set_stuck(macro_path(stuck_bit), stuck_address, stuck_index, 1'b1);
            expected[stuck_bit] = 1'b1;
            $display("stuck cell: %s word %0d bit %0d at 1, status bit %0d",
                     macro_path(stuck_bit), stuck_address, stuck_index, stuck_bit);
        end else begin
            $display("no stuck cell");
        end

        // Resets at their minimum lengths
        #1;
        rst_n  = 1'b0;
        trst_n = 1'b0;
        repeat (4) @(posedge tck);
        #1 trst_n = 1'b1;
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (20) @(posedge clk);
        tap_clock(1'b0, 1'b0, value[0]);

        shift_ir(IR_IDCODE);
        shift_dr(32, value);
        if (value !== IDCODE_VALUE) begin
            $error("IDCODE read %h, expected %h", value, IDCODE_VALUE);
            errors++;
        end

        // MBIST_RUN starts at Update-IR, then MBIST_STATUS is polled until done
        shift_ir(IR_MBIST_RUN);
        started = $realtime;
        shift_ir(IR_MBIST_STATUS);
        do begin
            shift_dr(STATUS_BITS, value);
            status = value[STATUS_BITS-1:0];
            if ($isunknown(status)) begin
                $error("MBIST_STATUS unknown: %b", status);
                errors++;
                break;
            end
            if ($realtime - started > LIMIT_US * 1000.0) begin
                $error("BIST not done after %0d us, status %b", LIMIT_US, status);
                errors++;
                break;
            end
        end while (!status[0]);
        $display("FIGURE bist_time_us %0.1f", ($realtime - started) / 1000.0);
        $display("FIGURE bist_status %05h", status);

        // The status holds until the next run
        shift_dr(STATUS_BITS, value);
        if (value[STATUS_BITS-1:0] !== status) begin
            $error("MBIST_STATUS changed from %05h to %05h after done", status, value[STATUS_BITS-1:0]);
            errors++;
        end

        if (status !== expected) begin
            $error("MBIST_STATUS %05h, expected %05h", status, expected);
            for (int i = 2; i < STATUS_BITS; i++)
                if (status[i] !== expected[i])
                    $display("  bit %0d (%s) reads %b, expected %b", i, macro_path(i), status[i], expected[i]);
            errors++;
        end
        if (hit_ready !== 4'b0000 && hit_ready !== 4'b1111) begin
            $error("lanes after the run read %b", hit_ready);
            errors++;
        end
        if (errors == 0)
            $display("bist_netlist: MBIST_STATUS %05h as expected", status);
        $finish;
    end

    // ACTIVITY DUMP
    // With +activity=FILE the design is dumped while the lanes are held for
    // the BIST run, and the run ends when they are released, so that the dump
    // spans the BIST run alone. Only the top's own nets and the first engine
    // are dumped, since all engines run the same sequence. Idle lanes toggle
    // ready every cycle, so the hold is taken as two clk edges in a row with
    // every ready low after the MBIST_RUN request.
    string   activity_file;
    realtime held;
    int      held_edges = 0;

    initial begin
        if ($value$plusargs("activity=%s", activity_file)) begin
            wait (started > 0.0);
            while (held_edges < 2) begin
                @(posedge clk);
                held_edges = (hit_ready === 4'b0000) ? held_edges + 1 : 0;
            end
            held = $realtime;
            $dumpfile(activity_file);
            $dumpvars(1, dut);
            $dumpvars(0, dut.u_engine0);
            wait (hit_ready === 4'b1111);
            $dumpflush;
            $display("FIGURE activity_ns %0.1f", $realtime - held);
            $finish;
        end
    end

endmodule
