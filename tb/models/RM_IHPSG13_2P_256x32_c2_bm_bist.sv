`timescale 1ns/1ps

// Behavioural model of the 256x32 two-port SRAM with bit mask and BIST port, with an optional stuck cell.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic [31:0] memory [0:255];
    logic [31:0] a_read;
    logic [31:0] b_read;

    assign A_DOUT = a_read;
    assign B_DOUT = b_read;

    // STUCK CELL
    // Plusargs: +sram_stuck=PATH_PART +sram_stuck_addr=N +sram_stuck_bit=N
    // +sram_stuck_value=V, and +sram_list prints every instance path. A bit
    // stuck on the read data of one port alone is set through the package.
    string own_path;
    int    seen_revision;
    bit    stuck_here;
    string stuck_part;
    int    stuck_address;
    int    stuck_index;
    int    stuck_level;

    initial begin
        own_path      = $sformatf("%m");
        seen_revision = -1;
        stuck_here    = 1'b0;
        stuck_address = 0;
        stuck_index   = 0;
        stuck_level   = 0;
        if ($test$plusargs("sram_list"))
            $display("SRAM model %s", own_path);
        if ($value$plusargs("sram_stuck=%s", stuck_part)) begin
            void'($value$plusargs("sram_stuck_addr=%d", stuck_address));
            void'($value$plusargs("sram_stuck_bit=%d", stuck_index));
            void'($value$plusargs("sram_stuck_value=%d", stuck_level));
            sram_fault_pkg::set_stuck(stuck_part, stuck_address, stuck_index, stuck_level[0]);
        end
    end

    function automatic logic [31:0] apply_fault(logic [7:0] address, logic [31:0] word);
        logic [31:0] result;
        result = word;
        if (stuck_here && sram_fault_pkg::stuck_port == "" && address == sram_fault_pkg::stuck_addr[7:0])
            result[sram_fault_pkg::stuck_bit[4:0]] = sram_fault_pkg::stuck_value;
        return result;
    endfunction

    function automatic logic [31:0] read_fault(string port, logic [7:0] address, logic [31:0] word);
        logic [31:0] result;
        result = word;
        if (stuck_here && sram_fault_pkg::stuck_port == port && address == sram_fault_pkg::stuck_addr[7:0])
            result[sram_fault_pkg::stuck_bit[4:0]] = sram_fault_pkg::stuck_value;
        return result;
    endfunction

    task automatic refresh_fault();
        if (seen_revision != sram_fault_pkg::revision) begin
            seen_revision = sram_fault_pkg::revision;
            stuck_here = sram_fault_pkg::stuck_bit >= 0 && sram_fault_pkg::is_stuck(own_path);
            if (stuck_here) begin
                $display("SRAM model %s: bit %0d of word %0d stuck at %0d%s", own_path,
                         sram_fault_pkg::stuck_bit, sram_fault_pkg::stuck_addr, sram_fault_pkg::stuck_value,
                         sram_fault_pkg::stuck_port == "" ? "" : {" on the read data of port ", sram_fault_pkg::stuck_port});
                memory[sram_fault_pkg::stuck_addr[7:0]] = apply_fault(sram_fault_pkg::stuck_addr[7:0],
                                                                      memory[sram_fault_pkg::stuck_addr[7:0]]);
            end
        end
    endtask

    // PORT SELECTION
    logic        a_clock;
    logic        a_enable;
    logic        a_write;
    logic        a_read_enable;
    logic [7:0]  a_address;
    logic [31:0] a_data;
    logic [31:0] a_mask;

    assign a_clock       = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    assign a_enable      = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    assign a_write       = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    assign a_read_enable = A_BIST_EN ? A_BIST_REN  : A_REN;
    assign a_address     = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign a_data        = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    assign a_mask        = A_BIST_EN ? A_BIST_BM   : A_BM;

    logic        b_clock;
    logic        b_enable;
    logic        b_write;
    logic        b_read_enable;
    logic [7:0]  b_address;
    logic [31:0] b_data;
    logic [31:0] b_mask;

    assign b_clock       = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    assign b_enable      = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    assign b_write       = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    assign b_read_enable = B_BIST_EN ? B_BIST_REN  : B_REN;
    assign b_address     = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    assign b_data        = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    assign b_mask        = B_BIST_EN ? B_BIST_BM   : B_BM;

    // PORT CONFLICTS
    // The macro's ports work independently with no conflict handling. A read
    // of the word that the other port writes at the same edge returns an
    // undefined word, which the model gives as a random one, so that a design
    // that used it would fail its checks. Two writes to one word leave the
    // word undefined, and the model reports them. Both ports run on one clock
    // in this design, so each edge compares the ports' present inputs.
    function automatic bit a_writes_word(logic [7:0] address);
        return a_enable === 1'b1 && a_write === 1'b1 && a_address === address;
    endfunction

    function automatic bit b_writes_word(logic [7:0] address);
        return b_enable === 1'b1 && b_write === 1'b1 && b_address === address;
    endfunction

    always @(posedge a_clock) begin
        if (sram_fault_pkg::access_check && a_writes_word(b_address) && b_writes_word(a_address))
            $error("%m: port A and port B write word %0d at one edge", a_address);
    end

    // PORT A
    // A write with the read enable also set returns the newly written word.
    always @(posedge a_clock) begin
        logic [31:0] merged;
        refresh_fault();
        if (a_enable && a_write) begin
            merged = apply_fault(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
            memory[a_address] <= merged;
            if (a_read_enable)
                a_read <= read_fault("A", a_address, merged);
        end else if (a_enable && a_read_enable) begin
            a_read <= b_writes_word(a_address) ? $urandom : read_fault("A", a_address, memory[a_address]);
        end
    end

    // PORT B
    always @(posedge b_clock) begin
        logic [31:0] merged;
        refresh_fault();
        if (b_enable && b_write) begin
            merged = apply_fault(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
            memory[b_address] <= merged;
            if (b_read_enable)
                b_read <= read_fault("B", b_address, merged);
        end else if (b_enable && b_read_enable) begin
            b_read <= a_writes_word(b_address) ? $urandom : read_fault("B", b_address, memory[b_address]);
        end
    end

    // ACCESS RULE AROUND BIST_EN EDGES
    // The macro takes no access at the clock edge before or after a BIST_EN
    // change; the model reports one so that the guard in the wrapper is checked.
    logic a_bist_en_last;
    logic a_access_last;
    logic b_bist_en_last;
    logic b_access_last;
    int   a_edges;
    int   b_edges;

    initial begin
        a_edges = 0;
        b_edges = 0;
    end

    always @(posedge A_CLK) begin
        if (sram_fault_pkg::access_check && a_edges > 2 && A_BIST_EN !== a_bist_en_last
            && (a_access_last || A_MEN || A_BIST_MEN))
            $error("%m: port A accessed at an edge next to a BIST_EN change");
        a_bist_en_last = A_BIST_EN;
        a_access_last  = A_MEN || A_BIST_MEN;
        if (a_edges < 3)
            a_edges = a_edges + 1;
    end

    always @(posedge B_CLK) begin
        if (sram_fault_pkg::access_check && b_edges > 2 && B_BIST_EN !== b_bist_en_last
            && (b_access_last || B_MEN || B_BIST_MEN))
            $error("%m: port B accessed at an edge next to a BIST_EN change");
        b_bist_en_last = B_BIST_EN;
        b_access_last  = B_MEN || B_BIST_MEN;
        if (b_edges < 3)
            b_edges = b_edges + 1;
    end

endmodule
