// Partition command sequencing, SRAM address generation and host access.
module part_ctrl #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,

    // sequencer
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

    // host
    input  logic        host_valid,
    input  logic        host_write,
    input  logic [12:0] host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_rvalid,
    output logic [31:0] host_rdata,

    // configuration, registered with each command
    output logic [5:0]  back_shift,
    output logic [5:0]  stencil_shift,
    output logic [14:0] x_min,
    output logic [31:0] w_num,
    output logic [31:0] x_init,
    output logic        has_north,
    output logic        has_south,

    // broadcast targets
    output logic        chord_we,
    output logic [5:0]  chord_index,
    output logic [15:0] chord_value,
    output logic        alpha_load,
    output logic        beta_load,
    output logic [31:0] step_data,

    // modes
    output logic        cmd_start,
    output logic        mode_fwd,
    output logic        mode_fwd_d,
    output logic        mode_back,
    output logic        mode_back_q,
    output logic        mode_update,
    output logic        mode_weights,
    output logic        weight_bank,

    // vector requests
    output logic        ev_valid,
    output logic        ev_first,
    output logic        ev_last,
    output logic        ev_stencil,
    output logic        vec0_rd,
    output logic        vec0_init,
    output logic [7:0]  vec0_addr,
    output logic        vec1_rd,
    output logic [7:0]  vec1_addr,
    output logic        wgt_rd,
    output logic [7:0]  wgt_addr,

    // geometry requests
    output logic [3:0]  geo_men,
    output logic        geo_write,
    output logic [8:0]  geo_addr,
    output logic        geo_half,
    output logic [31:0] geo_wdata,
    output logic        geo_host,
    output logic        geo_lane,
    output logic        geo_first,
    output logic        geo_last,
    output logic [2:0]  geo_group,
    output logic [2:0]  geo_base,

    // read data for the host
    input  logic [31:0] geo_host_rdata,
    input  logic [31:0] vec0_rdata,

    // unit status
    input  logic        lane_busy,
    input  logic        geo_busy,
    input  logic        vec_busy,
    input  logic        recip_busy
);

    localparam logic [2:0] INIT_X  = 3'd0;
    localparam logic [2:0] WEIGHTS = 3'd1;
    localparam logic [2:0] FWD_X   = 3'd2;
    localparam logic [2:0] BACK_R  = 3'd3;
    localparam logic [2:0] FWD_D   = 3'd4;
    localparam logic [2:0] BACK_Q  = 3'd5;
    localparam logic [2:0] UPDATE  = 3'd6;

    localparam int PASSES     = 8 / LANES;
    localparam int PASS_BITS  = (LANES == 8) ? 0 : (LANES == 4) ? 1 : 2;
    localparam int CHUNKS     = 8 * PASSES;
    localparam int CHUNK_BITS = 3 + PASS_BITS;

    localparam logic [1:0] IDLE  = 2'd0;
    localparam logic [1:0] ISSUE = 2'd1;
    localparam logic [1:0] GAP   = 2'd2;
    localparam logic [1:0] DRAIN = 2'd3;

    // INPUT REGISTERS
    logic        cmd_valid_q;
    logic [2:0]  cmd_q;
    logic        bc_valid_q;
    logic [1:0]  bc_kind_q;
    logic [5:0]  bc_index_q;
    logic [31:0] bc_data_q;
    logic        host_valid_q;
    logic        host_write_q;
    logic [12:0] host_addr_q;
    logic [31:0] host_wdata_q;

    logic        config_clk;
    logic        bc_clk;
    logic        host_clk;

    clock_gate u_cg_config (
        .clk  (clk),
        .en   (seq_cmd_valid),
        .te   (scan_en),
        .gclk (config_clk)
    );

    clock_gate u_cg_bc (
        .clk  (clk),
        .en   (bc_valid),
        .te   (scan_en),
        .gclk (bc_clk)
    );

    clock_gate u_cg_host (
        .clk  (clk),
        .en   (host_valid),
        .te   (scan_en),
        .gclk (host_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid_q <= 1'b0;
            bc_valid_q <= 1'b0;
            host_valid_q <= 1'b0;
        end else begin
            cmd_valid_q <= seq_cmd_valid;
            bc_valid_q <= bc_valid;
            host_valid_q <= host_valid;
        end
    end

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_q <= 3'd0;
            back_shift <= 6'd0;
            stencil_shift <= 6'd0;
            x_min <= 15'd0;
            w_num <= 32'd0;
            x_init <= 32'd0;
            has_north <= 1'b0;
            has_south <= 1'b0;
        end else begin
            cmd_q <= seq_cmd;
            back_shift <= seq_back_shift;
            stencil_shift <= seq_stencil_shift;
            x_min <= seq_x_min;
            w_num <= seq_w_num;
            x_init <= seq_x_init;
            has_north <= seq_has_north;
            has_south <= seq_has_south;
        end
    end

    always_ff @(posedge bc_clk) begin
        bc_kind_q <= bc_kind;
        bc_index_q <= bc_index;
        bc_data_q <= bc_data;
    end

    always_ff @(posedge host_clk) begin
        host_write_q <= host_write;
        host_addr_q <= host_addr;
        host_wdata_q <= host_wdata;
    end

    // BROADCAST
    assign chord_we = bc_valid_q && bc_kind_q == 2'd0;
    assign chord_index = bc_index_q;
    assign chord_value = bc_data_q[15:0];
    assign alpha_load = bc_valid_q && bc_kind_q == 2'd1;
    assign beta_load = bc_valid_q && bc_kind_q == 2'd2;
    assign step_data = bc_data_q;

    // COMMAND STATE
    logic [1:0] state;
    logic [2:0] cmd;
    logic [6:0] pixel;
    logic [CHUNK_BITS-1:0] chunk;
    logic [1:0] sub;
    logic       phase_a;
    logic [2:0] gap_count;
    logic       pending;
    logic [1:0] slot_length;
    logic       slot_end;

    always_comb begin
        if (mode_update) begin
            slot_length = 2'd3;
        end else if (mode_fwd_d && phase_a) begin
            slot_length = 2'd2;
        end else begin
            slot_length = 2'd1;
        end
    end

    assign slot_end = sub == slot_length - 2'd1;

    // COMMAND AND PIXEL GATES
    // A command is taken in IDLE. The pixel steps at the end of a slot, except where it waits for
    // the last chunk of a back-projection pixel or stays at 127 at the end of a pass.
    logic cmd_take;
    logic pixel_load;
    logic cmd_clk;
    logic pixel_clk;

    assign cmd_take = state == IDLE && cmd_valid_q;
    assign pixel_load = cmd_take
                        || (state == ISSUE && slot_end
                            && (mode_fwd || (pixel != 7'd127 && (!mode_back || chunk == CHUNK_BITS'(CHUNKS - 1)))));

    clock_gate u_cg_cmd (
        .clk  (clk),
        .en   (cmd_take),
        .te   (scan_en),
        .gclk (cmd_clk)
    );

    clock_gate u_cg_pixel (
        .clk  (clk),
        .en   (pixel_load),
        .te   (scan_en),
        .gclk (pixel_clk)
    );

    always_ff @(posedge cmd_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd <= 3'd0;
            mode_fwd <= 1'b0;
            mode_fwd_d <= 1'b0;
            mode_back <= 1'b0;
            mode_back_q <= 1'b0;
            mode_update <= 1'b0;
            mode_weights <= 1'b0;
        end else begin
            cmd <= cmd_q;
            mode_fwd <= cmd_q == FWD_X || cmd_q == FWD_D;
            mode_fwd_d <= cmd_q == FWD_D;
            mode_back <= cmd_q == BACK_R || cmd_q == BACK_Q;
            mode_back_q <= cmd_q == BACK_Q;
            mode_update <= cmd_q == UPDATE;
            mode_weights <= cmd_q == WEIGHTS;
        end
    end

    // a new command and the end of a forward pass start from pixel 0
    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel <= 7'd0;
        end else if (state == IDLE || pixel == 7'd127) begin
            pixel <= 7'd0;
        end else begin
            pixel <= pixel + 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            chunk <= '0;
            sub <= 2'd0;
            phase_a <= 1'b0;
            gap_count <= 3'd0;
            cmd_start <= 1'b0;
            weight_bank <= 1'b0;
            seq_done <= 1'b0;
        end else begin
            cmd_start <= 1'b0;
            seq_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (cmd_valid_q) begin
                        chunk <= '0;
                        sub <= 2'd0;
                        phase_a <= 1'b1;
                        cmd_start <= 1'b1;
                        state <= (cmd_q == 3'd7) ? DRAIN : ISSUE;
                    end
                end

                ISSUE: begin
                    if (!slot_end) begin
                        sub <= sub + 2'd1;
                    end else begin
                        sub <= 2'd0;
                        if (mode_fwd) begin
                            if (pixel == 7'd127) begin
                                if (phase_a) begin
                                    phase_a <= 1'b0;
                                    chunk <= CHUNK_BITS'(1);
                                    gap_count <= 3'd0;
                                    state <= GAP;
                                end else if (chunk == CHUNK_BITS'(CHUNKS - 1)) begin
                                    state <= DRAIN;
                                end else begin
                                    chunk <= chunk + CHUNK_BITS'(1);
                                end
                            end
                        end else if (mode_back) begin
                            if (chunk == CHUNK_BITS'(CHUNKS - 1)) begin
                                chunk <= '0;
                                if (pixel == 7'd127) begin
                                    state <= DRAIN;
                                end
                            end else begin
                                chunk <= chunk + CHUNK_BITS'(1);
                            end
                        end else begin
                            if (pixel == 7'd127) begin
                                state <= DRAIN;
                            end
                        end
                    end
                end

                // d' write-back of the first group runs 7 cycles behind its reads, so vec0 needs a short pause
                GAP: begin
                    gap_count <= gap_count + 3'd1;
                    if (gap_count == 3'd5) begin
                        state <= ISSUE;
                    end
                end

                default: begin
                    if (!pending) begin
                        seq_done <= 1'b1;
                        state <= IDLE;
                        if (cmd == WEIGHTS) begin
                            weight_bank <= !weight_bank;
                        end
                    end
                end
            endcase
        end
    end

    // SLOTS
    typedef struct packed {
        logic       valid;
        logic [6:0] pixel;
        logic [2:0] group;
        logic       lane_first;
        logic       lane_last;
        logic       pixel_first;
        logic       pixel_last;
        logic       phase_a;
    } slot_t;

    slot_t slot_now;
    slot_t delayed [4];

    always_comb begin
        slot_now.valid = state == ISSUE && sub == 2'd0;
        slot_now.pixel = pixel;
        slot_now.group = 3'(chunk >> PASS_BITS);
        slot_now.lane_first = mode_back ? chunk == '0 : pixel == 7'd0;
        slot_now.lane_last = mode_back ? chunk == CHUNK_BITS'(CHUNKS - 1) : pixel == 7'd127;
        slot_now.pixel_first = pixel == 7'd0;
        slot_now.pixel_last = pixel == 7'd127;
        slot_now.phase_a = phase_a && mode_fwd;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 4; stage++) begin
                delayed[stage] <= '0;
            end
        end else begin
            delayed[0] <= slot_now;
            for (int stage = 1; stage < 4; stage++) begin
                delayed[stage] <= delayed[stage-1];
            end
        end
    end

    // REQUESTS
    // Forward slots read the vector first and the geometry four cycles later, when d' is ready.
    // Back-projection slots read the geometry first and the vectors four cycles after a pixel's last group.
    logic        geo_valid;
    logic [6:0]  geo_pixel;
    logic [2:0]  geo_slot_group;
    logic [2:0]  geo_slot_base;
    logic        geo_slot_first;
    logic        geo_slot_last;
    logic        low_macro;
    logic        high_macro;
    logic        host_geo;
    logic        host_vec_read;

    logic        ev_valid_next;
    logic        ev_first_next;
    logic        ev_last_next;
    logic        ev_stencil_next;
    logic        vec0_rd_next;
    logic        vec0_init_next;
    logic [7:0]  vec0_addr_next;
    logic        vec1_rd_next;
    logic [7:0]  vec1_addr_next;
    logic        wgt_rd_next;
    logic [7:0]  wgt_addr_next;
    logic [3:0]  geo_men_next;
    logic [8:0]  geo_addr_next;

    assign geo_valid = (mode_fwd ? delayed[3].valid : slot_now.valid) && (mode_fwd || mode_back);
    assign geo_pixel = mode_fwd ? delayed[3].pixel : slot_now.pixel;
    assign geo_slot_group = mode_fwd ? delayed[3].group : slot_now.group;
    assign geo_slot_first = mode_fwd ? delayed[3].lane_first : slot_now.lane_first;
    assign geo_slot_last = mode_fwd ? delayed[3].lane_last : slot_now.lane_last;
    assign low_macro = geo_slot_base < 3'd4;
    assign high_macro = 4'(geo_slot_base) + 4'(LANES) > 4'd4;
    assign host_geo = host_valid_q && !host_addr_q[12];
    assign host_vec_read = host_valid_q && host_addr_q[12] && !host_write_q;

    always_comb begin
        ev_valid_next = 1'b0;
        ev_first_next = 1'b0;
        ev_last_next = 1'b0;
        ev_stencil_next = 1'b0;
        vec0_rd_next = 1'b0;
        vec0_init_next = 1'b0;
        vec0_addr_next = {1'b0, slot_now.pixel};
        vec1_rd_next = 1'b0;
        vec1_addr_next = {1'b1, slot_now.pixel};
        wgt_rd_next = 1'b0;
        wgt_addr_next = {weight_bank, delayed[3].pixel};
        geo_men_next = 4'b0;
        geo_addr_next = {geo_slot_group[1:0], geo_pixel};

        // first reads
        if (slot_now.valid && !mode_back) begin
            ev_valid_next = !(cmd == INIT_X);
            ev_first_next = slot_now.pixel_first;
            ev_last_next = slot_now.pixel_last;
            ev_stencil_next = slot_now.phase_a;
            vec0_rd_next = !(cmd == INIT_X);
            vec0_init_next = cmd == INIT_X;
            vec0_addr_next = {mode_fwd_d || mode_update, slot_now.pixel};
            vec1_rd_next = mode_update;
        end

        // second reads, two cycles behind
        if (delayed[1].valid && (mode_update || (mode_fwd_d && delayed[1].phase_a))) begin
            if (mode_update) begin
                vec0_rd_next = 1'b1;
                vec0_addr_next = {1'b0, delayed[1].pixel};
            end
            vec1_rd_next = 1'b1;
            vec1_addr_next = {1'b0, delayed[1].pixel};
        end

        // back-projection vector reads
        if (delayed[3].valid && delayed[3].lane_last && mode_back) begin
            ev_valid_next = 1'b1;
            ev_first_next = delayed[3].pixel_first;
            ev_last_next = delayed[3].pixel_last;
            vec0_rd_next = mode_back_q;
            vec0_addr_next = {1'b1, delayed[3].pixel};
            vec1_rd_next = 1'b1;
            vec1_addr_next = {1'b1, delayed[3].pixel};
        end

        // weights for the stencil
        if (delayed[3].valid && delayed[3].phase_a) begin
            wgt_rd_next = 1'b1;
        end

        // geometry
        if (geo_valid) begin
            geo_men_next = geo_slot_group[2] ? {high_macro, low_macro, 2'b00} : {2'b00, high_macro, low_macro};
        end

        // host
        if (host_vec_read) begin
            vec0_rd_next = 1'b1;
            vec0_addr_next = host_addr_q[7:0];
        end
        if (host_geo) begin
            geo_men_next = 4'b0001 << host_addr_q[11:10];
            geo_addr_next = host_addr_q[9:1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_valid <= 1'b0;
            vec0_rd <= 1'b0;
            vec0_init <= 1'b0;
            vec1_rd <= 1'b0;
            wgt_rd <= 1'b0;
            geo_men <= 4'b0;
            geo_write <= 1'b0;
            geo_host <= 1'b0;
            geo_lane <= 1'b0;
        end else begin
            ev_valid <= ev_valid_next;
            vec0_rd <= vec0_rd_next;
            vec0_init <= vec0_init_next;
            vec1_rd <= vec1_rd_next;
            wgt_rd <= wgt_rd_next;
            geo_men <= geo_men_next;
            geo_write <= host_geo && host_write_q;
            geo_host <= host_geo && !host_write_q;
            geo_lane <= geo_valid;
        end
    end

    // REQUEST GATES
    logic ev_clk;
    logic vec0_clk;
    logic vec1_clk;
    logic wgt_clk;
    logic geo_clk;

    clock_gate u_cg_ev (
        .clk  (clk),
        .en   (ev_valid_next),
        .te   (scan_en),
        .gclk (ev_clk)
    );

    clock_gate u_cg_vec0 (
        .clk  (clk),
        .en   (vec0_rd_next || vec0_init_next),
        .te   (scan_en),
        .gclk (vec0_clk)
    );

    clock_gate u_cg_vec1 (
        .clk  (clk),
        .en   (vec1_rd_next),
        .te   (scan_en),
        .gclk (vec1_clk)
    );

    clock_gate u_cg_wgt (
        .clk  (clk),
        .en   (wgt_rd_next),
        .te   (scan_en),
        .gclk (wgt_clk)
    );

    clock_gate u_cg_geo (
        .clk  (clk),
        .en   (|geo_men_next),
        .te   (scan_en),
        .gclk (geo_clk)
    );

    always_ff @(posedge ev_clk) begin
        ev_first <= ev_first_next;
        ev_last <= ev_last_next;
        ev_stencil <= ev_stencil_next;
    end

    always_ff @(posedge vec0_clk) begin
        vec0_addr <= vec0_addr_next;
    end

    always_ff @(posedge vec1_clk) begin
        vec1_addr <= vec1_addr_next;
    end

    always_ff @(posedge wgt_clk) begin
        wgt_addr <= wgt_addr_next;
    end

    always_ff @(posedge geo_clk) begin
        geo_addr <= geo_addr_next;
        geo_half <= host_addr_q[0];
        geo_wdata <= host_wdata_q;
        geo_first <= geo_slot_first;
        geo_last <= geo_slot_last;
        geo_group <= geo_slot_group;
    end

    // LANE BASE
    // The base is the pass within the chord group times LANES, so only the pass is registered.
    // With 8 lanes a chord group is one pass and the base is 0.
    if (PASSES > 1) begin : g_pass
        logic [PASS_BITS-1:0]      pass_now;
        logic [3:0][PASS_BITS-1:0] pass_delayed;   // beside the slot pipeline
        logic [PASS_BITS-1:0]      geo_slot_pass;
        logic [PASS_BITS-1:0]      geo_pass;

        assign pass_now = chunk[PASS_BITS-1:0];
        assign geo_slot_pass = mode_fwd ? pass_delayed[3] : pass_now;
        assign geo_slot_base = 3'(geo_slot_pass * LANES);
        assign geo_base = 3'(geo_pass * LANES);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pass_delayed <= '0;
            end else begin
                pass_delayed <= {pass_delayed[2:0], pass_now};
            end
        end

        always_ff @(posedge geo_clk) begin
            geo_pass <= geo_slot_pass;
        end
    end else begin : g_single_pass
        assign geo_slot_base = 3'd0;
        assign geo_base = 3'd0;
    end

    // HOST READ RETURN
    // A read reaches host_rvalid 6 cycles after host_valid: input register, request register,
    // macro input register, macro access, pin-edge register and this output register.
    logic [2:0] host_read_geo;
    logic [3:0] host_read_vec;

    logic rdata_clk;

    clock_gate u_cg_rdata (
        .clk  (clk),
        .en   (host_read_geo[2] || host_read_vec[3]),
        .te   (scan_en),
        .gclk (rdata_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_read_geo <= 3'b0;
            host_read_vec <= 4'b0;
            host_rvalid <= 1'b0;
        end else begin
            host_read_geo <= {host_read_geo[1:0], geo_host};
            host_read_vec <= {host_read_vec[2:0], host_vec_read};
            host_rvalid <= host_read_geo[2] || host_read_vec[3];
        end
    end

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rdata <= 32'd0;
        end else if (host_read_geo[2]) begin
            host_rdata <= geo_host_rdata;
        end else begin
            host_rdata <= vec0_rdata;
        end
    end

    // COMPLETION
    logic slots_in_flight;

    always_comb begin
        slots_in_flight = 1'b0;
        for (int stage = 0; stage < 4; stage++) begin
            slots_in_flight = slots_in_flight || delayed[stage].valid;
        end
    end

    assign pending = slots_in_flight || ev_valid || vec0_rd || vec0_init || vec1_rd || wgt_rd || geo_lane
                     || lane_busy || geo_busy || vec_busy || recip_busy;

endmodule
