// Step size divider giving step(N, D) as a 24-bit mantissa and a signed exponent, one at a time.
module step_div (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               start,
    input  logic signed [41:0] numerator,
    input  logic signed [41:0] denominator,
    output logic               done,         // one cycle, 15 cycles after start
    output logic [23:0]        mantissa,
    output logic signed [7:0]  exponent
);

    localparam logic [3:0] LAST_STEP = 4'd12;

    // NORMALIZATION
    // Each stage tests the top bits and shifts, so the count and the shifted value come out together.
    // 3D rides along with D, which keeps the three-times multiple out of the divider loop.
    logic        zero_step;
    logic [5:0]  num_zeros;
    logic [5:0]  den_zeros;
    logic [41:0] num_shifted;
    logic [41:0] den_shifted;
    logic [43:0] den3_shifted;
    logic [7:0]  exponent_base;

    always_comb begin
        num_shifted = numerator;
        num_zeros   = '0;

        if (num_shifted[41:10] == '0) begin
            num_zeros[5] = 1'b1;
            num_shifted  = {num_shifted[9:0], 32'b0};
        end
        if (num_shifted[41:26] == '0) begin
            num_zeros[4] = 1'b1;
            num_shifted  = {num_shifted[25:0], 16'b0};
        end
        if (num_shifted[41:34] == '0) begin
            num_zeros[3] = 1'b1;
            num_shifted  = {num_shifted[33:0], 8'b0};
        end
        if (num_shifted[41:38] == '0) begin
            num_zeros[2] = 1'b1;
            num_shifted  = {num_shifted[37:0], 4'b0};
        end
        if (num_shifted[41:40] == '0) begin
            num_zeros[1] = 1'b1;
            num_shifted  = {num_shifted[39:0], 2'b0};
        end
        if (!num_shifted[41]) begin
            num_zeros[0] = 1'b1;
            num_shifted  = {num_shifted[40:0], 1'b0};
        end
    end

    always_comb begin
        den_shifted  = denominator;
        den3_shifted = 44'(denominator) + {1'b0, denominator, 1'b0};
        den_zeros    = '0;

        if (den_shifted[41:10] == '0) begin
            den_zeros[5] = 1'b1;
            den_shifted  = {den_shifted[9:0], 32'b0};
            den3_shifted = {den3_shifted[11:0], 32'b0};
        end
        if (den_shifted[41:26] == '0) begin
            den_zeros[4] = 1'b1;
            den_shifted  = {den_shifted[25:0], 16'b0};
            den3_shifted = {den3_shifted[27:0], 16'b0};
        end
        if (den_shifted[41:34] == '0) begin
            den_zeros[3] = 1'b1;
            den_shifted  = {den_shifted[33:0], 8'b0};
            den3_shifted = {den3_shifted[35:0], 8'b0};
        end
        if (den_shifted[41:38] == '0) begin
            den_zeros[2] = 1'b1;
            den_shifted  = {den_shifted[37:0], 4'b0};
            den3_shifted = {den3_shifted[39:0], 4'b0};
        end
        if (den_shifted[41:40] == '0) begin
            den_zeros[1] = 1'b1;
            den_shifted  = {den_shifted[39:0], 2'b0};
            den3_shifted = {den3_shifted[41:0], 2'b0};
        end
        if (!den_shifted[41]) begin
            den_zeros[0] = 1'b1;
            den_shifted  = {den_shifted[40:0], 1'b0};
            den3_shifted = {den3_shifted[42:0], 1'b0};
        end
    end

    // A negative N cannot come from a sum of squares and is taken as zero
    assign zero_step     = (numerator <= 0) || (denominator <= 0);
    assign exponent_base = {2'b00, den_zeros} - {2'b00, num_zeros} - 8'd24;

    // DIVIDER STATE
    logic        load_clk;
    logic        step_clk;
    logic        running;
    logic        first_step;
    logic        finished;
    logic [3:0]  step_count;
    logic        zero_held;
    logic [7:0]  exponent_held;
    logic [41:0] divisor;
    logic [43:0] divisor3;
    logic [41:0] remainder;
    logic [25:0] quotient;
    logic        busy;

    clock_gate u_cg_load (
        .clk  (clk),
        .en   (start),
        .te   (scan_en),
        .gclk (load_clk)
    );

    clock_gate u_cg_step (
        .clk  (clk),
        .en   (start | running),
        .te   (scan_en),
        .gclk (step_clk)
    );

    always_ff @(posedge load_clk) begin
        zero_held     <= zero_step;
        exponent_held <= exponent_base;
        divisor       <= den_shifted;
        divisor3      <= den3_shifted;
    end

    // RADIX-4 STEP
    // The first step divides 2 Nn and gives a digit of 1 to 3. Later steps shift the remainder by two.
    logic [43:0] dividend;
    logic [44:0] less_one;
    logic [44:0] less_two;
    logic [44:0] less_three;
    logic [1:0]  digit;
    logic [41:0] next_remainder;

    assign dividend   = first_step ? {1'b0, remainder, 1'b0} : {remainder, 2'b00};
    assign less_one   = {1'b0, dividend} - {3'b000, divisor};
    assign less_two   = {1'b0, dividend} - {2'b00, divisor, 1'b0};
    assign less_three = {1'b0, dividend} - {1'b0, divisor3};

    always_comb begin
        if (!less_three[44]) begin
            digit          = 2'd3;
            next_remainder = less_three[41:0];
        end else if (!less_two[44]) begin
            digit          = 2'd2;
            next_remainder = less_two[41:0];
        end else if (!less_one[44]) begin
            digit          = 2'd1;
            next_remainder = less_one[41:0];
        end else begin
            digit          = 2'd0;
            next_remainder = dividend[41:0];
        end
    end

    always_ff @(posedge step_clk) begin
        if (start) begin
            remainder <= num_shifted;
            quotient  <= '0;
        end else begin
            remainder <= next_remainder;
            quotient  <= {quotient[23:0], digit};
        end
    end

    assign busy = running | finished;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            first_step <= 1'b0;
            finished   <= 1'b0;
            step_count <= '0;
        end else begin
            finished <= running && (step_count == LAST_STEP);

            assert (!(start && busy)) else $error("step_div: start while a division is running");

            // a remainder is always below a normalized divisor, so it fits in 42 bits
            if (running && !zero_held) begin
                assert ((digit == 2'd0)
                        || ((digit == 2'd1) && (less_one[43:42] == 2'b00))
                        || ((digit == 2'd2) && (less_two[43:42] == 2'b00))
                        || ((digit == 2'd3) && (less_three[43:42] == 2'b00)))
                    else $error("step_div: remainder out of range");
            end

            if (start) begin
                running    <= 1'b1;
                first_step <= 1'b1;
                step_count <= '0;
            end else if (running) begin
                first_step <= 1'b0;
                step_count <= step_count + 4'd1;

                if (step_count == LAST_STEP) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // ROUNDING
    logic        round_clk;
    logic        high_quotient;
    logic [24:0] guarded;
    logic [24:0] rounded;         // (G + 1) >> 1
    logic        carry;

    assign high_quotient = quotient[25];
    assign guarded       = high_quotient ? quotient[25:1] : quotient[24:0];
    assign rounded       = {1'b0, guarded[24:1]} + 25'(guarded[0]);
    assign carry         = rounded[24];

    clock_gate u_cg_round (
        .clk  (clk),
        .en   (finished),
        .te   (scan_en),
        .gclk (round_clk)
    );

    always_ff @(posedge round_clk or negedge rst_n) begin
        if (!rst_n) begin
            mantissa <= '0;
            exponent <= '0;
        end else if (zero_held) begin
            mantissa <= '0;
            exponent <= '0;
        end else begin
            mantissa <= carry ? 24'h800000 : rounded[23:0];
            exponent <= exponent_held + 8'(high_quotient) + 8'(carry);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= finished;
        end
    end


endmodule
