// Memory BIST of all 30 macros from one MBIST_RUN, read back through the TAP alone.
module bist_tap_tb;

    // FAULT SITE
    // bist_setup.svh, written beside the run, defines BIST_FAULT_NET as one read data bit of a
    // macro model in the hierarchy of the design under test (RTL or netlist), and
    // BIST_FAULT_MACRO as that macro's select code.
    `include "bist_setup.svh"

    localparam logic [3:0] IR_IDCODE       = 4'b0010;
    localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS       = 4'b1111;
    localparam logic [31:0] IDCODE_VALUE   = 32'h1B710001;

    localparam int MACROS  = 30;
    localparam int ENGINES = 5;

    // March C- makes ten accesses a word of the deepest macro, 5,120 clk cycles or 820 TCK
    // cycles. The wait in Run-Test/Idle leaves about 5% for the crossings and the start.
    localparam int MARCH_CLK_CYCLES = 10 * 512;
    localparam int RUN_TCK_CYCLES   = 860;

    // CLOCKS
    localparam real CLK_NS = 8.0;
    localparam real ACQ_NS = 25.0;
    localparam real TCK_NS = 50.0;

    logic clk      = 1'b0;
    logic acq_clk  = 1'b0;
    logic jtag_tck = 1'b0;

    initial begin
        forever begin
            #(CLK_NS / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #(3.7139);
        forever begin
            #(ACQ_NS / 2.0);
            acq_clk = ~acq_clk;
        end
    end

    initial begin
        #(11.2718);
        forever begin
            #(TCK_NS / 2.0);
            jtag_tck = ~jtag_tck;
        end
    end

    int clk_edges = 0;
    always @(posedge clk) begin
        clk_edges++;
    end

    // DESIGN
    logic        rst_n       = 1'b1;
    logic        acq_rst_n   = 1'b1;
    wire         jtag_trst_n;
    logic        ahb_hsel    = 1'b0;
    logic [19:0] ahb_haddr   = '0;
    logic [1:0]  ahb_htrans  = '0;
    logic        ahb_hwrite  = 1'b0;
    logic [2:0]  ahb_hsize   = 3'd2;
    logic [2:0]  ahb_hburst  = '0;
    logic [3:0]  ahb_hprot   = 4'h3;
    logic [31:0] ahb_hwdata  = '0;
    wire         ahb_hready;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [31:0] ahb_hrdata;
    wire         ahb_irq;
    logic        chord_valid = 1'b0;
    wire         chord_ready;
    logic [31:0] chord_data  = '0;
    logic        chord_last  = 1'b0;
    wire         em_valid;
    logic        em_ready    = 1'b1;
    wire  [63:0] em_data;
    wire         em_last;
    wire         jtag_tms;
    wire         jtag_tdi;
    wire         jtag_tdo;
    logic        scan_en     = 1'b0;
    logic        test_mode   = 1'b0;
    logic [19:0] scan_in     = '0;
    wire  [19:0] scan_out;

    assign ahb_hready = ahb_hreadyout;

    titanite_bti dut (.*);

    bench_tap_driver u_tap (
        .tck    (jtag_tck),
        .tms    (jtag_tms),
        .tdi    (jtag_tdi),
        .trst_n (jtag_trst_n),
        .tdo    (jtag_tdo)
    );

    int errors;

    task automatic fail(input string text);
        errors++;
        $display("%0.1f ns: %s", $realtime, text);
    endtask

    // AHB-LITE
    // Only to unmask BIST_DONE onto ahb_irq, whose rise times the run
    task automatic next_cycle();
        @(posedge clk);
        #(1.0);
    endtask

    task automatic reg_write(input logic [19:0] addr, input logic [31:0] data);
        int waits;
        next_cycle();
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = addr;
        ahb_hwrite = 1'b1;
        while (ahb_hreadyout !== 1'b1 && waits < 200) begin
            next_cycle();
            waits++;
        end
        next_cycle();
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = data;
        while (ahb_hreadyout !== 1'b1 && waits < 200) begin
            next_cycle();
            waits++;
        end
        if (waits >= 200 || ahb_hresp !== 1'b0) begin
            fail($sformatf("write %05h: response %b after %0d wait states", addr, ahb_hresp, waits));
        end
    endtask

    // RUN TIMING
    int  request_edge = -1;
    int  done_edge    = -1;

    always @(posedge ahb_irq) begin
        if (request_edge >= 0 && done_edge < 0) begin
            done_edge = clk_edges;
        end
    end

    // EXPECTED SIGNATURES
    logic [63:0] signatures [3];    // 512x64, 256x32 and 64x64, from the reference model

    function automatic logic [63:0] expected_signature(input int macro);
        if (macro >= 28) begin
            return signatures[2];
        end
        return macro % 7 < 4 ? signatures[0] : signatures[1];
    endfunction

    function automatic string macro_name(input int macro);
        string names [7] = '{"geo0", "geo1", "geo2", "geo3", "wgt", "vec0", "vec1"};
        if (macro == 28) begin
            return "u_chord_mem";
        end else if (macro == 29) begin
            return "u_proj_mem";
        end
        return $sformatf("u_part%0d.u_%s", macro / 7, names[macro % 7]);
    endfunction

    // RUN
    initial begin
        logic [3:0]  captured;
        logic [71:0] out;
        logic [71:0] first;
        logic [71:0] status;
        logic [63:0] signature [MACROS];
        bit          fault;
        int          run_tck;
        bit          engine_good;
        string       cases_dir;
        string       path;
        realtime     started;

        cases_dir = "tests/cases";
        void'($value$plusargs("cases=%s", cases_dir));
        fault = $test$plusargs("fault");
        run_tck = RUN_TCK_CYCLES;
        void'($value$plusargs("run_tck=%d", run_tck));
        path = {cases_dir, "/mbist_signatures.hex"};
        signatures[2] = 'x;
        $readmemh(path, signatures);
        if ($isunknown(signatures[2])) begin
            $error("BIST TAP FAIL: no three signatures in %s", path);
            $fatal(1);
        end
        if (fault) begin
            force `BIST_FAULT_NET = 1'b0;
            $display("fault: read data bit of macro %0d (%s) held at 0", `BIST_FAULT_MACRO, macro_name(`BIST_FAULT_MACRO));
        end

        // resets asserted before the first clock edge, each released in its own domain
        #(1.0);
        rst_n     = 1'b0;
        acq_rst_n = 1'b0;
        fork
            u_tap.power_up_trst();
            begin
                #(200.0);
                @(posedge clk);
                #(1.5);
                rst_n = 1'b1;
            end
            begin
                #(200.0);
                @(posedge acq_clk);
                #(4.0);
                acq_rst_n = 1'b1;
            end
        join
        repeat (100) next_cycle();
        reg_write(20'h0000C, 32'h4);
        u_tap.checking = 1'b1;
        u_tap.reset_by_tms();

        u_tap.shift_dr(32, '0, out);
        if (out[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE after Test-Logic-Reset: %08h", out[31:0]));
        end

        // MBIST_RUN, held in Run-Test/Idle for the March
        started = $realtime;
        u_tap.shift_ir(IR_MBIST_RUN, captured);
        request_edge = clk_edges;
        if (captured !== 4'b0001) begin
            fail($sformatf("instruction capture %b, expected 0001", captured));
        end
        u_tap.idle(run_tck);

        // The first capture after DONE may mix both sides of its clk edge, so it is taken again
        u_tap.shift_ir(IR_MBIST_STATUS, captured);
        u_tap.shift_dr(72, 72'd0, first);
        for (int macro = 0; macro < MACROS; macro++) begin
            u_tap.shift_dr(72, {67'd0, 5'((macro + 1) % MACROS)}, out);
            signature[macro] = out[71:8];
            if (macro == 0) begin
                status = out;
            end else if (out[7:0] !== status[7:0]) begin
                fail($sformatf("MBIST_STATUS bits 7:0 changed from %02h to %02h at macro %0d", status[7:0], out[7:0], macro));
            end
        end
        u_tap.shift_ir(IR_BYPASS, captured);
        $display("run: MBIST_RUN for %0d TCK cycles (%0.1f us), BIST_DONE on ahb_irq %0d clk cycles after the request",
                 run_tck, (run_tck + 8) * TCK_NS / 1000.0, done_edge < 0 ? -1 : done_edge - request_edge);
        $display("run: status %02h (DONE %b, PASS %b, FAIL %05b, ABORTED %b), first capture %02h, TAP read-back %0.1f us",
                 status[7:0], status[0], status[1], status[6:2], status[7], first[7:0],
                 ($realtime - started) / 1000.0 - (run_tck + 8) * TCK_NS / 1000.0);

        // RESULTS
        if (done_edge < 0) begin
            fail("ahb_irq never rose for BIST_DONE");
        end else if (done_edge - request_edge < MARCH_CLK_CYCLES) begin
            fail($sformatf("BIST_DONE %0d clk cycles after the request, sooner than March C- of 512 words (%0d)",
                           done_edge - request_edge, MARCH_CLK_CYCLES));
        end
        if (status[0] !== 1'b1 || status[7] !== 1'b0) begin
            fail($sformatf("MBIST_STATUS DONE %b, ABORTED %b after the run", status[0], status[7]));
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
            int first_macro;
            int last_macro;
            int matching;
            first_macro = engine < 4 ? 7 * engine : 28;
            last_macro  = engine < 4 ? 7 * engine + 6 : 29;
            matching = 0;
            for (int macro = first_macro; macro <= last_macro; macro++) begin
                if (signature[macro] === expected_signature(macro)) begin
                    matching++;
                end else begin
                    $display("macro %0d (%s): signature %016h, expected %016h", macro, macro_name(macro),
                             signature[macro], expected_signature(macro));
                end
            end
            engine_good = status[2 + engine] === 1'b0 && matching == last_macro - first_macro + 1;
            $display("engine %s: FAIL flag %b, %0d of %0d signatures as expected  %s",
                     engine < 4 ? $sformatf("u_part%0d", engine) : "top", status[2 + engine],
                     matching, last_macro - first_macro + 1, engine_good ? "pass" : "FAIL");
            if (!engine_good) begin
                errors++;
            end
        end
        if (status[1] !== 1'b1) begin
            fail($sformatf("MBIST_STATUS PASS is %b", status[1]));
        end
        if (first[7:0] !== status[7:0]) begin
            fail($sformatf("the first status capture %02h differs from the second %02h", first[7:0], status[7:0]));
        end
        errors += u_tap.errors;
        $display("CHECKED %0d TDO bits shifted, %0d TDO changes timed", u_tap.bits_sampled, u_tap.edge_checks);
        if (errors != 0) begin
            $error("BIST TAP FAIL: %0d checks", errors);
            $fatal(1);
        end
        $display("BIST TAP PASS");
        $finish;
    end

endmodule
