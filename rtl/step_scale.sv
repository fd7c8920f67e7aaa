// Applies a CG step M * 2^E to a vector word and saturates the result to 32 bits.
module step_scale (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               rst_n,
    input  logic               in_valid,
    input  logic [23:0]        mantissa,
    input  logic [7:0]         shift,          // 18 - E
    input  logic signed [31:0] value,
    output logic               out_valid,
    output logic signed [31:0] result
);

    // PARTIAL PRODUCTS
    logic signed [15:0] value_high;
    logic signed [24:0] mantissa_signed;
    logic signed [39:0] high_next;
    logic        [39:0] low_next;

    assign value_high = value[31:16];
    assign mantissa_signed = {1'b0, mantissa};
    assign high_next = value_high * mantissa_signed;
    assign low_next = value[15:0] * mantissa;

    logic               product_valid;
    logic signed [39:0] product_high;
    logic        [39:0] product_low;
    logic        [7:0]  product_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= in_valid;
        end
    end

    logic product_clk;

    clock_gate u_product_gate (.clk(clk), .en(in_valid), .te(scan_en), .gclk(product_clk));

    always_ff @(posedge product_clk) begin
        product_high <= high_next;
        product_low <= low_next;
        product_shift <= shift;
    end

    // FULL PRODUCT
    logic signed [55:0] full_next;

    assign full_next = {product_high, 16'b0} + {16'b0, product_low};

    logic               full_valid;
    logic signed [55:0] full_product;
    logic        [7:0]  full_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_valid <= 1'b0;
        end else begin
            full_valid <= product_valid;
        end
    end

    logic full_clk;

    clock_gate u_full_gate (.clk(clk), .en(product_valid), .te(scan_en), .gclk(full_clk));

    always_ff @(posedge full_clk) begin
        full_product <= full_next;
        full_shift <= product_shift;
    end

    // SHIFT AND SATURATE
    // The product is placed 18 bits up, so one right shift by 18 - E covers both signs of E exactly.
    logic signed [73:0] placed;
    logic signed [73:0] shifted;
    logic               overflow;
    logic [31:0]        result_next;

    assign placed = {full_product, 18'b0};
    assign shifted = placed >>> full_shift;
    assign overflow = !((&shifted[73:31]) || !(|shifted[73:31]));

    always_comb begin
        if (overflow) begin
            result_next = shifted[73] ? 32'h8000_0000 : 32'h7fff_ffff;
        end else begin
            result_next = shifted[31:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= full_valid;
        end
    end

    logic result_clk;

    clock_gate u_result_gate (.clk(clk), .en(full_valid), .te(scan_en), .gclk(result_clk));

    always_ff @(posedge result_clk) begin
        result <= result_next;
    end

endmodule
