// March C- engine for a group of identical macros tested in parallel through their BIST ports.
module march_engine #(
    parameter int                   ADDR_BITS   = 9,
    parameter int                   DATA_BITS   = 64,
    parameter int                   MACROS      = 4,
    parameter logic [DATA_BITS-1:0] POLY        = 64'h1B,
    parameter bit                   CLOCK_GATES = 1'b0    // address and signatures behind clock gates
) (
    input  logic                                 clk,
    input  logic                                 scan_en = 1'b0,   // test enable of the gates, unused without CLOCK_GATES
    input  logic                                 rst_n,
    input  logic                                 start,      // level, a fall before done aborts
    output logic                                 done,       // level, until start falls
    output logic [MACROS-1:0]                    fail,       // one flag a macro, valid with done
    output logic [MACROS-1:0][DATA_BITS-1:0]     signature,

    // BIST port of every macro in the group
    output logic                                 bist_en,
    output logic                                 men,
    output logic                                 wen,
    output logic                                 ren,
    output logic [ADDR_BITS-1:0]                 addr,
    output logic [DATA_BITS-1:0]                 din,
    input  logic [MACROS-1:0][DATA_BITS-1:0]     rdata      // wrapper rdata, two cycles after the request
);

    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        RUN,
        LEAVE,
        FLUSH,
        EXIT,
        FINISHED
    } state_t;

    localparam logic [ADDR_BITS-1:0] LAST_ADDR = '1;

    // March C- elements
    localparam logic [2:0] UP_W0    = 3'd0;
    localparam logic [2:0] UP_R0W1  = 3'd1;
    localparam logic [2:0] UP_R1W0  = 3'd2;
    localparam logic [2:0] DN_R0W1  = 3'd3;
    localparam logic [2:0] DN_R1W0  = 3'd4;
    localparam logic [2:0] UP_R0    = 3'd5;

    state_t               state;
    state_t               next_state;
    logic                 run_good;      // no fall of start since ENTER
    logic                 march_end;     // last operation is being issued
    logic [2:0]           element;
    logic                 second;        // second operation of a read-write element
    logic                 two_ops;
    logic                 descending;
    logic                 write_op;
    logic                 write_one;
    logic                 expect_one;
    logic                 element_end;
    logic [ADDR_BITS-1:0] end_addr;
    logic [2:0]           next_element;
    logic                 next_descending;

    // OPERATION DECODE
    always_comb begin
        two_ops         = (element != UP_W0) && (element != UP_R0);
        descending      = (element == DN_R0W1) || (element == DN_R1W0);
        write_op        = (element == UP_W0) || second;
        write_one       = (element == UP_R0W1) || (element == DN_R0W1);
        expect_one      = (element == UP_R1W0) || (element == DN_R1W0);
        end_addr        = descending ? '0 : LAST_ADDR;
        element_end     = (addr == end_addr) && (second || !two_ops);
        march_end       = element_end && (element == UP_R0);
        next_element    = element + 3'd1;
        next_descending = (next_element == DN_R0W1) || (next_element == DN_R1W0);
    end

    // STATE MACHINE
    always_comb begin
        next_state = state;
        case (state)
            IDLE: begin
                if (start) begin
                    next_state = ENTER;
                end
            end
            ENTER: begin
                next_state = start ? RUN : LEAVE;
            end
            RUN: begin
                if (!start || march_end) begin
                    next_state = LEAVE;
                end
            end
            LEAVE: begin
                next_state = FLUSH;
            end
            FLUSH: begin
                next_state = EXIT;
            end
            EXIT: begin
                next_state = (start && run_good) ? FINISHED : IDLE;
            end
            FINISHED: begin
                if (!start) begin
                    next_state = IDLE;
                end
            end
            default: begin
                next_state = IDLE;
            end
        endcase
    end

    // bist_en and men come from their own flops, so that they never glitch at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= IDLE;
            bist_en <= 1'b0;
            men     <= 1'b0;
        end else begin
            state   <= next_state;
            bist_en <= (next_state == ENTER) || (next_state == RUN) || (next_state == LEAVE) || (next_state == FLUSH);
            men     <= (next_state == RUN);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_good <= 1'b0;
        end else if (state == IDLE) begin
            run_good <= 1'b1;
        end else if (!start) begin
            run_good <= 1'b0;
        end
    end

    // ADDRESS SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            element <= UP_W0;
            second  <= 1'b0;
        end else if (state != RUN) begin
            element <= UP_W0;
            second  <= 1'b0;
        end else if (two_ops && !second) begin
            second <= 1'b1;
        end else begin
            second <= 1'b0;

            if (element_end && !march_end) begin
                element <= next_element;
            end
        end
    end

    // The address holds on the first operation of a two-operation element and on the last
    // operation of the march. With CLOCK_GATES its gate does the holding.
    logic addr_load;
    logic addr_clk;

    assign addr_load = (state != RUN) || (!(two_ops && !second) && !march_end);

    if (CLOCK_GATES) begin : g_addr_gate
        clock_gate u_cg_addr (
            .clk  (clk),
            .en   (addr_load),
            .te   (scan_en),
            .gclk (addr_clk)
        );
    end else begin : g_addr_clk
        assign addr_clk = clk;
    end

    always_ff @(posedge addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            addr <= '0;
        end else if (CLOCK_GATES || addr_load) begin
            if (state != RUN) begin
                addr <= '0;
            end else if (!element_end) begin
                addr <= descending ? addr - 1'b1 : addr + 1'b1;
            end else begin
                addr <= next_descending ? LAST_ADDR : '0;
            end
        end
    end

    assign wen = write_op;
    assign ren = !write_op;
    assign din = {DATA_BITS{write_one}};

    // READ PIPELINE
    // Expected data follows each read through the wrapper's two cycles of latency
    logic read_issued;
    logic read_stage1;
    logic read_stage2;
    logic expect_stage1;
    logic expect_stage2;

    assign read_issued = men && !write_op;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1   <= 1'b0;
            read_stage2   <= 1'b0;
            expect_stage1 <= 1'b0;
            expect_stage2 <= 1'b0;
        end else begin
            read_stage1   <= read_issued;
            read_stage2   <= read_stage1;
            expect_stage1 <= expect_one;
            expect_stage2 <= expect_stage1;
        end
    end

    // COMPARE AND COMPACT
    // With CLOCK_GATES one gate holds the signatures of all the macros between reads.
    logic clear;
    logic signature_clk;
    logic signature_enable;

    assign clear = (state == ENTER);

    if (CLOCK_GATES) begin : g_signature_gate
        clock_gate u_cg_signature (
            .clk  (clk),
            .en   (clear || read_stage2),
            .te   (scan_en),
            .gclk (signature_clk)
        );

        assign signature_enable = 1'b1;
    end else begin : g_signature_clk
        assign signature_clk = clk;
        assign signature_enable = read_stage2;
    end

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
        logic mismatch;

        assign mismatch = expect_stage2 ? !(&rdata[m]) : |rdata[m];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fail[m] <= 1'b0;
            end else if (clear) begin
                fail[m] <= 1'b0;
            end else if (read_stage2 && mismatch) begin
                fail[m] <= 1'b1;
            end
        end

        signature_former #(
            .WIDTH (DATA_BITS),
            .POLY  (POLY)
        ) u_signature (
            .clk       (signature_clk),
            .rst_n     (rst_n),
            .clear     (clear),
            .enable    (signature_enable),
            .data      (rdata[m]),
            .signature (signature[m])
        );
    end

    assign done = (state == FINISHED);

endmodule
