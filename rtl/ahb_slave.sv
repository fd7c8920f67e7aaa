// AHB-Lite slave with the register file and the routing of the memory windows.
module ahb_slave (
    input  logic        clk,
    input  logic        rst_n,            // bus-facing registers, straight from the port
    input  logic        core_rst_n,       // register file
    input  logic        core_ready,       // the rest of the clk domain is out of reset
    input  logic        scan_en,

    // AHB-Lite
    input  logic        ahb_hsel,
    input  logic [19:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_irq,

    // configuration
    output logic        cfg_enable,
    output logic        cfg_geo_valid,
    output logic [3:0]  cfg_iterations,
    output logic [3:0]  cfg_restarts,
    output logic [31:0] cfg_rr_thresh,
    output logic [5:0]  cfg_proj_shift,
    output logic [5:0]  cfg_back_shift,
    output logic [5:0]  cfg_stencil_shift,
    output logic [14:0] cfg_x_min,
    output logic [31:0] cfg_w_num,
    output logic [31:0] cfg_x_init,
    output logic        cold_request,     // CTRL.COLD written with 1

    // status
    input  logic        cold_pending,
    input  logic        frame_done,
    input  logic        chord_error,
    input  logic        bist_finished,
    input  logic        frame_busy,
    input  logic        converged,
    input  logic        bist_active,
    input  logic        chord_pending,
    input  logic        em_active,
    input  logic [31:0] frame_count,
    input  logic [31:0] frame_cycles,
    input  logic [31:0] iter_count,
    input  logic [31:0] rr_last,

    // memory windows
    output logic        host_busy,        // a memory access is in flight or draining
    output logic        part_req_valid,
    output logic        part_req_write,
    output logic [1:0]  part_req_part,
    output logic [12:0] part_req_addr,
    output logic [31:0] part_req_wdata,
    input  logic        part_rd_return,
    input  logic [31:0] part_rd_data,
    output logic        chord_rd_valid,
    output logic [5:0]  chord_rd_addr,
    output logic        proj_rd_valid,
    output logic [5:0]  proj_rd_addr,
    input  logic [63:0] chord_rdata,
    input  logic [63:0] proj_rdata,
    input  logic        chord_active_half
);

    localparam logic [31:0] ID_VALUE     = 32'h7B710100;
    localparam logic [3:0]  DRAIN_CYCLES = 4'd15;

    localparam logic [3:0] REG_ID           = 4'd0;
    localparam logic [3:0] REG_CTRL         = 4'd1;
    localparam logic [3:0] REG_STATUS       = 4'd2;
    localparam logic [3:0] REG_IRQ_MASK     = 4'd3;
    localparam logic [3:0] REG_ITER_CFG     = 4'd4;
    localparam logic [3:0] REG_RR_THRESH    = 4'd5;
    localparam logic [3:0] REG_SHIFTS       = 4'd6;
    localparam logic [3:0] REG_X_MIN        = 4'd7;
    localparam logic [3:0] REG_W_NUM        = 4'd8;
    localparam logic [3:0] REG_X_INIT       = 4'd9;
    localparam logic [3:0] REG_FRAME_COUNT  = 4'd10;
    localparam logic [3:0] REG_FRAME_CYCLES = 4'd11;
    localparam logic [3:0] REG_ITER_COUNT   = 4'd12;
    localparam logic [3:0] REG_RR_LAST      = 4'd13;

    typedef enum logic [2:0] {
        WIN_REG,
        WIN_GEOMETRY,
        WIN_SOLUTION,
        WIN_PROJECTION,
        WIN_CHORDS,
        WIN_NONE
    } window_t;

    typedef enum logic [2:0] {
        IDLE,         // no data phase, or a zero-wait one ending now
        HOLD,         // core still in reset
        REG_WRITE,
        MEM_WRITE,
        REG_READ,
        MEM_READ,
        ERROR_FIRST,
        ERROR_LAST
    } state_t;

    state_t      state;
    logic        accept;
    logic        unused_htrans;

    // NONSEQ and SEQ are served alike, IDLE and BUSY get the zero-wait OKAY
    assign accept        = ahb_hsel && ahb_hready && ahb_htrans[1];
    assign unused_htrans = ahb_htrans[0];

    // ADDRESS DECODE
    window_t live_window;
    logic    live_bad_size;
    logic    live_read_only;

    always_comb begin
        if ((ahb_haddr[19:6] == '0) && (ahb_haddr[5:2] <= REG_RR_LAST)) begin
            live_window = WIN_REG;
        end else if (ahb_haddr[19:16] == 4'h1) begin
            live_window = WIN_GEOMETRY;
        end else if ((ahb_haddr[19:16] == 4'h2) && (ahb_haddr[15:11] == '0)) begin
            live_window = WIN_SOLUTION;
        end else if ((ahb_haddr[19:16] == 4'h3) && (ahb_haddr[15:9] == '0)) begin
            live_window = WIN_PROJECTION;
        end else if ((ahb_haddr[19:16] == 4'h3) && (ahb_haddr[15:8] == 8'h02)) begin
            live_window = WIN_CHORDS;
        end else begin
            live_window = WIN_NONE;
        end
    end

    assign live_bad_size  = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
    assign live_read_only = (live_window == WIN_SOLUTION) || (live_window == WIN_PROJECTION)
                          || (live_window == WIN_CHORDS)
                          || ((live_window == WIN_REG)
                              && ((ahb_haddr[5:2] == REG_ID) || (ahb_haddr[5:2] >= REG_FRAME_COUNT)));

    // DATA PHASE
    logic        phase_clk;
    logic [13:0] phase_word;
    logic        phase_write;
    window_t     phase_window;
    logic        phase_bad;      // size, alignment, unmapped or read-only

    clock_gate u_cg_phase (
        .clk  (clk),
        .en   (accept),
        .te   (scan_en),
        .gclk (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_word   <= '0;
            phase_write  <= 1'b0;
            phase_window <= WIN_NONE;
            phase_bad    <= 1'b0;
        end else begin
            phase_word   <= ahb_haddr[15:2];
            phase_write  <= ahb_hwrite;
            phase_window <= live_window;
            phase_bad    <= live_bad_size || (live_window == WIN_NONE) || (ahb_hwrite && live_read_only);
        end
    end

    // RESPONSE
    // A transfer held in HOLD is answered from its stored decode once the core is out of reset
    logic    decide;
    logic    decide_write;
    window_t decide_window;
    logic    decide_bad;
    logic    decide_memory;
    state_t  decided;

    assign decide        = (state == HOLD) ? core_ready : (accept && core_ready);
    assign decide_write  = (state == HOLD) ? phase_write : ahb_hwrite;
    assign decide_window = (state == HOLD) ? phase_window : live_window;
    assign decide_bad    = (state == HOLD) ? phase_bad
                         : (live_bad_size || (live_window == WIN_NONE) || (ahb_hwrite && live_read_only));
    assign decide_memory = decide_window != WIN_REG;

    always_comb begin
        if (decide_bad || (decide_memory && (frame_busy || bist_active))) begin
            decided = ERROR_FIRST;
        end else if (!decide_memory) begin
            decided = decide_write ? REG_WRITE : REG_READ;
        end else begin
            decided = decide_write ? MEM_WRITE : MEM_READ;
        end
    end

    logic mem_start;

    assign mem_start = decide && ((decided == MEM_WRITE) || (decided == MEM_READ));

    // MEMORY READS
    logic read_issued;
    logic top_wait;
    logic top_return;
    logic read_return;

    assign read_return = (part_rd_return && read_issued) || top_return;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            read_issued   <= 1'b0;
            top_wait      <= 1'b0;
            top_return    <= 1'b0;
        end else begin
            top_wait   <= chord_rd_valid || proj_rd_valid;
            top_return <= top_wait;

            case (state)
                HOLD: begin
                    if (core_ready) begin
                        state         <= decided;
                        ahb_hreadyout <= (decided == REG_WRITE) || (decided == MEM_WRITE);
                        ahb_hresp     <= decided == ERROR_FIRST;
                    end
                end

                REG_READ: begin
                    state         <= IDLE;
                    ahb_hreadyout <= 1'b1;
                end

                MEM_READ: begin
                    read_issued <= read_issued || (phase_window == WIN_GEOMETRY)
                                 || (phase_window == WIN_SOLUTION);

                    if (read_return) begin
                        state         <= IDLE;
                        ahb_hreadyout <= 1'b1;
                        read_issued   <= 1'b0;
                    end
                end

                ERROR_FIRST: begin
                    state         <= ERROR_LAST;
                    ahb_hreadyout <= 1'b1;
                end

                default: begin
                    // IDLE, REG_WRITE, MEM_WRITE, ERROR_LAST
                    if (accept && !core_ready) begin
                        state         <= HOLD;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b0;
                    end else if (decide) begin
                        state         <= decided;
                        ahb_hreadyout <= (decided == REG_WRITE) || (decided == MEM_WRITE);
                        ahb_hresp     <= decided == ERROR_FIRST;
                    end else begin
                        state         <= IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hresp     <= 1'b0;
                    end
                end
            endcase
        end
    end

    // MEMORY REQUESTS
    // Requests leave at the end of the first data-phase cycle, when a write's data is on the bus
    logic [13:0] geometry_word;
    logic [8:0]  pixel;
    logic        request_clk;

    assign geometry_word = phase_word[13:0];
    assign pixel         = phase_word[8:0];

    logic first_cycle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_cycle <= 1'b0;
        end else begin
            first_cycle <= mem_start;
        end
    end

    clock_gate u_cg_request (
        .clk  (clk),
        .en   (first_cycle),
        .te   (scan_en),
        .gclk (request_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_req_valid <= 1'b0;
            chord_rd_valid <= 1'b0;
            proj_rd_valid  <= 1'b0;
        end else begin
            part_req_valid <= first_cycle && ((phase_window == WIN_GEOMETRY) || (phase_window == WIN_SOLUTION));
            chord_rd_valid <= first_cycle && (phase_window == WIN_CHORDS);
            proj_rd_valid  <= first_cycle && (phase_window == WIN_PROJECTION);
        end
    end

    always_ff @(posedge request_clk) begin
        part_req_write <= phase_write;
        part_req_wdata <= ahb_hwdata;
        chord_rd_addr  <= phase_word[5:0];
        proj_rd_addr   <= phase_word[6:1];

        if (phase_window == WIN_GEOMETRY) begin
            // Word 32 p + c/2 goes to partition p / 128, macro {g / 4, c / 4 mod 2} and word 128 (g mod 4) + p mod 128
            part_req_part <= geometry_word[13:12];
            part_req_addr <= {1'b0, geometry_word[4], geometry_word[1], geometry_word[3:2],
                              geometry_word[11:5], geometry_word[0]};
        end else begin
            part_req_part <= pixel[8:7];
            part_req_addr <= {1'b1, 5'b00000, pixel[6:0]};
        end
    end

    // BUSY
    // Partition clocks stay on, and frames and BIST stay out, until a request has had time to
    // reach its macro
    logic       mem_pending;
    logic [3:0] drain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_pending <= 1'b0;
            drain       <= '0;
        end else begin
            if (mem_start) begin
                mem_pending <= 1'b1;
            end else if ((state == MEM_WRITE) || ((state == MEM_READ) && read_return)) begin
                mem_pending <= 1'b0;
            end

            if (mem_pending) begin
                drain <= DRAIN_CYCLES;
            end else if (drain != '0) begin
                drain <= drain - 4'd1;
            end
        end
    end

    assign host_busy = mem_pending || (drain != '0);

    // READ DATA
    logic        rdata_clk;
    logic [31:0] register_value;
    logic [31:0] status_value;
    logic [31:0] top_value;
    logic        capture;

    assign capture = (state == REG_READ) || ((state == MEM_READ) && read_return);

    clock_gate u_cg_rdata (
        .clk  (clk),
        .en   (capture),
        .te   (scan_en),
        .gclk (rdata_clk)
    );

    logic       status_frame_done;
    logic       status_chord_error;
    logic       status_bist_done;
    logic [2:0] cfg_irq_mask;

    assign status_value = {19'b0, em_active, chord_pending, bist_active, converged, frame_busy,
                           5'b0, status_bist_done, status_chord_error, status_frame_done};

    always_comb begin
        case (phase_word[3:0])
            REG_ID:           register_value = ID_VALUE;
            REG_CTRL:         register_value = {29'b0, cfg_geo_valid, cold_pending, cfg_enable};
            REG_STATUS:       register_value = status_value;
            REG_IRQ_MASK:     register_value = {29'b0, cfg_irq_mask};
            REG_ITER_CFG:     register_value = {24'b0, cfg_restarts, cfg_iterations};
            REG_RR_THRESH:    register_value = cfg_rr_thresh;
            REG_SHIFTS:       register_value = {10'b0, cfg_stencil_shift, 2'b0, cfg_back_shift, 2'b0, cfg_proj_shift};
            REG_X_MIN:        register_value = {17'b0, cfg_x_min};
            REG_W_NUM:        register_value = cfg_w_num;
            REG_X_INIT:       register_value = cfg_x_init;
            REG_FRAME_COUNT:  register_value = frame_count;
            REG_FRAME_CYCLES: register_value = frame_cycles;
            REG_ITER_COUNT:   register_value = iter_count;
            REG_RR_LAST:      register_value = rr_last;
            default:          register_value = '0;
        endcase
    end

    always_comb begin
        if (phase_window == WIN_CHORDS) begin
            top_value = chord_active_half ? chord_rdata[63:32] : chord_rdata[31:0];
        end else begin
            top_value = phase_word[0] ? proj_rdata[63:32] : proj_rdata[31:0];
        end
    end

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_hrdata <= '0;
        end else if (state == REG_READ) begin
            ahb_hrdata <= register_value;
        end else if (top_return) begin
            ahb_hrdata <= top_value;
        end else begin
            ahb_hrdata <= part_rd_data;
        end
    end

    // REGISTER FILE
    logic register_write;
    logic config_clk;

    assign register_write = state == REG_WRITE;

    clock_gate u_cg_config (
        .clk  (clk),
        .en   (register_write),
        .te   (scan_en),
        .gclk (config_clk)
    );

    always_ff @(posedge config_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_enable        <= 1'b0;
            cfg_irq_mask      <= '0;
            cfg_iterations    <= 4'd6;
            cfg_restarts      <= 4'd3;
            cfg_rr_thresh     <= '0;
            cfg_proj_shift    <= 6'h10;
            cfg_back_shift    <= 6'h0C;
            cfg_stencil_shift <= 6'h10;
            cfg_x_min         <= 15'd1;
            cfg_w_num         <= 32'h00010000;
            cfg_x_init        <= 32'h00010000;
        end else begin
            case (phase_word[3:0])
                REG_CTRL: begin
                    cfg_enable <= ahb_hwdata[0];
                end
                REG_IRQ_MASK: begin
                    cfg_irq_mask <= ahb_hwdata[2:0];
                end
                REG_ITER_CFG: begin
                    cfg_iterations <= ahb_hwdata[3:0];
                    cfg_restarts   <= ahb_hwdata[7:4];
                end
                REG_RR_THRESH: begin
                    cfg_rr_thresh <= ahb_hwdata;
                end
                REG_SHIFTS: begin
                    cfg_proj_shift    <= ahb_hwdata[5:0];
                    cfg_back_shift    <= ahb_hwdata[13:8];
                    cfg_stencil_shift <= ahb_hwdata[21:16];
                end
                REG_X_MIN: begin
                    cfg_x_min <= (ahb_hwdata[14:0] == '0) ? 15'd1 : ahb_hwdata[14:0];
                end
                REG_W_NUM: begin
                    cfg_w_num <= ahb_hwdata;
                end
                REG_X_INIT: begin
                    cfg_x_init <= ahb_hwdata;
                end
                default: begin
                end
            endcase
        end
    end

    // STATUS, GEO_VALID AND COLD
    // An event wins over a host write in the same cycle. A W1C write does not hide a new event, and
    // a BIST run that ends as GEO_VALID is written still clears it.
    logic status_write;
    logic ctrl_write;

    assign status_write = register_write && (phase_word[3:0] == REG_STATUS);
    assign ctrl_write   = register_write && (phase_word[3:0] == REG_CTRL);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_frame_done  <= 1'b0;
            status_chord_error <= 1'b0;
            status_bist_done   <= 1'b0;
            cfg_geo_valid      <= 1'b0;
            cold_request       <= 1'b0;
            ahb_irq            <= 1'b0;
        end else begin
            cold_request <= ctrl_write && ahb_hwdata[1];
            ahb_irq      <= |({status_bist_done, status_chord_error, status_frame_done} & cfg_irq_mask);

            if (frame_done) begin
                status_frame_done <= 1'b1;
            end else if (status_write && ahb_hwdata[0]) begin
                status_frame_done <= 1'b0;
            end

            if (chord_error) begin
                status_chord_error <= 1'b1;
            end else if (status_write && ahb_hwdata[1]) begin
                status_chord_error <= 1'b0;
            end

            if (bist_finished) begin
                status_bist_done <= 1'b1;
            end else if (status_write && ahb_hwdata[2]) begin
                status_bist_done <= 1'b0;
            end

            if (bist_finished) begin
                cfg_geo_valid <= 1'b0;
            end else if (ctrl_write) begin
                cfg_geo_valid <= ahb_hwdata[2];
            end
        end
    end

endmodule
