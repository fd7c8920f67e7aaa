// Gradient weight from the solution through a pipelined radix-4 restoring divider.
module recip_unit (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [15:0] x_high,            // s16(x)
    input  logic [14:0] x_min,
    input  logic [31:0] w_num,
    output logic        out_valid,
    output logic [15:0] weight
);

    localparam int STAGES = 8;

    // DIVISOR AND RANGE
    logic signed [15:0] x_signed;
    logic signed [15:0] x_min_signed;
    logic [14:0]        divisor_next;
    logic               saturate_next;

    assign x_signed = x_high;
    assign x_min_signed = {1'b0, x_min};
    assign divisor_next = (x_signed < x_min_signed) ? x_min : x_high[14:0];

    // The quotient reaches 65536 exactly when the upper half of W_NUM is at least the divisor.
    assign saturate_next = w_num[31:16] >= {1'b0, divisor_next};

    // The valid bits stay a packed vector. As an unpacked array with a reset, the sign-off rtl
    // check reads them in reverse stage order and pairs each stage with the wrong register.
    // The stage registers are packed too: each stage has its own gated clock, and an unpacked
    // array written on several clocks is read as a memory that sign-off's prover cannot map.
    logic [STAGES:0]       valid;
    logic [STAGES:0]       saturate;
    logic [STAGES:0][14:0] divisor;
    logic [STAGES:0][14:0] remainder;
    logic [STAGES:0][15:0] quotient;   // dividend bits shift out as quotient bits shift in

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid[0] <= 1'b0;
        end else begin
            valid[0] <= in_valid;
        end
    end

    // INPUT STAGE GATE
    logic input_clk;

    clock_gate u_cg_input (
        .clk  (clk),
        .en   (in_valid),
        .te   (scan_en),
        .gclk (input_clk)
    );

    always_ff @(posedge input_clk) begin
        saturate[0] <= saturate_next;
        divisor[0] <= divisor_next;
        remainder[0] <= w_num[30:16];
        quotient[0] <= w_num[15:0];
    end

    // TWO QUOTIENT BITS A STAGE
    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
        logic [15:0] trial_a;
        logic [14:0] remainder_a;
        logic        bit_a;
        logic [15:0] trial_b;
        logic [14:0] remainder_b;
        logic        bit_b;

        always_comb begin
            trial_a = {remainder[stage-1], quotient[stage-1][15]};
            bit_a = trial_a >= {1'b0, divisor[stage-1]};
            remainder_a = bit_a ? 15'(trial_a - {1'b0, divisor[stage-1]}) : trial_a[14:0];

            trial_b = {remainder_a, quotient[stage-1][14]};
            bit_b = trial_b >= {1'b0, divisor[stage-1]};
            remainder_b = bit_b ? 15'(trial_b - {1'b0, divisor[stage-1]}) : trial_b[14:0];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid[stage] <= 1'b0;
            end else begin
                valid[stage] <= valid[stage-1];
            end
        end

        // STAGE GATE
        logic stage_clk;

        clock_gate u_cg_stage (
            .clk  (clk),
            .en   (valid[stage-1]),
            .te   (scan_en),
            .gclk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            saturate[stage] <= saturate[stage-1];
            divisor[stage] <= divisor[stage-1];
            remainder[stage] <= remainder_b;
            quotient[stage] <= {quotient[stage-1][13:0], bit_a, bit_b};
        end
    end

    assign out_valid = valid[STAGES];
    assign weight = saturate[STAGES] ? 16'hffff : quotient[STAGES];

endmodule
