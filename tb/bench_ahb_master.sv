module bench_ahb_master (
    input  logic        clk,
    input  logic        rst_n,
    output logic        hsel,
    output logic [19:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [2:0]  hburst,
    output logic [3:0]  hprot,
    output logic [31:0] hwdata,
    output logic        hready,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata
);

    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    typedef struct {
        bit          selected;      // hsel, else a transfer to another slave of the fabric
        logic [1:0]  trans;
        logic [19:0] addr;
        bit          write;
        logic [2:0]  size;
        logic [31:0] wdata;
        int          other_waits;   // wait states of the other slave
        int          tag;
    } request_t;

    typedef struct {
        bit          lost;
        bit          error;
        logic [31:0] rdata;
        int          waits;
    } result_t;

    // TIMING
    real period_ns = 8.0;
    real drive_ns  = 2.0;
    real sample_ns = 0.5;

    // BUS STATE
    request_t   pending [$];
    request_t   address_item;
    request_t   data_item;
    bit         address_busy = 0;
    bit         data_busy = 0;
    int         data_waits = 0;
    int         other_countdown = 0;
    bit         other_ready = 1'b1;
    bit         scramble_unused = 0;
    int         next_tag = 0;
    result_t    results [int];
    event       completed;

    task automatic set_period(input real period);
        period_ns = period;
    endtask

    // Drive random values on the fields that a slave must ignore
    task automatic set_scramble(input bit enable);
        scramble_unused = enable;
    endtask

    task automatic issue(input bit selected, input logic [1:0] trans, input logic [19:0] addr,
                         input bit write, input logic [2:0] size, input logic [31:0] wdata,
                         input int other_waits, output int tag);
        request_t item;
        item.selected    = selected;
        item.trans       = trans;
        item.addr        = addr;
        item.write       = write;
        item.size        = size;
        item.wdata       = wdata;
        item.other_waits = other_waits;
        item.tag         = next_tag;
        tag              = next_tag;
        next_tag++;
        pending.push_back(item);
    endtask

    task automatic take(input int tag, output bit lost, output bit error, output logic [31:0] rdata,
                        output int waits);
        result_t result;
        while (!results.exists(tag)) begin
            @(completed);
        end
        result = results[tag];
        results.delete(tag);
        lost  = result.lost;
        error = result.error;
        rdata = result.rdata;
        waits = result.waits;
    endtask

    function automatic int completed_count();
        return results.num();
    endfunction

    function automatic bit busy();
        return pending.size() != 0 || address_busy || data_busy;
    endfunction

    task automatic wait_idle();
        while (busy()) begin
            @(completed);
        end
    endtask

    function automatic void finish(input int tag, input bit lost, input bit error,
                                   input logic [31:0] rdata, input int waits);
        result_t result;
        result.lost  = lost;
        result.error = error;
        result.rdata = rdata;
        result.waits = waits;
        results[tag] = result;
    endfunction

    // RESET OF THE FABRIC
    // HRESETn is shared with the fabric, so every transfer in flight or queued is lost.
    always @(negedge rst_n) begin
        if (data_busy) begin
            finish(data_item.tag, 1'b1, 1'b0, '0, 0);
        end
        if (address_busy) begin
            finish(address_item.tag, 1'b1, 1'b0, '0, 0);
        end
        while (pending.size() != 0) begin
            request_t item;
            item = pending.pop_front();
            finish(item.tag, 1'b1, 1'b0, '0, 0);
        end
        data_busy    = 1'b0;
        address_busy = 1'b0;
        other_ready  = 1'b1;
        -> completed;
    end

    // HREADY MULTIPLEXER
    assign hready = !data_busy ? 1'b1 : data_item.selected ? hreadyout : other_ready;

    // CYCLE
    initial begin
        hsel   = 1'b0;
        haddr  = '0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hburst = 3'd0;
        hprot  = 4'b0011;
        hwdata = '0;
    end

    always begin
        @(posedge clk);
        #(drive_ns);

        if (!rst_n) begin
            hsel   = 1'b0;
            htrans = IDLE;
        end else begin
            if (!address_busy && pending.size() != 0) begin
                address_item = pending.pop_front();
                address_busy = 1'b1;
            end

            if (address_busy) begin
                hsel   = address_item.selected;
                haddr  = address_item.addr;
                htrans = address_item.trans;
                hwrite = address_item.write;
                hsize  = address_item.size;
            end else begin
                hsel   = 1'b0;
                htrans = IDLE;
                if (scramble_unused) begin
                    haddr  = 20'($urandom);
                    hwrite = 1'($urandom);
                    hsize  = 3'($urandom);
                end
            end
            if (scramble_unused) begin
                hburst = 3'($urandom);
                hprot  = 4'($urandom);
            end

            if (data_busy && data_item.write) begin
                hwdata = data_item.wdata;
            end else if (scramble_unused) begin
                hwdata = $urandom;
            end

            other_ready = !(data_busy && !data_item.selected && other_countdown > 0);
        end

        #(period_ns - drive_ns - sample_ns);

        if (rst_n) begin
            if (data_busy) begin
                if (hready) begin
                    finish(data_item.tag, 1'b0, data_item.selected && hresp, hrdata, data_waits);
                    data_busy = 1'b0;
                    -> completed;
                end else begin
                    data_waits++;
                    if (other_countdown > 0) begin
                        other_countdown--;
                    end
                end
            end
            if (hready && address_busy) begin
                data_item       = address_item;
                data_busy       = 1'b1;
                data_waits      = 0;
                other_countdown = address_item.other_waits;
                address_busy    = 1'b0;
            end
        end
    end

endmodule
