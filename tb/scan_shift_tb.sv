module scan_shift_tb;

    // CHAINS
    `include "scan_setup.svh"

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

    `include "scan_dut.svh"

    // Every clock port takes the shift clock, starting low so that the clock gates' latches open
    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            shift_clock = ~shift_clock;
        end
    end

    // RESET WATCH
    int  errors;
    int  reset_events;
    bit  watching;

    initial begin
        #(1.0);
        if (reset_pins !== '1) begin
            for (int i = 0; i < RESET_NETS; i++) begin
                if (reset_pins[i] !== 1'b1 && reset_events < 10) begin
                    $display("reset net %0d of %0d is %b at the start of shift", i, RESET_NETS, reset_pins[i]);
                end
            end
            reset_events++;
        end
        watching = 1'b1;
    end

    always @(reset_pins) begin
        if (watching && reset_pins !== '1) begin
            reset_events++;
            for (int i = 0; i < RESET_NETS; i++) begin
                if (reset_pins[i] !== 1'b1 && reset_events <= 10) begin
                    $display("%0.1f ns: reset net %0d is %b during shift", $realtime, i, reset_pins[i]);
                end
            end
        end
    end

    // SHIFT
    bit pattern [CHAINS][PATTERN];
    int checked [CHAINS];
    int wrong   [CHAINS];
    int first_wrong [CHAINS];

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("test_mode=%b", test_mode));
        void'($urandom(seed));
        for (int c = 0; c < CHAINS; c++) begin
            for (int i = 0; i < PATTERN; i++) begin
                pattern[c][i] = 1'($urandom_range(1, 0));
            end
            first_wrong[c] = -1;
        end
        $display("scan shift of %s: %0d chains, %0d bits a chain, %0.1f ns shift period, seed %0d",
                 LEVEL, CHAINS, PATTERN, PERIOD_NS, seed);

        for (int c = 0; c < CHAINS; c++) begin
            scan_in[c] = pattern[c][0];
        end

        // After edge j the output of a chain of length L holds bit j - L
        for (int j = 1; j < PATTERN + LONGEST; j++) begin
            @(posedge shift_clock);
            #(PERIOD_NS / 4.0);
            for (int c = 0; c < CHAINS; c++) begin
                int bit_index;
                bit_index = j - LENGTH[c];
                if (bit_index >= 0 && bit_index < PATTERN) begin
                    checked[c]++;
                    if (scan_out[c] !== (pattern[c][bit_index] ^ INVERTED[c])) begin
                        wrong[c]++;
                        if (first_wrong[c] < 0) begin
                            first_wrong[c] = bit_index;
                        end
                    end
                end
            end
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = j < PATTERN ? pattern[c][j] : 1'($urandom_range(1, 0));
            end
        end

        // RESULTS
        for (int c = 0; c < CHAINS; c++) begin
            if (checked[c] != PATTERN || wrong[c] != 0) begin
                errors++;
                $display("chain %0d: length %0d, %0d of %0d bits wrong, first at bit %0d  FAIL",
                         c, LENGTH[c], wrong[c], checked[c], first_wrong[c]);
            end else begin
                $display("chain %0d: length %0d, %0d bits out as shifted in  pass", c, LENGTH[c], checked[c]);
            end
        end
        if (reset_events != 0) begin
            errors++;
            $display("%0d reset events on %0d flop reset nets during shift  FAIL", reset_events, RESET_NETS);
        end else begin
            $display("%0d flop reset nets stayed high through the shift  pass", RESET_NETS);
        end
        if (errors != 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d checks", errors, CHAINS + 1);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
