// One projection lane: 16x16 multiply, 40-bit accumulator and its drain copy.
module lane_mac (
    input  logic               clk,
    input  logic               operand_load,
    input  logic [15:0]        operand_next,
    input  logic               multiply,
    input  logic [15:0]        coef,           // unsigned geometry coefficient
    input  logic               accumulate,
    input  logic               first,
    input  logic               shadow_load,
    input  logic               shadow_shift,
    input  logic [39:0]        shadow_in,
    output logic signed [31:0] product,
    output logic [39:0]        shadow_out
);

    // OPERAND
    logic signed [15:0] operand;

    always_ff @(posedge clk) begin
        if (operand_load) begin
            operand <= operand_next;
        end
    end

    // MULTIPLY
    // An unsigned 16-bit coefficient times a signed 16-bit operand always fits 32 signed bits.
    logic signed [16:0] coef_signed;
    logic signed [31:0] product_next;

    assign coef_signed = {1'b0, coef};
    assign product_next = coef_signed * operand;

    always_ff @(posedge clk) begin
        if (multiply) begin
            product <= product_next;
        end
    end

    // ACCUMULATE
    logic signed [39:0] product_wide;
    logic signed [39:0] accumulator;

    assign product_wide = {{8{product[31]}}, product};

    always_ff @(posedge clk) begin
        if (accumulate) begin
            accumulator <= first ? product_wide : accumulator + product_wide;
        end
    end

    // DRAIN COPY
    logic [39:0] shadow;

    always_ff @(posedge clk) begin
        if (shadow_load) begin
            shadow <= accumulator;
        end else if (shadow_shift) begin
            shadow <= shadow_in;
        end
    end

    assign shadow_out = shadow;

endmodule
