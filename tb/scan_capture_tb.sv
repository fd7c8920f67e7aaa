// Scan load, one capture cycle in test mode, and an unload checked against every flop's D input.
module scan_capture_tb;

    // CHAINS AND FLOPS
    `include "capture_setup.svh"

    localparam real PERIOD_NS = 40.0;
    localparam int  MARGIN    = 64;

    function automatic int longest_chain();
        int longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (LENGTH[c] > longest) begin
                longest = LENGTH[c];
            end
        end
        return longest;
    endfunction

    localparam int LONGEST = longest_chain();
    localparam int PATTERN = LONGEST + MARGIN;

    // DESIGN
    logic              shift_clock = 1'b0;
    logic              test_mode   = 1'b1;
    logic              scan_en     = 1'b1;
    logic [CHAINS-1:0] scan_in     = '0;
    wire  [CHAINS-1:0] scan_out;

    `include "capture_dut.svh"

    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            shift_clock = ~shift_clock;
        end
    end

    // RESET WATCH
    int errors;
    int reset_events;
    bit watching;

    initial begin
        #(1.0);
        watching = 1'b1;
        if (reset_pins !== '1) begin
            reset_events++;
        end
    end

    always @(reset_pins) begin
        if (watching && reset_pins !== '1) begin
            reset_events++;
            if (reset_events <= 10) begin
                $display("%0.1f ns: a flop reset net left 1", $realtime);
            end
        end
    end

    // CAPTURE SAMPLES
    // Each flop is sampled just before its own active edge, and its clock pin on both sides of
    // that edge, because a flop behind a closed clock gate keeps its loaded value.
    logic [FLOPS-1:0] rise_d, rise_q, rise_clk_before, rise_clk_after;
    logic [FLOPS-1:0] fall_d, fall_q, fall_clk_before, fall_clk_after;
    logic [FLOPS-1:0] expected;
    bit   [FLOPS-1:0] masked;
    string            flop_name [FLOPS];

    int clocked;
    int held;
    int unknown;
    int no_clock;

    task automatic expect_capture();
        for (int f = 0; f < FLOPS; f++) begin
            logic d, q, low, high;
            d      = flop_falling[f] ? fall_d[f] : rise_d[f];
            q      = flop_falling[f] ? fall_q[f] : rise_q[f];
            low    = flop_falling[f] ? fall_clk_before[f] : rise_clk_before[f];
            high   = flop_falling[f] ? fall_clk_after[f] : rise_clk_after[f];
            if (low === 1'b0 && high === 1'b1) begin
                clocked++;
                expected[f] = d;
            end else if (low === 1'b0 && high === 1'b0) begin
                held++;
                expected[f] = q;
            end else begin
                no_clock++;
                expected[f] = 1'bx;
                if (no_clock <= 10) begin
                    $display("flop %s: clock pin %b before and %b after its capture edge", flop_name[f], low, high);
                end
            end
            // An unknown D comes from a macro's read data, which scan does not load; a tester masks it
            if ($isunknown(expected[f])) begin
                unknown++;
                masked[f] = 1'b1;
            end
        end
    endtask

    // READ ORDER
    int read_count [CHAINS];
    int read_flop  [CHAINS][$];
    bit read_inverted [CHAINS][$];

    task automatic read_files();
        int file;
        int count;
        int flop;
        int inverted;
        string name;
        file = $fopen("capture_map.txt", "r");
        if (file == 0) begin
            $fatal(1, "SCAN CAPTURE FAIL: no capture_map.txt");
        end
        for (int c = 0; c < CHAINS; c++) begin
            if ($fscanf(file, "%d", count) != 1) begin
                $fatal(1, "SCAN CAPTURE FAIL: capture_map.txt ends before chain %0d", c);
            end
            read_count[c] = count;
            for (int r = 0; r < count; r++) begin
                if ($fscanf(file, "%d %d", flop, inverted) != 2) begin
                    $fatal(1, "SCAN CAPTURE FAIL: capture_map.txt ends in chain %0d", c);
                end
                read_flop[c].push_back(flop);
                read_inverted[c].push_back(1'(inverted));
            end
        end
        $fclose(file);
        file = $fopen("capture_flops.txt", "r");
        if (file == 0) begin
            $fatal(1, "SCAN CAPTURE FAIL: no capture_flops.txt");
        end
        for (int f = 0; f < FLOPS; f++) begin
            if ($fscanf(file, "%s", name) != 1) begin
                $fatal(1, "SCAN CAPTURE FAIL: capture_flops.txt ends at flop %0d", f);
            end
            flop_name[f] = name;
        end
        $fclose(file);
    endtask

    // LOAD, CAPTURE, UNLOAD
    bit second [CHAINS][PATTERN];
    int captured_checked [CHAINS];
    int captured_wrong   [CHAINS];
    int pattern_checked  [CHAINS];
    int pattern_wrong    [CHAINS];
    int captured_masked  [CHAINS];

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        read_files();
        for (int c = 0; c < CHAINS; c++) begin
            for (int i = 0; i < PATTERN; i++) begin
                second[c][i] = 1'($urandom_range(1, 0));
            end
            if (read_count[c] != LENGTH[c]) begin
                $fatal(1, "SCAN CAPTURE FAIL: chain %0d has %0d captured reads for a shift latency of %0d",
                       c, read_count[c], LENGTH[c]);
            end
        end
        $display("scan capture of %s: %0d chains, %0d flops, %0.1f ns period, second pattern %0d bits, seed %0d",
                 LEVEL, CHAINS, FLOPS, PERIOD_NS, PATTERN, seed);

        // first load, random
        for (int c = 0; c < CHAINS; c++) begin
            scan_in[c] = 1'($urandom_range(1, 0));
        end
        for (int j = 1; j <= LONGEST; j++) begin
            @(posedge shift_clock);
            #(PERIOD_NS / 4.0);
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = 1'($urandom_range(1, 0));
            end
        end

        // capture: scan_en low over one rising and one falling edge, set while the clock is low
        #(PERIOD_NS / 2.0);
        scan_en = 1'b0;
        #(PERIOD_NS / 4.0 - 1.0);
        sample_flops();
        rise_d = flop_d;
        rise_q = flop_q;
        rise_clk_before = flop_clk;
        @(posedge shift_clock);
        #(PERIOD_NS / 4.0);
        sample_flops();
        rise_clk_after = flop_clk;
        #(PERIOD_NS / 4.0 - 1.0);
        sample_flops();
        fall_d = flop_d;
        fall_q = flop_q;
        fall_clk_before = flop_clk;
        @(negedge shift_clock);
        #(PERIOD_NS / 8.0);
        sample_flops();
        fall_clk_after = flop_clk;
        #(PERIOD_NS / 8.0);
        scan_en = 1'b1;
        expect_capture();

        // unload behind the second pattern: read 0 before the first shift edge, read j after edge j
        for (int c = 0; c < CHAINS; c++) begin
            scan_in[c] = second[c][0];
        end
        for (int j = 0; j < LONGEST + PATTERN; j++) begin
            if (j > 0) begin
                @(posedge shift_clock);
                #(PERIOD_NS / 4.0);
            end
            for (int c = 0; c < CHAINS; c++) begin
                if (j < LENGTH[c]) begin
                    int  flop;
                    logic want;
                    flop = read_flop[c][j];
                    if (masked[flop]) begin
                        captured_masked[c]++;
                    end else begin
                        want = expected[flop] ^ read_inverted[c][j];
                        captured_checked[c]++;
                        if (scan_out[c] !== want) begin
                            captured_wrong[c]++;
                            if (captured_wrong[c] <= 3) begin
                                $display("chain %0d read %0d: %b from flop %s, expected %b", c, j, scan_out[c],
                                         flop_name[flop], want);
                            end
                        end
                    end
                end else if (j < LENGTH[c] + PATTERN) begin
                    pattern_checked[c]++;
                    if (scan_out[c] !== (second[c][j - LENGTH[c]] ^ INVERTED[c])) begin
                        pattern_wrong[c]++;
                    end
                end
            end
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = j < PATTERN ? second[c][j] : 1'($urandom_range(1, 0));
            end
        end

        // RESULTS
        $display("capture: %0d flops clocked, %0d held by a closed clock gate, %0d with no clean clock edge, %0d unknown and masked",
                 clocked, held, no_clock, unknown);
        for (int c = 0; c < CHAINS; c++) begin
            if (captured_wrong[c] != 0 || pattern_wrong[c] != 0 || pattern_checked[c] != PATTERN
                    || captured_checked[c] + captured_masked[c] != LENGTH[c]) begin
                errors++;
                $display("chain %0d: %0d of %0d captured bits wrong (%0d masked), %0d of %0d pattern bits wrong  FAIL",
                         c, captured_wrong[c], captured_checked[c], captured_masked[c], pattern_wrong[c], pattern_checked[c]);
            end else begin
                $display("chain %0d: %0d captured bits as sampled (%0d masked), then %0d pattern bits as shifted in  pass",
                         c, captured_checked[c], captured_masked[c], pattern_checked[c]);
            end
        end
        if (no_clock != 0) begin
            errors++;
            $display("%0d flops without a clean capture edge  FAIL", no_clock);
        end
        if (clocked == 0) begin
            errors++;
            $display("no flop was clocked at the capture edge  FAIL");
        end
        if (reset_events != 0) begin
            errors++;
            $display("%0d reset events on %0d flop reset nets  FAIL", reset_events, RESET_NETS);
        end else begin
            $display("%0d flop reset nets stayed high through load, capture and unload  pass", RESET_NETS);
        end
        if (errors != 0) begin
            $error("SCAN CAPTURE FAIL: %0d of %0d checks", errors, CHAINS + 3);
            $fatal(1);
        end
        $display("SCAN CAPTURE PASS");
        $finish;
    end

endmodule
