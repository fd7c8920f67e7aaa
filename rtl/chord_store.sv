// Chord store: counts each frame's chords into the filling half of the chord memory.
module chord_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // from chord_fifo
    input  logic        fifo_valid,
    input  logic [31:0] fifo_data,
    input  logic        fifo_last,
    input  logic        fifo_clearing,
    output logic        fifo_pop,

    // frame hand-off
    output logic        frame_ready,      // filling half holds a complete frame
    input  logic        frame_take,       // frame start: the filling half becomes active
    output logic        active_half,
    output logic        chord_error,      // one cycle
    input  logic        bist_active,

    // reads of b by frame_seq and the host
    input  logic        seq_rd_valid,
    input  logic [5:0]  seq_rd_addr,
    input  logic        host_rd_valid,
    input  logic [5:0]  host_rd_addr,

    // chord memory port
    output logic        mem_men,
    output logic        mem_wen,
    output logic        mem_ren,
    output logic [5:0]  mem_addr,
    output logic [63:0] mem_din,
    output logic [63:0] mem_bm
);

    logic        fill_half;
    logic [5:0]  count;
    logic        overflow;     // more than 64 chords without chord_last
    logic        discard;      // dropping up to the next chord_last
    logic        frame_full;   // 64th chord taken, no more until the frame starts
    logic        bist_seen;
    logic        bist_entry;

    logic        pending;
    logic        pending_final;
    logic [5:0]  pending_addr;
    logic [31:0] pending_data;
    logic        pending_half;
    logic        store_grant;

    assign active_half = !fill_half;
    assign bist_entry  = bist_active && !bist_seen;

    // MEMORY PORT
    // frame_seq first, then the host, then the pending chord, which waits for a free cycle
    assign store_grant = pending && !seq_rd_valid && !host_rd_valid && !bist_active;
    assign mem_men     = seq_rd_valid || host_rd_valid || store_grant;
    assign mem_ren     = seq_rd_valid || host_rd_valid;
    assign mem_wen     = store_grant;
    assign mem_din     = {pending_data, pending_data};
    assign mem_bm      = pending_half ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

    always_comb begin
        if (seq_rd_valid) begin
            mem_addr = seq_rd_addr;
        end else if (host_rd_valid) begin
            mem_addr = host_rd_addr;
        end else begin
            mem_addr = pending_addr;
        end
    end

    // POP
    // Chords are dropped in BIST and while discarding, and otherwise need a free pending slot
    logic dropping;
    logic slot_free;
    logic take_chord;

    assign dropping   = discard || bist_active;
    assign slot_free  = !pending || store_grant;
    assign fifo_pop   = fifo_valid && !frame_full && (dropping || slot_free);
    assign take_chord = fifo_pop && !dropping;

    // PENDING CHORD
    logic pending_clk;

    clock_gate u_cg_pending (
        .clk  (clk),
        .en   (take_chord),
        .te   (scan_en),
        .gclk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending_addr <= count;
        pending_data <= fifo_data;
        pending_half <= fill_half;
    end

    // FRAME COUNT
    logic chord_good;
    logic frame_good;
    logic frame_bad;

    assign chord_good = take_chord && !fifo_last && !overflow && (count != 6'd63);
    assign frame_good = take_chord && fifo_last && !overflow && (count == 6'd63);
    assign frame_bad  = take_chord && fifo_last && !frame_good;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_seen     <= 1'b0;
            fill_half     <= 1'b0;
            count         <= '0;
            overflow      <= 1'b0;
            discard       <= 1'b1;
            frame_full    <= 1'b0;
            frame_ready   <= 1'b0;
            pending       <= 1'b0;
            pending_final <= 1'b0;
            chord_error   <= 1'b0;
        end else begin
            bist_seen   <= bist_active;
            chord_error <= frame_bad;

            assert (!frame_take || frame_ready)
                else $error("chord_store: frame taken before it was complete");
            assert (!(seq_rd_valid && host_rd_valid))
                else $error("chord_store: frame_seq and the host read the chord memory together");

            if (store_grant) begin
                pending <= 1'b0;

                if (pending_final) begin
                    frame_ready <= 1'b1;
                end
            end

            if (take_chord) begin
                pending       <= chord_good || frame_good;
                pending_final <= frame_good;
            end

            if (chord_good) begin
                count <= count + 6'd1;
            end else if (take_chord && !fifo_last) begin
                overflow <= 1'b1;
            end

            if (frame_good) begin
                count      <= '0;
                frame_full <= 1'b1;
            end

            if (frame_bad) begin
                count    <= '0;
                overflow <= 1'b0;
            end

            // the chord_last that ends a discard is itself dropped
            if (discard && !bist_active && fifo_pop && fifo_last) begin
                discard <= 1'b0;
            end

            if (frame_take) begin
                fill_half   <= !fill_half;
                frame_full  <= 1'b0;
                frame_ready <= 1'b0;
            end

            // a FIFO clear drops the partial frame but keeps a complete one
            if (fifo_clearing) begin
                discard <= 1'b1;

                if (!frame_full) begin
                    count    <= '0;
                    overflow <= 1'b0;
                    pending  <= 1'b0;
                end
            end

            if (bist_entry) begin
                discard     <= 1'b1;
                count       <= '0;
                overflow    <= 1'b0;
                frame_full  <= 1'b0;
                frame_ready <= 1'b0;
                pending     <= 1'b0;
            end
        end
    end

endmodule
