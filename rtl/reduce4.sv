// Four-way sum of the partitions' reduction partials at the spine centre.
module reduce4 (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [3:0]       red_valid,
    input  logic [3:0]       red_kind,
    input  logic [3:0][5:0]  red_index,
    input  logic [3:0][39:0] red_data,
    output logic             early_valid,   // partials registered, index known
    output logic             early_kind,
    output logic [5:0]       early_index,
    output logic             sum_valid,
    output logic             sum_kind,
    output logic [5:0]       sum_index,
    output logic [41:0]      sum_data
);

    logic             capture_clk;
    logic             sum_clk;
    logic [3:0][39:0] partial;

    // CAPTURE
    // The partitions run in lockstep, so partition 0 gives the valid, kind and index for all four
    clock_gate u_cg_capture (
        .clk  (clk),
        .en   (red_valid[0]),
        .te   (scan_en),
        .gclk (capture_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_valid <= 1'b0;
        end else begin
            early_valid <= red_valid[0];

            if (red_valid != 4'b0000) begin
                assert ((red_valid == 4'b1111) && ((red_kind == 4'b0000) || (red_kind == 4'b1111))
                        && (red_index[1] == red_index[0]) && (red_index[2] == red_index[0])
                        && (red_index[3] == red_index[0]))
                    else $error("reduce4: partitions out of lockstep");
            end
        end
    end

    always_ff @(posedge capture_clk) begin
        early_kind  <= red_kind[0];
        early_index <= red_index[0];
        partial     <= red_data;
    end

    // SUM
    clock_gate u_cg_sum (
        .clk  (clk),
        .en   (early_valid),
        .te   (scan_en),
        .gclk (sum_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= early_valid;
        end
    end

    always_ff @(posedge sum_clk) begin
        sum_kind  <= early_kind;
        sum_index <= early_index;
        sum_data  <= 42'($signed(partial[0])) + 42'($signed(partial[1]))
                   + 42'($signed(partial[2])) + 42'($signed(partial[3]));
    end

endmodule
