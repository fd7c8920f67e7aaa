// IEEE 1149.1 test access port with the IDCODE, BYPASS and memory BIST registers.
module jtag_tap #(
    parameter logic [31:0] IDCODE = 32'h1B710001
) (
    input  logic        jtag_tck,
    input  logic        jtag_trst_n,
    input  logic        jtag_tms,
    input  logic        jtag_tdi,
    output logic        jtag_tdo,
    output logic        mbist_run,        // MBIST_RUN is the current instruction
    input  logic [71:0] status_capture,   // clk domain, quasi-static
    output logic [4:0]  status_select,
    output logic        select_toggle
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR_SCAN,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR_SCAN,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    localparam logic [3:0] IR_CAPTURE         = 4'b0001;
    localparam logic [3:0] INSTR_IDCODE       = 4'b0010;
    localparam logic [3:0] INSTR_MBIST_RUN    = 4'b1000;
    localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1001;

    // RESET
    // TRST* is asserted and released asynchronously, as in IEEE 1149.1, so the controller follows
    // TMS from the first TCK edge after release. TMS must be 1 while it rises.
    logic trst_n;

    assign trst_n = jtag_trst_n;

    // STATE MACHINE
    tap_state_t state;
    tap_state_t next_state;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   next_state = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            default:          next_state = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge jtag_tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // INSTRUCTION REGISTER
    // Update-IR and Update-DR act on the rising edge that leaves the state, half a cycle
    // later than the standard's falling edge, to keep TDO the only falling-edge flop
    logic [3:0] ir_shift;
    logic [3:0] instruction;

    always_ff @(posedge jtag_tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift    <= IR_CAPTURE;
            instruction <= INSTR_IDCODE;
            mbist_run   <= 1'b0;
        end else begin
            case (state)
                TEST_LOGIC_RESET: begin
                    instruction <= INSTR_IDCODE;
                    mbist_run   <= 1'b0;
                end
                CAPTURE_IR: begin
                    ir_shift <= IR_CAPTURE;
                end
                SHIFT_IR: begin
                    ir_shift <= {jtag_tdi, ir_shift[3:1]};
                end
                UPDATE_IR: begin
                    instruction <= ir_shift;
                    mbist_run   <= (ir_shift == INSTR_MBIST_RUN);
                end
                default: begin
                end
            endcase
        end
    end

    // DATA REGISTERS
    logic        select_idcode;
    logic        select_status;
    logic        bypass;
    logic [31:0] idcode_shift;
    logic [71:0] status_shift;
    logic        dr_out;

    assign select_idcode = (instruction == INSTR_IDCODE);
    assign select_status = (instruction == INSTR_MBIST_STATUS);

    always_ff @(posedge jtag_tck or negedge trst_n) begin
        if (!trst_n) begin
            bypass       <= 1'b0;
            idcode_shift <= '0;
            status_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            bypass <= 1'b0;

            if (select_idcode) begin
                idcode_shift <= IDCODE;
            end

            if (select_status) begin
                status_shift <= status_capture;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                idcode_shift <= {jtag_tdi, idcode_shift[31:1]};
            end else if (select_status) begin
                status_shift <= {jtag_tdi, status_shift[71:1]};
            end else begin
                bypass <= jtag_tdi;
            end
        end
    end

    always_comb begin
        if (select_idcode) begin
            dr_out = idcode_shift[0];
        end else if (select_status) begin
            dr_out = status_shift[0];
        end else begin
            dr_out = bypass;
        end
    end

    // STATUS SELECT
    always_ff @(posedge jtag_tck or negedge trst_n) begin
        if (!trst_n) begin
            status_select <= '0;
            select_toggle <= 1'b0;
        end else if ((state == UPDATE_DR) && select_status) begin
            status_select <= status_shift[4:0];
            select_toggle <= !select_toggle;
        end
    end

    // TDO
    always_ff @(negedge jtag_tck or negedge trst_n) begin
        if (!trst_n) begin
            jtag_tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            jtag_tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            jtag_tdo <= dr_out;
        end else begin
            jtag_tdo <= 1'b0;
        end
    end

endmodule
