// Memory BIST control: entry and exit of BIST, the top macros' March and the TAP status.
module mbist_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mbist_run_tck,
    input  logic        select_toggle_tck,
    input  logic [4:0]  status_select_tck,
    output logic [71:0] status,
    input  logic        core_idle,
    output logic        bist_active,
    output logic        bist_finished,
    output logic        part_bist_start,
    input  logic [3:0]  part_bist_done,
    input  logic [3:0]  part_bist_fail,
    output logic [2:0]  part_bist_sig_sel,
    output logic        select_wake,      // partition clocks must run to load a new selection
    input  logic [63:0] part0_bist_sig,
    input  logic [63:0] part1_bist_sig,
    input  logic [63:0] part2_bist_sig,
    input  logic [63:0] part3_bist_sig,
    output logic        top_bist_en,
    output logic        top_bist_men,
    output logic        top_bist_wen,
    output logic        top_bist_ren,
    output logic [5:0]  top_bist_addr,
    output logic [63:0] top_bist_din,
    input  logic [63:0] chord_rdata,
    input  logic [63:0] proj_rdata
);

    // TCK CROSSINGS
    // The run request resets to 1, so a MBIST_RUN that is already current when rst_n ends
    // is not taken as a new request
    logic run;
    logic toggle;

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_run_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (mbist_run_tck),
        .q     (run)
    );

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (select_toggle_tck),
        .q     (toggle)
    );

    // STATUS SELECT
    // status_select_tck changed at the same TCK edge as the toggle, so it has settled by the
    // time the toggle is seen here
    logic       toggle_seen;
    logic [4:0] select;
    logic [2:0] select_macro;

    always_comb begin
        if (status_select_tck >= 5'd21) begin
            select_macro = 3'(status_select_tck - 5'd21);
        end else if (status_select_tck >= 5'd14) begin
            select_macro = 3'(status_select_tck - 5'd14);
        end else if (status_select_tck >= 5'd7) begin
            select_macro = 3'(status_select_tck - 5'd7);
        end else begin
            select_macro = 3'(status_select_tck);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen       <= 1'b0;
            select            <= '0;
            part_bist_sig_sel <= '0;
            select_wake       <= 1'b0;
        end else begin
            toggle_seen <= toggle;
            select_wake <= (toggle != toggle_seen);

            if (toggle != toggle_seen) begin
                select            <= status_select_tck;
                part_bist_sig_sel <= select_macro;
            end
        end
    end

    // TOP MACROS
    logic             engine_done;
    logic [1:0]       engine_fail;
    logic [1:0][63:0] engine_signature;

    march_engine #(
        .ADDR_BITS (6),
        .DATA_BITS (64),
        .MACROS    (2),
        .POLY      (64'h1B)
    ) u_top_march (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (part_bist_start),
        .done      (engine_done),
        .fail      (engine_fail),
        .signature (engine_signature),
        .bist_en   (top_bist_en),
        .men       (top_bist_men),
        .wen       (top_bist_wen),
        .ren       (top_bist_ren),
        .addr      (top_bist_addr),
        .din       (top_bist_din),
        .rdata     ({proj_rdata, chord_rdata})
    );

    // RUN SEQUENCE
    typedef enum logic [1:0] {
        IDLE,
        WAIT_IDLE,
        RUN,
        DRAIN
    } state_t;

    // Frames see bist_active a cycle late and core_idle may lag a cycle more, so core_idle
    // is only trusted from the third cycle after bist_active rises
    // An aborting engine drops bist_en within three cycles of seeing its start fall. DRAIN
    // waits 16 cycles to leave room for the registers at the partition boundary.
    localparam logic [3:0] SETTLE_CYCLES = 4'd3;
    localparam logic [3:0] DRAIN_CYCLES  = 4'd15;

    state_t     state;
    logic [7:0] status_flags;     // ABORTED, FAIL[4:0], PASS, DONE
    logic       run_seen;
    logic [1:0] startup;
    logic [3:0] count;
    logic       all_done;
    logic [4:0] fail_flags;

    assign all_done   = (&part_bist_done) && engine_done;
    assign fail_flags = {|engine_fail, part_bist_fail};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup <= '0;
        end else if (startup != 2'd3) begin
            startup <= startup + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            run_seen        <= 1'b1;
            count           <= '0;
            bist_active     <= 1'b0;
            bist_finished   <= 1'b0;
            part_bist_start <= 1'b0;
            status_flags    <= '0;
        end else begin
            run_seen      <= run;
            bist_finished <= 1'b0;

            case (state)
                IDLE: begin
                    count <= '0;

                    // A request cut short by rst_n
                    if ((startup == 2'd2) && run) begin
                        status_flags[7] <= 1'b1;
                    end

                    if ((startup == 2'd3) && run && !run_seen) begin
                        state        <= WAIT_IDLE;
                        bist_active  <= 1'b1;
                        status_flags <= '0;
                    end
                end

                WAIT_IDLE: begin
                    if (count != SETTLE_CYCLES) begin
                        count <= count + 4'd1;
                    end

                    if (!run) begin
                        state           <= IDLE;
                        bist_active     <= 1'b0;
                        bist_finished   <= 1'b1;
                        status_flags[7] <= 1'b1;
                    end else if ((count == SETTLE_CYCLES) && core_idle) begin
                        state           <= RUN;
                        part_bist_start <= 1'b1;
                    end
                end

                RUN: begin
                    count <= '0;

                    if (!run) begin
                        state           <= DRAIN;
                        part_bist_start <= 1'b0;
                    end else if (all_done) begin
                        state             <= IDLE;
                        part_bist_start   <= 1'b0;
                        bist_active       <= 1'b0;
                        bist_finished     <= 1'b1;
                        status_flags[0]   <= 1'b1;
                        status_flags[1]   <= !(|fail_flags);
                        status_flags[6:2] <= fail_flags;
                    end
                end

                DRAIN: begin
                    count <= count + 4'd1;

                    if (count == DRAIN_CYCLES) begin
                        state           <= IDLE;
                        bist_active     <= 1'b0;
                        bist_finished   <= 1'b1;
                        status_flags[7] <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // SIGNATURE FIELD
    logic [63:0] status_sig;

    // Follows the selection every cycle, so a capture two TCK cycles after Update-DR
    // sees the new macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_sig <= '0;
        end else begin
            case (select)
                5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6:               status_sig <= part0_bist_sig;
                5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13:           status_sig <= part1_bist_sig;
                5'd14, 5'd15, 5'd16, 5'd17, 5'd18, 5'd19, 5'd20:        status_sig <= part2_bist_sig;
                5'd21, 5'd22, 5'd23, 5'd24, 5'd25, 5'd26, 5'd27:        status_sig <= part3_bist_sig;
                5'd28:                                                  status_sig <= engine_signature[0];
                5'd29:                                                  status_sig <= engine_signature[1];
                default:                                                status_sig <= '0;
            endcase
        end
    end

    assign status = {status_sig, status_flags};

endmodule
