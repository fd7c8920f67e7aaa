// Hardened partition of 128 pixels: projections, stencil, CG updates, weights and memory BIST.
module bti_partition #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    // sequencer
    input  logic        seq_clk_en,
    input  logic        seq_cmd_valid,
    input  logic [2:0]  seq_cmd,
    output logic        seq_done,
    input  logic [5:0]  seq_back_shift,
    input  logic [5:0]  seq_stencil_shift,
    input  logic [14:0] seq_x_min,
    input  logic [31:0] seq_w_num,
    input  logic [31:0] seq_x_init,
    input  logic        seq_has_north,
    input  logic        seq_has_south,

    // broadcast
    input  logic        bc_valid,
    input  logic [1:0]  bc_kind,
    input  logic [5:0]  bc_index,
    input  logic [31:0] bc_data,

    // partials
    output logic        red_valid,
    output logic        red_kind,
    output logic [5:0]  red_index,
    output logic [39:0] red_data,

    // edge rows
    output logic        edge_n_out_valid,
    output logic [15:0] edge_n_out_data,
    input  logic        edge_n_in_valid,
    input  logic [31:0] edge_n_in_data,
    output logic        edge_s_out_valid,
    output logic [31:0] edge_s_out_data,
    input  logic        edge_s_in_valid,
    input  logic [15:0] edge_s_in_data,

    // host
    input  logic        host_valid,
    input  logic        host_write,
    input  logic [12:0] host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_rvalid,
    output logic [31:0] host_rdata,

    // memory BIST
    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail,
    input  logic [2:0]  bist_sig_sel,
    output logic [63:0] bist_sig
);

    // Scan chains are stitched after synthesis.
    assign scan_out = 4'b0;

    // ROOT CLOCK GATE
    logic gclk;

    clock_gate u_root_cg (
        .clk  (clk),
        .en   (seq_clk_en),
        .te   (scan_en),
        .gclk (gclk)
    );

    // CONTROL
    logic [5:0]  back_shift;
    logic [5:0]  stencil_shift;
    logic [14:0] x_min;
    logic [31:0] w_num;
    logic [31:0] x_init;
    logic        has_north;
    logic        has_south;
    logic        chord_we;
    logic [5:0]  chord_index;
    logic [15:0] chord_value;
    logic        alpha_load;
    logic        beta_load;
    logic [31:0] step_data;
    logic        cmd_start;
    logic        mode_fwd;
    logic        mode_fwd_d;
    logic        mode_back;
    logic        mode_back_q;
    logic        mode_update;
    logic        mode_weights;
    logic        weight_bank;
    logic        ev_valid;
    logic        ev_first;
    logic        ev_last;
    logic        ev_stencil;
    logic        vec0_rd;
    logic        vec0_init;
    logic [7:0]  vec0_addr;
    logic        vec1_rd;
    logic [7:0]  vec1_addr;
    logic        wgt_rd;
    logic [7:0]  wgt_addr;
    logic [3:0]  geo_men;
    logic        geo_write;
    logic [8:0]  geo_addr;
    logic        geo_half;
    logic [31:0] geo_wdata;
    logic        geo_host;
    logic        geo_lane;
    logic        geo_first;
    logic        geo_last;
    logic [2:0]  geo_group;
    logic [2:0]  geo_base;
    logic [31:0] geo_host_rdata;
    logic        lane_busy;
    logic        geo_busy;
    logic        vec_busy;
    logic        recip_busy;
    logic [31:0] vec0_rdata;

    part_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk               (gclk),
        .scan_en           (scan_en),
        .rst_n             (rst_n),
        .seq_cmd_valid     (seq_cmd_valid),
        .seq_cmd           (seq_cmd),
        .seq_done          (seq_done),
        .seq_back_shift    (seq_back_shift),
        .seq_stencil_shift (seq_stencil_shift),
        .seq_x_min         (seq_x_min),
        .seq_w_num         (seq_w_num),
        .seq_x_init        (seq_x_init),
        .seq_has_north     (seq_has_north),
        .seq_has_south     (seq_has_south),
        .bc_valid          (bc_valid),
        .bc_kind           (bc_kind),
        .bc_index          (bc_index),
        .bc_data           (bc_data),
        .host_valid        (host_valid),
        .host_write        (host_write),
        .host_addr         (host_addr),
        .host_wdata        (host_wdata),
        .host_rvalid       (host_rvalid),
        .host_rdata        (host_rdata),
        .back_shift        (back_shift),
        .stencil_shift     (stencil_shift),
        .x_min             (x_min),
        .w_num             (w_num),
        .x_init            (x_init),
        .has_north         (has_north),
        .has_south         (has_south),
        .chord_we          (chord_we),
        .chord_index       (chord_index),
        .chord_value       (chord_value),
        .alpha_load        (alpha_load),
        .beta_load         (beta_load),
        .step_data         (step_data),
        .cmd_start         (cmd_start),
        .mode_fwd          (mode_fwd),
        .mode_fwd_d        (mode_fwd_d),
        .mode_back         (mode_back),
        .mode_back_q       (mode_back_q),
        .mode_update       (mode_update),
        .mode_weights      (mode_weights),
        .weight_bank       (weight_bank),
        .ev_valid          (ev_valid),
        .ev_first          (ev_first),
        .ev_last           (ev_last),
        .ev_stencil        (ev_stencil),
        .vec0_rd           (vec0_rd),
        .vec0_init         (vec0_init),
        .vec0_addr         (vec0_addr),
        .vec1_rd           (vec1_rd),
        .vec1_addr         (vec1_addr),
        .wgt_rd            (wgt_rd),
        .wgt_addr          (wgt_addr),
        .geo_men           (geo_men),
        .geo_write         (geo_write),
        .geo_addr          (geo_addr),
        .geo_half          (geo_half),
        .geo_wdata         (geo_wdata),
        .geo_host          (geo_host),
        .geo_lane          (geo_lane),
        .geo_first         (geo_first),
        .geo_last          (geo_last),
        .geo_group         (geo_group),
        .geo_base          (geo_base),
        .geo_host_rdata    (geo_host_rdata),
        .vec0_rdata        (vec0_rdata),
        .lane_busy         (lane_busy),
        .geo_busy          (geo_busy),
        .vec_busy          (vec_busy),
        .recip_busy        (recip_busy)
    );

    // MEMORY BIST
    logic        bist_en;
    logic        geo_bist_men;
    logic        geo_bist_wen;
    logic        geo_bist_ren;
    logic [8:0]  geo_bist_addr;
    logic [63:0] geo_bist_din;
    logic        vec_bist_men;
    logic        vec_bist_wen;
    logic        vec_bist_ren;
    logic [7:0]  vec_bist_addr;
    logic [31:0] vec_bist_din;
    logic [63:0] geo0_rdata;
    logic [63:0] geo1_rdata;
    logic [63:0] geo2_rdata;
    logic [63:0] geo3_rdata;
    logic [31:0] wgt_rdata;
    logic [31:0] vec1_rdata;

    part_mbist u_mbist (
        .clk           (gclk),
        .scan_en       (scan_en),
        .rst_n         (rst_n),
        .bist_start    (bist_start),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .bist_sig_sel  (bist_sig_sel),
        .bist_sig      (bist_sig),
        .bist_en       (bist_en),
        .geo_bist_men  (geo_bist_men),
        .geo_bist_wen  (geo_bist_wen),
        .geo_bist_ren  (geo_bist_ren),
        .geo_bist_addr (geo_bist_addr),
        .geo_bist_din  (geo_bist_din),
        .geo0_rdata    (geo0_rdata),
        .geo1_rdata    (geo1_rdata),
        .geo2_rdata    (geo2_rdata),
        .geo3_rdata    (geo3_rdata),
        .vec_bist_men  (vec_bist_men),
        .vec_bist_wen  (vec_bist_wen),
        .vec_bist_ren  (vec_bist_ren),
        .vec_bist_addr (vec_bist_addr),
        .vec_bist_din  (vec_bist_din),
        .wgt_rdata     (wgt_rdata),
        .vec0_rdata    (vec0_rdata),
        .vec1_rdata    (vec1_rdata)
    );

    // GEOMETRY
    logic [3:0]           geo_sram_men;
    logic                 geo_sram_wen;
    logic                 geo_sram_ren;
    logic [8:0]           geo_sram_addr;
    logic [63:0]          geo_sram_din;
    logic [63:0]          geo_sram_bm;
    logic                 pre_valid;
    logic [2:0]           pre_group;
    logic [2:0]           pre_base;
    logic                 coef_valid;
    logic                 coef_first;
    logic                 coef_last;
    logic [2:0]           coef_group;
    logic [2:0]           coef_base;
    logic [LANES*16-1:0]  coef;

    geo_stream #(
        .LANES (LANES)
    ) u_geo_stream (
        .clk        (gclk),
        .scan_en    (scan_en),
        .rst_n      (rst_n),
        .bist_en    (bist_en),
        .req_men    (geo_men),
        .req_write  (geo_write),
        .req_addr   (geo_addr),
        .req_half   (geo_half),
        .req_wdata  (geo_wdata),
        .req_host   (geo_host),
        .req_lane   (geo_lane),
        .req_first  (geo_first),
        .req_last   (geo_last),
        .req_group  (geo_group),
        .req_base   (geo_base),
        .sram_men   (geo_sram_men),
        .sram_wen   (geo_sram_wen),
        .sram_ren   (geo_sram_ren),
        .sram_addr  (geo_sram_addr),
        .sram_din   (geo_sram_din),
        .sram_bm    (geo_sram_bm),
        .geo0_rdata (geo0_rdata),
        .geo1_rdata (geo1_rdata),
        .geo2_rdata (geo2_rdata),
        .geo3_rdata (geo3_rdata),
        .pre_valid  (pre_valid),
        .pre_group  (pre_group),
        .pre_base   (pre_base),
        .coef_valid (coef_valid),
        .coef_first (coef_first),
        .coef_last  (coef_last),
        .coef_group (coef_group),
        .coef_base  (coef_base),
        .coef       (coef),
        .host_rdata (geo_host_rdata),
        .busy       (geo_busy)
    );

    sram_512x64 u_geo0 (
        .clk       (gclk),
        .scan_en   (scan_en),
        .men       (geo_sram_men[0]),
        .wen       (geo_sram_wen),
        .ren       (geo_sram_ren),
        .addr      (geo_sram_addr),
        .din       (geo_sram_din),
        .bm        (geo_sram_bm),
        .bist_en   (bist_en),
        .bist_men  (geo_bist_men),
        .bist_wen  (geo_bist_wen),
        .bist_ren  (geo_bist_ren),
        .bist_addr (geo_bist_addr),
        .bist_din  (geo_bist_din),
        .bist_bm   ({64{1'b1}}),
        .rdata     (geo0_rdata)
    );

    sram_512x64 u_geo1 (
        .clk       (gclk),
        .scan_en   (scan_en),
        .men       (geo_sram_men[1]),
        .wen       (geo_sram_wen),
        .ren       (geo_sram_ren),
        .addr      (geo_sram_addr),
        .din       (geo_sram_din),
        .bm        (geo_sram_bm),
        .bist_en   (bist_en),
        .bist_men  (geo_bist_men),
        .bist_wen  (geo_bist_wen),
        .bist_ren  (geo_bist_ren),
        .bist_addr (geo_bist_addr),
        .bist_din  (geo_bist_din),
        .bist_bm   ({64{1'b1}}),
        .rdata     (geo1_rdata)
    );

    sram_512x64 u_geo2 (
        .clk       (gclk),
        .scan_en   (scan_en),
        .men       (geo_sram_men[2]),
        .wen       (geo_sram_wen),
        .ren       (geo_sram_ren),
        .addr      (geo_sram_addr),
        .din       (geo_sram_din),
        .bm        (geo_sram_bm),
        .bist_en   (bist_en),
        .bist_men  (geo_bist_men),
        .bist_wen  (geo_bist_wen),
        .bist_ren  (geo_bist_ren),
        .bist_addr (geo_bist_addr),
        .bist_din  (geo_bist_din),
        .bist_bm   ({64{1'b1}}),
        .rdata     (geo2_rdata)
    );

    sram_512x64 u_geo3 (
        .clk       (gclk),
        .scan_en   (scan_en),
        .men       (geo_sram_men[3]),
        .wen       (geo_sram_wen),
        .ren       (geo_sram_ren),
        .addr      (geo_sram_addr),
        .din       (geo_sram_din),
        .bm        (geo_sram_bm),
        .bist_en   (bist_en),
        .bist_men  (geo_bist_men),
        .bist_wen  (geo_bist_wen),
        .bist_ren  (geo_bist_ren),
        .bist_addr (geo_bist_addr),
        .bist_din  (geo_bist_din),
        .bist_bm   ({64{1'b1}}),
        .rdata     (geo3_rdata)
    );

    // LANES
    logic [39:0] back_sum;
    logic [15:0] fwd_operand;
    logic        part_valid;
    logic [5:0]  part_index;
    logic [39:0] part_data;

    lane_array #(
        .LANES (LANES)
    ) u_lanes (
        .clk         (gclk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .back_mode   (mode_back),
        .chord_we    (chord_we),
        .chord_index (chord_index),
        .chord_value (chord_value),
        .pre_valid   (pre_valid),
        .pre_group   (pre_group),
        .pre_base    (pre_base),
        .fwd_operand (fwd_operand),
        .coef_valid  (coef_valid),
        .coef_first  (coef_first),
        .coef_last   (coef_last),
        .coef_group  (coef_group),
        .coef_base   (coef_base),
        .coef        (coef),
        .back_sum    (back_sum),
        .part_valid  (part_valid),
        .part_index  (part_index),
        .part_data   (part_data),
        .busy        (lane_busy)
    );

    // VECTORS
    logic        recip_valid;
    logic [15:0] recip_x;
    logic        weight_valid;
    logic [15:0] weight_value;
    logic        vec0_men;
    logic        vec0_wen;
    logic        vec0_ren;
    logic [7:0]  vec0_sram_addr;
    logic [31:0] vec0_din;
    logic        vec1_men;
    logic        vec1_wen;
    logic        vec1_ren;
    logic [7:0]  vec1_sram_addr;
    logic [31:0] vec1_din;
    logic        wgt_men;
    logic        wgt_wen;
    logic        wgt_ren;
    logic [7:0]  wgt_sram_addr;
    logic [31:0] wgt_din;
    logic        dot_valid;
    logic [39:0] dot_data;

    vector_unit u_vector (
        .clk              (gclk),
        .scan_en          (scan_en),
        .rst_n            (rst_n),
        .bist_en          (bist_en),
        .cmd_start        (cmd_start),
        .mode_fwd         (mode_fwd),
        .mode_fwd_d       (mode_fwd_d),
        .mode_back        (mode_back),
        .mode_back_q      (mode_back_q),
        .mode_update      (mode_update),
        .mode_weights     (mode_weights),
        .ev_valid         (ev_valid),
        .ev_first         (ev_first),
        .ev_last          (ev_last),
        .ev_stencil       (ev_stencil),
        .vec0_rd          (vec0_rd),
        .vec0_init        (vec0_init),
        .vec0_addr        (vec0_addr),
        .vec1_rd          (vec1_rd),
        .vec1_addr        (vec1_addr),
        .wgt_rd           (wgt_rd),
        .wgt_addr         (wgt_addr),
        .weight_bank      (weight_bank),
        .back_shift       (back_shift),
        .stencil_shift    (stencil_shift),
        .x_init           (x_init),
        .has_north        (has_north),
        .has_south        (has_south),
        .alpha_load       (alpha_load),
        .beta_load        (beta_load),
        .step_data        (step_data),
        .back_sum         (back_sum),
        .fwd_operand      (fwd_operand),
        .recip_valid      (recip_valid),
        .recip_x          (recip_x),
        .weight_valid     (weight_valid),
        .weight_value     (weight_value),
        .edge_n_in_valid  (edge_n_in_valid),
        .edge_n_in_data   (edge_n_in_data),
        .edge_s_in_valid  (edge_s_in_valid),
        .edge_s_in_data   (edge_s_in_data),
        .edge_n_out_valid (edge_n_out_valid),
        .edge_n_out_data  (edge_n_out_data),
        .edge_s_out_valid (edge_s_out_valid),
        .edge_s_out_data  (edge_s_out_data),
        .vec0_men         (vec0_men),
        .vec0_wen         (vec0_wen),
        .vec0_ren         (vec0_ren),
        .vec0_sram_addr   (vec0_sram_addr),
        .vec0_din         (vec0_din),
        .vec0_rdata       (vec0_rdata),
        .vec1_men         (vec1_men),
        .vec1_wen         (vec1_wen),
        .vec1_ren         (vec1_ren),
        .vec1_sram_addr   (vec1_sram_addr),
        .vec1_din         (vec1_din),
        .vec1_rdata       (vec1_rdata),
        .wgt_men          (wgt_men),
        .wgt_wen          (wgt_wen),
        .wgt_ren          (wgt_ren),
        .wgt_sram_addr    (wgt_sram_addr),
        .wgt_din          (wgt_din),
        .wgt_rdata        (wgt_rdata[15:0]),
        .dot_valid        (dot_valid),
        .dot_data         (dot_data),
        .busy             (vec_busy)
    );

    recip_unit u_recip (
        .clk       (gclk),
        .scan_en   (scan_en),
        .rst_n     (rst_n),
        .in_valid  (recip_valid),
        .x_high    (recip_x),
        .x_min     (x_min),
        .w_num     (w_num),
        .out_valid (weight_valid),
        .weight    (weight_value)
    );

    assign recip_busy = recip_valid || weight_valid;

    sram_256x32 u_wgt (
        .clk       (gclk),
        .scan_en   (scan_en),
        .men       (wgt_men),
        .wen       (wgt_wen),
        .ren       (wgt_ren),
        .addr      (wgt_sram_addr),
        .din       (wgt_din),
        .bm        ({32{1'b1}}),
        .bist_en   (bist_en),
        .bist_men  (vec_bist_men),
        .bist_wen  (vec_bist_wen),
        .bist_ren  (vec_bist_ren),
        .bist_addr (vec_bist_addr),
        .bist_din  (vec_bist_din),
        .bist_bm   ({32{1'b1}}),
        .rdata     (wgt_rdata)
    );

    sram_256x32 u_vec0 (
        .clk       (gclk),
        .scan_en   (scan_en),
        .men       (vec0_men),
        .wen       (vec0_wen),
        .ren       (vec0_ren),
        .addr      (vec0_sram_addr),
        .din       (vec0_din),
        .bm        ({32{1'b1}}),
        .bist_en   (bist_en),
        .bist_men  (vec_bist_men),
        .bist_wen  (vec_bist_wen),
        .bist_ren  (vec_bist_ren),
        .bist_addr (vec_bist_addr),
        .bist_din  (vec_bist_din),
        .bist_bm   ({32{1'b1}}),
        .rdata     (vec0_rdata)
    );

    sram_256x32 u_vec1 (
        .clk       (gclk),
        .scan_en   (scan_en),
        .men       (vec1_men),
        .wen       (vec1_wen),
        .ren       (vec1_ren),
        .addr      (vec1_sram_addr),
        .din       (vec1_din),
        .bm        ({32{1'b1}}),
        .bist_en   (bist_en),
        .bist_men  (vec_bist_men),
        .bist_wen  (vec_bist_wen),
        .bist_ren  (vec_bist_ren),
        .bist_addr (vec_bist_addr),
        .bist_din  (vec_bist_din),
        .bist_bm   ({32{1'b1}}),
        .rdata     (vec1_rdata)
    );

    // PARTIALS
    // Projection partials and dot-product partials never overlap, since they belong to different commands.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            red_valid <= 1'b0;
            red_kind <= 1'b0;
            red_index <= 6'd0;
            red_data <= 40'd0;
        end else begin
            red_valid <= part_valid || dot_valid;
            if (part_valid || dot_valid) begin
                red_kind <= dot_valid;
                red_index <= dot_valid ? 6'd0 : part_index;
                red_data <= dot_valid ? dot_data : part_data;
            end
        end
    end

endmodule
