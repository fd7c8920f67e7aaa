// Single-port 256x32 SRAM with gated clock, BIST port and registered read data.
module sram_256x32 (
    input  logic          clk,
    input  logic          scan_en,
    // functional port
    input  logic          men,
    input  logic          wen,
    input  logic          ren,
    input  logic [7:0]    addr,
    input  logic [31:0]   din,
    input  logic [31:0]   bm,
    // BIST port
    input  logic          bist_en,
    input  logic          bist_men,
    input  logic          bist_wen,
    input  logic          bist_ren,
    input  logic [7:0]    bist_addr,
    input  logic [31:0]   bist_din,
    input  logic [31:0]   bist_bm,
    // read data, two cycles after the request
    output logic [31:0]   rdata
);

    logic          gclk;
    logic [31:0]   dout;
    logic          read_pending;

    // A_CLK and A_BIST_CLK share one gated net, since the Liberty times A_DOUT from A_CLK only
    clock_gate u_cg (
        .clk  (clk),
        .en   (men | bist_men | read_pending),
        .te   (scan_en),
        .gclk (gclk)
    );

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (gclk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (gclk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

    // capture at the pin edge
    // free-running, so the gate enable never depends on its own clock
    always_ff @(posedge clk) begin
        read_pending <= (men & ren) | (bist_men & bist_ren);
    end

    // No logic in front of the capture flop: A_DOUT holds the last read word between reads, and
    // the gated clock only runs around accesses, so an unconditional capture keeps that word.
    always_ff @(posedge gclk) begin
        rdata <= dout;
    end

endmodule
