`timescale 1ns/1ps

// Stuck bits and pin rules added to the kit's SRAM model by bind.

// The kit's model has a functional view and a timed one whose delayed pins
// only a simulator with timing checks drives, so the runs take the first.
`define FUNCTIONAL

module kit_sram_bind (
    input logic        A_CLK_MUX,
    input logic        A_MEN_MUX,
    input logic        A_REN_MUX,
    input logic [7:0]  A_ADDR_MUX,
    input logic [31:0] dr_a_r,
    input logic        A_DLY,
    input logic        A_CLK,
    input logic        A_MEN,
    input logic        A_BIST_EN,
    input logic        A_BIST_MEN,
    input logic        B_CLK_MUX,
    input logic        B_MEN_MUX,
    input logic        B_REN_MUX,
    input logic [7:0]  B_ADDR_MUX,
    input logic [31:0] dr_b_r,
    input logic        B_DLY,
    input logic        B_CLK,
    input logic        B_MEN,
    input logic        B_BIST_EN,
    input logic        B_BIST_MEN
);

    string own_path;
    int    seen_revision;
    bit    stuck_here;

    initial begin
        own_path      = $sformatf("%m");
        seen_revision = -1;
        stuck_here    = 1'b0;
    end

    // STUCK BITS
    // A stuck cell is seen only through the read data, so the bit is set in
    // the kit's read register after every read or write-through of its word,
    // on both ports for a cell and on one port for a read-data fault.
    task automatic refresh_fault();
        if (seen_revision != sram_fault_pkg::revision) begin
            seen_revision = sram_fault_pkg::revision;
            stuck_here = sram_fault_pkg::stuck_bit >= 0 && sram_fault_pkg::is_stuck(own_path);
            if (stuck_here)
                $display("SRAM model %s: bit %0d of word %0d stuck at %0d%s", own_path,
                         sram_fault_pkg::stuck_bit, sram_fault_pkg::stuck_addr, sram_fault_pkg::stuck_value,
                         sram_fault_pkg::stuck_port == "" ? "" : {" on the read data of port ", sram_fault_pkg::stuck_port});
        end
    endtask

    function automatic bit faulty(string port, logic [7:0] address);
        return stuck_here && (sram_fault_pkg::stuck_port == "" || sram_fault_pkg::stuck_port == port)
            && address === sram_fault_pkg::stuck_addr[7:0];
    endfunction

    logic a_patch = 1'b0;
    logic b_patch = 1'b0;

    always @(posedge A_CLK_MUX) begin
        refresh_fault();
        if (A_MEN_MUX === 1'b1 && A_REN_MUX === 1'b1)
            a_patch <= faulty("A", A_ADDR_MUX);
    end

    always @(posedge B_CLK_MUX) begin
        refresh_fault();
        if (B_MEN_MUX === 1'b1 && B_REN_MUX === 1'b1)
            b_patch <= faulty("B", B_ADDR_MUX);
    end

    function automatic bit needs_patch(logic patch, logic [31:0] word);
        return patch && sram_fault_pkg::stuck_bit >= 0
            && word[sram_fault_pkg::stuck_bit[4:0]] !== sram_fault_pkg::stuck_value;
    endfunction

    always @(dr_a_r or a_patch)
        if (needs_patch(a_patch, dr_a_r))
            SRAM_2P_behavioral_bm_bist.dr_a_r[sram_fault_pkg::stuck_bit[4:0]] = sram_fault_pkg::stuck_value;

    always @(dr_b_r or b_patch)
        if (needs_patch(b_patch, dr_b_r))
            SRAM_2P_behavioral_bm_bist.dr_b_r[sram_fault_pkg::stuck_bit[4:0]] = sram_fault_pkg::stuck_value;

    // DELAY SETTING
    always @(posedge A_CLK)
        if (A_DLY !== 1'b1)
            $error("%m: A_DLY is %b, and the macro needs it tied to 1", A_DLY);

    always @(posedge B_CLK)
        if (B_DLY !== 1'b1)
            $error("%m: B_DLY is %b, and the macro needs it tied to 1", B_DLY);

    // ACCESS RULE AROUND BIST_EN EDGES
    // No access at the clock edge before or after a BIST_EN change, as the
    // project's own model checks it.
    logic a_bist_en_last;
    logic a_access_last;
    logic b_bist_en_last;
    logic b_access_last;
    int   a_edges = 0;
    int   b_edges = 0;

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

bind SRAM_2P_behavioral_bm_bist kit_sram_bind u_checks (.*);
