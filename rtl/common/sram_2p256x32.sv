// Two-port 256x32 SRAM with registered read data and a guarded BIST port.
module sram_2p256x32 (
    input  logic        clk,

    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_din,
    input  logic [31:0] a_bm,
    output logic [31:0] a_dout,

    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_din,
    input  logic [31:0] b_bm,
    output logic [31:0] b_dout,

    input  logic        bist_en,
    input  logic        a_bist_men,
    input  logic        a_bist_wen,
    input  logic        a_bist_ren,
    input  logic [7:0]  a_bist_addr,
    input  logic [31:0] a_bist_din,
    input  logic [31:0] a_bist_bm,
    input  logic        b_bist_men,
    input  logic        b_bist_wen,
    input  logic        b_bist_ren,
    input  logic [7:0]  b_bist_addr,
    input  logic [31:0] b_bist_din,
    input  logic [31:0] b_bist_bm
);

    // BIST_EN EDGE GUARD
    // The macro forbids any access at the edge before and the edge after a
    // BIST_EN change, so both enables are held low while the request and the
    // two registered copies disagree.
    logic bist_en_q1;
    logic bist_en_q2;
    logic access_ok;

    always_ff @(posedge clk) begin
        bist_en_q1 <= bist_en;
        bist_en_q2 <= bist_en_q1;
    end

    assign access_ok = (bist_en == bist_en_q1) && (bist_en_q1 == bist_en_q2);

    // MACRO
    logic [31:0] a_dout_raw;
    logic [31:0] b_dout_raw;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men & access_ok),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout_raw),
        .A_BM        (a_bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q1),
        .A_BIST_MEN  (a_bist_men & access_ok),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   (a_bist_bm),
        .B_CLK       (clk),
        .B_MEN       (b_men & access_ok),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout_raw),
        .B_BM        (b_bm),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en_q1),
        .B_BIST_MEN  (b_bist_men & access_ok),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   (b_bist_bm)
    );

    // READ DATA REGISTERS
    // Read data arrives late in the cycle at the slow corner, so it is
    // registered right at the macro pins. The macro's outputs change only at
    // an edge that reads, so each register loads only in the cycle after a
    // read of its port, by the pins that BIST_EN selects. The read flags have
    // no reset: the data-path hold of a BIST run must not keep them low.
    logic a_read;
    logic b_read;

    always_ff @(posedge clk) begin
        a_read <= access_ok && (bist_en_q1 ? (a_bist_men && a_bist_ren) : (a_men && a_ren));
        b_read <= access_ok && (bist_en_q1 ? (b_bist_men && b_bist_ren) : (b_men && b_ren));
    end

    always_ff @(posedge clk) begin
        if (a_read) begin
            a_dout <= a_dout_raw;
        end
        if (b_read) begin
            b_dout <= b_dout_raw;
        end
    end

endmodule
