// Titanite-BTI top: host interface, chord input, reduction, step size, sequencing and output.
module titanite_bti (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        acq_clk,
    input  logic        acq_rst_n,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [19:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_irq,

    // chord stream
    input  logic        chord_valid,
    output logic        chord_ready,
    input  logic [31:0] chord_data,
    input  logic        chord_last,

    // emissivity stream
    output logic        em_valid,
    input  logic        em_ready,
    output logic [63:0] em_data,
    output logic        em_last,

    // TAP
    input  logic        jtag_tck,
    input  logic        jtag_tms,
    input  logic        jtag_tdi,
    output logic        jtag_tdo,
    input  logic        jtag_trst_n,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    // RESETS
    // Each partition gets its own registered copy of the core reset, placed at its port
    logic       core_rst_n;
    logic       acq_core_rst_n;
    logic [3:0] part_reset;
    logic [3:0] part_rst_n;
    logic       core_ready;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // rst_n clears the chord FIFO's write side too, asynchronously, so that chord_ready is low
    // from the moment the core enters reset
    logic acq_reset_n;

    assign acq_reset_n = acq_rst_n & rst_n;

    reset_sync u_acq_reset (
        .clk       (acq_clk),
        .rst_n     (acq_reset_n),
        .test_mode (test_mode),
        .rst_n_out (acq_core_rst_n)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            part_reset <= '0;
            core_ready <= 1'b0;
        end else begin
            part_reset <= 4'b1111;
            core_ready <= 1'b1;
        end
    end

    assign part_rst_n = test_mode ? {4{rst_n}} : part_reset;

    // PARTITION SIGNALS
    logic [3:0]        seq_clk_en;
    logic              seq_cmd_valid;
    logic [2:0]        seq_cmd;
    logic [3:0]        seq_done;
    logic [5:0]        seq_back_shift;
    logic [5:0]        seq_stencil_shift;
    logic [14:0]       seq_x_min;
    logic [31:0]       seq_w_num;
    logic [31:0]       seq_x_init;
    logic              bc_valid;
    logic [1:0]        bc_kind;
    logic [5:0]        bc_index;
    logic [31:0]       bc_data;
    logic [3:0]        red_valid;
    logic [3:0]        red_kind;
    logic [3:0][5:0]   red_index;
    logic [3:0][39:0]  red_data;
    logic [3:0]        edge_n_out_valid;
    logic [3:0][15:0]  edge_n_out_data;
    logic [3:0]        edge_n_in_valid;
    logic [3:0][31:0]  edge_n_in_data;
    logic [3:0]        edge_s_out_valid;
    logic [3:0][31:0]  edge_s_out_data;
    logic [3:0]        edge_s_in_valid;
    logic [3:0][15:0]  edge_s_in_data;
    logic [3:0]        host_valid;
    logic              host_write;
    logic [12:0]       host_addr;
    logic [31:0]       host_wdata;
    logic [3:0]        host_rvalid;
    logic [3:0][31:0]  host_rdata;
    logic              part_bist_start;
    logic [3:0]        part_bist_done;
    logic [3:0]        part_bist_fail;
    logic [2:0]        part_bist_sig_sel;
    logic [3:0][63:0]  part_bist_sig;

    // PARTITIONS
    // u_part0 holds rows 0-7 at the north edge of the grid, u_part3 rows 24-31 at the south edge
    bti_partition u_part0 (
        .clk               (clk),
        .rst_n             (part_rst_n[0]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0]),
        .seq_clk_en        (seq_clk_en[0]),
        .seq_cmd_valid     (seq_cmd_valid),
        .seq_cmd           (seq_cmd),
        .seq_done          (seq_done[0]),
        .seq_back_shift    (seq_back_shift),
        .seq_stencil_shift (seq_stencil_shift),
        .seq_x_min         (seq_x_min),
        .seq_w_num         (seq_w_num),
        .seq_x_init        (seq_x_init),
        .seq_has_north     (1'b0),
        .seq_has_south     (1'b1),
        .bc_valid          (bc_valid),
        .bc_kind           (bc_kind),
        .bc_index          (bc_index),
        .bc_data           (bc_data),
        .red_valid         (red_valid[0]),
        .red_kind          (red_kind[0]),
        .red_index         (red_index[0]),
        .red_data          (red_data[0]),
        .edge_n_out_valid  (edge_n_out_valid[0]),
        .edge_n_out_data   (edge_n_out_data[0]),
        .edge_n_in_valid   (edge_n_in_valid[0]),
        .edge_n_in_data    (edge_n_in_data[0]),
        .edge_s_out_valid  (edge_s_out_valid[0]),
        .edge_s_out_data   (edge_s_out_data[0]),
        .edge_s_in_valid   (edge_s_in_valid[0]),
        .edge_s_in_data    (edge_s_in_data[0]),
        .host_valid        (host_valid[0]),
        .host_write        (host_write),
        .host_addr         (host_addr),
        .host_wdata        (host_wdata),
        .host_rvalid       (host_rvalid[0]),
        .host_rdata        (host_rdata[0]),
        .bist_start        (part_bist_start),
        .bist_done         (part_bist_done[0]),
        .bist_fail         (part_bist_fail[0]),
        .bist_sig_sel      (part_bist_sig_sel),
        .bist_sig          (part_bist_sig[0])
    );

    bti_partition u_part1 (
        .clk               (clk),
        .rst_n             (part_rst_n[1]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4]),
        .seq_clk_en        (seq_clk_en[1]),
        .seq_cmd_valid     (seq_cmd_valid),
        .seq_cmd           (seq_cmd),
        .seq_done          (seq_done[1]),
        .seq_back_shift    (seq_back_shift),
        .seq_stencil_shift (seq_stencil_shift),
        .seq_x_min         (seq_x_min),
        .seq_w_num         (seq_w_num),
        .seq_x_init        (seq_x_init),
        .seq_has_north     (1'b1),
        .seq_has_south     (1'b1),
        .bc_valid          (bc_valid),
        .bc_kind           (bc_kind),
        .bc_index          (bc_index),
        .bc_data           (bc_data),
        .red_valid         (red_valid[1]),
        .red_kind          (red_kind[1]),
        .red_index         (red_index[1]),
        .red_data          (red_data[1]),
        .edge_n_out_valid  (edge_n_out_valid[1]),
        .edge_n_out_data   (edge_n_out_data[1]),
        .edge_n_in_valid   (edge_n_in_valid[1]),
        .edge_n_in_data    (edge_n_in_data[1]),
        .edge_s_out_valid  (edge_s_out_valid[1]),
        .edge_s_out_data   (edge_s_out_data[1]),
        .edge_s_in_valid   (edge_s_in_valid[1]),
        .edge_s_in_data    (edge_s_in_data[1]),
        .host_valid        (host_valid[1]),
        .host_write        (host_write),
        .host_addr         (host_addr),
        .host_wdata        (host_wdata),
        .host_rvalid       (host_rvalid[1]),
        .host_rdata        (host_rdata[1]),
        .bist_start        (part_bist_start),
        .bist_done         (part_bist_done[1]),
        .bist_fail         (part_bist_fail[1]),
        .bist_sig_sel      (part_bist_sig_sel),
        .bist_sig          (part_bist_sig[1])
    );

    bti_partition u_part2 (
        .clk               (clk),
        .rst_n             (part_rst_n[2]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8]),
        .seq_clk_en        (seq_clk_en[2]),
        .seq_cmd_valid     (seq_cmd_valid),
        .seq_cmd           (seq_cmd),
        .seq_done          (seq_done[2]),
        .seq_back_shift    (seq_back_shift),
        .seq_stencil_shift (seq_stencil_shift),
        .seq_x_min         (seq_x_min),
        .seq_w_num         (seq_w_num),
        .seq_x_init        (seq_x_init),
        .seq_has_north     (1'b1),
        .seq_has_south     (1'b1),
        .bc_valid          (bc_valid),
        .bc_kind           (bc_kind),
        .bc_index          (bc_index),
        .bc_data           (bc_data),
        .red_valid         (red_valid[2]),
        .red_kind          (red_kind[2]),
        .red_index         (red_index[2]),
        .red_data          (red_data[2]),
        .edge_n_out_valid  (edge_n_out_valid[2]),
        .edge_n_out_data   (edge_n_out_data[2]),
        .edge_n_in_valid   (edge_n_in_valid[2]),
        .edge_n_in_data    (edge_n_in_data[2]),
        .edge_s_out_valid  (edge_s_out_valid[2]),
        .edge_s_out_data   (edge_s_out_data[2]),
        .edge_s_in_valid   (edge_s_in_valid[2]),
        .edge_s_in_data    (edge_s_in_data[2]),
        .host_valid        (host_valid[2]),
        .host_write        (host_write),
        .host_addr         (host_addr),
        .host_wdata        (host_wdata),
        .host_rvalid       (host_rvalid[2]),
        .host_rdata        (host_rdata[2]),
        .bist_start        (part_bist_start),
        .bist_done         (part_bist_done[2]),
        .bist_fail         (part_bist_fail[2]),
        .bist_sig_sel      (part_bist_sig_sel),
        .bist_sig          (part_bist_sig[2])
    );

    bti_partition u_part3 (
        .clk               (clk),
        .rst_n             (part_rst_n[3]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12]),
        .seq_clk_en        (seq_clk_en[3]),
        .seq_cmd_valid     (seq_cmd_valid),
        .seq_cmd           (seq_cmd),
        .seq_done          (seq_done[3]),
        .seq_back_shift    (seq_back_shift),
        .seq_stencil_shift (seq_stencil_shift),
        .seq_x_min         (seq_x_min),
        .seq_w_num         (seq_w_num),
        .seq_x_init        (seq_x_init),
        .seq_has_north     (1'b1),
        .seq_has_south     (1'b0),
        .bc_valid          (bc_valid),
        .bc_kind           (bc_kind),
        .bc_index          (bc_index),
        .bc_data           (bc_data),
        .red_valid         (red_valid[3]),
        .red_kind          (red_kind[3]),
        .red_index         (red_index[3]),
        .red_data          (red_data[3]),
        .edge_n_out_valid  (edge_n_out_valid[3]),
        .edge_n_out_data   (edge_n_out_data[3]),
        .edge_n_in_valid   (edge_n_in_valid[3]),
        .edge_n_in_data    (edge_n_in_data[3]),
        .edge_s_out_valid  (edge_s_out_valid[3]),
        .edge_s_out_data   (edge_s_out_data[3]),
        .edge_s_in_valid   (edge_s_in_valid[3]),
        .edge_s_in_data    (edge_s_in_data[3]),
        .host_valid        (host_valid[3]),
        .host_write        (host_write),
        .host_addr         (host_addr),
        .host_wdata        (host_wdata),
        .host_rvalid       (host_rvalid[3]),
        .host_rdata        (host_rdata[3]),
        .bist_start        (part_bist_start),
        .bist_done         (part_bist_done[3]),
        .bist_fail         (part_bist_fail[3]),
        .bist_sig_sel      (part_bist_sig_sel),
        .bist_sig          (part_bist_sig[3])
    );

    assign scan_out[19:16] = '0;

    // EDGE ROWS
    // Row 7 of each partition travels south and row 0 north, through one spine register each way
    assign edge_n_in_valid[0] = 1'b0;
    assign edge_n_in_data[0]  = '0;
    assign edge_s_in_valid[3] = 1'b0;
    assign edge_s_in_data[3]  = '0;

    for (genvar k = 0; k < 3; k++) begin : g_edge
        spine_pipe #(
            .VALIDS (1),
            .WIDTH  (32)
        ) u_south (
            .clk       (clk),
            .rst_n     (core_rst_n),
            .scan_en   (scan_en),
            .in_valid  (edge_s_out_valid[k]),
            .in_data   (edge_s_out_data[k]),
            .out_valid (edge_n_in_valid[k+1]),
            .out_data  (edge_n_in_data[k+1])
        );

        spine_pipe #(
            .VALIDS (1),
            .WIDTH  (16)
        ) u_north (
            .clk       (clk),
            .rst_n     (core_rst_n),
            .scan_en   (scan_en),
            .in_valid  (edge_n_out_valid[k+1]),
            .in_data   (edge_n_out_data[k+1]),
            .out_valid (edge_s_in_valid[k]),
            .out_data  (edge_s_in_data[k])
        );
    end

    // HOST PORTS
    // em_out reads only while a frame holds the memory windows, so it never meets the bus
    logic        em_rd_valid;
    logic [8:0]  em_rd_pixel;
    logic        ahb_part_valid;
    logic        ahb_part_write;
    logic [1:0]  ahb_part_part;
    logic [12:0] ahb_part_addr;
    logic [31:0] ahb_part_wdata;
    logic [1:0]  request_part;
    logic [3:0]  request_valid;
    logic [45:0] request_data;

    assign request_part  = em_rd_valid ? em_rd_pixel[8:7] : ahb_part_part;
    assign request_valid = (em_rd_valid || ahb_part_valid) ? (4'b0001 << request_part) : 4'b0000;
    assign request_data  = em_rd_valid ? {1'b0, 6'b100000, em_rd_pixel[6:0], 32'b0}
                         : {ahb_part_write, ahb_part_addr, ahb_part_wdata};

    spine_pipe #(
        .VALIDS (4),
        .WIDTH  (46)
    ) u_host_request (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (request_valid),
        .in_data   (request_data),
        .out_valid (host_valid),
        .out_data  ({host_write, host_addr, host_wdata})
    );

    logic [31:0] return_select;
    logic        host_return;
    logic [31:0] host_return_data;

    always_comb begin
        return_select = '0;
        for (int k = 0; k < 4; k++) begin
            return_select = return_select | (host_rvalid[k] ? host_rdata[k] : 32'b0);
        end
    end

    spine_pipe #(
        .VALIDS (1),
        .WIDTH  (32)
    ) u_host_return (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (|host_rvalid),
        .in_data   (return_select),
        .out_valid (host_return),
        .out_data  (host_return_data)
    );

    // TAP AND BIST
    logic        mbist_run;
    logic [71:0] mbist_status;
    logic [4:0]  status_select;
    logic        select_toggle;
    logic        core_idle;
    logic        bist_active;
    logic        select_wake;
    logic        bist_finished;
    logic        top_bist_en;
    logic        top_bist_men;
    logic        top_bist_wen;
    logic        top_bist_ren;
    logic [5:0]  top_bist_addr;
    logic [63:0] top_bist_din;
    logic [63:0] chord_rdata;
    logic [63:0] proj_rdata;
    logic        frame_busy;
    logic        em_active;
    logic        host_busy;

    jtag_tap u_tap (
        .jtag_tck       (jtag_tck),
        .jtag_trst_n    (jtag_trst_n),
        .jtag_tms       (jtag_tms),
        .jtag_tdi       (jtag_tdi),
        .jtag_tdo       (jtag_tdo),
        .mbist_run      (mbist_run),
        .status_capture (mbist_status),
        .status_select  (status_select),
        .select_toggle  (select_toggle)
    );

    assign core_idle = !frame_busy && !em_active && !host_busy;

    mbist_ctrl u_mbist (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .mbist_run_tck     (mbist_run),
        .select_toggle_tck (select_toggle),
        .status_select_tck (status_select),
        .status            (mbist_status),
        .core_idle         (core_idle),
        .bist_active       (bist_active),
        .bist_finished     (bist_finished),
        .part_bist_start   (part_bist_start),
        .part_bist_done    (part_bist_done),
        .part_bist_fail    (part_bist_fail),
        .part_bist_sig_sel (part_bist_sig_sel),
        .select_wake       (select_wake),
        .part0_bist_sig    (part_bist_sig[0]),
        .part1_bist_sig    (part_bist_sig[1]),
        .part2_bist_sig    (part_bist_sig[2]),
        .part3_bist_sig    (part_bist_sig[3]),
        .top_bist_en       (top_bist_en),
        .top_bist_men      (top_bist_men),
        .top_bist_wen      (top_bist_wen),
        .top_bist_ren      (top_bist_ren),
        .top_bist_addr     (top_bist_addr),
        .top_bist_din      (top_bist_din),
        .chord_rdata       (chord_rdata),
        .proj_rdata        (proj_rdata)
    );

    // CHORD INPUT
    logic        fifo_valid;
    logic [31:0] fifo_data;
    logic        fifo_last;
    logic        fifo_pop;
    logic        fifo_clearing;

    chord_fifo u_chord_fifo (
        .scan_en       (scan_en),
        .acq_clk       (acq_clk),
        .acq_rst_n     (acq_core_rst_n),
        .chord_valid   (chord_valid),
        .chord_ready   (chord_ready),
        .chord_data    (chord_data),
        .chord_last    (chord_last),
        .clk           (clk),
        .rst_n         (core_rst_n),
        .rd_valid      (fifo_valid),
        .rd_data       (fifo_data),
        .rd_last       (fifo_last),
        .rd_pop        (fifo_pop),
        .rd_clearing   (fifo_clearing)
    );

    logic        chord_frame_ready;
    logic        frame_take;
    logic        chord_active_half;
    logic        chord_error;
    logic        seq_chord_valid;
    logic [5:0]  seq_chord_addr;
    logic        host_chord_valid;
    logic [5:0]  host_chord_addr;
    logic        chord_men;
    logic        chord_wen;
    logic        chord_ren;
    logic [5:0]  chord_addr;
    logic [63:0] chord_din;
    logic [63:0] chord_bm;

    chord_store u_chord_store (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .fifo_valid    (fifo_valid),
        .fifo_data     (fifo_data),
        .fifo_last     (fifo_last),
        .fifo_clearing (fifo_clearing),
        .fifo_pop      (fifo_pop),
        .frame_ready   (chord_frame_ready),
        .frame_take    (frame_take),
        .active_half   (chord_active_half),
        .chord_error   (chord_error),
        .bist_active   (bist_active),
        .seq_rd_valid  (seq_chord_valid),
        .seq_rd_addr   (seq_chord_addr),
        .host_rd_valid (host_chord_valid),
        .host_rd_addr  (host_chord_addr),
        .mem_men       (chord_men),
        .mem_wen       (chord_wen),
        .mem_ren       (chord_ren),
        .mem_addr      (chord_addr),
        .mem_din       (chord_din),
        .mem_bm        (chord_bm)
    );

    sram_64x64 u_chord_mem (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (chord_men),
        .wen       (chord_wen),
        .ren       (chord_ren),
        .addr      (chord_addr),
        .din       (chord_din),
        .bm        (chord_bm),
        .bist_en   (top_bist_en),
        .bist_men  (top_bist_men),
        .bist_wen  (top_bist_wen),
        .bist_ren  (top_bist_ren),
        .bist_addr (top_bist_addr),
        .bist_din  (top_bist_din),
        .bist_bm   ({64{1'b1}}),
        .rdata     (chord_rdata)
    );

    // PROJECTED CHORDS
    // frame_seq writes Q at restarts and the host reads between frames, so they never meet
    logic        proj_wr_valid;
    logic [5:0]  proj_wr_addr;
    logic [63:0] proj_wr_data;
    logic        host_proj_valid;
    logic [5:0]  host_proj_addr;

    sram_64x64 u_proj_mem (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (proj_wr_valid || host_proj_valid),
        .wen       (proj_wr_valid),
        .ren       (host_proj_valid),
        .addr      (proj_wr_valid ? proj_wr_addr : host_proj_addr),
        .din       (proj_wr_data),
        .bm        ({64{1'b1}}),
        .bist_en   (top_bist_en),
        .bist_men  (top_bist_men),
        .bist_wen  (top_bist_wen),
        .bist_ren  (top_bist_ren),
        .bist_addr (top_bist_addr),
        .bist_din  (top_bist_din),
        .bist_bm   ({64{1'b1}}),
        .rdata     (proj_rdata)
    );

    // REDUCTION
    logic        early_valid;
    logic        early_kind;
    logic [5:0]  early_index;
    logic        sum_valid;
    logic        sum_kind;
    logic [5:0]  sum_index;
    logic [41:0] sum_data;

    reduce4 u_reduce4 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .red_valid   (red_valid),
        .red_kind    (red_kind),
        .red_index   (red_index),
        .red_data    (red_data),
        .early_valid (early_valid),
        .early_kind  (early_kind),
        .early_index (early_index),
        .sum_valid   (sum_valid),
        .sum_kind    (sum_kind),
        .sum_index   (sum_index),
        .sum_data    (sum_data)
    );

    // STEP SIZE
    logic        step_start;
    logic [41:0] step_numerator;
    logic [41:0] step_denominator;
    logic        step_done;
    logic [23:0] step_mantissa;
    logic [7:0]  step_exponent;

    step_div u_step_div (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .start       (step_start),
        .numerator   (step_numerator),
        .denominator (step_denominator),
        .done        (step_done),
        .mantissa    (step_mantissa),
        .exponent    (step_exponent)
    );

    // REGISTERS
    logic        cfg_enable;
    logic        cfg_geo_valid;
    logic [3:0]  cfg_iterations;
    logic [3:0]  cfg_restarts;
    logic [31:0] cfg_rr_thresh;
    logic [5:0]  cfg_proj_shift;
    logic [5:0]  cfg_back_shift;
    logic [5:0]  cfg_stencil_shift;
    logic [14:0] cfg_x_min;
    logic [31:0] cfg_w_num;
    logic [31:0] cfg_x_init;
    logic        cold_request;
    logic        cold_pending;
    logic        frame_done;
    logic        converged;
    logic [31:0] frame_count;
    logic [31:0] frame_cycles;
    logic [31:0] iter_count;
    logic [31:0] rr_last;

    ahb_slave u_ahb (
        .clk               (clk),
        .rst_n             (rst_n),
        .core_rst_n        (core_rst_n),
        .core_ready        (core_ready),
        .scan_en           (scan_en),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_irq           (ahb_irq),
        .cfg_enable        (cfg_enable),
        .cfg_geo_valid     (cfg_geo_valid),
        .cfg_iterations    (cfg_iterations),
        .cfg_restarts      (cfg_restarts),
        .cfg_rr_thresh     (cfg_rr_thresh),
        .cfg_proj_shift    (cfg_proj_shift),
        .cfg_back_shift    (cfg_back_shift),
        .cfg_stencil_shift (cfg_stencil_shift),
        .cfg_x_min         (cfg_x_min),
        .cfg_w_num         (cfg_w_num),
        .cfg_x_init        (cfg_x_init),
        .cold_request      (cold_request),
        .cold_pending      (cold_pending),
        .frame_done        (frame_done),
        .chord_error       (chord_error),
        .bist_finished     (bist_finished),
        .frame_busy        (frame_busy),
        .converged         (converged),
        .bist_active       (bist_active),
        .chord_pending     (chord_frame_ready),
        .em_active         (em_active),
        .frame_count       (frame_count),
        .frame_cycles      (frame_cycles),
        .iter_count        (iter_count),
        .rr_last           (rr_last),
        .host_busy         (host_busy),
        .part_req_valid    (ahb_part_valid),
        .part_req_write    (ahb_part_write),
        .part_req_part     (ahb_part_part),
        .part_req_addr     (ahb_part_addr),
        .part_req_wdata    (ahb_part_wdata),
        .part_rd_return    (host_return),
        .part_rd_data      (host_return_data),
        .chord_rd_valid    (host_chord_valid),
        .chord_rd_addr     (host_chord_addr),
        .proj_rd_valid     (host_proj_valid),
        .proj_rd_addr      (host_proj_addr),
        .chord_rdata       (chord_rdata),
        .proj_rdata        (proj_rdata),
        .chord_active_half (chord_active_half)
    );

    // FRAME SEQUENCE
    logic em_start;
    logic em_finished;
    logic step_expected;
    logic frame_converged;

    frame_seq u_frame_seq (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .cfg_enable        (cfg_enable),
        .cfg_geo_valid     (cfg_geo_valid),
        .cfg_iterations    (cfg_iterations),
        .cfg_restarts      (cfg_restarts),
        .cfg_rr_thresh     (cfg_rr_thresh),
        .cfg_proj_shift    (cfg_proj_shift),
        .cfg_back_shift    (cfg_back_shift),
        .cfg_stencil_shift (cfg_stencil_shift),
        .cfg_x_min         (cfg_x_min),
        .cfg_w_num         (cfg_w_num),
        .cfg_x_init        (cfg_x_init),
        .cold_request      (cold_request),
        .cold_pending      (cold_pending),
        .chord_frame_ready (chord_frame_ready),
        .host_busy         (host_busy),
        .bist_active       (bist_active),
        .bist_finished     (bist_finished),
        .wake_request      (select_wake),
        .frame_take        (frame_take),
        .frame_busy        (frame_busy),
        .seq_clk_en        (seq_clk_en),
        .seq_cmd_valid     (seq_cmd_valid),
        .seq_cmd           (seq_cmd),
        .seq_done          (seq_done),
        .seq_back_shift    (seq_back_shift),
        .seq_stencil_shift (seq_stencil_shift),
        .seq_x_min         (seq_x_min),
        .seq_w_num         (seq_w_num),
        .seq_x_init        (seq_x_init),
        .bc_valid          (bc_valid),
        .bc_kind           (bc_kind),
        .bc_index          (bc_index),
        .bc_data           (bc_data),
        .early_valid       (early_valid),
        .early_kind        (early_kind),
        .early_index       (early_index),
        .sum_valid         (sum_valid),
        .sum_kind          (sum_kind),
        .sum_index         (sum_index),
        .sum_data          (sum_data),
        .chord_rd_valid    (seq_chord_valid),
        .chord_rd_addr     (seq_chord_addr),
        .chord_rdata       (chord_rdata),
        .chord_active_half (chord_active_half),
        .proj_wr_valid     (proj_wr_valid),
        .proj_wr_addr      (proj_wr_addr),
        .proj_wr_data      (proj_wr_data),
        .step_start        (step_start),
        .step_numerator    (step_numerator),
        .step_denominator  (step_denominator),
        .step_done         (step_done),
        .step_mantissa     (step_mantissa),
        .step_exponent     (step_exponent),
        .em_start          (em_start),
        .em_finished       (em_finished),
        .frame_done        (frame_done),
        .converged         (converged),
        .frame_count       (frame_count),
        .frame_cycles      (frame_cycles),
        .iter_count        (iter_count),
        .rr_last           (rr_last),
        .step_expected     (step_expected),
        .frame_converged   (frame_converged)
    );

    // EMISSIVITY OUTPUT
    em_out u_em_out (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (em_start),
        .active    (em_active),
        .finished  (em_finished),
        .rd_valid  (em_rd_valid),
        .rd_pixel  (em_rd_pixel),
        .rd_return (host_return),
        .rd_data   (host_return_data),
        .em_valid  (em_valid),
        .em_ready  (em_ready),
        .em_data   (em_data),
        .em_last   (em_last)
    );

    // UNUSED INPUTS
    // Bursts and protection are ignored, the top chains are stitched after synthesis, and the
    // outer partitions have no neighbor on one side
    logic unused_inputs;

    assign unused_inputs = &{1'b0, ahb_hburst, ahb_hprot, scan_in[19:16],
                             edge_n_out_valid[0], edge_n_out_data[0],
                             edge_s_out_valid[3], edge_s_out_data[3]};

    // STEP ROUND TRIP
    // step_age counts the cycles since a dot-product partial on red_ that needs a step. It has no
    // reader but the assertion, so synthesis removes it. A step on bc_ in cycle n is registered
    // by the partitions in cycle n + 1, which must not be later than 24.
    localparam logic [4:0] ROUND_TRIP_LIMIT = 5'd24;

    logic       step_trigger;
    logic       step_waiting;
    logic [4:0] step_age;

    assign step_trigger = red_valid[0] && red_kind[0] && step_expected;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            step_waiting <= 1'b0;
            step_age     <= '0;
        end else begin
            assert (!step_waiting || (step_age < ROUND_TRIP_LIMIT))
                else $error("titanite_bti: step round trip over 24 cycles");

            if (step_trigger) begin
                step_waiting <= 1'b1;
                step_age     <= 5'd1;
            end else if ((bc_valid && (bc_kind != 2'd0)) || frame_converged) begin
                step_waiting <= 1'b0;
            end else if (step_waiting && (step_age != 5'd31)) begin
                step_age <= step_age + 5'd1;
            end
        end
    end

endmodule
