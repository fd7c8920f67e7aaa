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
    // Each entry has its own gate, since one entry loads a cycle. The register is packed, since
    // an unpacked array written on 64 clocks reads as a memory with 64 write ports.
    logic [63:0][15:0] chord;

    for (genvar entry = 0; entry < 64; entry++) begin : g_chord
        logic entry_clk;

        clock_gate u_gate (
            .clk  (clk),
            .en   (chord_we && chord_index == 6'(entry)),
            .te   (scan_en),
            .gclk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            chord[entry] <= chord_value;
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

    // BANK GATES
    logic operand_clk;
    logic product_clk;
    logic tag_clk;
    logic accumulate_clk;
    logic tree_clk;
    logic back_clk;
    logic shadow_clk;
    logic drain_clk;
    logic shadow_load;
    logic shadow_shift;

    clock_gate u_operand_gate (.clk(clk), .en(pre_valid), .te(scan_en), .gclk(operand_clk));
    clock_gate u_product_gate (.clk(clk), .en(coef_valid), .te(scan_en), .gclk(product_clk));
    clock_gate u_tag_gate (.clk(clk), .en(mul_valid), .te(scan_en), .gclk(tag_clk));
    clock_gate u_accumulate_gate (.clk(clk), .en(mul_valid && !back_mode), .te(scan_en), .gclk(accumulate_clk));
    clock_gate u_tree_gate (.clk(clk), .en(mul_valid && back_mode), .te(scan_en), .gclk(tree_clk));
    clock_gate u_back_gate (.clk(clk), .en(tree_valid), .te(scan_en), .gclk(back_clk));
    clock_gate u_shadow_gate (.clk(clk), .en(shadow_load || shadow_shift), .te(scan_en), .gclk(shadow_clk));
    clock_gate u_drain_gate (.clk(clk), .en(shadow_shift), .te(scan_en), .gclk(drain_clk));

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

    always_ff @(posedge product_clk) begin
        mul_first <= coef_first;
        mul_last <= coef_last;
        mul_chunk <= CHUNK_BITS'({coef_group, coef_base} >> LANE_BITS);
    end

    always_ff @(posedge tag_clk) begin
        acc_last <= mul_last;
        acc_chunk <= mul_chunk;
        tree_first <= mul_first;
    end

    // LANES
    logic signed [31:0] product [LANES];
    logic [39:0]        shadow  [LANES+1];

    assign shadow[LANES] = 40'b0;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [2:0]  chord_low;
        logic [15:0] operand_next;

        // With 8 lanes a chord group is one pass and its base is 0, so lane k always reads chord 8g + k.
        if (LANES == 8) begin : g_fixed
            assign chord_low = 3'(lane);
        end else begin : g_based
            assign chord_low = pre_base + 3'(lane);
        end
        assign operand_next = back_mode ? chord[{pre_group, chord_low}] : fwd_operand;

        lane_mac u_mac (
            .operand_clk    (operand_clk),
            .product_clk    (product_clk),
            .accumulate_clk (accumulate_clk),
            .shadow_clk     (shadow_clk),
            .operand_next   (operand_next),
            .coef           (coef[lane*16 +: 16]),
            .first          (mul_first),
            .shadow_load    (shadow_load),
            .shadow_in      (shadow[lane+1]),
            .product        (product[lane]),
            .shadow_out     (shadow[lane])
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

    always_ff @(posedge tree_clk) begin
        tree_sum <= tree_next;
    end

    // BACK-PROJECTION SUM
    logic signed [39:0] tree_wide;

    assign tree_wide = {{5{tree_sum[34]}}, tree_sum};

    always_ff @(posedge back_clk) begin
        back_sum <= tree_first ? tree_wide : back_sum + tree_wide;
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
        end else begin
            part_valid <= shadow_shift;
            if (shadow_load) begin
                drain_count <= DRAIN_BITS'(LANES);
                drain_index <= 6'(acc_chunk * LANES);
            end else if (shadow_shift) begin
                drain_count <= drain_count - DRAIN_BITS'(1);
                drain_index <= drain_index + 6'd1;
            end
        end
    end

    always_ff @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            part_index <= 6'd0;
            part_data <= 40'd0;
        end else begin
            part_index <= drain_index;
            part_data <= shadow[0];
        end
    end

    assign busy = mul_valid || acc_valid || tree_valid || shadow_shift || part_valid;

endmodule
