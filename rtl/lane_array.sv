// Multiply-accumulate lanes, back-projection adder tree and the local chord register.
module lane_array #(
    parameter int LANES = 8
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 rst_n,
    input  logic                 back_mode,

    // chord register
    input  logic                 chord_we,
    input  logic [5:0]           chord_index,
    input  logic [15:0]          chord_value,

    // operand capture, one cycle ahead of the coefficients
    input  logic                 pre_valid,
    input  logic [2:0]           pre_group,
    input  logic [2:0]           pre_base,
    input  logic [15:0]          fwd_operand,

    // coefficients
    input  logic                 coef_valid,
    input  logic                 coef_first,
    input  logic                 coef_last,
    input  logic [2:0]           coef_group,
    input  logic [2:0]           coef_base,
    input  logic [LANES*16-1:0]  coef,

    // results
    output logic [39:0]          back_sum,
    output logic                 part_valid,
    output logic [5:0]           part_index,
    output logic [39:0]          part_data,
    output logic                 busy
);

    localparam int LANE_BITS  = (LANES == 8) ? 3 : (LANES == 4) ? 2 : 1;
    localparam int CHUNK_BITS = 6 - LANE_BITS;
    localparam int DRAIN_BITS = $clog2(LANES + 1);

    // CHORD REGISTER
    logic [15:0] chord [64];

    for (genvar entry = 0; entry < 64; entry++) begin : g_chord
        always_ff @(posedge clk) begin
            if (chord_we && chord_index == 6'(entry)) begin
                chord[entry] <= chord_value;
            end
        end
    end

    // PIPELINE TAGS
    logic       mul_valid;
    logic       mul_first;
    logic       mul_last;
    logic [CHUNK_BITS-1:0] mul_chunk;   // first chord over LANES
    logic       acc_valid;
    logic       acc_last;
    logic [CHUNK_BITS-1:0] acc_chunk;
    logic       tree_valid;
    logic       tree_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_valid <= 1'b0;
            acc_valid <= 1'b0;
            tree_valid <= 1'b0;
        end else begin
            mul_valid <= coef_valid;
            acc_valid <= mul_valid && !back_mode;
            tree_valid <= mul_valid && back_mode;
        end
    end

    always_ff @(posedge clk) begin
        if (coef_valid) begin
            mul_first <= coef_first;
            mul_last <= coef_last;
            mul_chunk <= CHUNK_BITS'({coef_group, coef_base} >> LANE_BITS);
        end
        if (mul_valid) begin
            acc_last <= mul_last;
            acc_chunk <= mul_chunk;
            tree_first <= mul_first;
        end
    end

    // LANES
    logic signed [31:0] product [LANES];
    logic [39:0]        shadow  [LANES+1];
    logic               shadow_load;
    logic               shadow_shift;

    assign shadow[LANES] = 40'b0;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [2:0]  chord_low;
        logic [15:0] operand_next;

        assign chord_low = pre_base + 3'(lane);
        assign operand_next = back_mode ? chord[{pre_group, chord_low}] : fwd_operand;

        lane_mac u_mac (
            .clk          (clk),
            .operand_load (pre_valid),
            .operand_next (operand_next),
            .multiply     (coef_valid),
            .coef         (coef[lane*16 +: 16]),
            .accumulate   (mul_valid && !back_mode),
            .first        (mul_first),
            .shadow_load  (shadow_load),
            .shadow_shift (shadow_shift),
            .shadow_in    (shadow[lane+1]),
            .product      (product[lane]),
            .shadow_out   (shadow[lane])
        );
    end

    // ADDER TREE
    logic signed [34:0] tree_next;
    logic signed [34:0] tree_sum;

    always_comb begin
        tree_next = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            tree_next = tree_next + {{3{product[lane][31]}}, product[lane]};
        end
    end

    always_ff @(posedge clk) begin
        if (mul_valid && back_mode) begin
            tree_sum <= tree_next;
        end
    end

    // BACK-PROJECTION SUM
    logic signed [39:0] tree_wide;

    assign tree_wide = {{5{tree_sum[34]}}, tree_sum};

    always_ff @(posedge clk) begin
        if (tree_valid) begin
            back_sum <= tree_first ? tree_wide : back_sum + tree_wide;
        end
    end

    // DRAIN
    // A chord group takes at least 128 cycles, so a drain of LANES partials always ends before the next load.
    logic [DRAIN_BITS-1:0] drain_count;
    logic [5:0] drain_index;

    assign shadow_load = acc_valid && acc_last;
    assign shadow_shift = drain_count != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= '0;
            drain_index <= 6'd0;
            part_valid <= 1'b0;
            part_index <= 6'd0;
            part_data <= 40'd0;
        end else begin
            part_valid <= shadow_shift;
            if (shadow_load) begin
                drain_count <= DRAIN_BITS'(LANES);
                drain_index <= 6'(acc_chunk * LANES);
            end else if (shadow_shift) begin
                drain_count <= drain_count - DRAIN_BITS'(1);
                drain_index <= drain_index + 6'd1;
            end
            if (shadow_shift) begin
                part_index <= drain_index;
                part_data <= shadow[0];
            end
        end
    end

    assign busy = mul_valid || acc_valid || tree_valid || shadow_shift || part_valid;

endmodule
