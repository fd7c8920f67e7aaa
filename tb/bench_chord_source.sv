module bench_chord_source (
    input  logic        acq_clk,
    input  logic        acq_rst_n,
    input  logic        rst_n,
    input  int          clk_edges,       // clk edges so far, for frame timing
    input  logic        spare_full,      // the bench knows a complete frame waits in the spare half
    input  logic        drain_expected,  // no frame is owed and nothing blocks the chord path
    output logic        chord_valid,
    output logic [31:0] chord_data,
    output logic        chord_last,
    input  logic        chord_ready
);

    localparam int FIFO_DEPTH   = 8;
    localparam int SETTLE       = 8;   // acq_clk cycles for a reset release to cross both ways
    localparam int CLEAR_WINDOW = 5;   // acq_clk cycles for rst_n to reach the write side

    typedef struct {
        logic [31:0] data;
        bit          last;
        bit          used;   // the frame that this chord ends is expected to run
    } chord_t;

    real period_ns = 25.0;
    real drive_ns  = 5.0;
    real sample_ns = 1.0;

    bit     checking = 0;
    int     errors = 0;
    int     gap_percent = 0;
    chord_t queue [$];
    chord_t item;
    bit     offering = 0;

    // STATISTICS
    int     accepted = 0;
    int     used_frames = 0;           // used frames whose last chord was accepted
    int     last_used_edge = 0;        // clk_edges at the last chord of the latest used frame
    int     accepted_while_full = 0;
    int     most_while_full = 0;
    int     ready_low_while_full = 0;  // acq_clk cycles of chord_ready low while the spare half was full
    int     ready_checks = 0;
    int     settle_count = 0;
    int     drain_count = 0;
    int     clear_countdown = 0;
    bit     clear_seen = 0;

    task automatic set_period(input real period);
        period_ns = period;
    endtask

    task automatic report(input string text);
        errors++;
        if (errors <= 20) begin
            $display("CHECK FAILED %0.1f ns chord stream: %s", $realtime, text);
        end
    endtask

    task automatic send(input logic [31:0] data, input bit last, input bit used);
        chord_t chord;
        chord.data = data;
        chord.last = last;
        chord.used = used;
        queue.push_back(chord);
    endtask

    task automatic wait_empty();
        while (queue.size() != 0 || offering) begin
            @(posedge acq_clk);
        end
    endtask

    function automatic int backlog();
        return queue.size() + int'(offering);
    endfunction

    // CORE RESET REACHES THE WRITE SIDE
    real rst_fall_ns = 0.0;

    always @(negedge rst_n) begin
        rst_fall_ns = $realtime;
        if (checking) begin
            clear_countdown = CLEAR_WINDOW;
            clear_seen      = 1'b0;
        end
    end

    // CYCLE
    initial begin
        chord_valid = 1'b0;
        chord_data  = '0;
        chord_last  = 1'b0;
    end

    always begin
        @(posedge acq_clk);
        #(drive_ns);

        if (!offering && queue.size() != 0) begin
            if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
                item     = queue.pop_front();
                offering = 1'b1;
            end
        end
        chord_valid = offering;
        chord_last  = offering && item.last;
        chord_data  = offering ? item.data : $urandom;

        #(period_ns - drive_ns - sample_ns);

        if (checking) begin
            ready_checks++;
            if ($isunknown(chord_ready)) begin
                report("chord_ready unknown");
            end

            // reset rules
            if (!acq_rst_n && chord_ready) begin
                report("chord_ready high while acq_rst_n is asserted");
            end
            // 2 ns from the assertion leave room for the clear's delay in a netlist
            if (!rst_n && chord_ready && ($realtime - rst_fall_ns > 2.0)) begin
                report("chord_ready high while rst_n is asserted");
            end
            if (clear_countdown > 0) begin
                if (!chord_ready) begin
                    clear_seen = 1'b1;
                end
                clear_countdown--;
                if (clear_countdown == 0 && !clear_seen) begin
                    report($sformatf("chord_ready stayed high for %0d acq_clk cycles after rst_n was asserted",
                                     CLEAR_WINDOW));
                end
                if (clear_seen) begin
                    clear_countdown = 0;
                end
            end
            if (acq_rst_n && rst_n) begin
                if (settle_count < SETTLE) begin
                    settle_count++;
                end
            end else begin
                settle_count = 0;
            end

            // an idle chord path drains, so the FIFO cannot stay full
            if (drain_expected && settle_count == SETTLE) begin
                drain_count++;
            end else begin
                drain_count = 0;
            end
            if (drain_count > 4 && !chord_ready) begin
                report("chord_ready low with an idle chord path");
            end

            // spare half full: at most the FIFO is accepted
            if (spare_full) begin
                if (!chord_ready) begin
                    ready_low_while_full++;
                end
            end else begin
                accepted_while_full = 0;
            end
        end

        if (offering && chord_ready) begin
            accepted++;
            if (spare_full) begin
                accepted_while_full++;
                if (accepted_while_full > most_while_full) begin
                    most_while_full = accepted_while_full;
                end
                if (checking && accepted_while_full == FIFO_DEPTH + 1) begin
                    report($sformatf("more than %0d chords accepted while the spare half held a waiting frame",
                                     FIFO_DEPTH));
                end
            end
            if (item.last && item.used) begin
                used_frames++;
                last_used_edge = clk_edges;
            end
            offering = 1'b0;
        end
    end

endmodule
