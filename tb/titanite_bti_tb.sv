module titanite_bti_tb;

    // SIZES AND MAP
    localparam int PIXELS     = 512;
    localparam int CHORDS     = 64;
    localparam int BEATS      = 257;
    localparam int GEO_WORDS  = 16384;
    localparam int SLOTS      = 24;
    localparam int BENCH_SLOT = SLOTS - 1;   // frames whose output the bench computes itself

    localparam logic [19:0] ID_ADDR           = 20'h00000;
    localparam logic [19:0] CTRL_ADDR         = 20'h00004;
    localparam logic [19:0] STATUS_ADDR       = 20'h00008;
    localparam logic [19:0] IRQ_MASK_ADDR     = 20'h0000C;
    localparam logic [19:0] ITER_CFG_ADDR     = 20'h00010;
    localparam logic [19:0] RR_THRESH_ADDR    = 20'h00014;
    localparam logic [19:0] SHIFTS_ADDR       = 20'h00018;
    localparam logic [19:0] X_MIN_ADDR        = 20'h0001C;
    localparam logic [19:0] W_NUM_ADDR        = 20'h00020;
    localparam logic [19:0] X_INIT_ADDR       = 20'h00024;
    localparam logic [19:0] FRAME_COUNT_ADDR  = 20'h00028;
    localparam logic [19:0] FRAME_CYCLES_ADDR = 20'h0002C;
    localparam logic [19:0] ITER_COUNT_ADDR   = 20'h00030;
    localparam logic [19:0] RR_LAST_ADDR      = 20'h00034;
    localparam logic [19:0] GEOMETRY_BASE     = 20'h10000;
    localparam logic [19:0] SOLUTION_BASE     = 20'h20000;
    localparam logic [19:0] PROJECTION_BASE   = 20'h30000;
    localparam logic [19:0] CHORDS_BASE       = 20'h30200;

    localparam logic [31:0] ID_VALUE     = 32'h7B710100;
    localparam logic [31:0] IDCODE_VALUE = 32'h1B710001;

    localparam logic [31:0] CTRL_ENABLE    = 32'h1;
    localparam logic [31:0] CTRL_COLD      = 32'h2;
    localparam logic [31:0] CTRL_GEO_VALID = 32'h4;

    localparam int FRAME_DONE_BIT    = 0;
    localparam int CHORD_ERROR_BIT   = 1;
    localparam int BIST_DONE_BIT     = 2;
    localparam int BUSY_BIT          = 8;
    localparam int CONVERGED_BIT     = 9;
    localparam int BIST_ACTIVE_BIT   = 10;
    localparam int CHORD_PENDING_BIT = 11;
    localparam int EM_ACTIVE_BIT     = 12;

    localparam logic [3:0] IR_IDCODE       = 4'b0010;
    localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS       = 4'b1111;

    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] BUSY   = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [2:0] WORD   = 3'd2;

    localparam int READY_RANDOM = 1;

    localparam int IRQ_LOW  = 0;
    localparam int IRQ_HIGH = 1;
    localparam int IRQ_ANY  = 2;

    // A frame starts within this many clk cycles of its last chord when nothing holds it
    localparam int START_SLACK   = 100;
    localparam int FRAME_TIMEOUT = 120000;

    // March C- takes ten operations a word of the deepest macro
    localparam int MARCH_CYCLES = 10 * 512;

    // A cut this long after MBIST_RUN falls after the March of the 256-word and 64-word macros
    // (2560 cycles) and before that of the 512-word ones, with 250 cycles either side for the
    // start and the abort to cross into clk.
    localparam int SHORT_MARCH_CUT = 10 * 256 + 250;

    // CLOCKS
    real clk_period_ns = 8.0;
    real acq_period_ns = 25.0;
    real tck_period_ns = 50.0;
    real acq_phase_ns  = 3.7139;
    real tck_phase_ns  = 11.2718;
    real core_reset_ns = 0.0;
    real acq_reset_ns = 0.0;

    logic clk      = 1'b0;
    logic acq_clk  = 1'b0;
    logic jtag_tck = 1'b0;

    bit clocks_ready = 0;

    initial begin
        wait (clocks_ready);
        #(clk_period_ns / 2.0);
        forever begin
            clk = ~clk;
            #(clk_period_ns / 2.0);
        end
    end

    initial begin
        wait (clocks_ready);
        #(acq_phase_ns);
        forever begin
            acq_clk = ~acq_clk;
            #(acq_period_ns / 2.0);
        end
    end

    initial begin
        wait (clocks_ready);
        #(tck_phase_ns);
        forever begin
            jtag_tck = ~jtag_tck;
            #(tck_period_ns / 2.0);
        end
    end

    int clk_edges = 0;
    always @(posedge clk) begin
        clk_edges++;
    end

    // DESIGN
    logic        rst_n     = 1'b1;
    logic        acq_rst_n = 1'b1;
    logic        ahb_hsel;
    logic [19:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [2:0]  ahb_hburst;
    logic [3:0]  ahb_hprot;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        ahb_irq;
    logic        chord_valid;
    logic        chord_ready;
    logic [31:0] chord_data;
    logic        chord_last;
    logic        em_valid;
    logic        em_ready;
    logic [63:0] em_data;
    logic        em_last;
    logic        jtag_tms;
    logic        jtag_tdi;
    logic        jtag_tdo;
    logic        jtag_trst_n;
    logic        scan_en   = 1'b0;
    logic        test_mode = 1'b0;
    logic [19:0] scan_in   = '0;
    logic [19:0] scan_out;

    titanite_bti dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .acq_clk       (acq_clk),
        .acq_rst_n     (acq_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_irq       (ahb_irq),
        .chord_valid   (chord_valid),
        .chord_ready   (chord_ready),
        .chord_data    (chord_data),
        .chord_last    (chord_last),
        .em_valid      (em_valid),
        .em_ready      (em_ready),
        .em_data       (em_data),
        .em_last       (em_last),
        .jtag_tck      (jtag_tck),
        .jtag_tms      (jtag_tms),
        .jtag_tdi      (jtag_tdi),
        .jtag_tdo      (jtag_tdo),
        .jtag_trst_n   (jtag_trst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // BENCH COMPONENTS
    bit checking = 0;
    int lost_frames = 0;      // used frames that a reset killed
    bit frame_blocked = 0;    // the bench holds complete frames off (no geometry, BIST)
    int unfinished_frames;
    logic spare_full;
    logic drain_expected;

    assign unfinished_frames = u_source.used_frames - u_sink.frames_done - lost_frames;
    assign spare_full        = unfinished_frames >= 2 || (unfinished_frames >= 1 && frame_blocked);
    assign drain_expected    = unfinished_frames == 0 && !frame_blocked;

    bench_ahb_master u_ahb (
        .clk       (clk),
        .rst_n     (rst_n),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hburst    (ahb_hburst),
        .hprot     (ahb_hprot),
        .hwdata    (ahb_hwdata),
        .hready    (ahb_hready),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp),
        .hrdata    (ahb_hrdata)
    );

    bench_ahb_monitor u_monitor (
        .clk       (clk),
        .rst_n     (rst_n),
        .hsel      (ahb_hsel),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hready    (ahb_hready),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp),
        .hrdata    (ahb_hrdata)
    );

    bench_chord_source u_source (
        .acq_clk        (acq_clk),
        .acq_rst_n      (acq_rst_n),
        .rst_n          (rst_n),
        .clk_edges      (clk_edges),
        .spare_full     (spare_full),
        .drain_expected (drain_expected),
        .chord_valid    (chord_valid),
        .chord_data     (chord_data),
        .chord_last     (chord_last),
        .chord_ready    (chord_ready)
    );

    bench_em_sink u_sink (
        .clk      (clk),
        .rst_n    (rst_n),
        .em_valid (em_valid),
        .em_data  (em_data),
        .em_last  (em_last),
        .em_ready (em_ready)
    );

    bench_tap_driver u_tap (
        .tck    (jtag_tck),
        .tms    (jtag_tms),
        .tdi    (jtag_tdi),
        .trst_n (jtag_trst_n),
        .tdo    (jtag_tdo)
    );

    // RESULTS
    string test_name;
    string cases_dir;
    string start_mode;
    int    errors = 0;
    int    watchdog_us = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 30) begin
            $display("CHECK FAILED %0.1f ns: %s", $realtime, text);
        end
    endtask

    task automatic note(input string text);
        $display("%s", text);
    endtask

    function automatic int all_errors();
        return errors + u_monitor.errors + u_source.errors + u_sink.errors + u_tap.errors;
    endfunction

    bit finished = 0;

    task automatic finish_run();
        int total;
        if (finished) begin
            return;
        end
        finished           = 1'b1;
        checking           = 1'b0;
        u_monitor.checking = 1'b0;
        u_sink.checking    = 1'b0;
        u_source.checking  = 1'b0;
        u_tap.checking     = 1'b0;
        $display("CHECKED %0d output beats in %0d frames, %0d clk cycles of em_valid low",
                 u_sink.beats_checked, u_sink.frames_done, u_sink.cycles_low_checked);
        $display("CHECKED %0d chords accepted, chord_ready in %0d acq_clk cycles, at most %0d accepted with the spare half full",
                 u_source.accepted, u_source.ready_checks, u_source.most_while_full);
        $display("CHECKED %0d AHB transfers and %0d ERROR responses over %0d clk cycles",
                 u_monitor.transfers_seen, u_monitor.error_responses, u_monitor.cycles_checked);
        $display("CHECKED %0d TDO bits shifted, %0d TDO changes timed", u_tap.bits_sampled, u_tap.edge_checks);
        $display("CHECKED ahb_irq in %0d clk cycles", irq_cycles_checked);
        total = all_errors();
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks failed", total);
            $display("BENCH FAIL");
        end
        $finish;
        // nothing may print after the verdict
        wait (0);
    endtask

    task automatic abort_run(input string text);
        fail(text);
        finish_run();
    endtask

    initial begin
        int start_us;
        wait (watchdog_us > 0);
        start_us = watchdog_us;
        #(real'(start_us) * 1000.0);
        abort_run($sformatf("watchdog: the run did not end within %0d us of simulated time", start_us));
    end

    // IRQ CHECK
    int       irq_expect = IRQ_ANY;
    int       irq_cycles_checked = 0;
    logic [2:0] irq_mask = '0;

    always begin
        @(posedge clk);
        #(clk_period_ns - 0.5);
        if (checking) begin
            if ($isunknown(ahb_irq)) begin
                fail("ahb_irq unknown");
            end
            if (!rst_n) begin
                irq_cycles_checked++;
                if (ahb_irq) begin
                    fail("ahb_irq high in reset");
                end
            end else if (irq_expect != IRQ_ANY) begin
                irq_cycles_checked++;
                if (ahb_irq !== (irq_expect == IRQ_HIGH)) begin
                    fail($sformatf("ahb_irq %b, expected %0d from STATUS and IRQ_MASK", ahb_irq, irq_expect == IRQ_HIGH));
                    irq_expect = IRQ_ANY;
                end
            end
            if (em_valid && em_ready && em_last) begin
                irq_expect = IRQ_ANY;
            end
        end
    end

    // TEST INPUTS
    logic [31:0] geometry     [GEO_WORDS];
    logic [31:0] case_config  [10];
    logic [31:0] case_chords  [CHORDS * SLOTS];
    logic [63:0] case_beats   [BEATS * SLOTS];
    logic [31:0] case_status  [3 * SLOTS];
    logic [63:0] signatures   [3];
    string       case_name;
    int          case_frames = 0;
    bit          geometry_ones = 0;   // the partitions hold the all-ones geometry

    function automatic int count_lines(input string path);
        int    fd;
        int    count = 0;
        string line;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            return -1;
        end
        while ($fgets(line, fd) != 0) begin
            if (line.len() > 1) begin
                count++;
            end
        end
        $fclose(fd);
        return count;
    endfunction

    task automatic require_lines(input string path, input int lines);
        int seen;
        seen = count_lines(path);
        if (seen < 0) begin
            abort_run($sformatf("test input %s is missing", path));
        end
        if (seen != lines) begin
            abort_run($sformatf("test input %s has %0d lines, expected %0d", path, seen, lines));
        end
    endtask

    task automatic load_geometry_file();
        string path;
        path = {cases_dir, "/geometry.hex"};
        require_lines(path, GEO_WORDS);
        $readmemh(path, geometry);
    endtask

    task automatic load_case(input string name);
        string base;
        base = {cases_dir, "/", name, "/"};
        require_lines({base, "config.hex"}, 10);
        $readmemh({base, "config.hex"}, case_config);
        case_frames = int'(case_config[6]);
        if (case_frames < 1 || case_frames > SLOTS - 1) begin
            abort_run($sformatf("case %s gives %0d frames", name, case_frames));
        end
        require_lines({base, "chords.hex"}, CHORDS * case_frames);
        require_lines({base, "expected.hex"}, BEATS * case_frames);
        require_lines({base, "status.hex"}, 3 * case_frames);
        $readmemh({base, "chords.hex"}, case_chords);
        $readmemh({base, "expected.hex"}, case_beats);
        $readmemh({base, "status.hex"}, case_status);
        for (int i = 0; i < BEATS * case_frames; i++) begin
            u_sink.set_beat(i / BEATS, i % BEATS, case_beats[i]);
        end
        case_name = name;
        $display("case %s: %0d frames, ITER_CFG %08h RR_THRESH %08h SHIFTS %08h X_MIN %08h W_NUM %08h X_INIT %08h",
                 name, case_frames, case_config[0], case_config[1], case_config[2], case_config[3],
                 case_config[4], case_config[5]);
    endtask

    // AHB ACCESSES
    int   memory_latency [4] = '{-1, -1, -1, -1};   // geometry, solution, projection, chords
    int   register_accesses = 0;
    int   memory_reads = 0;
    int   error_cases = 0;

    task automatic access(input bit selected, input logic [1:0] trans, input logic [19:0] addr, input bit write,
                          input logic [2:0] size, input logic [31:0] wdata, output bit lost, output bit error,
                          output logic [31:0] rdata, output int waits);
        int tag;
        u_ahb.issue(selected, trans, addr, write, size, wdata, 0, tag);
        u_ahb.take(tag, lost, error, rdata, waits);
    endtask

    task automatic reg_write(input logic [19:0] addr, input logic [31:0] data);
        bit          lost;
        bit          error;
        logic [31:0] rdata;
        int          waits;
        access(1'b1, NONSEQ, addr, 1'b1, WORD, data, lost, error, rdata, waits);
        register_accesses++;
        if (lost || error || waits != 0) begin
            fail($sformatf("register write %05h: lost %b, ERROR %b, %0d wait states (expected OKAY with none)",
                           addr, lost, error, waits));
        end
    endtask

    task automatic reg_read(input logic [19:0] addr, output logic [31:0] data);
        bit   lost;
        bit   error;
        int   waits;
        access(1'b1, NONSEQ, addr, 1'b0, WORD, '0, lost, error, data, waits);
        register_accesses++;
        if (lost || error || waits != 1) begin
            fail($sformatf("register read %05h: lost %b, ERROR %b, %0d wait states (expected OKAY with one)",
                           addr, lost, error, waits));
        end
    endtask

    task automatic reg_expect(input logic [19:0] addr, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
        logic [31:0] data;
        reg_read(addr, data);
        if ((data & mask) !== (value & mask)) begin
            fail($sformatf("%s: register %05h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
        end
    endtask

    // The latency is fixed for each window, which may differ from the next
    task automatic mem_read(input logic [19:0] addr, output logic [31:0] data);
        bit lost;
        bit error;
        int waits;
        int window;
        window = addr >= CHORDS_BASE ? 3 : int'(addr[17:16]) - 1;
        access(1'b1, NONSEQ, addr, 1'b0, WORD, '0, lost, error, data, waits);
        memory_reads++;
        if (lost || error) begin
            fail($sformatf("memory read %05h: lost %b, ERROR %b", addr, lost, error));
        end else if (memory_latency[window] < 0) begin
            memory_latency[window] = waits;
            $display("memory reads at %05h take %0d wait states", addr, waits);
            if (waits < 1 || waits > 20) begin
                fail($sformatf("memory read with %0d wait states", waits));
            end
        end else if (waits != memory_latency[window]) begin
            fail($sformatf("memory read %05h with %0d wait states, earlier ones in its window %0d (fixed latency)",
                           addr, waits, memory_latency[window]));
        end
    endtask

    task automatic mem_write(input logic [19:0] addr, input logic [31:0] data);
        bit          lost;
        bit          error;
        logic [31:0] rdata;
        int          waits;
        access(1'b1, NONSEQ, addr, 1'b1, WORD, data, lost, error, rdata, waits);
        if (lost || error || waits != 0) begin
            fail($sformatf("memory write %05h: lost %b, ERROR %b, %0d wait states", addr, lost, error, waits));
        end
    endtask

    task automatic expect_error(input logic [19:0] addr, input bit write, input logic [2:0] size, input string what);
        bit          lost;
        bit          error;
        logic [31:0] rdata;
        int          waits;
        access(1'b1, NONSEQ, addr, write, size, 32'hA5C3_5A3C, lost, error, rdata, waits);
        error_cases++;
        if (lost || !error) begin
            fail($sformatf("%s (%s %05h size %0d): OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
        end else if (waits != 1) begin
            fail($sformatf("%s: ERROR took %0d cycles, expected the two-cycle response", what, waits + 1));
        end
    endtask

    // REGISTER SHADOW
    function automatic logic [31:0] readback_mask(input logic [19:0] addr, input logic [31:0] value);
        logic [31:0] mask;
        case (addr)
            CTRL_ADDR:     mask = CTRL_ENABLE | CTRL_GEO_VALID;
            IRQ_MASK_ADDR: mask = 32'h7;
            ITER_CFG_ADDR: mask = value[7:4] == 4'd0 ? 32'h0F : 32'hFF;
            SHIFTS_ADDR: begin
                mask = '0;
                if (value[5:0] <= 6'd42) mask |= 32'h00003F;
                if (value[13:8] <= 6'd42) mask |= 32'h003F00;
                if (value[21:16] <= 6'd42) mask |= 32'h3F0000;
            end
            X_MIN_ADDR:    mask = 32'h7FFF;
            default:       mask = '1;
        endcase
        return mask;
    endfunction

    function automatic logic [31:0] readback_value(input logic [19:0] addr, input logic [31:0] value);
        if (addr == X_MIN_ADDR && value[14:0] == 15'd0) begin
            return 32'd1;
        end
        return value;
    endfunction

    task automatic write_and_check(input logic [19:0] addr, input logic [31:0] value);
        reg_write(addr, value);
        reg_expect(addr, readback_mask(addr, value), readback_value(addr, value), "read back");
    endtask

    task automatic program_config();
        write_and_check(ITER_CFG_ADDR, case_config[0]);
        write_and_check(RR_THRESH_ADDR, case_config[1]);
        write_and_check(SHIFTS_ADDR, case_config[2]);
        write_and_check(X_MIN_ADDR, case_config[3]);
        write_and_check(W_NUM_ADDR, case_config[4]);
        write_and_check(X_INIT_ADDR, case_config[5]);
    endtask

    task automatic irq_refresh();
        logic [31:0] status;
        irq_expect = IRQ_ANY;
        repeat (3) @(posedge clk);
        reg_read(STATUS_ADDR, status);
        repeat (2) @(posedge clk);
        irq_expect = |(status[2:0] & irq_mask) ? IRQ_HIGH : IRQ_LOW;
    endtask

    task automatic set_irq_mask(input logic [2:0] mask);
        irq_expect = IRQ_ANY;
        reg_write(IRQ_MASK_ADDR, {29'd0, mask});
        irq_mask = mask;
        irq_refresh();
    endtask

    task automatic clear_status(input logic [31:0] bits);
        irq_expect = IRQ_ANY;
        reg_write(STATUS_ADDR, bits);
        irq_refresh();
    endtask

    task automatic enable_frames(input bit cold);
        reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_GEO_VALID | (cold ? CTRL_COLD : 32'h0));
    endtask

    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_status_bit(input int bit_index, input bit value, input int timeout, input string what);
        logic [31:0] status;
        int          start;
        start = clk_edges;
        forever begin
            reg_read(STATUS_ADDR, status);
            if (status[bit_index] == value) begin
                break;
            end
            if (clk_edges - start > timeout) begin
                abort_run($sformatf("%s: STATUS bit %0d not %0d after %0d cycles", what, bit_index, value, timeout));
            end
            wait_clk(20);
        end
    endtask

    // GEOMETRY LOAD
    task automatic issue_geometry(input bit all_ones, output int first_tag);
        int tag;
        for (int i = 0; i < GEO_WORDS; i++) begin
            u_ahb.issue(1'b1, NONSEQ, GEOMETRY_BASE + 20'(4 * i), 1'b1, WORD,
                        all_ones ? 32'hFFFF_FFFF : geometry[i], 0, tag);
            if (i == 0) begin
                first_tag = tag;
            end
        end
    endtask

    // Writes cut by a reset come back lost, and are allowed only when lost_allowed is set
    task automatic take_geometry(input int first_tag, input bit lost_allowed, output int done);
        bit          lost;
        bit          error;
        logic [31:0] rdata;
        int          waits;
        int          bad = 0;
        done = 0;
        for (int i = 0; i < GEO_WORDS; i++) begin
            u_ahb.take(first_tag + i, lost, error, rdata, waits);
            if (lost && lost_allowed) begin
                continue;
            end
            if (lost || error || waits != 0) begin
                bad++;
                if (bad <= 4) begin
                    fail($sformatf("geometry write %0d: lost %b, ERROR %b, %0d wait states (expected one a cycle)",
                                   i, lost, error, waits));
                end
            end else begin
                done++;
            end
        end
        if (bad > 4) begin
            fail($sformatf("%0d geometry writes in all were not zero-wait OKAY", bad));
        end
    endtask

    task automatic load_geometry(input bit all_ones);
        int first_tag;
        int done;
        int start;
        start = clk_edges;
        issue_geometry(all_ones, first_tag);
        take_geometry(first_tag, 1'b0, done);
        geometry_ones = all_ones;
        $display("geometry loaded (%s) in %0d clk cycles", all_ones ? "all ones" : "geometry.hex", clk_edges - start);
    endtask

    task automatic load_case_geometry();
        load_geometry(case_config[7] == 32'd1);
    endtask

    // CHORD FRAMES
    task automatic send_frame(input int frame, input bit used);
        for (int c = 0; c < CHORDS; c++) begin
            u_source.send(case_chords[frame * CHORDS + c], c == CHORDS - 1, used);
        end
    endtask

    // A frame of other chords that must never run
    task automatic send_decoy(input bit last);
        for (int c = 0; c < CHORDS; c++) begin
            u_source.send(32'h4000_0000 ^ (case_chords[c] * 3) ^ 32'(c), last && c == CHORDS - 1, 1'b0);
        end
    endtask

    // A short frame ending with chord_last resynchronizes the store, whichever way it reads the last reset
    task automatic send_tail();
        if (irq_mask[CHORD_ERROR_BIT]) begin
            irq_expect = IRQ_ANY;
        end
        for (int c = 0; c < 3; c++) begin
            u_source.send($urandom, c == 2, 1'b0);
        end
    endtask

    task automatic settle_chords();
        u_source.wait_empty();
        wait_clk(60);
        clear_status(32'h1 << CHORD_ERROR_BIT);
    endtask

    task automatic wait_frames(input int target, input string what);
        int start;
        start = clk_edges;
        while (u_sink.frames_done < target) begin
            @(posedge clk);
            if (clk_edges - start > FRAME_TIMEOUT) begin
                abort_run($sformatf("%s: frame %0d gave no em_last within %0d cycles", what, target, FRAME_TIMEOUT));
            end
        end
    endtask

    // FRAME RESULTS
    int frames_at_reset = 0;
    int status_checks = 0;

    // bench_cycles is the bench's count from the last chord to em_last, or -1 where the frame had to wait
    task automatic check_frame_registers(input int frame, input int bench_cycles);
        logic [31:0] value;
        logic [31:0] status;
        wait_clk(6);
        reg_expect(ITER_COUNT_ADDR, '1, case_status[3 * frame], $sformatf("ITER_COUNT of frame %0d", frame));
        reg_expect(RR_LAST_ADDR, '1, case_status[3 * frame + 1], $sformatf("RR_LAST of frame %0d", frame));
        reg_read(STATUS_ADDR, status);
        if (status[CONVERGED_BIT] !== case_status[3 * frame + 2][0]) begin
            fail($sformatf("STATUS.CONVERGED of frame %0d is %b, expected %b", frame, status[CONVERGED_BIT],
                           case_status[3 * frame + 2][0]));
        end
        if (!status[FRAME_DONE_BIT]) begin
            fail($sformatf("STATUS.FRAME_DONE clear after frame %0d", frame));
        end
        reg_expect(FRAME_COUNT_ADDR, '1, u_sink.frames_done - frames_at_reset, "FRAME_COUNT");
        reg_read(FRAME_CYCLES_ADDR, value);
        if (value < BEATS) begin
            fail($sformatf("FRAME_CYCLES %0d is shorter than the output", value));
        end
        if (bench_cycles > 0 && (int'(value) > bench_cycles + 2 || int'(value) < bench_cycles - START_SLACK)) begin
            fail($sformatf("FRAME_CYCLES %0d, the bench counts %0d from the last chord", value, bench_cycles));
        end
        irq_expect = |(status[2:0] & irq_mask) ? IRQ_HIGH : IRQ_LOW;
        status_checks++;
    endtask

    task automatic run_frame(input int frame, input bit cold, input string what);
        int target;
        if (cold) begin
            enable_frames(1'b1);
        end
        target = u_sink.frames_done + 1;
        u_sink.expect_frame(frame);
        send_frame(frame, 1'b1);
        wait_frames(target, what);
        check_frame_registers(frame, u_sink.last_done_edge - u_source.last_used_edge);
    endtask

    // Set up a case from reset: geometry, configuration, enable and resynchronize
    task automatic start_case(input string name, input logic [2:0] mask);
        load_case(name);
        load_case_geometry();
        program_config();
        set_irq_mask(mask);
        enable_frames(1'b0);
        send_tail();
        settle_chords();
    endtask

    // RESETS
    real reset_start_ns = 0.0;

    task automatic assert_core_reset();
        reset_start_ns = $realtime;
        rst_n          = 1'b0;
        lost_frames    = u_source.used_frames - u_sink.frames_done;
        irq_mask       = '0;
        irq_expect     = IRQ_LOW;
    endtask

    // Released synchronously to clk, at the first clk edge that makes the minimum length
    task automatic release_core_reset();
        do begin
            @(posedge clk);
            #(1.5);
        end while ($realtime - reset_start_ns < core_reset_ns - 0.001);
        rst_n           = 1'b1;
        frames_at_reset = u_sink.frames_done;
    endtask

    task automatic core_reset();
        @(posedge clk);
        #(1.5);
        assert_core_reset();
        release_core_reset();
    endtask

    real acq_reset_start_ns = 0.0;

    task automatic assert_acq_reset();
        acq_reset_start_ns = $realtime;
        acq_rst_n          = 1'b0;
    endtask

    task automatic release_acq_reset();
        do begin
            @(posedge acq_clk);
            #(4.0);
        end while ($realtime - acq_reset_start_ns < acq_reset_ns - 0.001);
        acq_rst_n = 1'b1;
    endtask

    task automatic acq_reset();
        @(posedge acq_clk);
        #(4.0);
        assert_acq_reset();
        release_acq_reset();
    endtask

    // An address phase in the first clk cycle after release, queued while rst_n is low
    int first_write_tag = 0;
    int first_read_tag = 0;

    task automatic queue_first_access();
        // after the fabric's own reset has flushed the bus
        #(0.1);
        u_ahb.issue(1'b1, NONSEQ, IRQ_MASK_ADDR, 1'b1, WORD, 32'h5, 0, first_write_tag);
        u_ahb.issue(1'b1, NONSEQ, ID_ADDR, 1'b0, WORD, '0, 0, first_read_tag);
    endtask

    task automatic check_first_access();
        bit          lost;
        bit          error;
        logic [31:0] rdata;
        int          waits;
        int          first_edge;
        first_edge = clk_edges;
        u_ahb.take(first_write_tag, lost, error, rdata, waits);
        if (lost || error || waits > 5) begin
            fail($sformatf("write in the first cycle after rst_n: lost %b, ERROR %b, %0d wait states", lost, error, waits));
        end
        u_ahb.take(first_read_tag, lost, error, rdata, waits);
        if (lost || error || rdata !== ID_VALUE) begin
            fail($sformatf("ID read after the first access: lost %b, ERROR %b, data %08h", lost, error, rdata));
        end
        irq_mask = 3'h5;
        reg_expect(IRQ_MASK_ADDR, 32'h7, 32'h5, "IRQ_MASK written in the first cycle after rst_n");
        irq_refresh();
    endtask

    // POWER-UP
    // The resets are asserted before the first clock edge, so a random start state never
    // runs. They are asserted a second time because a zero start gives the reset
    // synchronizers no falling edge in two-state simulation. With start=core, rst_n acts
    // alone and the chord side is cleared only through its synchronized clear. The scan
    // starts load the chains first (see SCAN START).
    task automatic power_up();
        bit with_acq;
        u_ahb.set_period(clk_period_ns);
        u_monitor.set_period(clk_period_ns);
        u_sink.set_period(clk_period_ns);
        u_source.set_period(acq_period_ns);
        with_acq = start_mode != "core";

        if (start_mode == "scan" || start_mode == "scan_without_reset" || start_mode == "scan_in_test_mode") begin
            scan_start();
        end else begin
            if (start_mode != "both" && start_mode != "core") begin
                abort_run($sformatf("unknown start %s", start_mode));
            end
            #(1.0);
            start_checking();
            for (int pass = 0; pass < 2; pass++) begin
                if (pass == 1) begin
                    wait_clk(4);
                    #(1.5);
                end
                assert_core_reset();
                if (with_acq) begin
                    assert_acq_reset();
                end
                fork
                    release_core_reset();
                    if (with_acq) release_acq_reset();
                    if (pass == 0) u_tap.power_up_trst();
                join
            end
        end
        u_tap.checking = 1'b1;
        u_tap.reset_by_tms();
        wait_clk(8);
    endtask

    task automatic start_checking();
        checking           = 1'b1;
        u_monitor.checking = 1'b1;
        u_sink.checking    = 1'b1;
        u_source.checking  = 1'b1;
    endtask

    // SCAN START
    // Every clock runs at the shift period with test_mode and scan_en high and the resets high,
    // until the longest chain (+shift_cycles) holds a random pattern, or all ones with
    // +scan_pattern=ones. With start=scan the block then leaves shift as the integration notes
    // prescribe: test_mode and scan_en fall, the clocks return to their own periods, and all
    // three resets are held for their minimum lengths. start=scan_without_reset leaves the
    // resets out, so every flop keeps its scan data, and start=scan_in_test_mode keeps
    // test_mode high through the run.
    localparam real SHIFT_PERIOD_NS = 40.0;

    int    shift_cycles = 0;
    string scan_pattern = "random";

    task automatic scan_start();
        real clk_ns;
        real acq_ns;
        real tck_ns;
        bit  ones;

        if (shift_cycles < 1) begin
            abort_run("a scan start needs +shift_cycles, the length of the longest chain");
        end
        if (scan_pattern != "random" && scan_pattern != "ones") begin
            abort_run($sformatf("unknown scan pattern %s", scan_pattern));
        end
        ones = scan_pattern == "ones";
        clk_ns        = clk_period_ns;
        acq_ns        = acq_period_ns;
        tck_ns        = tck_period_ns;
        clk_period_ns = SHIFT_PERIOD_NS;
        acq_period_ns = SHIFT_PERIOD_NS;
        tck_period_ns = SHIFT_PERIOD_NS;
        test_mode     = 1'b1;
        scan_en       = 1'b1;

        // load
        scan_in = ones ? '1 : 20'($urandom);
        fork
            repeat (shift_cycles) begin
                @(posedge clk);
                #(SHIFT_PERIOD_NS / 4.0);
                scan_in[17:0] = ones ? '1 : 18'($urandom);
            end
            repeat (shift_cycles) begin
                @(posedge acq_clk);
                #(SHIFT_PERIOD_NS / 4.0);
                scan_in[18] = ones | 1'($urandom);
            end
            repeat (shift_cycles) begin
                @(posedge jtag_tck);
                #(SHIFT_PERIOD_NS / 4.0);
                scan_in[19] = ones | 1'($urandom);
            end
        join
        $display("scan: %0d shift cycles of a %s pattern at %0.1f ns, scan_out %05h", shift_cycles, scan_pattern,
                 SHIFT_PERIOD_NS, scan_out);
        if ($isunknown(scan_out)) begin
            fail($sformatf("scan_out %05h holds unknown bits after %0d shift cycles", scan_out, shift_cycles));
        end

        // leave shift
        test_mode     = start_mode == "scan_in_test_mode";
        scan_en       = 1'b0;
        clk_period_ns = clk_ns;
        acq_period_ns = acq_ns;
        tck_period_ns = tck_ns;
        #(SHIFT_PERIOD_NS);
        @(posedge clk);
        #(1.5);
        start_checking();
        if (start_mode == "scan_without_reset") begin
            $display("scan: test_mode %b and scan_en %b at %0.1f ns, no reset", test_mode, scan_en, $realtime);
            return;
        end
        $display("scan: test_mode %b and scan_en %b, all three resets at %0.1f ns", test_mode, scan_en, $realtime);
        assert_core_reset();
        assert_acq_reset();
        fork
            release_core_reset();
            release_acq_reset();
            u_tap.power_up_trst();
        join
    endtask

    // PROJECTION OF A FLAT x
    function automatic logic [63:0] flat_projection(input int chord, input logic [31:0] x_word);
        longint total = 0;
        longint operand;
        operand = longint'($signed(x_word[31:16]));
        for (int p = 0; p < PIXELS; p++) begin
            total += coefficient(chord, p) * operand;
        end
        return 64'(total);
    endfunction

    // A cold frame with no update pass leaves x at X_INIT
    task automatic set_flat_frame(input logic [31:0] x_word);
        longint total;
        for (int i = 0; i < PIXELS / 2; i++) begin
            u_sink.set_beat(BENCH_SLOT, i, {x_word, x_word});
        end
        total = longint'($signed(x_word)) * PIXELS;
        u_sink.set_beat(BENCH_SLOT, PIXELS / 2, 64'(total));
    endtask

    // BENCH MODEL
    // A frame from any checked x, by the specification's arithmetic, for settings that no case uses
    localparam int COLUMNS = 16;
    localparam int ROWS    = 32;

    typedef struct {
        longint mantissa;
        longint exponent;
    } step_t;

    longint model_x    [PIXELS];
    longint model_r    [PIXELS];
    longint model_d    [PIXELS];
    longint model_q    [PIXELS];
    longint model_w    [PIXELS];
    longint model_hs   [PIXELS];
    longint model_sums [PIXELS];   // B
    longint model_b    [CHORDS];
    longint model_proj [CHORDS];   // T v of the last forward projection
    longint model_c16  [CHORDS];
    longint model_restart_proj [CHORDS];

    function automatic longint coefficient(input int chord, input int pixel);
        logic [31:0] word;
        if (geometry_ones) begin
            return 65535;
        end
        word = geometry[32 * pixel + chord / 2];
        return longint'(chord % 2 == 1 ? word[31:16] : word[15:0]);
    endfunction

    function automatic longint high_half(input longint word);
        logic [31:0] low_word;
        low_word = 32'(word);
        return longint'($signed(low_word[31:16]));
    endfunction

    function automatic longint saturate(input longint value, input int bits);
        longint high;
        high = (longint'(1) <<< (bits - 1)) - 1;
        if (value > high) begin
            return high;
        end
        if (value < -high - 1) begin
            return -high - 1;
        end
        return value;
    endfunction

    function automatic int shift_field(input logic [5:0] field);
        return field > 6'd42 ? 42 : int'(field);
    endfunction

    function automatic int lzc42(input longint value);
        for (int i = 41; i >= 0; i--) begin
            if (value[i]) begin
                return 41 - i;
            end
        end
        return 42;
    endfunction

    function automatic step_t model_step(input longint numerator, input longint denominator);
        step_t        result;
        int           ln;
        int           ld;
        int           k;
        int           carry;
        logic [127:0] scaled;
        logic [127:0] divisor;
        logic [127:0] quotient;
        logic [24:0]  guarded;
        longint       mantissa;
        result.mantissa = 0;
        result.exponent = 0;
        if (numerator == 0 || denominator <= 0) begin
            return result;
        end
        ln       = lzc42(numerator);
        ld       = lzc42(denominator);
        scaled   = 128'(numerator) << (ln + 25);
        divisor  = 128'(denominator) << ld;
        quotient = scaled / divisor;
        k        = int'(quotient[25]);
        guarded  = k != 0 ? quotient[25:1] : quotient[24:0];
        mantissa = (longint'(guarded) + 1) >> 1;
        carry    = 0;
        if (mantissa == (longint'(1) << 24)) begin
            mantissa = longint'(1) << 23;
            carry    = 1;
        end
        result.mantissa = mantissa;
        result.exponent = ld - ln + k + carry - 24;
        return result;
    endfunction

    function automatic longint model_scale(input step_t step, input longint word);
        logic signed [127:0] product;
        logic signed [127:0] operand;
        operand = word;
        product = operand * step.mantissa;
        if (step.exponent >= 0) begin
            product = product <<< step.exponent;
        end else begin
            product = product >>> (-step.exponent);
        end
        if (product > 128'sd2147483647) begin
            return 64'sd2147483647;
        end
        if (product < -128'sd2147483648) begin
            return -64'sd2147483648;
        end
        return longint'(product);
    endfunction

    function automatic longint model_dot(input bit second_is_q, input bit first_is_r);
        longint total = 0;
        for (int p = 0; p < PIXELS; p++) begin
            if (first_is_r) begin
                total += high_half(model_r[p]) * high_half(model_r[p]);
            end else begin
                total += high_half(model_d[p]) * high_half(second_is_q ? model_q[p] : model_d[p]);
            end
        end
        return total;
    endfunction

    // Forward projection, stencil and back projection of x (restart) or d (iteration)
    task automatic model_project(input bit restart, input int proj_shift, input int back_shift,
                                 input int stencil_shift);
        longint value [PIXELS];
        longint s [PIXELS];
        longint total;
        longint h;
        for (int p = 0; p < PIXELS; p++) begin
            value[p] = restart ? model_x[p] : model_d[p];
            s[p]     = high_half(value[p]);
        end

        for (int c = 0; c < CHORDS; c++) begin
            total = 0;
            for (int p = 0; p < PIXELS; p++) begin
                total += coefficient(c, p) * s[p];
            end
            model_proj[c] = total;
            model_c16[c]  = saturate((restart ? model_b[c] - total : total) >>> proj_shift, 16);
        end

        for (int p = 0; p < PIXELS; p++) begin
            int row;
            int col;
            row = p / COLUMNS;
            col = p % COLUMNS;
            h   = 0;
            if (col < COLUMNS - 1) h += model_w[p] * (s[p] - s[p + 1]);
            if (col > 0) h += model_w[p - 1] * (s[p] - s[p - 1]);
            if (row < ROWS - 1) h += model_w[p] * (s[p] - s[p + COLUMNS]);
            if (row > 0) h += model_w[p - COLUMNS] * (s[p] - s[p - COLUMNS]);
            model_hs[p] = saturate(h >>> stencil_shift, 32);
        end

        for (int p = 0; p < PIXELS; p++) begin
            total = 0;
            for (int c = 0; c < CHORDS; c++) begin
                total += coefficient(c, p) * model_c16[c];
            end
            model_sums[p] = total;
        end
    endtask

    task automatic model_frame(input logic [31:0] iter_cfg, input logic [31:0] rr_thresh, input logic [31:0] shifts,
                               input logic [31:0] x_min_word, input logic [31:0] w_num, output int updates,
                               output longint rr, output bit converged);
        int     restarts;
        int     iterations;
        int     proj_shift;
        int     back_shift;
        int     stencil_shift;
        longint x_min;
        longint threshold;
        longint rr_new;
        longint divisor;
        step_t  alpha;
        step_t  beta;

        restarts      = iter_cfg[7:4] == 4'd0 ? 1 : int'(iter_cfg[7:4]);
        iterations    = int'(iter_cfg[3:0]);
        proj_shift    = shift_field(shifts[5:0]);
        back_shift    = shift_field(shifts[13:8]);
        stencil_shift = shift_field(shifts[21:16]);
        x_min         = x_min_word[14:0] == 15'd0 ? 1 : longint'(x_min_word[14:0]);
        threshold     = longint'({32'd0, rr_thresh});
        updates       = 0;
        converged     = 1'b0;
        rr            = 0;

        for (int restart = 0; restart < restarts; restart++) begin
            for (int p = 0; p < PIXELS; p++) begin
                divisor    = high_half(model_x[p]) < x_min ? x_min : high_half(model_x[p]);
                model_w[p] = longint'({32'd0, w_num}) / divisor;
                if (model_w[p] > 65535) begin
                    model_w[p] = 65535;
                end
            end
            model_project(1'b1, proj_shift, back_shift, stencil_shift);
            model_restart_proj = model_proj;
            for (int p = 0; p < PIXELS; p++) begin
                model_r[p] = saturate((model_sums[p] >>> back_shift) - model_hs[p], 32);
                model_d[p] = model_r[p];
            end
            rr = model_dot(1'b0, 1'b1);
            if (rr <= threshold) begin
                converged = 1'b1;
                return;
            end

            beta = '{0, 0};
            for (int iteration = 0; iteration < iterations; iteration++) begin
                for (int p = 0; p < PIXELS; p++) begin
                    model_d[p] = saturate(model_r[p] + model_scale(beta, model_d[p]), 32);
                end
                model_project(1'b0, proj_shift, back_shift, stencil_shift);
                for (int p = 0; p < PIXELS; p++) begin
                    model_q[p] = saturate((model_sums[p] >>> back_shift) + model_hs[p], 32);
                end
                alpha = model_step(rr, model_dot(1'b1, 1'b0));
                for (int p = 0; p < PIXELS; p++) begin
                    model_x[p] = saturate(model_x[p] + model_scale(alpha, model_d[p]), 32);
                    model_r[p] = saturate(model_r[p] - model_scale(alpha, model_q[p]), 32);
                end
                updates++;
                rr_new = model_dot(1'b0, 1'b1);
                if (rr_new <= threshold) begin
                    rr        = rr_new;
                    converged = 1'b1;
                    return;
                end
                beta = model_step(rr_new, rr);
                rr   = rr_new;
            end
        end
    endtask

    // The next frame starts warm from the output of the frame in slot, with other settings
    task automatic check_warm_frame(input int slot, input logic [31:0] iter_cfg, input logic [31:0] shifts,
                                    input logic [31:0] x_min_word, input logic [31:0] w_num, input string what);
        logic [63:0] beat;
        longint      total = 0;
        longint      rr;
        int          updates;
        bit          converged;
        int          target;
        logic [31:0] status;
        logic [31:0] low;
        logic [31:0] high;

        for (int i = 0; i < PIXELS / 2; i++) begin
            beat               = u_sink.get_beat(slot, i);
            model_x[2 * i]     = longint'($signed(beat[31:0]));
            model_x[2 * i + 1] = longint'($signed(beat[63:32]));
        end
        for (int c = 0; c < CHORDS; c++) begin
            model_b[c] = longint'($signed(case_chords[c]));
        end
        model_frame(iter_cfg, 32'h0, shifts, x_min_word, w_num, updates, rr, converged);
        for (int i = 0; i < PIXELS / 2; i++) begin
            u_sink.set_beat(BENCH_SLOT, i, {32'(model_x[2 * i + 1]), 32'(model_x[2 * i])});
        end
        foreach (model_x[p]) begin
            total += model_x[p];
        end
        u_sink.set_beat(BENCH_SLOT, PIXELS / 2, 64'(total));
        $display("%s: ITER_CFG %08h SHIFTS %08h X_MIN %08h W_NUM %08h give %0d update passes and rr %0d",
                 what, iter_cfg, shifts, x_min_word, w_num, updates, rr);

        write_and_check(ITER_CFG_ADDR, iter_cfg);
        write_and_check(RR_THRESH_ADDR, 32'h0);
        write_and_check(SHIFTS_ADDR, shifts);
        write_and_check(X_MIN_ADDR, x_min_word);
        write_and_check(W_NUM_ADDR, w_num);
        target = u_sink.frames_done + 1;
        u_sink.expect_frame(BENCH_SLOT);
        send_frame(0, 1'b1);
        wait_frames(target, what);

        wait_clk(6);
        reg_expect(ITER_COUNT_ADDR, '1, 32'(updates), {"ITER_COUNT of ", what});
        reg_expect(RR_LAST_ADDR, '1, rr > longint'(32'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(rr), {"RR_LAST of ", what});
        reg_read(STATUS_ADDR, status);
        if (status[CONVERGED_BIT] !== converged) begin
            fail($sformatf("STATUS.CONVERGED of %s is %b, expected %b", what, status[CONVERGED_BIT], converged));
        end
        irq_expect = |(status[2:0] & irq_mask) ? IRQ_HIGH : IRQ_LOW;
        for (int c = 0; c < CHORDS; c++) begin
            mem_read(PROJECTION_BASE + 20'(8 * c), low);
            mem_read(PROJECTION_BASE + 20'(8 * c + 4), high);
            if ({high, low} !== 64'(model_restart_proj[c])) begin
                fail($sformatf("PROJECTION of chord %0d after %s: %016h, expected %016h", c, what, {high, low},
                               64'(model_restart_proj[c])));
            end
        end
    endtask

    // POWER WINDOWS
    // Each load's run prints the two figures between which power is read: full load from the
    // start of the first frame to the end of the last, partial load over two whole frame periods
    // from the first frame's start, and idle over 20,000 clk cycles from the 100th after the
    // frame's last beat. power_tb follows window_start_ps and window_end_ps, so that the power
    // script reads the same window.
    localparam int IDLE_SETTLE = 100;
    localparam int IDLE_CYCLES = 20000;

    longint window_start_ps = -1;
    longint window_end_ps   = -1;
    int     idle_edges      = -1;   // clk edges since the idle run's last beat

    task automatic window_start(input string figure);
        window_start_ps = longint'($realtime * 1000.0);
        $display("FIGURE %s %0d", figure, longint'($realtime / 1ns));
    endtask

    task automatic window_end(input string figure);
        window_end_ps = longint'($realtime * 1000.0);
        $display("FIGURE %s %0d", figure, longint'($realtime / 1ns));
    endtask

    always @(posedge clk) begin
        if (idle_edges >= 0) begin
            idle_edges++;
        end
        case (test_name)
            "partial": begin
                if (window_start_ps < 0 && u_source.used_frames >= 1) begin
                    window_start("partial_start_ns");
                end
                if (window_start_ps >= 0 && window_end_ps < 0 && u_source.used_frames >= 3) begin
                    window_end("partial_end_ns");
                end
            end
            "idle": begin
                if (idle_edges < 0 && u_sink.frames_done >= 1) begin
                    idle_edges = 0;
                end
                if (idle_edges == IDLE_SETTLE) begin
                    window_start("idle_start_ns");
                end
                if (idle_edges == IDLE_SETTLE + IDLE_CYCLES) begin
                    window_end("idle_end_ns");
                end
            end
            default: ;
        endcase
    end

    // =====================================================================
    // WORKLOAD
    task automatic test_workload();
        int figure_frame;
        start_case("workload", 3'b001);
        figure_frame = case_frames > 1 ? 1 : 0;
        window_start("load_start_ns");
        for (int f = 0; f < case_frames; f++) begin
            run_frame(f, 1'b0, "workload");
            if (f == figure_frame) begin
                logic [31:0] iterations;
                reg_read(ITER_COUNT_ADDR, iterations);
                $display("FIGURE frame_cycles %0d", u_sink.last_done_edge - u_source.last_used_edge);
                $display("FIGURE iterations %0d", iterations);
            end
            clear_status(32'h1 << FRAME_DONE_BIT);
        end
        window_end("load_end_ns");
    endtask

    // IDLE
    task automatic test_idle();
        logic [122:0] snapshot;
        logic [122:0] now;
        int           moved = 0;
        start_case("idle", 3'b001);
        for (int f = 0; f < case_frames; f++) begin
            run_frame(f, 1'b0, "idle");
        end
        wait_clk(50);

        // nothing moves with the clock running
        @(posedge clk);
        #(clk_period_ns - 0.5);
        snapshot = {em_valid, em_data, em_last, chord_ready, ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq,
                  jtag_tdo, scan_out};
        for (int i = 0; i < 20480; i++) begin
            @(posedge clk);
            #(clk_period_ns - 0.5);
            now = {em_valid, em_data, em_last, chord_ready, ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq,
                   jtag_tdo, scan_out};
            if (now !== snapshot) begin
                moved++;
                if (moved <= 3) begin
                    fail($sformatf("output moved in idle cycle %0d: %h to %h", i, snapshot, now));
                end
                snapshot = now;
            end
        end
        $display("idle: 20480 clk cycles with no frame, %0d output changes", moved);

        // registers read back
        reg_expect(ITER_CFG_ADDR, readback_mask(ITER_CFG_ADDR, case_config[0]), case_config[0], "ITER_CFG after idle");
        reg_expect(RR_THRESH_ADDR, '1, case_config[1], "RR_THRESH after idle");
        reg_expect(SHIFTS_ADDR, readback_mask(SHIFTS_ADDR, case_config[2]), case_config[2], "SHIFTS after idle");
        reg_expect(X_MIN_ADDR, 32'h7FFF, readback_value(X_MIN_ADDR, case_config[3]), "X_MIN after idle");
        reg_expect(W_NUM_ADDR, '1, case_config[4], "W_NUM after idle");
        reg_expect(X_INIT_ADDR, '1, case_config[5], "X_INIT after idle");
        reg_expect(CTRL_ADDR, CTRL_ENABLE | CTRL_GEO_VALID, CTRL_ENABLE | CTRL_GEO_VALID, "CTRL after idle");
        reg_expect(IRQ_MASK_ADDR, 32'h7, 32'h1, "IRQ_MASK after idle");
        reg_expect(ID_ADDR, '1, ID_VALUE, "ID");
        reg_expect(FRAME_COUNT_ADDR, '1, case_frames, "FRAME_COUNT after idle");
        reg_expect(ITER_COUNT_ADDR, '1, case_status[3 * (case_frames - 1)], "ITER_COUNT after idle");
        reg_expect(STATUS_ADDR,
                   32'h1 | (32'h1 << BUSY_BIT) | (32'h1 << BIST_ACTIVE_BIT) | (32'h1 << CHORD_PENDING_BIT) |
                   (32'h1 << EM_ACTIVE_BIT),
                   32'h1, "STATUS after idle");

        // warm frames in settings that no case uses: weights floored at X_MIN for half the pixels, then
        // saturation of every stage but the weights, RESTARTS 0, and every shift over 42
        check_warm_frame(0, 32'h0000_0012, 32'h0002_0510, 32'd129, 32'h0013_B114, "idle warm frame");
        check_warm_frame(BENCH_SLOT, 32'h0000_0001, 32'h0000_0000, 32'd1, 32'hFFFF_FFFF, "saturating frame");
        check_warm_frame(BENCH_SLOT, 32'h0000_0002, 32'h000A_0000, 32'd1, 32'hFFFF_FFFF, "saturating step frame");
        check_warm_frame(BENCH_SLOT, 32'h0000_0012, 32'h003F_2B3F, 32'd129, 32'h0013_B114, "frame with clamped shifts");
    endtask

    // PARTIAL LOAD
    task automatic test_partial();
        int frame_start;
        int period_cycles;
        period_cycles = 62500;
        void'($value$plusargs("frame_period=%d", period_cycles));
        start_case("partial", 3'b001);
        for (int f = 0; f < case_frames; f++) begin
            frame_start = clk_edges;
            run_frame(f, 1'b0, "partial");
            clear_status(32'h1 << FRAME_DONE_BIT);
            // frames come at the acquisition rate, so the block idles between them
            if (f < case_frames - 1) begin
                while (clk_edges - frame_start < period_cycles) begin
                    @(posedge clk);
                end
            end
        end
    endtask

    // EM_READY STALL
    task automatic test_stall();
        int stall_cycles;
        int low_before;
        start_case("stall", 3'b001);
        stall_cycles = case_config[8] != 0 ? int'(case_config[8]) : 70000;
        u_sink.stall_after_first_beat(u_sink.frames_started, stall_cycles);
        for (int f = 0; f < case_frames; f++) begin
            u_sink.expect_frame(f);
        end
        send_frame(0, 1'b1);
        while (u_sink.stall_left == 0) begin
            @(posedge clk);
        end
        $display("stall: em_ready held low for %0d cycles after the first beat of frame 0", stall_cycles);
        low_before = u_source.ready_low_while_full;
        for (int f = 1; f < case_frames; f++) begin
            send_frame(f, 1'b1);
        end
        if (case_frames < 3) begin
            // enough chords behind the waiting frame to fill the FIFO, in a short frame that is discarded
            for (int c = 0; c < 12; c++) begin
                u_source.send($urandom, c == 11, 1'b0);
            end
            if (irq_mask[CHORD_ERROR_BIT]) begin
                irq_expect = IRQ_ANY;
            end
        end
        while (u_sink.stall_left > 0) begin
            @(posedge clk);
        end
        if (u_source.ready_low_while_full == low_before) begin
            fail("chord_ready never fell while the spare half held a waiting frame");
        end
        $display("stall: %0d chords accepted behind the waiting frame, chord_ready low for %0d acq_clk cycles",
                 u_source.most_while_full, u_source.ready_low_while_full - low_before);
        for (int f = 0; f < case_frames; f++) begin
            wait_frames(f + 1, "stall");
            check_frame_registers(f, -1);
        end
        reg_expect(FRAME_COUNT_ADDR, '1, case_frames, "FRAME_COUNT after the stalled frames");
    endtask

    // CORE RESET
    task automatic test_reset_core();
        int first_tag;
        int done;
        int started;
        load_case("reset");

        // during a geometry load
        issue_geometry(1'b0, first_tag);
        wait_clk(5000);
        @(posedge clk);
        #(1.5);
        assert_core_reset();
        queue_first_access();
        release_core_reset();
        take_geometry(first_tag, 1'b1, done);
        $display("reset_core: rst_n after %0d geometry writes", done);
        check_first_access();

        // during a frame, with chords arriving
        load_case_geometry();
        program_config();
        set_irq_mask(3'b001);
        enable_frames(1'b0);
        send_tail();
        settle_chords();
        u_sink.expect_frame(0);
        send_frame(0, 1'b1);
        wait_status_bit(BUSY_BIT, 1'b1, 20000, "reset_core frame start");
        wait_clk(1500);
        send_decoy(1'b1);
        while (u_source.backlog() > 30) begin
            @(posedge acq_clk);
        end
        @(posedge clk);
        #(1.5);
        assert_core_reset();
        queue_first_access();
        release_core_reset();
        check_first_access();
        $display("reset_core: rst_n during a frame and its chords");
        program_config();
        set_irq_mask(3'b001);
        enable_frames(1'b0);
        settle_chords();
        run_frame(0, 1'b0, "reset_core after a reset during a frame");

        // during the output
        u_sink.set_ready(READY_RANDOM, 70);
        enable_frames(1'b1);
        started = u_sink.frames_started;
        u_sink.expect_frame(0);
        send_frame(0, 1'b1);
        while (u_sink.frames_started == started || u_sink.beat < 60) begin
            @(posedge clk);
        end
        @(posedge clk);
        #(1.5);
        assert_core_reset();
        queue_first_access();
        release_core_reset();
        check_first_access();
        $display("reset_core: rst_n during the output");
        program_config();
        set_irq_mask(3'b001);
        enable_frames(1'b0);
        send_tail();
        settle_chords();
        run_frame(0, 1'b0, "reset_core after a reset during the output");
    endtask

    // CHORD RESET
    task automatic test_reset_acq();
        int          accepted_at;
        logic [31:0] id;
        start_case("reset", 3'b001);

        // during a frame, with the next chords in flight
        u_sink.expect_frame(0);
        send_frame(0, 1'b1);
        wait_status_bit(BUSY_BIT, 1'b1, 20000, "reset_acq frame start");
        accepted_at = u_source.accepted;
        send_decoy(1'b1);
        while (u_source.accepted < accepted_at + 20) begin
            @(posedge acq_clk);
        end
        fork
            acq_reset();
            reg_expect(ID_ADDR, '1, ID_VALUE, "ID during acq_rst_n");
        join
        wait_frames(frames_at_reset + 1, "reset_acq frame running through acq_rst_n");
        check_frame_registers(0, -1);
        $display("reset_acq: acq_rst_n after %0d chords of a frame, during a running frame", 20);
        settle_chords();
        run_frame(0, 1'b1, "reset_acq after a reset in mid-frame");

        // with the chord stream idle, then one chord with chord_last and a frame straight behind it
        acq_reset();
        u_source.send($urandom, 1'b1, 1'b0);
        run_frame(0, 1'b1, "reset_acq after a reset between frames");
        clear_status(32'h1 << CHORD_ERROR_BIT);

        // after the first chord of a frame
        accepted_at = u_source.accepted;
        send_decoy(1'b1);
        while (u_source.accepted < accepted_at + 1) begin
            @(posedge acq_clk);
        end
        acq_reset();
        settle_chords();
        run_frame(0, 1'b1, "reset_acq after a reset at the first chord");
    endtask

    // RESETS ALONE AND TOGETHER, ACROSS A CHORD TRANSFER
    task automatic test_reset_all();
        int    accepted_at;
        string kinds [3] = '{"core", "acq", "both"};
        int    sweep = 5;
        start_case("reset", 3'b001);
        run_frame(0, 1'b0, "reset_all after power-up");

        foreach (kinds[k]) begin
            for (int offset = 0; offset < sweep; offset++) begin
                bit core;
                core = kinds[k] != "acq";
                accepted_at = u_source.accepted;
                send_decoy(1'b1);
                // the reset lands a number of acq_clk cycles after the handshake of chord 31
                while (u_source.accepted < accepted_at + 32) begin
                    @(posedge acq_clk);
                end
                repeat (offset) @(posedge acq_clk);
                @(posedge acq_clk);
                #(4.0);
                if (core) begin
                    assert_core_reset();
                    queue_first_access();
                end
                if (kinds[k] != "core") begin
                    assert_acq_reset();
                end
                fork
                    if (core) release_core_reset();
                    if (kinds[k] != "core") release_acq_reset();
                join
                if (core) begin
                    check_first_access();
                    program_config();
                    set_irq_mask(3'b001);
                end
                settle_chords();
                run_frame(0, 1'b1, $sformatf("reset_all %s reset %0d acq_clk cycles after a chord", kinds[k], offset));
            end
        end
        $display("reset_all: start from %s, then rst_n, acq_rst_n and both at %0d points of a chord transfer",
                 start_mode, sweep);
    endtask

    // AHB-LITE
    task automatic test_ahb();
        logic [31:0] data;
        bit          lost;
        bit          error;
        int          waits;
        int          tag;
        int          tags [$];
        logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5, 32'hA5A5_5A5A};
        logic [19:0] rw_regs [8] = '{CTRL_ADDR, IRQ_MASK_ADDR, ITER_CFG_ADDR, RR_THRESH_ADDR, SHIFTS_ADDR,
                                     X_MIN_ADDR, W_NUM_ADDR, X_INIT_ADDR};
        logic [19:0] ro_regs [5] = '{ID_ADDR, FRAME_COUNT_ADDR, FRAME_CYCLES_ADDR, ITER_COUNT_ADDR, RR_LAST_ADDR};
        logic [19:0] unmapped [8] = '{20'h00038, 20'h0FFFC, 20'h20800, 20'h2FFFC, 20'h30300, 20'h3FFFC,
                                      20'h40000, 20'hFFFFC};
        logic [19:0] windows [4] = '{GEOMETRY_BASE + 20'h00404, SOLUTION_BASE + 20'h00010, PROJECTION_BASE + 20'h00008,
                                     CHORDS_BASE + 20'h00004};
        int          geometry_probe;

        // reset values
        reg_expect(ID_ADDR, '1, ID_VALUE, "ID");
        reg_expect(CTRL_ADDR, 32'h5, 32'h0, "CTRL after reset");
        reg_expect(STATUS_ADDR, 32'h1F07, 32'h0, "STATUS after reset");
        reg_expect(IRQ_MASK_ADDR, 32'h7, 32'h0, "IRQ_MASK after reset");
        reg_expect(ITER_CFG_ADDR, 32'hFF, 32'h36, "ITER_CFG after reset");
        reg_expect(RR_THRESH_ADDR, '1, 32'h0, "RR_THRESH after reset");
        reg_expect(SHIFTS_ADDR, 32'h3F3F3F, 32'h00100C10, "SHIFTS after reset");
        reg_expect(X_MIN_ADDR, 32'h7FFF, 32'h1, "X_MIN after reset");
        reg_expect(W_NUM_ADDR, '1, 32'h0001_0000, "W_NUM after reset");
        reg_expect(X_INIT_ADDR, '1, 32'h0001_0000, "X_INIT after reset");
        reg_expect(FRAME_COUNT_ADDR, '1, 32'h0, "FRAME_COUNT after reset");

        // register writes and reads, with scrambled unused fields
        u_ahb.set_scramble(1'b1);
        foreach (rw_regs[r]) begin
            foreach (patterns[p]) begin
                if (rw_regs[r] == CTRL_ADDR && patterns[p][0] && patterns[p][2]) begin
                    continue;
                end
                write_and_check(rw_regs[r], patterns[p]);
            end
        end
        write_and_check(X_MIN_ADDR, 32'h0);
        write_and_check(SHIFTS_ADDR, 32'h002A_2A2A);
        write_and_check(ITER_CFG_ADDR, 32'h0000_0010);

        // pipelined: a read straight after a write to the same register sees the new value
        u_ahb.issue(1'b1, NONSEQ, W_NUM_ADDR, 1'b1, WORD, 32'h1234_5678, 0, tag);
        tags.push_back(tag);
        u_ahb.issue(1'b1, NONSEQ, W_NUM_ADDR, 1'b0, WORD, '0, 0, tag);
        tags.push_back(tag);
        u_ahb.issue(1'b1, NONSEQ, X_INIT_ADDR, 1'b1, WORD, 32'h8765_4321, 0, tag);
        tags.push_back(tag);
        u_ahb.issue(1'b1, NONSEQ, X_INIT_ADDR, 1'b1, WORD, 32'h0F0F_0F0F, 0, tag);
        tags.push_back(tag);
        u_ahb.issue(1'b1, NONSEQ, X_INIT_ADDR, 1'b0, WORD, '0, 0, tag);
        tags.push_back(tag);
        foreach (tags[i]) begin
            u_ahb.take(tags[i], lost, error, data, waits);
            if (lost || error) begin
                fail($sformatf("pipelined register access %0d: lost %b ERROR %b", i, lost, error));
            end
            if (i == 1 && data !== 32'h1234_5678) begin
                fail($sformatf("read after write of W_NUM gives %08h", data));
            end
            if (i == 4 && data !== 32'h0F0F_0F0F) begin
                fail($sformatf("read after two writes of X_INIT gives %08h", data));
            end
        end
        tags.delete();

        // IDLE and BUSY to this slave, and transfers to another slave with its wait states
        write_and_check(IRQ_MASK_ADDR, 32'h0);
        for (int i = 0; i < 4; i++) begin
            access(1'b1, i[0] ? BUSY : IDLE, IRQ_MASK_ADDR, 1'b1, WORD, 32'h7, lost, error, data, waits);
            if (lost || error || waits != 0) begin
                fail($sformatf("%s transfer: ERROR %b, %0d wait states (expected a zero-wait OKAY)",
                               i[0] ? "BUSY" : "IDLE", error, waits));
            end
        end
        u_ahb.issue(1'b0, NONSEQ, IRQ_MASK_ADDR, 1'b1, WORD, 32'h7, 3, tag);
        tags.push_back(tag);
        u_ahb.issue(1'b1, NONSEQ, IRQ_MASK_ADDR, 1'b0, WORD, '0, 0, tag);
        tags.push_back(tag);
        u_ahb.issue(1'b0, NONSEQ, X_MIN_ADDR, 1'b0, WORD, '0, 5, tag);
        tags.push_back(tag);
        u_ahb.issue(1'b1, NONSEQ, X_MIN_ADDR, 1'b1, WORD, 32'h0000_0123, 0, tag);
        tags.push_back(tag);
        u_ahb.issue(1'b0, NONSEQ, X_MIN_ADDR, 1'b1, WORD, 32'h0000_0456, 4, tag);
        tags.push_back(tag);
        u_ahb.issue(1'b1, NONSEQ, X_MIN_ADDR, 1'b0, WORD, '0, 0, tag);
        tags.push_back(tag);
        foreach (tags[i]) begin
            u_ahb.take(tags[i], lost, error, data, waits);
            if (i == 1 && data[2:0] !== 3'h0) begin
                fail($sformatf("IRQ_MASK %h after a write with hsel low", data[2:0]));
            end
            if (i == 5 && data[14:0] !== 15'h123) begin
                fail($sformatf("X_MIN %h after writes around another slave's wait states", data[14:0]));
            end
        end
        tags.delete();
        u_ahb.set_scramble(1'b0);

        // ERROR responses, each changing nothing
        write_and_check(IRQ_MASK_ADDR, 32'h0);
        for (int size = 0; size < 8; size++) begin
            if (size == 2) begin
                continue;
            end
            expect_error(IRQ_MASK_ADDR, 1'b1, 3'(size), "write of another size");
            expect_error(ID_ADDR, 1'b0, 3'(size), "read of another size");
            expect_error(GEOMETRY_BASE, 1'b1, 3'(size), "geometry write of another size");
        end
        for (int offset = 1; offset < 4; offset++) begin
            expect_error(IRQ_MASK_ADDR + 20'(offset), 1'b1, WORD, "misaligned write");
            expect_error(STATUS_ADDR + 20'(offset), 1'b0, WORD, "misaligned read");
            expect_error(GEOMETRY_BASE + 20'(offset), 1'b1, WORD, "misaligned geometry write");
            expect_error(SOLUTION_BASE + 20'(offset), 1'b0, WORD, "misaligned solution read");
        end
        foreach (unmapped[u]) begin
            expect_error(unmapped[u], 1'b0, WORD, "unmapped read");
            expect_error(unmapped[u], 1'b1, WORD, "unmapped write");
        end
        foreach (ro_regs[r]) begin
            expect_error(ro_regs[r], 1'b1, WORD, "write to a read-only register");
        end
        expect_error(SOLUTION_BASE, 1'b1, WORD, "write to SOLUTION");
        expect_error(PROJECTION_BASE + 20'h1FC, 1'b1, WORD, "write to PROJECTION");
        expect_error(CHORDS_BASE + 20'hFC, 1'b1, WORD, "write to CHORDS");
        reg_expect(IRQ_MASK_ADDR, 32'h7, 32'h0, "IRQ_MASK after refused writes");
        reg_expect(ID_ADDR, '1, ID_VALUE, "ID after a refused write");
        reg_expect(FRAME_COUNT_ADDR, '1, 32'h0, "FRAME_COUNT after a refused write");

        // geometry and its read-back at a fixed latency
        load_case("reset");
        load_case_geometry();
        for (int i = 0; i < 48; i++) begin
            int word;
            word = i < 16 ? i * 1021 % GEO_WORDS : $urandom_range(GEO_WORDS - 1);
            mem_read(GEOMETRY_BASE + 20'(4 * word), data);
            if (data !== geometry[word]) begin
                fail($sformatf("GEOMETRY word %0d reads %08h, written %08h", word, data, geometry[word]));
            end
        end
        write_and_check(X_MIN_ADDR, 32'h1);
        program_config();

        // W1C and the interrupt from a chord frame of the wrong length
        set_irq_mask(3'b010);
        enable_frames(1'b0);
        send_tail();
        settle_chords();
        irq_expect = IRQ_ANY;
        for (int c = 0; c < 10; c++) begin
            u_source.send($urandom, c == 9, 1'b0);
        end
        u_source.wait_empty();
        wait_clk(60);
        reg_read(STATUS_ADDR, data);
        if (!data[CHORD_ERROR_BIT]) begin
            fail("STATUS.CHORD_ERROR clear after a frame of 10 chords");
        end
        irq_refresh();
        if (irq_expect != IRQ_HIGH) begin
            fail("ahb_irq not expected high with CHORD_ERROR set and enabled");
        end
        irq_expect = IRQ_ANY;
        reg_write(STATUS_ADDR, 32'h0);
        irq_refresh();
        reg_expect(STATUS_ADDR, 32'h1 << CHORD_ERROR_BIT, 32'h1 << CHORD_ERROR_BIT, "CHORD_ERROR after writing 0");
        clear_status(32'h1 << CHORD_ERROR_BIT);
        reg_expect(STATUS_ADDR, 32'h1 << CHORD_ERROR_BIT, 32'h0, "CHORD_ERROR after writing 1");
        if (irq_expect != IRQ_LOW) begin
            fail("ahb_irq not expected low after the write-1-to-clear");
        end
        set_irq_mask(3'b001);

        // memory windows during a frame
        u_sink.set_ready(READY_RANDOM, 60);
        u_sink.expect_frame(0);
        send_frame(0, 1'b1);
        wait_status_bit(BUSY_BIT, 1'b1, 20000, "ahb frame start");
        foreach (windows[w]) begin
            expect_error(windows[w], 1'b0, WORD, "memory read during a frame");
        end
        geometry_probe = 257;
        expect_error(GEOMETRY_BASE + 20'(4 * geometry_probe), 1'b1, WORD, "geometry write during a frame");
        write_and_check(W_NUM_ADDR, 32'h0BAD_0BAD);
        while (u_sink.frames_started == 0) begin
            @(posedge clk);
        end
        reg_expect(STATUS_ADDR, 32'h1 << EM_ACTIVE_BIT, 32'h1 << EM_ACTIVE_BIT, "STATUS.EM_ACTIVE during the output");
        expect_error(SOLUTION_BASE, 1'b0, WORD, "SOLUTION read during the output");
        wait_frames(1, "ahb frame");
        check_frame_registers(0, -1);
        reg_expect(STATUS_ADDR, (32'h1 << BUSY_BIT) | (32'h1 << EM_ACTIVE_BIT), 32'h0, "STATUS after the frame");
        reg_expect(W_NUM_ADDR, '1, 32'h0BAD_0BAD, "W_NUM written during the frame");
        reg_write(W_NUM_ADDR, case_config[4]);

        // FRAME_DONE reaches ahb_irq only through its mask bit
        set_irq_mask(3'b000);
        wait_clk(10);
        set_irq_mask(3'b110);
        wait_clk(10);
        if (irq_expect != IRQ_LOW) begin
            fail("ahb_irq expected high with FRAME_DONE masked off");
        end
        set_irq_mask(3'b001);
        if (irq_expect != IRQ_HIGH) begin
            fail("ahb_irq expected low with FRAME_DONE set and enabled");
        end
        clear_status(32'h1 << FRAME_DONE_BIT);
        reg_expect(STATUS_ADDR, 32'h1 << FRAME_DONE_BIT, 32'h0, "FRAME_DONE after writing 1");

        // solution, chords and geometry after the frame
        for (int p = 0; p < PIXELS; p++) begin
            logic [63:0] beat;
            beat = u_sink.get_beat(0, p / 2);
            mem_read(SOLUTION_BASE + 20'(4 * p), data);
            if (data !== (p[0] ? beat[63:32] : beat[31:0])) begin
                fail($sformatf("SOLUTION word %0d reads %08h, expected %08h", p, data, p[0] ? beat[63:32] : beat[31:0]));
            end
        end
        for (int c = 0; c < CHORDS; c++) begin
            mem_read(CHORDS_BASE + 20'(4 * c), data);
            if (data !== case_chords[c]) begin
                fail($sformatf("CHORDS word %0d reads %08h, sent %08h", c, data, case_chords[c]));
            end
        end
        mem_read(GEOMETRY_BASE + 20'(4 * geometry_probe), data);
        if (data !== geometry[geometry_probe]) begin
            fail($sformatf("GEOMETRY word %0d changed by a refused write: %08h", geometry_probe, data));
        end
        if (case_config[0][7:4] <= 4'd1) begin
            check_projection(case_config[5], "the reset case");
        end

        // a cold frame with no update pass gives x = X_INIT and Q = T X_INIT
        reg_write(ITER_CFG_ADDR, 32'h0000_0010);
        reg_write(X_INIT_ADDR, 32'h0003_8000);
        reg_write(RR_THRESH_ADDR, 32'h0);
        set_flat_frame(32'h0003_8000);
        enable_frames(1'b1);
        u_sink.expect_frame(BENCH_SLOT);
        send_frame(0, 1'b1);
        wait_frames(2, "ahb frame without update passes");
        wait_clk(6);
        reg_expect(ITER_COUNT_ADDR, '1, 32'h0, "ITER_COUNT of a frame without update passes");
        reg_expect(FRAME_COUNT_ADDR, '1, 32'h2, "FRAME_COUNT");
        check_projection(32'h0003_8000, "a flat x");
        for (int p = 0; p < PIXELS; p += 37) begin
            mem_read(SOLUTION_BASE + 20'(4 * p), data);
            if (data !== 32'h0003_8000) begin
                fail($sformatf("SOLUTION word %0d reads %08h after a frame without update passes", p, data));
            end
        end
        $display("ahb: %0d register accesses, %0d memory reads, %0d ERROR cases", register_accesses, memory_reads,
                 error_cases);
    endtask

    task automatic check_projection(input logic [31:0] x_word, input string what);
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] want;
        for (int c = 0; c < CHORDS; c++) begin
            want = flat_projection(c, x_word);
            mem_read(PROJECTION_BASE + 20'(8 * c), low);
            mem_read(PROJECTION_BASE + 20'(8 * c + 4), high);
            if ({high, low} !== want) begin
                fail($sformatf("PROJECTION of chord %0d after %s: %016h, expected %016h", c, what, {high, low}, want));
            end
        end
    endtask

    // MEMORY BIST
    task automatic test_bist();
        logic [3:0]  captured;
        logic [71:0] out;
        logic [71:0] status;
        logic [31:0] data;
        logic [63:0] want;
        int          output_end;
        int          target;
        int          request_edge;
        int          short_macros [14];
        string       path;

        path = {cases_dir, "/mbist_signatures.hex"};
        require_lines(path, 3);
        $readmemh(path, signatures);

        // IDCODE and BYPASS
        u_tap.shift_dr(32, '0, out);
        if (out[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE after Test-Logic-Reset: %08h", out[31:0]));
        end
        u_tap.pulse_trst_to_idle();
        u_tap.shift_dr(32, '0, out);
        if (out[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE scanned from the first TCK edge after jtag_trst_n: %08h", out[31:0]));
        end
        u_tap.shift_ir(IR_BYPASS, captured);
        if (captured !== 4'b0001) begin
            fail($sformatf("instruction capture %b, expected 0001", captured));
        end
        u_tap.shift_dr(16, 72'hB38F, out);
        if (out[15:0] !== 16'h671E) begin
            fail($sformatf("BYPASS shifted %04h out for B38F in", out[15:0]));
        end
        u_tap.shift_ir(4'b0101, captured);
        u_tap.shift_dr(8, 72'hC5, out);
        if (out[7:0] !== 8'h8A) begin
            fail($sformatf("unused instruction 0101 shifted %02h out for C5 in, expected BYPASS", out[7:0]));
        end
        u_tap.shift_ir(IR_IDCODE, captured);
        u_tap.shift_dr(32, '0, out);
        if (out[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE instruction: %08h", out[31:0]));
        end

        // Capture straight to Exit1, so the capture value 0001 becomes the instruction
        u_tap.capture_only(1'b1);
        u_tap.shift_dr(8, 72'h5B, out);
        if (out[7:0] !== 8'hB6) begin
            fail($sformatf("instruction 0001 from a capture without shift gave %02h for 5B in, expected BYPASS", out[7:0]));
        end
        u_tap.shift_ir(IR_IDCODE, captured);
        u_tap.capture_only(1'b0);

        // shifts that stop in Pause-IR and Pause-DR
        u_tap.shift_paused(1'b1, 4, {68'd0, IR_BYPASS}, 2, 3, out);
        if (out[3:0] !== 4'b0001) begin
            fail($sformatf("instruction capture %b through Pause-IR, expected 0001", out[3:0]));
        end
        u_tap.shift_dr(8, 72'h96, out);
        if (out[7:0] !== 8'h2C) begin
            fail($sformatf("BYPASS after an instruction shifted through Pause-IR gave %02h for 96 in", out[7:0]));
        end
        u_tap.shift_paused(1'b1, 4, {68'd0, IR_IDCODE}, 4, 2, out);
        u_tap.shift_paused(1'b0, 32, 72'h0, 13, 4, out);
        if (out[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE through Pause-DR: %08h", out[31:0]));
        end
        u_tap.shift_paused(1'b0, 32, 72'h0, 32, 1, out);
        if (out[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE with Exit2-DR to Update-DR: %08h", out[31:0]));
        end

        // MBIST_RUN while a frame runs, with its output held up
        start_case("reset", 3'b101);
        u_sink.stall_after_first_beat(u_sink.frames_started, 3000);
        u_sink.expect_frame(0);
        send_frame(0, 1'b1);
        wait_status_bit(BUSY_BIT, 1'b1, 20000, "bist frame start");
        irq_expect = IRQ_ANY;
        u_tap.shift_ir(IR_MBIST_RUN, captured);
        wait_status_bit(BIST_ACTIVE_BIT, 1'b1, 40, "STATUS.BIST_ACTIVE after the MBIST_RUN request");
        if (u_sink.frames_done != 0) begin
            fail("the frame ahead of BIST ended before the request was seen, so the wait is untested");
        end

        // while the request waits: memory windows refused, and a complete chord frame offered
        expect_error(GEOMETRY_BASE + 20'h40, 1'b0, WORD, "geometry read while BIST waits");
        expect_error(GEOMETRY_BASE + 20'h40, 1'b1, WORD, "geometry write while BIST waits");
        expect_error(SOLUTION_BASE, 1'b0, WORD, "SOLUTION read while BIST waits");
        expect_error(PROJECTION_BASE, 1'b0, WORD, "PROJECTION read while BIST waits");
        expect_error(CHORDS_BASE, 1'b0, WORD, "CHORDS read while BIST waits");
        send_frame(1, 1'b0);
        while (u_sink.frames_done == 0) begin
            reg_read(STATUS_ADDR, data);
            if (u_sink.frames_done != 0) begin
                break;
            end
            if (data[BIST_ACTIVE_BIT] !== 1'b1 || data[BIST_DONE_BIT] !== 1'b0 || data[BUSY_BIT] !== 1'b1) begin
                fail($sformatf("STATUS %08h while BIST waits for the frame, expected BIST_ACTIVE and BUSY", data));
                break;
            end
            wait_clk(20);
        end
        wait_frames(1, "frame ahead of BIST");
        output_end = u_sink.last_done_edge;
        frame_blocked = 1'b1;

        // during the March: memory windows refused, chords discarded
        expect_error(GEOMETRY_BASE + 20'h80, 1'b0, WORD, "geometry read during BIST");
        expect_error(GEOMETRY_BASE + 20'h80, 1'b1, WORD, "geometry write during BIST");
        expect_error(SOLUTION_BASE + 20'h7FC, 1'b0, WORD, "SOLUTION read during BIST");
        expect_error(PROJECTION_BASE + 20'h1FC, 1'b0, WORD, "PROJECTION read during BIST");
        expect_error(CHORDS_BASE + 20'hFC, 1'b0, WORD, "CHORDS read during BIST");
        reg_expect(ID_ADDR, '1, ID_VALUE, "ID during BIST");
        send_decoy(1'b1);

        // The March starts only after em_last, so BIST ends no sooner than the longest March after it
        forever begin
            reg_read(STATUS_ADDR, data);
            if (!data[BIST_ACTIVE_BIT]) begin
                break;
            end
            if (data[BUSY_BIT] || data[BIST_DONE_BIT]) begin
                fail($sformatf("STATUS %08h during BIST, expected neither BUSY nor BIST_DONE", data));
                break;
            end
            if (clk_edges - output_end > MARCH_CYCLES + 2000) begin
                abort_run("BIST did not end after the frame's output");
            end
            wait_clk(20);
        end
        $display("bist: BIST_ACTIVE fell %0d clk cycles after em_last", clk_edges - output_end);
        if (clk_edges - output_end < MARCH_CYCLES) begin
            fail($sformatf("BIST ended %0d cycles after em_last, sooner than a March C- of the 512x64 (%0d)",
                           clk_edges - output_end, MARCH_CYCLES));
        end
        if (u_sink.frames_started != 1) begin
            fail("a frame started while BIST waited or ran");
        end
        reg_read(STATUS_ADDR, data);
        if (!data[BIST_DONE_BIT]) begin
            fail("STATUS.BIST_DONE clear after the run");
        end
        irq_refresh();
        if (irq_expect != IRQ_HIGH) begin
            fail("ahb_irq not expected high after BIST_DONE with its mask bit");
        end
        clear_status(32'h1 << BIST_DONE_BIT);

        // status and every signature
        u_tap.shift_ir(IR_MBIST_STATUS, captured);
        u_tap.shift_dr(72, 72'd0, status);
        if (status[7:0] !== 8'h03) begin
            fail($sformatf("MBIST_STATUS bits 7:0 after the run: %02h, expected DONE and PASS", status[7:0]));
        end
        for (int sel = 0; sel < 30; sel++) begin
            u_tap.shift_dr(72, {67'd0, 5'((sel + 1) % 30)}, out);
            want = sel >= 28 ? signatures[2] : sel % 7 < 4 ? signatures[0] : signatures[1];
            if (out[71:8] !== want) begin
                fail($sformatf("signature of macro %0d: %016h, expected %016h", sel, out[71:8], want));
            end
            if (out[7:0] !== status[7:0]) begin
                fail($sformatf("MBIST_STATUS bits 7:0 changed to %02h while reading signatures", out[7:0]));
            end
        end
        u_tap.shift_ir(IR_BYPASS, captured);

        // no frame until the geometry is reloaded
        reg_expect(CTRL_ADDR, CTRL_GEO_VALID, 32'h0, "CTRL.GEO_VALID after BIST");
        reg_expect(STATUS_ADDR, (32'h1 << BUSY_BIT) | (32'h1 << CHORD_PENDING_BIT), 32'h0,
                   "STATUS.CHORD_PENDING after BIST, with the frame offered while it waited discarded");
        reg_write(CTRL_ADDR, CTRL_ENABLE);
        send_tail();
        settle_chords();
        send_frame(0, 1'b1);
        u_source.wait_empty();
        wait_clk(3000);
        reg_expect(STATUS_ADDR, (32'h1 << BUSY_BIT) | (32'h1 << CHORD_PENDING_BIT), 32'h1 << CHORD_PENDING_BIT,
                   "STATUS.BUSY and CHORD_PENDING with a frame waiting for the geometry");
        if (u_sink.frames_started != 1) begin
            fail("a frame ran without geometry");
        end
        load_case_geometry();
        frame_blocked = 1'b0;
        u_sink.expect_frame(0);
        reg_write(CTRL_ADDR, CTRL_ENABLE | CTRL_GEO_VALID);
        wait_frames(2, "first frame after BIST");
        check_frame_registers(0, -1);
        for (int c = 0; c < CHORDS; c += 9) begin
            mem_read(CHORDS_BASE + 20'(4 * c), data);
            if (data !== case_chords[c]) begin
                fail($sformatf("CHORDS word %0d after BIST reads %08h, sent %08h", c, data, case_chords[c]));
            end
        end

        // MBIST_RUN withdrawn while it waits for a frame
        target = u_sink.frames_done + 1;
        u_sink.stall_after_first_beat(u_sink.frames_started, 3000);
        u_sink.expect_frame(1);
        send_frame(1, 1'b1);
        wait_status_bit(BUSY_BIT, 1'b1, 20000, "frame start ahead of a withdrawn BIST request");
        irq_expect = IRQ_ANY;
        u_tap.shift_ir(IR_MBIST_RUN, captured);
        wait_status_bit(BIST_ACTIVE_BIT, 1'b1, 40, "STATUS.BIST_ACTIVE after the second request");
        u_tap.shift_ir(IR_BYPASS, captured);
        wait_status_bit(BIST_ACTIVE_BIT, 1'b0, 40, "STATUS.BIST_ACTIVE after MBIST_RUN was withdrawn");
        if (u_sink.frames_done >= target) begin
            fail("the frame ended before MBIST_RUN was withdrawn, so the withdrawal is untested");
        end
        wait_frames(target, "frame past a withdrawn BIST request");
        check_frame_registers(1, -1);
        u_tap.shift_ir(IR_MBIST_STATUS, captured);
        u_tap.shift_dr(72, 72'd0, status);
        if (status[0] || !status[7]) begin
            fail($sformatf("MBIST_STATUS %02h after MBIST_RUN was withdrawn, expected ABORTED and not DONE",
                           status[7:0]));
        end
        u_tap.shift_ir(IR_BYPASS, captured);
        reg_expect(CTRL_ADDR, CTRL_GEO_VALID, 32'h0, "CTRL.GEO_VALID after a withdrawn BIST request");
        clear_status(32'h7);

        // a run cut by jtag_trst_n between the end of the shorter Marches and that of the 512x64
        irq_expect = IRQ_ANY;
        u_tap.shift_ir(IR_MBIST_RUN, captured);
        request_edge = clk_edges;
        wait_status_bit(BIST_ACTIVE_BIT, 1'b1, 2000, "second BIST start");
        frame_blocked = 1'b1;
        while (clk_edges - request_edge < SHORT_MARCH_CUT) begin
            @(posedge clk);
        end
        u_tap.pulse_trst();
        wait_status_bit(BIST_ACTIVE_BIT, 1'b0, 200, "BIST abort by jtag_trst_n");
        u_tap.reset_by_tms();
        u_tap.shift_dr(32, '0, out);
        if (out[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE after jtag_trst_n: %08h", out[31:0]));
        end
        u_tap.shift_ir(IR_MBIST_STATUS, captured);
        u_tap.shift_dr(72, 72'd0, status);
        if (status[0] && !status[7]) begin
            fail($sformatf("MBIST_STATUS %02h after jtag_trst_n in mid-March: done and not aborted", status[7:0]));
        end

        // the macros whose March had ended keep their whole signatures
        short_macros = '{4, 5, 6, 11, 12, 13, 18, 19, 20, 25, 26, 27, 28, 29};
        u_tap.shift_dr(72, {67'd0, 5'(short_macros[0])}, out);
        foreach (short_macros[i]) begin
            u_tap.shift_dr(72, {67'd0, 5'(short_macros[(i + 1) % $size(short_macros)])}, out);
            want = short_macros[i] >= 28 ? signatures[2] : signatures[1];
            if (out[71:8] !== want) begin
                fail($sformatf("signature of macro %0d after a cut at %0d cycles: %016h, expected %016h",
                               short_macros[i], SHORT_MARCH_CUT, out[71:8], want));
            end
        end
        u_tap.shift_ir(IR_BYPASS, captured);
        clear_status(32'h7);
        reg_expect(CTRL_ADDR, CTRL_GEO_VALID, 32'h0, "CTRL.GEO_VALID after an aborted BIST");
        load_case_geometry();
        frame_blocked = 1'b0;
        enable_frames(1'b0);
        send_tail();
        settle_chords();
        run_frame(0, 1'b0, "frame after BIST cut by jtag_trst_n");

        // a run cut by rst_n
        irq_expect = IRQ_ANY;
        u_tap.shift_ir(IR_MBIST_RUN, captured);
        wait_status_bit(BIST_ACTIVE_BIT, 1'b1, 2000, "third BIST start");
        frame_blocked = 1'b1;
        wait_clk(1500);
        core_reset();
        u_tap.shift_ir(IR_BYPASS, captured);
        wait_clk(20);
        reg_expect(STATUS_ADDR, 32'h1 << BIST_ACTIVE_BIT, 32'h0, "STATUS.BIST_ACTIVE after rst_n in mid-March");
        u_tap.shift_ir(IR_MBIST_STATUS, captured);
        u_tap.shift_dr(72, 72'd0, status);
        if (status[0] && !status[7]) begin
            fail($sformatf("MBIST_STATUS %02h after rst_n in mid-March: done and not aborted", status[7:0]));
        end
        u_tap.shift_ir(IR_BYPASS, captured);
        load_case_geometry();
        frame_blocked = 1'b0;
        program_config();
        set_irq_mask(3'b101);
        enable_frames(1'b0);
        send_tail();
        settle_chords();
        run_frame(0, 1'b0, "frame after BIST cut by rst_n");
    endtask

    // SCAN EXIT
    // One frame of the idle case, for a start through scan shift
    task automatic test_scan_exit();
        start_case("idle", 3'b001);
        run_frame(0, 1'b0, "frame after scan shift");
    endtask

    // ZERO AND FULL-SCALE
    task automatic test_zero();
        int base;
        u_sink.set_ready(READY_RANDOM, 80);
        start_case("zero", 3'b001);
        for (int f = 0; f < case_frames; f++) begin
            run_frame(f, 1'b0, "zero");
        end
        base = u_sink.frames_done;
        load_case("fullscale");
        load_case_geometry();
        program_config();
        for (int f = 0; f < case_frames; f++) begin
            run_frame(f, f == 0, "fullscale");
        end
    endtask

    // =====================================================================
    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("cases=%s", cases_dir)) begin
            cases_dir = "tests/cases";
        end
        if (!$value$plusargs("start=%s", start_mode)) begin
            start_mode = "both";
        end
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        void'($value$plusargs("shift_cycles=%d", shift_cycles));
        void'($value$plusargs("scan_pattern=%s", scan_pattern));
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        core_reset_ns = 4.0 * clk_period_ns > 2.0 * acq_period_ns ? 4.0 * clk_period_ns : 2.0 * acq_period_ns;
        acq_reset_ns  = 4.0 * acq_period_ns > 4.0 * clk_period_ns ? 4.0 * acq_period_ns : 4.0 * clk_period_ns;
        clocks_ready  = 1'b1;

        case (test_name)
            "workload":   watchdog_us = 3000;
            "partial":    watchdog_us = 2500;
            "stall":      watchdog_us = 3000;
            "reset_all":  watchdog_us = 4000;
            "bist":       watchdog_us = 3000;
            "scan_exit":  watchdog_us = 1000;
            default:      watchdog_us = 2000;
        endcase
        void'($value$plusargs("watchdog_us=%d", watchdog_us));
        $display("test %s, clk %0.3f ns, acq_clk %0.3f ns, jtag_tck %0.3f ns, rst_n %0.1f ns, acq_rst_n %0.1f ns",
                 test_name, clk_period_ns, acq_period_ns, tck_period_ns, core_reset_ns, acq_reset_ns);

        load_geometry_file();
        power_up();

        case (test_name)
            "workload":   test_workload();
            "idle":       test_idle();
            "partial":    test_partial();
            "stall":      test_stall();
            "reset_core": test_reset_core();
            "reset_acq":  test_reset_acq();
            "reset_all":  test_reset_all();
            "ahb":        test_ahb();
            "bist":       test_bist();
            "zero":       test_zero();
            "scan_exit":  test_scan_exit();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase

        wait_clk(20);
        if (u_sink.frames_owed() != 0) begin
            fail($sformatf("%0d frames owed at the end of the run", u_sink.frames_owed()));
        end
        finish_run();
    end

endmodule
