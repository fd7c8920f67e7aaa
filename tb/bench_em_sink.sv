module bench_em_sink (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        em_valid,
    input  logic [63:0] em_data,
    input  logic        em_last,
    output logic        em_ready
);

    localparam int BEATS      = 257;
    localparam int SLOTS      = 24;
    localparam int QUIET_GAP  = 500;   // no frame can start and reach its output sooner

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW    = 2;

    real period_ns = 8.0;
    real drive_ns  = 2.0;
    real sample_ns = 0.5;

    bit          checking = 0;
    int          errors = 0;
    logic [63:0] expected [BEATS * SLOTS];
    int          owed [$];          // slots of the frames whose output is due, in order
    int          slot = -1;         // slot of the frame on the stream
    int          beat = 0;
    int          frame_errors = 0;

    // em_ready
    int          ready_mode = READY_ALWAYS;
    int          ready_percent = 100;
    int          stall_after_frame = -1;   // stall after the first beat of this frame number
    int          stall_length = 0;
    int          stall_left = 0;

    // handshake state
    bit          holding = 0;
    logic [63:0] held_data = '0;
    logic        held_last = 1'b0;
    int          quiet_cycles = QUIET_GAP;

    // STATISTICS
    int          edges = 0;
    int          frames_started = 0;
    int          frames_done = 0;
    int          beats_checked = 0;
    int          last_done_edge = 0;
    int          cycles_low_checked = 0;
    event        frame_done;

    task automatic set_period(input real period);
        period_ns = period;
    endtask

    task automatic report(input string text);
        errors++;
        if (errors <= 20) begin
            $display("CHECK FAILED %0.1f ns emissivity stream: %s", $realtime, text);
        end
    endtask

    task automatic set_beat(input int frame_slot, input int index, input logic [63:0] value);
        expected[frame_slot * BEATS + index] = value;
    endtask

    function automatic logic [63:0] get_beat(input int frame_slot, input int index);
        return expected[frame_slot * BEATS + index];
    endfunction

    task automatic expect_frame(input int frame_slot);
        owed.push_back(frame_slot);
    endtask

    function automatic int frames_owed();
        return owed.size() + int'(slot >= 0);
    endfunction

    task automatic forget();
        owed.delete();
        slot    = -1;
        holding = 1'b0;
    endtask

    task automatic set_ready(input int mode, input int percent);
        ready_mode    = mode;
        ready_percent = percent;
    endtask

    task automatic stall_after_first_beat(input int frame_number, input int cycles);
        stall_after_frame = frame_number;
        stall_length      = cycles;
    endtask

    // A frame's output cut by rst_n is lost, and so are the frames waiting behind it
    always @(negedge rst_n) begin
        forget();
        stall_left = 0;
    end

    always @(posedge clk) begin
        edges++;
    end

    // CYCLE
    initial begin
        em_ready = 1'b0;
    end

    always begin
        @(posedge clk);
        #(drive_ns);

        if (stall_left > 0) begin
            em_ready = 1'b0;
            stall_left--;
        end else begin
            case (ready_mode)
                READY_ALWAYS: em_ready = 1'b1;
                READY_RANDOM: em_ready = $urandom_range(99) < ready_percent;
                default:      em_ready = 1'b0;
            endcase
        end

        #(period_ns - drive_ns - sample_ns);

        if (checking) begin
            check_cycle();
        end
    end

    task automatic check_cycle();
        logic [63:0] want;

        if ($isunknown(em_valid)) begin
            report("em_valid unknown");
        end
        if (!rst_n) begin
            if (em_valid) begin
                report("em_valid high in reset");
            end
            holding = 1'b0;
            cycles_low_checked++;
            return;
        end

        if (holding) begin
            if (!em_valid) begin
                report($sformatf("em_valid fell before beat %0d was taken", beat));
            end else if (em_data !== held_data || em_last !== held_last) begin
                report($sformatf("beat %0d changed while em_ready was low", beat));
            end
        end

        if (!em_valid) begin
            holding = 1'b0;
            if (quiet_cycles < QUIET_GAP) begin
                quiet_cycles++;
            end
            if (slot < 0) begin
                cycles_low_checked++;
            end
            return;
        end

        if (slot < 0) begin
            if (quiet_cycles < QUIET_GAP) begin
                report($sformatf("output started %0d cycles after the last em_last", quiet_cycles));
            end
            if (owed.size() == 0) begin
                if (!holding) begin
                    report("em_valid high with no frame owed");
                end
                holding   = 1'b1;
                held_data = em_data;
                held_last = em_last;
                return;
            end
            slot         = owed.pop_front();
            beat         = 0;
            frame_errors = 0;
            frames_started++;
        end

        want = expected[slot * BEATS + beat];
        beats_checked++;
        if ($isunknown(em_last) || em_last !== (beat == BEATS - 1)) begin
            report($sformatf("em_last %b on beat %0d", em_last, beat));
        end
        if (em_data !== want) begin
            frame_errors++;
            if (frame_errors <= 4) begin
                report($sformatf("frame slot %0d beat %0d: expected %016h, seen %016h", slot, beat, want, em_data));
            end
        end

        if (em_ready) begin
            holding = 1'b0;
            if (beat == 0 && frames_started - 1 == stall_after_frame) begin
                stall_left = stall_length;
            end
            beat++;
            if (beat == BEATS) begin
                if (frame_errors > 4) begin
                    report($sformatf("frame slot %0d had %0d wrong beats in all", slot, frame_errors));
                end
                frames_done++;
                last_done_edge = edges + 1;
                quiet_cycles   = 0;
                slot           = -1;
                -> frame_done;
            end
        end else begin
            holding   = 1'b1;
            held_data = em_data;
            held_last = em_last;
        end
    endtask

endmodule
