// Eight-entry chord FIFO from acq_clk to clk with Gray pointers and a reset handshake.
module chord_fifo (
    input  logic        scan_en,

    // write side (acq_clk)
    input  logic        acq_clk,
    input  logic        acq_rst_n,
    input  logic        chord_valid,
    output logic        chord_ready,
    input  logic [31:0] chord_data,
    input  logic        chord_last,

    // read side (clk)
    input  logic        clk,
    input  logic        rst_n,
    output logic        rd_valid,
    output logic [31:0] rd_data,
    output logic        rd_last,
    input  logic        rd_pop,
    output logic        rd_clearing     // read side not running, chords are being dropped
);

    function automatic logic [3:0] to_gray(input logic [3:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    // Each side clears itself synchronously from the other side's run level. The read side
    // leads: it holds rd_run low after its own reset until it has seen wr_run low, then waits
    // for wr_run high before it pops. The write side simply follows rd_run, so both pointers
    // are zero whenever both sides start, whatever the length of either reset.
    logic        rd_run;
    logic        rd_live;
    logic        wr_run;
    logic        rd_run_seen;        // rd_run in acq_clk
    logic        wr_run_seen;        // wr_run in clk
    logic [3:0]  wr_bin;
    logic [3:0]  wr_gray;
    logic [3:0]  rd_bin;
    logic [3:0]  rd_gray;
    logic [3:0]  rd_gray_sync;
    logic [3:0]  wr_gray_sync;
    logic [3:0]  rd_gray_seen;
    logic [3:0]  wr_gray_seen;

    // STORAGE
    logic [7:0]        entry_clk;
    logic [7:0][32:0]  entry;
    logic              accept;

    assign accept = chord_valid & chord_ready;

    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic [32:0] value;

        clock_gate u_cg (
            .clk  (acq_clk),
            .en   (accept && (wr_bin[2:0] == 3'(i))),
            .te   (scan_en),
            .gclk (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            value <= {chord_last, chord_data};
        end

        assign entry[i] = value;
    end

    // WRITE SIDE
    // The pointers cross through sync_2ff and one more register, so a pointer cleared by a reset
    // is never seen ahead of the run level that announces the clear.
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_rd_run_sync (
        .clk   (acq_clk),
        .rst_n (acq_rst_n),
        .d     (rd_run),
        .q     (rd_run_seen)
    );

    for (genvar i = 0; i < 4; i++) begin : g_rd_gray
        sync_2ff #(
            .RESET_VALUE (1'b0)
        ) u_sync (
            .clk   (acq_clk),
            .rst_n (acq_rst_n),
            .d     (rd_gray[i]),
            .q     (rd_gray_sync[i])
        );
    end

    logic [3:0] wr_bin_next;
    logic       full_next;

    assign wr_bin_next = wr_bin + 4'(accept);
    assign full_next   = to_gray(wr_bin_next) == {~rd_gray_seen[3:2], rd_gray_seen[1:0]};

    always_ff @(posedge acq_clk or negedge acq_rst_n) begin
        if (!acq_rst_n) begin
            rd_gray_seen <= '0;
            wr_run       <= 1'b0;
            wr_bin       <= '0;
            wr_gray      <= '0;
            chord_ready  <= 1'b0;
        end else begin
            rd_gray_seen <= rd_gray_sync;
            wr_run       <= rd_run_seen;

            if (!rd_run_seen) begin
                wr_bin      <= '0;
                wr_gray     <= '0;
                chord_ready <= 1'b0;
            end else begin
                wr_bin      <= wr_bin_next;
                wr_gray     <= to_gray(wr_bin_next);
                chord_ready <= wr_run && !full_next;
            end
        end
    end

    // READ SIDE
    // wr_run resets to 1 here, so the first low seen after a reset is the write side's own
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_wr_run_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (wr_run),
        .q     (wr_run_seen)
    );

    for (genvar i = 0; i < 4; i++) begin : g_wr_gray
        sync_2ff #(
            .RESET_VALUE (1'b0)
        ) u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (wr_gray[i]),
            .q     (wr_gray_sync[i])
        );
    end

    logic pop;

    assign rd_valid    = rd_live && wr_run_seen && (rd_gray != wr_gray_seen);
    assign pop         = rd_pop && rd_valid;
    assign rd_clearing = !rd_live;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_gray_seen <= '0;
            rd_run       <= 1'b0;
            rd_live      <= 1'b0;
            rd_bin       <= '0;
            rd_gray      <= '0;
        end else begin
            wr_gray_seen <= wr_gray_sync;

            if (!rd_run) begin
                // cleared, waiting for the write side to clear too
                rd_bin  <= '0;
                rd_gray <= '0;

                if (!wr_run_seen) begin
                    rd_run <= 1'b1;
                end
            end else if (!rd_live) begin
                if (wr_run_seen) begin
                    rd_live <= 1'b1;
                end
            end else if (!wr_run_seen) begin
                // the write side was reset
                rd_run  <= 1'b0;
                rd_live <= 1'b0;
                rd_bin  <= '0;
                rd_gray <= '0;
            end else if (pop) begin
                rd_bin  <= rd_bin + 4'd1;
                rd_gray <= to_gray(rd_bin + 4'd1);
            end
        end
    end

    assign rd_data = entry[rd_bin[2:0]][31:0];
    assign rd_last = entry[rd_bin[2:0]][32];

endmodule
