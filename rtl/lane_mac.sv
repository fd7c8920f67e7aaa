// One projection lane: 16x16 multiply, 40-bit accumulator and its drain copy.
module lane_mac (
    input  logic               operand_clk,    // gated clocks from the lane array
    input  logic               product_clk,
    input  logic               accumulate_clk,
    input  logic               shadow_clk,
    input  logic [15:0]        operand_next,
    input  logic [15:0]        coef,           // unsigned geometry coefficient
    input  logic               first,
    input  logic               shadow_load,
    input  logic [39:0]        shadow_in,
    output logic signed [31:0] product,
    output logic [39:0]        shadow_out
);

    // OPERAND
    logic signed [15:0] operand;

    always_ff @(posedge operand_clk) begin
        operand <= operand_next;
    end

    // MULTIPLY
    // An unsigned 16-bit coefficient times a signed 16-bit operand always fits 32 signed bits.
    logic signed [16:0] coef_signed;
    logic signed [31:0] product_next;

    assign coef_signed = {1'b0, coef};
    assign product_next = coef_signed * operand;

    always_ff @(posedge product_clk) begin
        product <= product_next;
    end

    // ACCUMULATE
    logic signed [39:0] product_wide;
    logic signed [39:0] accumulator;

    assign product_wide = {{8{product[31]}}, product};

    always_ff @(posedge accumulate_clk) begin
        accumulator <= first ? product_wide : accumulator + product_wide;
    end

    // DRAIN COPY
    // The shadow's clock runs on a load or a shift.
    logic [39:0] shadow;

    always_ff @(posedge shadow_clk) begin
        shadow <= shadow_load ? accumulator : shadow_in;
    end

    assign shadow_out = shadow;

endmodule
