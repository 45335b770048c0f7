`timescale 1ns/1ps

// Random access stream into one SRAM model, printing its read data every cycle.
module sram_compare_tb;

    localparam real PERIOD_NS = 7.142;

    int cycles = 20000;
    int seed   = 1;

    logic        clk = 1'b0;
    logic        bist_en = 1'b0;
    logic        a_dly = 1'b1;
    logic        b_dly = 1'b1;

    // PORT INPUTS
    // Index 0 is the functional port, index 1 the BIST port.
    logic        a_men  [2];
    logic        a_wen  [2];
    logic        a_ren  [2];
    logic [7:0]  a_addr [2];
    logic [31:0] a_din  [2];
    logic [31:0] a_bm   [2];
    logic        b_men  [2];
    logic        b_wen  [2];
    logic        b_ren  [2];
    logic [7:0]  b_addr [2];
    logic [31:0] b_din  [2];
    logic [31:0] b_bm   [2];
    logic [31:0] a_dout;
    logic [31:0] b_dout;

    RM_IHPSG13_2P_256x32_c2_bm_bist dut (
        .A_CLK       (clk),
        .A_MEN       (a_men[0]),
        .A_WEN       (a_wen[0]),
        .A_REN       (a_ren[0]),
        .A_ADDR      (a_addr[0]),
        .A_DIN       (a_din[0]),
        .A_DLY       (a_dly),
        .A_DOUT      (a_dout),
        .A_BM        (a_bm[0]),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (a_men[1]),
        .A_BIST_WEN  (a_wen[1]),
        .A_BIST_REN  (a_ren[1]),
        .A_BIST_ADDR (a_addr[1]),
        .A_BIST_DIN  (a_din[1]),
        .A_BIST_BM   (a_bm[1]),
        .B_CLK       (clk),
        .B_MEN       (b_men[0]),
        .B_WEN       (b_wen[0]),
        .B_REN       (b_ren[0]),
        .B_ADDR      (b_addr[0]),
        .B_DIN       (b_din[0]),
        .B_DLY       (b_dly),
        .B_DOUT      (b_dout),
        .B_BM        (b_bm[0]),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (b_men[1]),
        .B_BIST_WEN  (b_wen[1]),
        .B_BIST_REN  (b_ren[1]),
        .B_BIST_ADDR (b_addr[1]),
        .B_BIST_DIN  (b_din[1]),
        .B_BIST_BM   (b_bm[1])
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    // STIMULUS HELPERS
    function automatic logic [31:0] random_mask();
        logic [31:0] mask;
        case ($urandom_range(4))
            0: mask = '1;
            1: mask = '0;
            2: for (int i = 0; i < 4; i++) mask[8 * i +: 8] = {8{$urandom_range(1) == 1}};
            default: mask = $urandom;
        endcase
        return mask;
    endfunction

    // Addresses stay within a few words most of the time, so that reads find
    // words written shortly before with other masks.
    function automatic logic [7:0] random_address();
        return $urandom_range(7) == 0 ? 8'($urandom) : 8'($urandom_range(15));
    endfunction

    task automatic random_port(output logic men, output logic wen, output logic ren, output logic [7:0] addr,
                               output logic [31:0] din, output logic [31:0] bm);
        men  = $urandom_range(9) < 7;
        wen  = $urandom_range(1);
        ren  = $urandom_range(1);
        addr = random_address();
        din  = $urandom;
        bm   = random_mask();
    endtask

    // COUNTS
    int reads;
    int writes;
    int write_throughs;
    int partial_masks;
    int idle_enables;
    int bist_changes;
    int bist_cycles;

    // STREAM
    // Inputs change at the falling edge. Around a BIST_EN change both enables
    // of each port are low at the edge before and the edge after it, and the
    // ports never write one word together or read the word that the other
    // writes, whose result the macro leaves undefined.
    int quiet;
    int flip_at;

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        quiet   = 0;
        flip_at = -1;
        for (int p = 0; p < 2; p++) begin
            a_men[p] = 1'b0;
            b_men[p] = 1'b0;
            random_port(a_men[p], a_wen[p], a_ren[p], a_addr[p], a_din[p], a_bm[p]);
            random_port(b_men[p], b_wen[p], b_ren[p], b_addr[p], b_din[p], b_bm[p]);
            a_men[p] = 1'b0;
            b_men[p] = 1'b0;
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            int selected;
            @(negedge clk);
            $display("%0d %h %h", cycle, a_dout, b_dout);

            // Stuck bits for the last half: a read data fault, then a cell
            if (cycle == cycles / 2) begin
                sram_fault_pkg::set_stuck_read("dut", "B", 7, 20, 1'b0);
                $display("from cycle %0d: bit 20 of word 7 stuck at 0 on the read data of port B", cycle);
            end
            if (cycle == 3 * cycles / 4) begin
                sram_fault_pkg::set_stuck("dut", 5, 9, 1'b1);
                $display("from cycle %0d: bit 9 of word 5 stuck at 1", cycle);
            end

            if (cycle == cycles / 4 && $test$plusargs("dly_low"))
                b_dly = 1'b0;

            if (cycle == flip_at) begin
                bist_en = ~bist_en;
                bist_changes++;
            end

            for (int p = 0; p < 2; p++) begin
                random_port(a_men[p], a_wen[p], a_ren[p], a_addr[p], a_din[p], a_bm[p]);
                random_port(b_men[p], b_wen[p], b_ren[p], b_addr[p], b_din[p], b_bm[p]);
            end

            if (quiet == 0 && flip_at < cycle && $urandom_range(39) == 0) begin
                flip_at = cycle + 1;
                quiet   = 2;
            end
            if (quiet > 0) begin
                for (int p = 0; p < 2; p++) begin
                    a_men[p] = 1'b0;
                    b_men[p] = 1'b0;
                end
                quiet--;
            end

            selected = bist_en ? 1 : 0;
            if (a_addr[selected] == b_addr[selected] && a_men[selected] && b_men[selected]
                && (a_wen[selected] || b_wen[selected]))
                b_addr[selected] = b_addr[selected] ^ 8'h01;

            if (bist_en)
                bist_cycles++;
            if (a_men[selected] && a_wen[selected] && a_ren[selected])
                write_throughs++;
            else if (a_men[selected] && a_wen[selected])
                writes++;
            else if (a_men[selected] && a_ren[selected])
                reads++;
            else if (a_men[selected])
                idle_enables++;
            if (a_men[selected] && a_wen[selected] && a_bm[selected] != '0 && a_bm[selected] != '1)
                partial_masks++;
        end

        $display("stream: %0d cycles, %0d in BIST, %0d BIST_EN changes; port A: %0d reads, %0d writes, %0d write-throughs, %0d enabled idle, %0d partial masks",
                 cycles, bist_cycles, bist_changes, reads, writes, write_throughs, idle_enables, partial_masks);
        $finish;
    end

endmodule
