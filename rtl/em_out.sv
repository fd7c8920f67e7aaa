// Emissivity output: reads x from the partitions and streams 256 pixel pairs and the total.
module em_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,          // one cycle, from frame_seq
    output logic        active,
    output logic        finished,       // one cycle, last beat taken

    // reads through the partitions' host ports
    output logic        rd_valid,
    output logic [8:0]  rd_pixel,
    input  logic        rd_return,      // read data strobe, in request order
    input  logic [31:0] rd_data,

    // stream
    output logic        em_valid,
    input  logic        em_ready,
    output logic [63:0] em_data,
    output logic        em_last
);

    localparam int DEPTH = 4;

    // READ ISSUE
    // A pair of reads is issued only when a buffer entry is free for its beat, counting the
    // beats still in flight, so em_ready can stall without losing data. The last pair also
    // reserves the entry of the total.
    logic [9:0] issue_count;      // pixels requested, 512 when all are out
    logic [2:0] reserved;         // beats in flight or in the buffer
    logic [2:0] reserve_size;
    logic       reserve;
    logic       release_beat;
    logic       issuing;

    assign issuing      = active && !issue_count[9];
    assign reserve_size = (issue_count == 10'd510) ? 3'd2 : 3'd1;
    assign reserve      = issuing && !issue_count[0] && (reserved + reserve_size <= 3'(DEPTH));
    assign rd_valid = issuing && (reserve || issue_count[0]);
    assign rd_pixel = issue_count[8:0];

    // RETURN
    logic        return_clk;
    logic        returned;
    logic [31:0] returned_data;
    logic [9:0]  return_count;
    logic [31:0] low_word;
    logic [40:0] total;
    logic        total_ready;

    clock_gate u_cg_return (
        .clk  (clk),
        .en   (rd_return && active),
        .te   (scan_en),
        .gclk (return_clk)
    );

    always_ff @(posedge return_clk) begin
        returned_data <= rd_data;
    end

    // SUM AND PAIRS
    logic       sum_clk;
    logic       push;
    logic [64:0] push_entry;

    clock_gate u_cg_sum (
        .clk  (clk),
        .en   (returned || start),
        .te   (scan_en),
        .gclk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (start) begin
            total <= '0;
        end else begin
            total <= total + 41'($signed(returned_data));
        end

        if (!return_count[0]) begin
            low_word <= returned_data;
        end
    end

    assign push       = (returned && return_count[0]) || total_ready;
    assign push_entry = total_ready ? {1'b1, 64'($signed(total))} : {1'b0, returned_data, low_word};

    // BUFFER
    logic [DEPTH-1:0]        entry_clk;
    logic [DEPTH-1:0][64:0]  entry;
    logic [1:0]              write_slot;
    logic [1:0]              read_slot;
    logic [2:0]              stored;
    logic                    load_output;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        clock_gate u_cg (
            .clk  (clk),
            .en   (push && (write_slot == 2'(i))),
            .te   (scan_en),
            .gclk (entry_clk[i])
        );

        logic [64:0] value;

        always_ff @(posedge entry_clk[i]) begin
            value <= push_entry;
        end

        assign entry[i] = value;
    end

    // OUTPUT REGISTER
    logic output_clk;

    assign load_output  = (stored != '0) && (!em_valid || em_ready);
    assign release_beat = load_output;

    clock_gate u_cg_output (
        .clk  (clk),
        .en   (load_output || (em_valid && em_ready)),
        .te   (scan_en),
        .gclk (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            em_data <= '0;
        end else if (load_output) begin
            em_data <= entry[read_slot][63:0];
        end
    end

    // A reset that starts asserted gives no edge in simulation, and the gated clock may never
    // tick, so the two control bits run on the free clock to clear at its first edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            em_valid <= 1'b0;
            em_last  <= 1'b0;
        end else if (load_output) begin
            em_valid <= 1'b1;
            em_last  <= entry[read_slot][64];
        end else if (em_ready) begin
            em_valid <= 1'b0;
            em_last  <= 1'b0;
        end
    end

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active       <= 1'b0;
            finished     <= 1'b0;
            issue_count  <= '0;
            reserved     <= '0;
            returned     <= 1'b0;
            return_count <= '0;
            total_ready  <= 1'b0;
            write_slot   <= '0;
            read_slot    <= '0;
            stored       <= '0;
        end else begin
            assert (!(push && (stored == 3'(DEPTH)))) else $error("em_out: buffer overrun");
            assert (!(start && active)) else $error("em_out: start while active");

            finished    <= em_valid && em_ready && em_last;
            returned    <= rd_return && active;
            total_ready <= returned && (return_count == 10'd511);

            if (start) begin
                active       <= 1'b1;
                issue_count  <= '0;
                return_count <= '0;
            end else if (em_valid && em_ready && em_last) begin
                active <= 1'b0;
            end

            if (rd_valid) begin
                issue_count <= issue_count + 10'd1;
            end

            case ({reserve, release_beat})
                2'b10:   reserved <= reserved + reserve_size;
                2'b01:   reserved <= reserved - 3'd1;
                2'b11:   reserved <= reserved + reserve_size - 3'd1;
                default: reserved <= reserved;
            endcase

            if (returned) begin
                return_count <= return_count + 10'd1;
            end

            if (push) begin
                write_slot <= write_slot + 2'd1;
            end

            if (load_output) begin
                read_slot <= read_slot + 2'd1;
            end

            case ({push, load_output})
                2'b10:   stored <= stored + 3'd1;
                2'b01:   stored <= stored - 3'd1;
                default: stored <= stored;
            endcase
        end
    end

endmodule
