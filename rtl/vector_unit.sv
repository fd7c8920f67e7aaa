// Vector SRAM traffic, CG updates, back-projection results, dot products and the stencil.
module vector_unit (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        bist_en,

    // command modes, static while a command runs
    input  logic        cmd_start,
    input  logic        mode_fwd,
    input  logic        mode_fwd_d,
    input  logic        mode_back,
    input  logic        mode_back_q,
    input  logic        mode_update,
    input  logic        mode_weights,

    // requests from part_ctrl
    input  logic        ev_valid,
    input  logic        ev_first,
    input  logic        ev_last,
    input  logic        ev_stencil,
    input  logic        vec0_rd,
    input  logic        vec0_init,
    input  logic [7:0]  vec0_addr,
    input  logic        vec1_rd,
    input  logic [7:0]  vec1_addr,
    input  logic        wgt_rd,
    input  logic [7:0]  wgt_addr,
    input  logic        weight_bank,

    // configuration
    input  logic [5:0]  back_shift,
    input  logic [5:0]  stencil_shift,
    input  logic [31:0] x_init,
    input  logic        has_north,
    input  logic        has_south,

    // steps from the broadcast
    input  logic        alpha_load,
    input  logic        beta_load,
    input  logic [31:0] step_data,

    // lanes
    input  logic [39:0] back_sum,
    output logic [15:0] fwd_operand,

    // reciprocal unit
    output logic        recip_valid,
    output logic [15:0] recip_x,
    input  logic        weight_valid,
    input  logic [15:0] weight_value,

    // neighbors
    input  logic        edge_n_in_valid,
    input  logic [31:0] edge_n_in_data,
    input  logic        edge_s_in_valid,
    input  logic [15:0] edge_s_in_data,
    output logic        edge_n_out_valid,
    output logic [15:0] edge_n_out_data,
    output logic        edge_s_out_valid,
    output logic [31:0] edge_s_out_data,

    // macros
    output logic        vec0_men,
    output logic        vec0_wen,
    output logic        vec0_ren,
    output logic [7:0]  vec0_sram_addr,
    output logic [31:0] vec0_din,
    input  logic [31:0] vec0_rdata,
    output logic        vec1_men,
    output logic        vec1_wen,
    output logic        vec1_ren,
    output logic [7:0]  vec1_sram_addr,
    output logic [31:0] vec1_din,
    input  logic [31:0] vec1_rdata,
    output logic        wgt_men,
    output logic        wgt_wen,
    output logic        wgt_ren,
    output logic [7:0]  wgt_sram_addr,
    output logic [31:0] wgt_din,
    input  logic [15:0] wgt_rdata,

    // dot-product partial
    output logic        dot_valid,
    output logic [39:0] dot_data,
    output logic        busy
);

    // Unity step (M = 2^23, E = -23) passes a word through the step unit unchanged,
    // so every forward operand takes the same path and latency as d'.
    localparam logic [23:0] UNITY_MANTISSA = 24'h80_0000;
    localparam logic [7:0]  UNITY_SHIFT    = 8'd41;

    // STEP REGISTERS
    logic [23:0] alpha_mantissa;
    logic [7:0]  alpha_shift;
    logic [23:0] beta_mantissa;
    logic [7:0]  beta_shift;
    logic [7:0]  step_shift;

    assign step_shift = 8'd18 - step_data[31:24];

    logic alpha_clk;
    logic beta_clk;

    clock_gate u_alpha_gate (.clk(clk), .en(alpha_load), .te(scan_en), .gclk(alpha_clk));
    clock_gate u_beta_gate (.clk(clk), .en(beta_load), .te(scan_en), .gclk(beta_clk));

    always_ff @(posedge alpha_clk or negedge rst_n) begin
        if (!rst_n) begin
            alpha_mantissa <= 24'd0;
            alpha_shift <= 8'd0;
        end else begin
            alpha_mantissa <= step_data[23:0];
            alpha_shift <= step_shift;
        end
    end

    always_ff @(posedge beta_clk or negedge rst_n) begin
        if (!rst_n) begin
            beta_mantissa <= 24'd0;
            beta_shift <= 8'd0;
        end else begin
            beta_mantissa <= step_data[23:0];
            beta_shift <= step_shift;
        end
    end

    // EVENT PIPELINE
    // Stage k holds the event whose first read reached the macros k cycles earlier.
    localparam int DEPTH = 7;

    logic [DEPTH-1:0] pipe_valid;
    logic [DEPTH-1:0] pipe_first;
    logic [DEPTH-1:0] pipe_last;
    logic [DEPTH-1:0] pipe_stencil;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
        end else begin
            pipe_valid <= {pipe_valid[DEPTH-2:0], ev_valid};
        end
    end

    always_ff @(posedge clk) begin
        pipe_first <= {pipe_first[DEPTH-2:0], ev_first};
        pipe_last <= {pipe_last[DEPTH-2:0], ev_last};
        pipe_stencil <= {pipe_stencil[DEPTH-2:0], ev_stencil};
    end

    // STEP UNITS
    logic               scale_a_valid;
    logic [23:0]        scale_a_mantissa;
    logic [7:0]         scale_a_shift;
    logic               scaled_a_valid;
    logic signed [31:0] scaled_a;
    logic               scaled_b_valid;
    logic signed [31:0] scaled_b;

    assign scale_a_valid = pipe_valid[2] && (mode_fwd || mode_update);

    // The step is chosen a cycle ahead, so the multipliers start from flops.
    logic step_clk;

    clock_gate u_step_gate (.clk(clk), .en(pipe_valid[1]), .te(scan_en), .gclk(step_clk));

    always_ff @(posedge step_clk) begin
        if (mode_update) begin
            scale_a_mantissa <= alpha_mantissa;
            scale_a_shift <= alpha_shift;
        end else if (mode_fwd_d && pipe_stencil[1]) begin
            scale_a_mantissa <= beta_mantissa;
            scale_a_shift <= beta_shift;
        end else begin
            scale_a_mantissa <= UNITY_MANTISSA;
            scale_a_shift <= UNITY_SHIFT;
        end
    end

    step_scale u_scale_a (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (rst_n),
        .in_valid  (scale_a_valid),
        .mantissa  (scale_a_mantissa),
        .shift     (scale_a_shift),
        .value     (vec0_rdata),
        .out_valid (scaled_a_valid),
        .result    (scaled_a)
    );

    step_scale u_scale_b (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (rst_n),
        .in_valid  (pipe_valid[2] && mode_update),
        .mantissa  (alpha_mantissa),
        .shift     (alpha_shift),
        .value     (vec1_rdata),
        .out_valid (scaled_b_valid),
        .result    (scaled_b)
    );

    // UPDATES
    // d' = r + beta d takes r from vec1, x' = x + alpha d takes x from vec0, r' = r - alpha q.
    logic signed [31:0] addend_a;
    logic signed [31:0] addend_b;
    logic               addend_load;

    assign addend_load = pipe_valid[4] && (mode_fwd || mode_update);

    logic addend_clk;

    clock_gate u_addend_gate (.clk(clk), .en(addend_load), .te(scan_en), .gclk(addend_clk));

    always_ff @(posedge addend_clk) begin
        if (mode_fwd_d && pipe_stencil[4]) begin
            addend_a <= vec1_rdata;
        end else if (mode_update) begin
            addend_a <= vec0_rdata;
        end else begin
            addend_a <= 32'sd0;
        end
        addend_b <= vec1_rdata;
    end

    logic signed [32:0] sum_a;
    logic signed [32:0] sum_b;
    logic [31:0]        result_a;
    logic [31:0]        result_b;

    assign sum_a = 33'(addend_a) + 33'(scaled_a);
    assign sum_b = 33'(addend_b) - 33'(scaled_b);

    logic result_a_clk;
    logic result_b_clk;

    clock_gate u_result_a_gate (.clk(clk), .en(scaled_a_valid), .te(scan_en), .gclk(result_a_clk));
    clock_gate u_result_b_gate (.clk(clk), .en(scaled_b_valid), .te(scan_en), .gclk(result_b_clk));

    always_ff @(posedge result_a_clk) begin
        result_a <= saturate_33(sum_a);
    end

    always_ff @(posedge result_b_clk) begin
        result_b <= saturate_33(sum_b);
    end

    assign fwd_operand = result_a[31:16];

    // BACK-PROJECTION RESULT
    logic               back_load;
    logic signed [39:0] back_scaled;
    logic signed [31:0] hs_read;
    logic [15:0]        d_read;
    logic signed [40:0] back_total;
    logic [31:0]        back_result;
    logic [15:0]        d_pair;

    assign back_load = pipe_valid[2] && mode_back;

    logic back_load_clk;
    logic back_result_clk;

    clock_gate u_back_load_gate (.clk(clk), .en(back_load), .te(scan_en), .gclk(back_load_clk));
    clock_gate u_back_result_gate (.clk(clk), .en(pipe_valid[3] && mode_back), .te(scan_en), .gclk(back_result_clk));

    always_ff @(posedge back_load_clk) begin
        back_scaled <= signed'(back_sum) >>> back_shift;
        hs_read <= vec1_rdata;
        d_read <= vec0_rdata[31:16];
    end

    assign back_total = mode_back_q ? 41'(back_scaled) + 41'(hs_read) : 41'(back_scaled) - 41'(hs_read);

    always_ff @(posedge back_result_clk) begin
        back_result <= saturate_41(back_total);
        d_pair <= d_read;
    end

    // STENCIL
    logic        hs_valid;
    logic [6:0]  hs_pixel;
    logic [31:0] hs_value;
    logic        stencil_busy;

    stencil u_stencil (
        .clk              (clk),
        .scan_en          (scan_en),
        .rst_n            (rst_n),
        .start            (cmd_start && mode_fwd),
        .has_north        (has_north),
        .has_south        (has_south),
        .shift            (stencil_shift),
        .feed_valid       (pipe_valid[6] && pipe_stencil[6] && mode_fwd),
        .feed_value       (result_a[31:16]),
        .feed_weight      (wgt_rdata),
        .edge_n_in_valid  (edge_n_in_valid),
        .edge_n_in_data   (edge_n_in_data),
        .edge_s_in_valid  (edge_s_in_valid),
        .edge_s_in_data   (edge_s_in_data),
        .edge_n_out_valid (edge_n_out_valid),
        .edge_n_out_data  (edge_n_out_data),
        .edge_s_out_valid (edge_s_out_valid),
        .edge_s_out_data  (edge_s_out_data),
        .hs_valid         (hs_valid),
        .hs_pixel         (hs_pixel),
        .hs_value         (hs_value),
        .busy             (stencil_busy)
    );

    // WEIGHTS
    assign recip_valid = pipe_valid[2] && mode_weights;
    assign recip_x = vec0_rdata[31:16];

    // WRITE REQUESTS
    logic       write_fwd;
    logic       write_update;
    logic       write_back;
    logic       vec0_write;
    logic       vec1_write;
    logic [6:0] vec0_count;
    logic [6:0] vec1_count;
    logic [6:0] wgt_count;

    assign write_fwd = pipe_valid[6] && pipe_stencil[6] && mode_fwd_d;
    assign write_update = pipe_valid[6] && mode_update;
    assign write_back = pipe_valid[4] && mode_back;
    assign vec0_write = write_fwd || write_update || (write_back && !mode_back_q);
    assign vec1_write = write_update || write_back;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec0_count <= 7'd0;
            vec1_count <= 7'd0;
            wgt_count <= 7'd0;
        end else if (cmd_start) begin
            vec0_count <= 7'd0;
            vec1_count <= 7'd0;
            wgt_count <= 7'd0;
        end else begin
            if (vec0_write) begin
                vec0_count <= vec0_count + 7'd1;
            end
            if (vec1_write) begin
                vec1_count <= vec1_count + 7'd1;
            end
            if (weight_valid) begin
                wgt_count <= wgt_count + 7'd1;
            end
        end
    end

    // MACRO INPUT REGISTERS
    logic [15:0] wgt_din_low;   // a weight fills the low half of its word

    assign wgt_din = {16'd0, wgt_din_low};

    // The command schedule keeps reads and writes of one macro in different cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec0_men <= 1'b0;
            vec0_wen <= 1'b0;
            vec0_ren <= 1'b0;
            vec1_men <= 1'b0;
            vec1_wen <= 1'b0;
            vec1_ren <= 1'b0;
            wgt_men <= 1'b0;
            wgt_wen <= 1'b0;
            wgt_ren <= 1'b0;
        end else begin
            vec0_men <= (vec0_rd || vec0_init || vec0_write) && !bist_en;
            vec0_wen <= vec0_init || vec0_write;
            vec0_ren <= vec0_rd;
            vec1_men <= (vec1_rd || vec1_write || hs_valid) && !bist_en;
            vec1_wen <= vec1_write || hs_valid;
            vec1_ren <= vec1_rd;
            wgt_men <= (wgt_rd || weight_valid) && !bist_en;
            wgt_wen <= weight_valid;
            wgt_ren <= wgt_rd;
        end
    end

    // Address and data have gates of their own, since a read loads only the address.
    logic vec0_addr_clk;
    logic vec0_din_clk;
    logic vec1_addr_clk;
    logic vec1_din_clk;
    logic wgt_addr_clk;
    logic wgt_din_clk;

    clock_gate u_vec0_addr_gate (.clk(clk), .en(vec0_write || vec0_init || vec0_rd), .te(scan_en), .gclk(vec0_addr_clk));
    clock_gate u_vec0_din_gate (.clk(clk), .en(vec0_write || vec0_init), .te(scan_en), .gclk(vec0_din_clk));
    clock_gate u_vec1_addr_gate (.clk(clk), .en(hs_valid || vec1_write || vec1_rd), .te(scan_en), .gclk(vec1_addr_clk));
    clock_gate u_vec1_din_gate (.clk(clk), .en(hs_valid || vec1_write), .te(scan_en), .gclk(vec1_din_clk));
    clock_gate u_wgt_addr_gate (.clk(clk), .en(weight_valid || wgt_rd), .te(scan_en), .gclk(wgt_addr_clk));
    clock_gate u_wgt_din_gate (.clk(clk), .en(weight_valid), .te(scan_en), .gclk(wgt_din_clk));

    always_ff @(posedge vec0_addr_clk) begin
        if (vec0_write) begin
            vec0_sram_addr <= {!mode_update, vec0_count};
        end else begin
            vec0_sram_addr <= vec0_addr;
        end
    end

    always_ff @(posedge vec0_din_clk) begin
        if (vec0_write) begin
            vec0_din <= mode_back ? back_result : result_a;
        end else begin
            vec0_din <= x_init;
        end
    end

    always_ff @(posedge vec1_addr_clk) begin
        if (hs_valid) begin
            vec1_sram_addr <= {1'b1, hs_pixel};
        end else if (vec1_write) begin
            vec1_sram_addr <= {mode_back_q, vec1_count};
        end else begin
            vec1_sram_addr <= vec1_addr;
        end
    end

    always_ff @(posedge vec1_din_clk) begin
        if (hs_valid) begin
            vec1_din <= hs_value;
        end else begin
            vec1_din <= mode_back ? back_result : result_b;
        end
    end

    always_ff @(posedge wgt_addr_clk) begin
        if (weight_valid) begin
            wgt_sram_addr <= {!weight_bank, wgt_count};
        end else begin
            wgt_sram_addr <= wgt_addr;
        end
    end

    always_ff @(posedge wgt_din_clk) begin
        wgt_din_low <= weight_value;
    end

    // DOT PRODUCT
    logic               dot_in_valid;
    logic               dot_in_first;
    logic               dot_in_last;
    logic signed [15:0] dot_in_a;
    logic signed [15:0] dot_in_b;

    always_comb begin
        if (mode_back) begin
            dot_in_valid = pipe_valid[4];
            dot_in_first = pipe_first[4];
            dot_in_last = pipe_last[4];
            dot_in_a = mode_back_q ? d_pair : back_result[31:16];
            dot_in_b = back_result[31:16];
        end else begin
            dot_in_valid = pipe_valid[6] && mode_update;
            dot_in_first = pipe_first[6];
            dot_in_last = pipe_last[6];
            dot_in_a = result_b[31:16];
            dot_in_b = result_b[31:16];
        end
    end

    logic               dot_product_valid;
    logic               dot_product_first;
    logic               dot_product_last;
    logic signed [31:0] dot_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dot_product_valid <= 1'b0;
            dot_valid <= 1'b0;
        end else begin
            dot_product_valid <= dot_in_valid;
            dot_valid <= dot_product_valid && dot_product_last;
        end
    end

    logic dot_in_clk;
    logic dot_sum_clk;

    clock_gate u_dot_in_gate (.clk(clk), .en(dot_in_valid), .te(scan_en), .gclk(dot_in_clk));
    clock_gate u_dot_sum_gate (.clk(clk), .en(dot_product_valid), .te(scan_en), .gclk(dot_sum_clk));

    always_ff @(posedge dot_in_clk) begin
        dot_product_first <= dot_in_first;
        dot_product_last <= dot_in_last;
        dot_product <= dot_in_a * dot_in_b;
    end

    logic signed [39:0] dot_product_wide;

    assign dot_product_wide = {{8{dot_product[31]}}, dot_product};

    always_ff @(posedge dot_sum_clk) begin
        dot_data <= dot_product_first ? dot_product_wide : dot_data + dot_product_wide;
    end

    assign busy = |pipe_valid || scaled_a_valid || scaled_b_valid || stencil_busy || dot_product_valid
                  || dot_valid || vec0_men || vec1_men || wgt_men;

    // SATURATION
    function automatic logic [31:0] saturate_33(input logic signed [32:0] value);
        if (value[32] != value[31]) begin
            return value[32] ? 32'h8000_0000 : 32'h7fff_ffff;
        end
        return value[31:0];
    endfunction

    function automatic logic [31:0] saturate_41(input logic signed [40:0] value);
        if ((&value[40:31]) || !(|value[40:31])) begin
            return value[31:0];
        end
        return value[40] ? 32'h8000_0000 : 32'h7fff_ffff;
    endfunction

endmodule
