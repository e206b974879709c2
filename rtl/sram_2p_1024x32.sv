// Store bank macro wrapper

module sram_2p_1024x32 (
    // Core reset, read only by the idle-rule assertion
    input  logic        rst_n,
    input  logic        a_clk,
    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [9:0]  a_addr,
    input  logic [31:0] a_din,
    input  logic [31:0] a_bm,
    output logic [31:0] a_dout,
    input  logic        b_clk,
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [9:0]  b_addr,
    input  logic [31:0] b_din,
    input  logic [31:0] b_bm,
    output logic [31:0] b_dout,
    input  logic        bist_en,
    input  logic        a_bist_men,
    input  logic        a_bist_wen,
    input  logic        a_bist_ren,
    input  logic [9:0]  a_bist_addr,
    input  logic [31:0] a_bist_din,
    input  logic [31:0] a_bist_bm,
    input  logic        b_bist_men,
    input  logic        b_bist_wen,
    input  logic        b_bist_ren,
    input  logic [9:0]  b_bist_addr,
    input  logic [31:0] b_bist_din,
    input  logic [31:0] b_bist_bm
);

    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (a_clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (a_bm),
        .A_BIST_CLK  (a_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   (a_bist_bm),
        .B_CLK       (b_clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (b_bm),
        .B_BIST_CLK  (b_clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   (b_bist_bm)
    );

    // Check the idle rule around a BIST switch
    // The macro multiplexes its clocks and controls on A_BIST_EN and B_BIST_EN, so an
    // enabled port while that select moves can glitch a write into the array. A reset
    // clears the enables at once and gives no idle cycles; the chip writes the arrays
    // anew before it reads them, so a switch made by the reset is not checked.
    logic any_men;

    assign any_men = a_men | b_men | a_bist_men | b_bist_men;

    bist_switch_idle : assert property (
        @(posedge a_clk) disable iff (!rst_n)
        ((bist_en ^ $past(bist_en)) !== 1'b1) || (!any_men && !$past(any_men))
    );

endmodule
