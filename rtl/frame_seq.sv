// Frame sequencer: restarts, iterations, broadcasts and the frame counters.
module frame_seq (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // configuration
    input  logic               cfg_enable,
    input  logic               cfg_geo_valid,
    input  logic [3:0]         cfg_iterations,
    input  logic [3:0]         cfg_restarts,
    input  logic [31:0]        cfg_rr_thresh,
    input  logic [5:0]         cfg_proj_shift,
    input  logic [5:0]         cfg_back_shift,
    input  logic [5:0]         cfg_stencil_shift,
    input  logic [14:0]        cfg_x_min,
    input  logic [31:0]        cfg_w_num,
    input  logic [31:0]        cfg_x_init,
    input  logic               cold_request,
    output logic               cold_pending,

    // start conditions
    input  logic               chord_frame_ready,
    input  logic               host_busy,
    input  logic               bist_active,
    input  logic               bist_finished,
    input  logic               wake_request,      // a BIST signature selection
    output logic               frame_take,
    output logic               frame_busy,        // from the start decision to the last beat

    // partition commands
    output logic [3:0]         seq_clk_en,
    output logic               seq_cmd_valid,
    output logic [2:0]         seq_cmd,
    input  logic [3:0]         seq_done,
    output logic [5:0]         seq_back_shift,
    output logic [5:0]         seq_stencil_shift,
    output logic [14:0]        seq_x_min,
    output logic [31:0]        seq_w_num,
    output logic [31:0]        seq_x_init,

    // broadcasts
    output logic               bc_valid,
    output logic [1:0]         bc_kind,
    output logic [5:0]         bc_index,
    output logic [31:0]        bc_data,

    // reductions
    input  logic               early_valid,
    input  logic               early_kind,
    input  logic [5:0]         early_index,
    input  logic               sum_valid,
    input  logic               sum_kind,
    input  logic [5:0]         sum_index,
    input  logic [41:0]        sum_data,

    // chord and projection memories
    output logic               chord_rd_valid,
    output logic [5:0]         chord_rd_addr,
    input  logic [63:0]        chord_rdata,
    input  logic               chord_active_half,
    output logic               proj_wr_valid,
    output logic [5:0]         proj_wr_addr,
    output logic [63:0]        proj_wr_data,

    // step divider
    output logic               step_start,
    output logic [41:0]        step_numerator,
    output logic [41:0]        step_denominator,
    input  logic               step_done,
    input  logic [23:0]        step_mantissa,
    input  logic [7:0]         step_exponent,

    // emissivity output
    output logic               em_start,
    input  logic               em_finished,

    // status
    output logic               frame_done,
    output logic               converged,
    output logic [31:0]        frame_count,
    output logic [31:0]        frame_cycles,
    output logic [31:0]        iter_count,
    output logic [31:0]        rr_last,
    output logic               step_expected,     // a dot-product partial now leads to a step broadcast
    output logic               frame_converged
);

    localparam logic [2:0] CMD_INIT_X  = 3'd0;
    localparam logic [2:0] CMD_WEIGHTS = 3'd1;
    localparam logic [2:0] CMD_FWD_X   = 3'd2;
    localparam logic [2:0] CMD_BACK_R  = 3'd3;
    localparam logic [2:0] CMD_FWD_D   = 3'd4;
    localparam logic [2:0] CMD_BACK_Q  = 3'd5;
    localparam logic [2:0] CMD_UPDATE  = 3'd6;

    localparam logic [1:0] BC_CHORD = 2'd0;
    localparam logic [1:0] BC_ALPHA = 2'd1;
    localparam logic [1:0] BC_BETA  = 2'd2;

    localparam logic [5:0] SHIFT_LIMIT = 6'd42;
    localparam logic [3:0] CLOCK_TAIL  = 4'd15;

    typedef enum logic [2:0] {
        IDLE,
        LOCK,         // start decided, waiting for host accesses and the partition clocks
        ISSUE,
        WAIT,
        BETA_ZERO,
        OUTPUT
    } state_t;

    state_t      state;
    logic [2:0]  command;
    logic [3:0]  restart;
    logic [3:0]  iteration;
    logic [7:0]  updates;
    logic [3:0]  done_seen;
    logic        step_pending;
    logic [1:0]  step_kind;
    logic [41:0] rr;
    logic        start_frame;
    logic        in_frame;

    // WORKING CONFIGURATION
    logic        config_clk;
    logic [3:0]  work_iterations;
    logic [3:0]  work_restarts;
    logic [31:0] work_rr_thresh;
    logic [5:0]  work_proj_shift;

    clock_gate u_cg_config (
        .clk  (clk),
        .en   (start_frame),
        .te   (scan_en),
        .gclk (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            work_iterations   <= 4'd6;
            work_restarts     <= 4'd3;
            work_rr_thresh    <= '0;
            work_proj_shift   <= 6'h10;
            seq_back_shift    <= 6'h0C;
            seq_stencil_shift <= 6'h10;
            seq_x_min         <= 15'd1;
            seq_w_num         <= 32'h00010000;
            seq_x_init        <= 32'h00010000;
        end else begin
            work_iterations   <= cfg_iterations;
            work_restarts     <= (cfg_restarts == '0) ? 4'd1 : cfg_restarts;
            work_rr_thresh    <= cfg_rr_thresh;
            work_proj_shift   <= (cfg_proj_shift > SHIFT_LIMIT) ? SHIFT_LIMIT : cfg_proj_shift;
            seq_back_shift    <= (cfg_back_shift > SHIFT_LIMIT) ? SHIFT_LIMIT : cfg_back_shift;
            seq_stencil_shift <= (cfg_stencil_shift > SHIFT_LIMIT) ? SHIFT_LIMIT : cfg_stencil_shift;
            seq_x_min         <= cfg_x_min;
            seq_w_num         <= cfg_w_num;
            seq_x_init        <= cfg_x_init;
        end
    end

    // DOT PRODUCTS
    logic dot_arrives;
    logic rr_arrives;
    logic rr_converged;
    logic more_iterations;
    logic last_restart;

    assign dot_arrives     = sum_valid && sum_kind && (state == WAIT);
    assign rr_arrives      = dot_arrives && ((command == CMD_BACK_R) || (command == CMD_UPDATE));
    assign rr_converged    = sum_data <= {10'b0, work_rr_thresh};
    assign more_iterations = (5'(iteration) + 5'd1) < 5'(work_iterations);
    assign last_restart    = (5'(restart) + 5'd1) >= 5'(work_restarts);
    assign step_expected   = (state == WAIT)
                           && ((command == CMD_BACK_Q) || ((command == CMD_UPDATE) && more_iterations));

    // alpha = step(rr, dq), beta = step(rr_new, rr)
    assign step_start       = dot_arrives
                            && ((command == CMD_BACK_Q)
                                || ((command == CMD_UPDATE) && more_iterations && !rr_converged));
    assign step_numerator   = (command == CMD_BACK_Q) ? rr : sum_data;
    assign step_denominator = (command == CMD_BACK_Q) ? sum_data : rr;

    logic rr_clk;

    clock_gate u_cg_rr (
        .clk  (clk),
        .en   (rr_arrives),
        .te   (scan_en),
        .gclk (rr_clk)
    );

    always_ff @(posedge rr_clk or negedge rst_n) begin
        if (!rst_n) begin
            rr <= '0;
        end else begin
            rr <= sum_data;
        end
    end

    // CHORD VALUES
    // restart c16 = sat16((b - Q) >>> PROJ_SHIFT), iteration c16 = sat16(Q >>> PROJ_SHIFT).
    // b is read as the partial reaches the spine, so it returns with the registered sum.
    logic        restart_pass;
    logic        hold_clk;
    logic        diff_clk;
    logic        held_valid;
    logic        held_restart;
    logic [5:0]  held_index;
    logic [41:0] held_sum;
    logic        diff_valid;
    logic [5:0]  diff_index;
    logic [42:0] difference;
    logic [31:0] chord_b;
    logic [42:0] shifted;
    logic [15:0] chord_value;

    assign restart_pass   = (state == WAIT) && (command == CMD_FWD_X);
    assign chord_rd_valid = early_valid && !early_kind && restart_pass;
    assign chord_rd_addr  = early_index;
    assign proj_wr_valid  = sum_valid && !sum_kind && restart_pass;
    assign proj_wr_addr   = sum_index;
    assign proj_wr_data   = 64'($signed(sum_data));

    clock_gate u_cg_hold (
        .clk  (clk),
        .en   (sum_valid && !sum_kind),
        .te   (scan_en),
        .gclk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        held_restart <= restart_pass;
        held_index   <= sum_index;
        held_sum     <= sum_data;
    end

    assign chord_b = chord_active_half ? chord_rdata[63:32] : chord_rdata[31:0];

    clock_gate u_cg_diff (
        .clk  (clk),
        .en   (held_valid),
        .te   (scan_en),
        .gclk (diff_clk)
    );

    always_ff @(posedge diff_clk) begin
        diff_index <= held_index;

        if (held_restart) begin
            difference <= 43'($signed(chord_b)) - 43'($signed(held_sum));
        end else begin
            difference <= 43'($signed(held_sum));
        end
    end

    assign shifted = $signed(difference) >>> work_proj_shift;

    always_comb begin
        if (($signed(shifted) > 43'sd32767)) begin
            chord_value = 16'h7FFF;
        end else if ($signed(shifted) < -43'sd32768) begin
            chord_value = 16'h8000;
        end else begin
            chord_value = shifted[15:0];
        end
    end

    // BROADCAST
    logic bc_clk;
    logic send_step;
    logic send_beta_zero;
    logic send_chord;

    assign send_step      = step_done && step_pending;
    assign send_beta_zero = state == BETA_ZERO;
    assign send_chord     = diff_valid;

    clock_gate u_cg_bc (
        .clk  (clk),
        .en   (send_step || send_beta_zero || send_chord),
        .te   (scan_en),
        .gclk (bc_clk)
    );

    always_ff @(posedge bc_clk) begin
        if (send_step) begin
            bc_kind  <= step_kind;
            bc_index <= '0;
            bc_data  <= {step_exponent, step_mantissa};
        end else if (send_beta_zero) begin
            bc_kind  <= BC_BETA;
            bc_index <= '0;
            bc_data  <= '0;
        end else begin
            bc_kind  <= BC_CHORD;
            bc_index <= diff_index;
            bc_data  <= {16'b0, chord_value};
        end
    end

    // SEQUENCE
    logic pipe_busy;
    logic command_complete;
    logic start_ready;

    assign pipe_busy        = early_valid || sum_valid || held_valid || diff_valid;
    assign command_complete = (state == WAIT) && (&done_seen) && !pipe_busy && !step_pending;
    assign start_ready      = cfg_enable && cfg_geo_valid && chord_frame_ready && !bist_active
                            && !host_busy;
    assign start_frame      = (state == LOCK) && !bist_active && !host_busy && seq_clk_en[0];
    assign frame_take       = start_frame;
    assign in_frame         = (state != IDLE) && (state != LOCK);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            command         <= CMD_INIT_X;
            restart         <= '0;
            iteration       <= '0;
            updates         <= '0;
            done_seen       <= '0;
            step_pending    <= 1'b0;
            step_kind       <= BC_ALPHA;
            frame_busy      <= 1'b0;
            frame_converged <= 1'b0;
            seq_cmd_valid   <= 1'b0;
            seq_cmd         <= CMD_INIT_X;
            em_start        <= 1'b0;
            held_valid      <= 1'b0;
            diff_valid      <= 1'b0;
            bc_valid        <= 1'b0;
        end else begin
            assert (!((send_step && send_beta_zero) || (send_step && send_chord)
                      || (send_beta_zero && send_chord)))
                else $error("frame_seq: two broadcasts in one cycle");
            assert (!seq_cmd_valid || (seq_clk_en == 4'b1111))
                else $error("frame_seq: command to a gated partition");

            seq_cmd_valid <= 1'b0;
            em_start      <= 1'b0;
            held_valid    <= sum_valid && !sum_kind;
            diff_valid    <= held_valid;
            bc_valid      <= send_step || send_beta_zero || send_chord;
            done_seen     <= done_seen | seq_done;

            if (step_start) begin
                step_pending <= 1'b1;
                step_kind    <= (command == CMD_BACK_Q) ? BC_ALPHA : BC_BETA;
            end else if (send_step) begin
                step_pending <= 1'b0;
            end

            if (rr_arrives && rr_converged) begin
                frame_converged <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (start_ready) begin
                        state      <= LOCK;
                        frame_busy <= 1'b1;
                    end
                end

                LOCK: begin
                    // BIST that was decided in the same cycle as this frame goes first
                    if (bist_active) begin
                        state      <= IDLE;
                        frame_busy <= 1'b0;
                    end else if (start_frame) begin
                        state           <= ISSUE;
                        command         <= cold_pending ? CMD_INIT_X : CMD_WEIGHTS;
                        restart         <= '0;
                        iteration       <= '0;
                        updates         <= '0;
                        frame_converged <= 1'b0;
                    end
                end

                ISSUE: begin
                    state         <= WAIT;
                    seq_cmd_valid <= 1'b1;
                    seq_cmd       <= command;
                    done_seen     <= '0;
                end

                WAIT: begin
                    if (command_complete) begin
                        state <= ISSUE;

                        case (command)
                            CMD_INIT_X: begin
                                command <= CMD_WEIGHTS;
                            end
                            CMD_WEIGHTS: begin
                                command <= CMD_FWD_X;
                            end
                            CMD_FWD_X: begin
                                command <= CMD_BACK_R;
                            end
                            CMD_BACK_R: begin
                                if (frame_converged) begin
                                    state    <= OUTPUT;
                                    em_start <= 1'b1;
                                end else if (work_iterations != '0) begin
                                    state     <= BETA_ZERO;
                                    command   <= CMD_FWD_D;
                                    iteration <= '0;
                                end else if (!last_restart) begin
                                    command <= CMD_WEIGHTS;
                                    restart <= restart + 4'd1;
                                end else begin
                                    state    <= OUTPUT;
                                    em_start <= 1'b1;
                                end
                            end
                            CMD_FWD_D: begin
                                command <= CMD_BACK_Q;
                            end
                            CMD_BACK_Q: begin
                                command <= CMD_UPDATE;
                            end
                            default: begin
                                // CMD_UPDATE
                                updates <= updates + 8'd1;

                                if (frame_converged) begin
                                    state    <= OUTPUT;
                                    em_start <= 1'b1;
                                end else if (more_iterations) begin
                                    command   <= CMD_FWD_D;
                                    iteration <= iteration + 4'd1;
                                end else if (!last_restart) begin
                                    command   <= CMD_WEIGHTS;
                                    restart   <= restart + 4'd1;
                                    iteration <= '0;
                                end else begin
                                    state    <= OUTPUT;
                                    em_start <= 1'b1;
                                end
                            end
                        endcase
                    end
                end

                BETA_ZERO: begin
                    state <= ISSUE;
                end

                OUTPUT: begin
                    if (em_finished) begin
                        state      <= IDLE;
                        frame_busy <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // COLD FLAG
    // Set by reset. A request in the cycle that a frame takes the flag still counts for the next frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cold_pending <= 1'b1;
        end else if (cold_request || bist_finished) begin
            cold_pending <= 1'b1;
        end else if (start_frame) begin
            cold_pending <= 1'b0;
        end
    end

    // PARTITION CLOCKS
    // One flop per partition, placed at its port, so that a gated partition can be woken
    logic       wake;
    logic [3:0] tail;

    assign wake = frame_busy || host_busy || bist_active || wake_request;

    // The partition clocks run in reset, so that every gated flop sees its reset with a running
    // clock even when the reset was already low at power-up
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail       <= CLOCK_TAIL;
            seq_clk_en <= '1;
        end else begin
            if (wake) begin
                tail <= CLOCK_TAIL;
            end else if (tail != '0) begin
                tail <= tail - 4'd1;
            end

            seq_clk_en <= {4{wake || (tail != '0)}};
        end
    end

    // FRAME COUNTERS
    logic        counter_clk;
    logic        frame_end;
    logic [31:0] cycle_count;

    assign frame_end = (state == OUTPUT) && em_finished;

    clock_gate u_cg_counter (
        .clk  (clk),
        .en   (in_frame || start_frame),
        .te   (scan_en),
        .gclk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= '0;
        end else if (start_frame) begin
            cycle_count <= '0;
        end else begin
            cycle_count <= cycle_count + 32'd1;
        end
    end

    logic status_clk;

    clock_gate u_cg_status (
        .clk  (clk),
        .en   (frame_end),
        .te   (scan_en),
        .gclk (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count  <= '0;
            frame_cycles <= '0;
            iter_count   <= '0;
            rr_last      <= '0;
            converged    <= 1'b0;
        end else begin
            frame_count  <= frame_count + 32'd1;
            frame_cycles <= cycle_count;
            iter_count   <= {24'b0, updates};
            rr_last      <= (rr[41:32] != '0) ? 32'hFFFFFFFF : rr[31:0];
            converged    <= frame_converged;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_done <= 1'b0;
        end else begin
            frame_done <= frame_end;
        end
    end

endmodule
