module bench_ahb_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hsel,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic        hready,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata
);

    localparam int WAIT_LIMIT = 64;

    real period_ns = 8.0;
    real sample_ns = 0.7;

    bit  checking = 0;
    int  errors = 0;
    int  cycles_checked = 0;
    int  transfers_seen = 0;
    int  error_responses = 0;
    bit  active = 0;            // a NONSEQ or SEQ transfer of this slave is in its data phase
    bit  reading = 0;
    bit  error_started = 0;
    int  waits = 0;

    task automatic set_period(input real period);
        period_ns = period;
    endtask

    task automatic report(input string text);
        errors++;
        if (errors <= 20) begin
            $display("CHECK FAILED %0.1f ns ahb protocol: %s", $realtime, text);
        end
    endtask

    always begin
        @(posedge clk);
        #(period_ns - sample_ns);

        if (checking) begin
            cycles_checked++;
            if (!rst_n) begin
                // The bus stays usable in reset, so the slave answers ready and OKAY
                if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                    report($sformatf("hreadyout %b hresp %b in reset", hreadyout, hresp));
                end
                active        = 1'b0;
                error_started = 1'b0;
            end else begin
                if ($isunknown({hreadyout, hresp})) begin
                    report("hreadyout or hresp unknown");
                end

                if (active) begin
                    if (error_started) begin
                        if (!(hresp && hreadyout)) begin
                            report($sformatf("ERROR response not completed in its second cycle (hreadyout %b hresp %b)",
                                             hreadyout, hresp));
                        end
                        error_started = 1'b0;
                    end else if (hresp && hreadyout) begin
                        report("ERROR response without its first cycle");
                    end else if (hresp && !hreadyout) begin
                        error_started = 1'b1;
                        error_responses++;
                    end
                    if (reading && hreadyout && !hresp && $isunknown(hrdata)) begin
                        report("hrdata unknown when a read completes");
                    end
                    if (!hreadyout) begin
                        waits++;
                        if (waits == WAIT_LIMIT) begin
                            report($sformatf("data phase held for %0d cycles", WAIT_LIMIT));
                        end
                    end
                end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                    report($sformatf("hreadyout %b hresp %b with no transfer in the data phase", hreadyout, hresp));
                end

                if (hready) begin
                    active        = hsel && htrans[1];
                    reading       = !hwrite;
                    waits         = 0;
                    error_started = 1'b0;
                    if (active) begin
                        transfers_seen++;
                    end
                end
            end
        end
    end

endmodule
