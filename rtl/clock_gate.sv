// Integrated clock gate with scan test enable, mapped on the kit's gating cell.
module clock_gate (
    input  logic clk,
    input  logic en,
    input  logic te,
    output logic gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (en),
        .SCE  (te),
        .GCLK (gclk)
    );

endmodule
