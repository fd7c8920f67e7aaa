module bench_tap_driver (
    input  logic tck,
    output logic tms,
    output logic tdi,
    output logic trst_n,
    input  logic tdo
);

    real period_ns = 50.0;
    real drive_ns  = 5.0;    // after the falling edge
    real sample_ns = 1.0;    // before the rising edge

    bit  checking = 0;
    int  errors = 0;
    int  bits_sampled = 0;
    int  edge_checks = 0;
    real last_fall_ns = -1.0;
    real last_trst_ns = -1.0;

    task automatic report(input string text);
        errors++;
        if (errors <= 20) begin
            $display("CHECK FAILED %0.1f ns TAP: %s", $realtime, text);
        end
    endtask

    // TDO TIMING
    always @(negedge tck) begin
        last_fall_ns = $realtime;
    end

    always @(negedge trst_n) begin
        last_trst_ns = $realtime;
    end

    always @(tdo) begin
        if (checking && trst_n) begin
            edge_checks++;
            if ($realtime != last_fall_ns && $realtime != last_trst_ns) begin
                report("jtag_tdo changed away from a falling edge of jtag_tck");
            end
        end
    end

    initial begin
        tms    = 1'b1;
        tdi    = 1'b0;
        trst_n = 1'b1;
    end

    // One rising edge with TMS and TDI set up before it and TDO sampled just before it
    task automatic tick(input bit tms_value, input bit tdi_value, output bit tdo_value, input bit shifting);
        @(negedge tck);
        #(drive_ns);
        tms = tms_value;
        tdi = tdi_value;
        #(period_ns / 2.0 - drive_ns - sample_ns);
        tdo_value = tdo;
        if (shifting) begin
            bits_sampled++;
            if (checking && $isunknown(tdo)) begin
                report("jtag_tdo unknown while shifting");
            end
        end
        @(posedge tck);
    endtask

    task automatic idle(input int cycles);
        bit unused;
        repeat (cycles) begin
            tick(1'b0, 1'b0, unused, 1'b0);
        end
    endtask

    task automatic pulse_trst();
        @(negedge tck);
        #(drive_ns);
        trst_n = 1'b0;
        #(period_ns);
        trst_n = 1'b1;
    endtask

    // TRST low for one TCK cycle, released with TMS at 1, then Run-Test/Idle on the first
    // rising edge after the release, as IEEE 1149.1 allows
    task automatic pulse_trst_to_idle();
        @(negedge tck);
        #(drive_ns);
        tms    = 1'b1;
        trst_n = 1'b0;
        #(period_ns);
        trst_n = 1'b1;
        #(drive_ns);
        tms = 1'b0;
        @(posedge tck);
    endtask

    task automatic power_up_trst();
        trst_n = 1'b0;
        #(period_ns);
        @(negedge tck);
        #(drive_ns);
        trst_n = 1'b1;
    endtask

    // Test-Logic-Reset through TMS, then Run-Test/Idle
    task automatic reset_by_tms();
        bit unused;
        repeat (5) begin
            tick(1'b1, 1'b0, unused, 1'b0);
        end
        tick(1'b0, 1'b0, unused, 1'b0);
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
        bit out;
        tick(1'b1, 1'b0, out, 1'b0);
        tick(1'b1, 1'b0, out, 1'b0);
        tick(1'b0, 1'b0, out, 1'b0);
        tick(1'b0, 1'b0, out, 1'b0);
        for (int i = 0; i < 4; i++) begin
            tick(i == 3, code[i], out, 1'b1);
            captured[i] = out;
        end
        tick(1'b1, 1'b0, out, 1'b0);
        tick(1'b0, 1'b0, out, 1'b0);
    endtask

    task automatic shift_dr(input int length, input logic [71:0] data_in, output logic [71:0] data_out);
        bit out;
        data_out = '0;
        tick(1'b1, 1'b0, out, 1'b0);
        tick(1'b0, 1'b0, out, 1'b0);
        tick(1'b0, 1'b0, out, 1'b0);
        for (int i = 0; i < length; i++) begin
            tick(i == length - 1, data_in[i], out, 1'b1);
            data_out[i] = out;
        end
        tick(1'b1, 1'b0, out, 1'b0);
        tick(1'b0, 1'b0, out, 1'b0);
    endtask

    // Capture, then Exit1 and Update with no shift
    task automatic capture_only(input bit ir);
        bit out;
        tick(1'b1, 1'b0, out, 1'b0);
        if (ir) begin
            tick(1'b1, 1'b0, out, 1'b0);
        end
        tick(1'b0, 1'b0, out, 1'b0);
        tick(1'b1, 1'b0, out, 1'b0);
        tick(1'b1, 1'b0, out, 1'b0);
        tick(1'b0, 1'b0, out, 1'b0);
    endtask

    // A shift that stops in Pause-IR or Pause-DR after first_bits bits, then resumes through
    // Exit2, or goes from Exit2 straight to Update when every bit is already in
    task automatic shift_paused(input bit ir, input int length, input logic [71:0] data_in, input int first_bits,
                                input int pause_cycles, output logic [71:0] data_out);
        bit out;
        data_out = '0;
        tick(1'b1, 1'b0, out, 1'b0);
        if (ir) begin
            tick(1'b1, 1'b0, out, 1'b0);
        end
        tick(1'b0, 1'b0, out, 1'b0);
        tick(1'b0, 1'b0, out, 1'b0);
        for (int i = 0; i < first_bits; i++) begin
            tick(i == first_bits - 1, data_in[i], out, 1'b1);
            data_out[i] = out;
        end

        repeat (pause_cycles) begin
            tick(1'b0, 1'b0, out, 1'b0);
        end
        tick(1'b1, 1'b0, out, 1'b0);

        if (first_bits < length) begin
            tick(1'b0, 1'b0, out, 1'b0);
            for (int i = first_bits; i < length; i++) begin
                tick(i == length - 1, data_in[i], out, 1'b1);
                data_out[i] = out;
            end
        end
        tick(1'b1, 1'b0, out, 1'b0);
        tick(1'b0, 1'b0, out, 1'b0);
    endtask

endmodule
