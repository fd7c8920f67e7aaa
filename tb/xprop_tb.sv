module xprop_tb;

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
        #(3.7);
        forever begin
            #(ACQ_NS / 2.0);
            acq_clk = ~acq_clk;
        end
    end

    initial begin
        #(11.3);
        forever begin
            #(TCK_NS / 2.0);
            jtag_tck = ~jtag_tck;
        end
    end

    // DESIGN
    // Every input is defined from time 0. The resets fall before the first clock edge, so that
    // their asynchronous clear runs before any flop is clocked.
    logic        rst_n       = 1'b1;
    logic        acq_rst_n   = 1'b1;
    logic        jtag_trst_n = 1'b1;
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
    logic        jtag_tms    = 1'b1;
    logic        jtag_tdi    = 1'b0;
    wire         jtag_tdo;
    logic        scan_en     = 1'b0;
    logic        test_mode   = 1'b0;
    logic [19:0] scan_in     = '0;
    wire  [19:0] scan_out;

    // the slave is alone on its bus
    assign ahb_hready = ahb_hreadyout;

    titanite_bti dut (.*);

    // X CHECK
    // Outputs are read just before the edge of their own clock, from the first edge in reset on.
    int  errors;
    int  unknown_samples;
    int  samples;
    bit  checking;
    bit  reported [string];

    task automatic unknown(input string name, input logic value);
        samples++;
        if ($isunknown(value)) begin
            unknown_samples++;
            if (unknown_samples <= 20 || !reported.exists(name)) begin
                reported[name] = 1;
                $display("%0.1f ns: %s is %b", $realtime, name, value);
            end
        end
    endtask

    always begin
        @(posedge clk);
        #(CLK_NS - 0.5);
        if (checking) begin
            unknown("ahb_hreadyout", ahb_hreadyout);
            unknown("ahb_hresp", ahb_hresp);
            unknown("ahb_irq", ahb_irq);
            unknown("em_valid", em_valid);
            unknown("em_last", em_last);
            for (int i = 0; i < 20; i++) begin
                unknown($sformatf("scan_out[%0d]", i), scan_out[i]);
            end
            unknown("u_part0.seq_done", dut.u_part0.seq_done);
            unknown("u_part1.seq_done", dut.u_part1.seq_done);
            unknown("u_part2.seq_done", dut.u_part2.seq_done);
            unknown("u_part3.seq_done", dut.u_part3.seq_done);
            unknown("u_part0.red_valid", dut.u_part0.red_valid);
            unknown("u_part1.red_valid", dut.u_part1.red_valid);
            unknown("u_part2.red_valid", dut.u_part2.red_valid);
            unknown("u_part3.red_valid", dut.u_part3.red_valid);
            unknown("u_part0.host_rvalid", dut.u_part0.host_rvalid);
            unknown("u_part1.host_rvalid", dut.u_part1.host_rvalid);
            unknown("u_part2.host_rvalid", dut.u_part2.host_rvalid);
            unknown("u_part3.host_rvalid", dut.u_part3.host_rvalid);
            unknown("u_part0.bist_done", dut.u_part0.bist_done);
            unknown("u_part1.bist_done", dut.u_part1.bist_done);
            unknown("u_part2.bist_done", dut.u_part2.bist_done);
            unknown("u_part3.bist_done", dut.u_part3.bist_done);
            unknown("u_part0.bist_fail", dut.u_part0.bist_fail);
            unknown("u_part1.bist_fail", dut.u_part1.bist_fail);
            unknown("u_part2.bist_fail", dut.u_part2.bist_fail);
            unknown("u_part3.bist_fail", dut.u_part3.bist_fail);
        end
    end

    always begin
        @(posedge acq_clk);
        #(ACQ_NS - 0.5);
        if (checking) begin
            unknown("chord_ready", chord_ready);
        end
    end

    always begin
        @(posedge jtag_tck);
        #(TCK_NS - 0.5);
        if (checking) begin
            unknown("jtag_tdo", jtag_tdo);
        end
    end

    task automatic fail(input string text);
        errors++;
        $display("%0.1f ns: %s", $realtime, text);
    endtask

    // AHB-LITE
    // Inputs change 1 ns after the clock edge, and the outputs seen then hold until the next edge.
    task automatic next_cycle();
        @(posedge clk);
        #(1.0);
    endtask

    task automatic wait_ready(input string what);
        int waits;
        while (ahb_hreadyout !== 1'b1) begin
            next_cycle();
            waits++;
            if (waits > 200) begin
                fail($sformatf("%s: ahb_hreadyout not high after %0d cycles", what, waits));
                return;
            end
        end
    endtask

    task automatic ahb(input bit write, input logic [19:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                       output logic [31:0] rdata, output logic resp);
        next_cycle();
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = addr;
        ahb_hwrite = write;
        ahb_hsize  = size;
        wait_ready("address phase");
        next_cycle();
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;
        wait_ready("data phase");
        rdata = ahb_hrdata;
        resp  = ahb_hresp;
    endtask

    task automatic reg_read(input logic [19:0] addr, output logic [31:0] data);
        logic resp;
        ahb(1'b0, addr, 3'd2, '0, data, resp);
        if (resp !== 1'b0) begin
            fail($sformatf("read %05h: response %b", addr, resp));
        end
    endtask

    task automatic reg_write(input logic [19:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        logic        resp;
        ahb(1'b1, addr, 3'd2, data, rdata, resp);
        if (resp !== 1'b0) begin
            fail($sformatf("write %05h: response %b", addr, resp));
        end
    endtask

    // TAP
    task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
        @(negedge jtag_tck);
        jtag_tms = tms;
        jtag_tdi = tdi;
        @(posedge jtag_tck);
        tdo = jtag_tdo;
    endtask

    // From Run-Test/Idle through Shift-IR or Shift-DR and back to Run-Test/Idle
    task automatic tap_shift(input bit ir, input int length, input logic [127:0] data_in, output logic [127:0] data_out);
        logic tdo;
        tap_step(1'b1, 1'b0, tdo);
        if (ir) begin
            tap_step(1'b1, 1'b0, tdo);
        end
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        data_out = '0;
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, data_in[i], tdo);
            data_out[i] = tdo;
        end
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
    endtask

    // RUN
    initial begin
        logic [31:0]  data;
        logic         resp;
        logic [127:0] shifted;
        logic         tdo;
        int           cycles;

        // resets held past every minimum length, each released in its own domain
        #(1.0);
        rst_n       = 1'b0;
        acq_rst_n   = 1'b0;
        jtag_trst_n = 1'b0;
        @(posedge clk);
        checking = 1'b1;
        #(200.0);
        fork
            begin
                @(posedge clk);
                #(1.5);
                rst_n = 1'b1;
            end
            begin
                @(posedge acq_clk);
                #(4.0);
                acq_rst_n = 1'b1;
            end
            begin
                @(negedge jtag_tck);
                jtag_trst_n = 1'b1;
            end
        join
        repeat (100) next_cycle();

        // registers, an SRAM window and an ERROR response
        reg_read(20'h00000, data);
        if (data !== 32'h7B710100) begin
            fail($sformatf("ID reads %08h", data));
        end
        reg_write(20'h0000C, 32'h7);
        reg_read(20'h00008, data);
        reg_read(20'h20000, data);
        reg_read(20'h30200, data);
        ahb(1'b0, 20'h00002, 3'd2, '0, data, resp);
        if (resp !== 1'b1) begin
            fail($sformatf("unaligned read: response %b, expected ERROR", resp));
        end

        // one frame of chords, held in the spare half because frames are not enabled
        for (int c = 0; c < 64; c++) begin
            int waits;
            @(negedge acq_clk);
            chord_valid = 1'b1;
            chord_data  = 32'(c * 1000);
            chord_last  = c == 63;
            waits = 0;
            do begin
                @(posedge acq_clk);
                waits++;
            end while (chord_ready !== 1'b1 && waits < 200);
            if (waits >= 200) begin
                fail($sformatf("chord %0d not taken in 200 acq_clk cycles", c));
                break;
            end
        end
        @(negedge acq_clk);
        chord_valid = 1'b0;
        chord_last  = 1'b0;

        // TAP: IDCODE from Test-Logic-Reset, then a BIST run over the unknown SRAMs
        repeat (5) tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_shift(1'b0, 32, '0, shifted);
        if (shifted[31:0] !== 32'h1B710001) begin
            fail($sformatf("IDCODE shifts out %08h", shifted[31:0]));
        end
        tap_shift(1'b1, 4, 128'b1000, shifted);
        cycles = 0;
        do begin
            repeat (100) next_cycle();
            cycles += 100;
            reg_read(20'h00008, data);
        end while (data[2] !== 1'b1 && cycles < 200000);
        $display("BIST done after about %0d clk cycles, STATUS %08h", cycles, data);
        tap_shift(1'b1, 4, 128'b1001, shifted);
        tap_shift(1'b0, 72, '0, shifted);
        $display("MBIST_STATUS %018h", shifted[71:0]);
        if (shifted[1:0] !== 2'b11) begin
            fail($sformatf("MBIST_STATUS DONE and PASS are %b", shifted[1:0]));
        end
        tap_shift(1'b1, 4, 128'b1111, shifted);
        reg_write(20'h00008, 32'h4);
        repeat (200) next_cycle();

        // RESULTS
        $display("%0d output samples checked for X and Z, %0d unknown", samples, unknown_samples);
        if (unknown_samples != 0) begin
            errors++;
        end
        if (errors != 0) begin
            $error("XPROP FAIL: %0d checks", errors);
            $fatal(1);
        end
        $display("XPROP PASS");
        $finish;
    end

endmodule
