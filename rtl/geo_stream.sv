// Geometry SRAM requests, pair select toward the lanes and host geometry access.
module geo_stream #(
    parameter int LANES = 8
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 rst_n,
    input  logic                 bist_en,

    // requests from part_ctrl
    input  logic [3:0]           req_men,
    input  logic                 req_write,
    input  logic [8:0]           req_addr,
    input  logic                 req_half,
    input  logic [31:0]          req_wdata,
    input  logic                 req_host,
    input  logic                 req_lane,
    input  logic                 req_first,
    input  logic                 req_last,
    input  logic [2:0]           req_group,
    input  logic [2:0]           req_base,

    // macro ports, shared by the four macros except the enables
    output logic [3:0]           sram_men,
    output logic                 sram_wen,
    output logic                 sram_ren,
    output logic [8:0]           sram_addr,
    output logic [63:0]          sram_din,
    output logic [63:0]          sram_bm,
    input  logic [63:0]          geo0_rdata,
    input  logic [63:0]          geo1_rdata,
    input  logic [63:0]          geo2_rdata,
    input  logic [63:0]          geo3_rdata,

    // toward the lanes
    output logic                 pre_valid,
    output logic [2:0]           pre_group,
    output logic [2:0]           pre_base,
    output logic                 coef_valid,
    output logic                 coef_first,
    output logic                 coef_last,
    output logic [2:0]           coef_group,
    output logic [2:0]           coef_base,
    output logic [LANES*16-1:0]  coef,

    // host read data, valid two cycles after the request reaches the macros
    output logic [31:0]          host_rdata,
    output logic                 busy
);

    localparam int PASSES    = 8 / LANES;
    localparam int PASS_BITS = (LANES == 8) ? 0 : (LANES == 4) ? 1 : 2;

    // MACRO INPUT REGISTERS
    logic [31:0] wdata_q;
    logic        half_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_men <= 4'b0;
            sram_wen <= 1'b0;
            sram_ren <= 1'b0;
        end else begin
            sram_men <= bist_en ? 4'b0 : req_men;
            sram_wen <= req_write;
            sram_ren <= !req_write;
        end
    end

    logic addr_clk;
    logic wdata_clk;

    clock_gate u_cg_addr (
        .clk  (clk),
        .en   (|req_men),
        .te   (scan_en),
        .gclk (addr_clk)
    );

    clock_gate u_cg_wdata (
        .clk  (clk),
        .en   (req_write),
        .te   (scan_en),
        .gclk (wdata_clk)
    );

    always_ff @(posedge addr_clk) begin
        sram_addr <= req_addr;
    end

    always_ff @(posedge wdata_clk) begin
        wdata_q <= req_wdata;
        half_q <= req_half;
    end

    // Host writes carry one 32-bit half, and the bit mask keeps the other.
    assign sram_din = {wdata_q, wdata_q};
    assign sram_bm = {{32{half_q}}, {32{!half_q}}};

    // TAGS TO THE READ DATA
    // Each tag stage has its own gated clock, so the stage arrays are packed: an unpacked array
    // written on several clocks is read as a memory that sign-off's prover cannot map.
    logic [1:0]      lane_valid;
    logic [1:0]      lane_first;
    logic [1:0]      lane_last;
    logic [1:0][2:0] lane_group;
    logic [2:0]      host_valid;
    logic [2:0][1:0] host_macro;
    logic [2:0]      host_half;
    logic [1:0]      host_macro_next;

    assign host_macro_next = req_men[3] ? 2'd3 : req_men[2] ? 2'd2 : req_men[1] ? 2'd1 : 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 2'b0;
            host_valid <= 3'b0;
            pre_valid <= 1'b0;
        end else begin
            lane_valid <= {lane_valid[0], req_lane};
            host_valid <= {host_valid[1:0], req_host};
            pre_valid <= lane_valid[1];
        end
    end

    // TAG STAGE GATES
    logic [1:0] lane_clk;
    logic [2:0] host_clk;

    clock_gate u_cg_lane0 (
        .clk  (clk),
        .en   (req_lane),
        .te   (scan_en),
        .gclk (lane_clk[0])
    );

    clock_gate u_cg_lane1 (
        .clk  (clk),
        .en   (lane_valid[0]),
        .te   (scan_en),
        .gclk (lane_clk[1])
    );

    clock_gate u_cg_host0 (
        .clk  (clk),
        .en   (req_host),
        .te   (scan_en),
        .gclk (host_clk[0])
    );

    clock_gate u_cg_host1 (
        .clk  (clk),
        .en   (host_valid[0]),
        .te   (scan_en),
        .gclk (host_clk[1])
    );

    clock_gate u_cg_host2 (
        .clk  (clk),
        .en   (host_valid[1]),
        .te   (scan_en),
        .gclk (host_clk[2])
    );

    always_ff @(posedge lane_clk[0]) begin
        lane_first[0] <= req_first;
        lane_last[0] <= req_last;
        lane_group[0] <= req_group;
    end

    always_ff @(posedge lane_clk[1]) begin
        lane_first[1] <= lane_first[0];
        lane_last[1] <= lane_last[0];
        lane_group[1] <= lane_group[0];
    end

    always_ff @(posedge host_clk[0]) begin
        host_macro[0] <= host_macro_next;
        host_half[0] <= req_half;
    end

    always_ff @(posedge host_clk[1]) begin
        host_macro[1] <= host_macro[0];
        host_half[1] <= host_half[0];
    end

    always_ff @(posedge host_clk[2]) begin
        host_macro[2] <= host_macro[1];
        host_half[2] <= host_half[1];
    end

    // PAIR SELECT
    logic         pre_first;
    logic         pre_last;
    logic         read_b;
    logic [127:0] pair_word;

    logic pre_clk;

    clock_gate u_cg_pre (
        .clk  (clk),
        .en   (lane_valid[1]),
        .te   (scan_en),
        .gclk (pre_clk)
    );

    always_ff @(posedge pre_clk) begin
        pre_first <= lane_first[1];
        pre_last <= lane_last[1];
        pre_group <= lane_group[1];
    end

    assign read_b = pre_group[2];
    assign pair_word = read_b ? {geo3_rdata, geo2_rdata} : {geo1_rdata, geo0_rdata};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_valid <= 1'b0;
        end else begin
            coef_valid <= pre_valid;
        end
    end

    logic coef_clk;

    clock_gate u_cg_coef (
        .clk  (clk),
        .en   (pre_valid),
        .te   (scan_en),
        .gclk (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
        coef_first <= pre_first;
        coef_last <= pre_last;
        coef_group <= pre_group;
        for (int lane = 0; lane < LANES; lane++) begin
            coef[lane*16 +: 16] <= pair_word[(32'(pre_base) + lane)*16 +: 16];
        end
    end

    // LANE BASE
    // Only the pass within the chord group travels with the read, and the base is rebuilt from it.
    // With 8 lanes the base is 0.
    if (PASSES > 1) begin : g_pass
        logic [1:0][PASS_BITS-1:0] lane_pass;
        logic [PASS_BITS-1:0]      pre_pass;
        logic [PASS_BITS-1:0]      coef_pass;

        // on the tag and coefficient stages' gated clocks
        always_ff @(posedge lane_clk[0]) begin
            lane_pass[0] <= req_base[2 -: PASS_BITS];
        end

        always_ff @(posedge lane_clk[1]) begin
            lane_pass[1] <= lane_pass[0];
        end

        always_ff @(posedge pre_clk) begin
            pre_pass <= lane_pass[1];
        end

        always_ff @(posedge coef_clk) begin
            coef_pass <= pre_pass;
        end

        assign pre_base = 3'(pre_pass * LANES);
        assign coef_base = 3'(coef_pass * LANES);
    end else begin : g_single_pass
        assign pre_base = 3'd0;
        assign coef_base = 3'd0;
    end

    // HOST READ SELECT
    logic [63:0] host_word;

    always_comb begin
        case (host_macro[2])
            2'd0:    host_word = geo0_rdata;
            2'd1:    host_word = geo1_rdata;
            2'd2:    host_word = geo2_rdata;
            default: host_word = geo3_rdata;
        endcase
    end

    assign host_rdata = host_half[2] ? host_word[63:32] : host_word[31:0];

    assign busy = |lane_valid || pre_valid || coef_valid || |host_valid;

endmodule
