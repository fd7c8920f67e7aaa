// Weighted-gradient stencil over the partition's eight rows, with the edge-row exchange.
module stencil (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        start,
    input  logic        has_north,
    input  logic        has_south,
    input  logic [5:0]  shift,

    // pixels in raster order
    input  logic        feed_valid,
    input  logic [15:0] feed_value,
    input  logic [15:0] feed_weight,

    // neighbors
    input  logic        edge_n_in_valid,
    input  logic [31:0] edge_n_in_data,
    input  logic        edge_s_in_valid,
    input  logic [15:0] edge_s_in_data,
    output logic        edge_n_out_valid,
    output logic [15:0] edge_n_out_data,
    output logic        edge_s_out_valid,
    output logic [31:0] edge_s_out_data,

    // hs toward the q area
    output logic        hs_valid,
    output logic [6:0]  hs_pixel,
    output logic [31:0] hs_value,
    output logic        busy
);

    localparam logic [1:0] IDLE  = 2'd0;
    localparam logic [1:0] MAIN  = 2'd1;
    localparam logic [1:0] SOUTH = 2'd2;
    localparam logic [1:0] NORTH = 2'd3;

    // EDGE INPUTS
    logic        north_in_valid;
    logic [31:0] north_in_data;
    logic        south_in_valid;
    logic [15:0] south_in_data;
    logic [4:0]  north_count;
    logic [4:0]  south_count;
    logic [31:0] north_row [16];        // neighbor's row 7, weight in 31:16, first in entry 0
    logic [15:0] south_row [16];        // neighbor's row 0

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            north_in_valid <= 1'b0;
            south_in_valid <= 1'b0;
        end else begin
            north_in_valid <= edge_n_in_valid;
            south_in_valid <= edge_s_in_valid;
        end
    end

    logic north_in_clk;
    logic south_in_clk;

    clock_gate u_north_in_gate (.clk(clk), .en(edge_n_in_valid), .te(scan_en), .gclk(north_in_clk));
    clock_gate u_south_in_gate (.clk(clk), .en(edge_s_in_valid), .te(scan_en), .gclk(south_in_clk));

    always_ff @(posedge north_in_clk) begin
        north_in_data <= edge_n_in_data;
    end

    always_ff @(posedge south_in_clk) begin
        south_in_data <= edge_s_in_data;
    end

    // Values are counted as they come, because the neighbors' latency through the top is not fixed here.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            north_count <= 5'd0;
            south_count <= 5'd0;
        end else if (start) begin
            north_count <= 5'd0;
            south_count <= 5'd0;
        end else begin
            if (north_in_valid && !north_count[4]) begin
                north_count <= north_count + 5'd1;
            end
            if (south_in_valid && !south_count[4]) begin
                south_count <= south_count + 5'd1;
            end
        end
    end

    // SEQUENCE
    logic [1:0] state;
    logic [6:0] pixel;
    logic [3:0] tail_column;
    logic       main_arrive;
    logic       south_arrive;
    logic       north_arrive;
    logic       arrive;

    assign main_arrive = state == MAIN && feed_valid;
    assign south_arrive = state == SOUTH && (south_count[4] || !has_south);
    assign north_arrive = state == NORTH && (north_count[4] || !has_north);
    assign arrive = main_arrive || south_arrive || north_arrive;

    // Edge rows fill and drain as shift registers, since a tail only starts once all 16 are in.
    logic north_row_clk;
    logic south_row_clk;

    clock_gate u_north_row_gate (
        .clk  (clk),
        .en   ((north_in_valid && !north_count[4]) || north_arrive),
        .te   (scan_en),
        .gclk (north_row_clk)
    );

    clock_gate u_south_row_gate (
        .clk  (clk),
        .en   ((south_in_valid && !south_count[4]) || south_arrive),
        .te   (scan_en),
        .gclk (south_row_clk)
    );

    always_ff @(posedge north_row_clk) begin
        for (int entry = 0; entry < 15; entry++) begin
            north_row[entry] <= north_row[entry+1];
        end
        north_row[15] <= north_in_data;
    end

    always_ff @(posedge south_row_clk) begin
        for (int entry = 0; entry < 15; entry++) begin
            south_row[entry] <= south_row[entry+1];
        end
        south_row[15] <= south_in_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pixel <= 7'd0;
            tail_column <= 4'd0;
        end else if (start) begin
            state <= MAIN;
            pixel <= 7'd0;
            tail_column <= 4'd0;
        end else begin
            if (main_arrive) begin
                pixel <= pixel + 7'd1;
                if (pixel == 7'd127) begin
                    state <= SOUTH;
                end
            end
            if (south_arrive || north_arrive) begin
                tail_column <= tail_column + 4'd1;
                if (tail_column == 4'd15) begin
                    state <= south_arrive ? NORTH : IDLE;
                end
            end
        end
    end

    // NEIGHBOURHOOD
    logic [3:0]  column;
    logic [2:0]  row;
    logic [15:0] value_prev;
    logic [15:0] weight_prev;
    logic [31:0] line [16];             // row above, weight in 31:16, oldest first
    logic [15:0] own_row0 [16];

    assign column = pixel[3:0];
    assign row = pixel[6:4];

    logic main_clk;
    logic line_clk;
    logic own_row0_clk;

    clock_gate u_main_gate (.clk(clk), .en(main_arrive), .te(scan_en), .gclk(main_clk));
    clock_gate u_line_gate (.clk(clk), .en(main_arrive || south_arrive), .te(scan_en), .gclk(line_clk));

    clock_gate u_own_row0_gate (
        .clk  (clk),
        .en   ((main_arrive && row == 3'd0) || north_arrive),
        .te   (scan_en),
        .gclk (own_row0_clk)
    );

    always_ff @(posedge main_clk) begin
        value_prev <= feed_value;
        weight_prev <= feed_weight;
    end

    always_ff @(posedge line_clk) begin
        for (int entry = 0; entry < 15; entry++) begin
            line[entry] <= line[entry+1];
        end
        line[15] <= {feed_weight, feed_value};
    end

    always_ff @(posedge own_row0_clk) begin
        for (int entry = 0; entry < 15; entry++) begin
            own_row0[entry] <= own_row0[entry+1];
        end
        own_row0[15] <= feed_value;
    end

    // EDGE OUTPUTS
    logic edge_n_clk;
    logic edge_s_clk;

    clock_gate u_edge_n_gate (.clk(clk), .en(main_arrive && row == 3'd0), .te(scan_en), .gclk(edge_n_clk));
    clock_gate u_edge_s_gate (.clk(clk), .en(main_arrive && row == 3'd7), .te(scan_en), .gclk(edge_s_clk));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_n_out_valid <= 1'b0;
            edge_s_out_valid <= 1'b0;
        end else begin
            edge_n_out_valid <= main_arrive && row == 3'd0;
            edge_s_out_valid <= main_arrive && row == 3'd7;
        end
    end

    always_ff @(posedge edge_n_clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_n_out_data <= 16'd0;
        end else begin
            edge_n_out_data <= feed_value;
        end
    end

    always_ff @(posedge edge_s_clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_s_out_data <= 32'd0;
        end else begin
            edge_s_out_data <= {feed_weight, feed_value};
        end
    end

    // DIFFERENCES
    // An east term w[p-1] (s[p-1] - s[p]) and a north term w[p-16] (s[p-16] - s[p]) are formed per arrival.
    // South arrivals finish row 7 against the south neighbor, north arrivals add row 0's north term.
    logic               east_enable;
    logic               north_enable;
    logic [15:0]        north_near;
    logic [15:0]        north_far;
    logic [15:0]        north_weight;
    logic signed [16:0] east_diff_next;
    logic signed [16:0] north_diff_next;

    always_comb begin
        east_enable = main_arrive && column != 4'd0;
        north_enable = 1'b0;
        north_near = line[0][15:0];
        north_far = feed_value;
        north_weight = line[0][31:16];
        if (main_arrive) begin
            north_enable = row != 3'd0;
        end else if (south_arrive) begin
            north_enable = has_south;
            north_far = south_row[0];
        end else if (north_arrive) begin
            north_enable = has_north;
            north_near = own_row0[0];
            north_far = north_row[0][15:0];
            north_weight = north_row[0][31:16];
        end
        east_diff_next = east_enable ? 17'(signed'(value_prev)) - 17'(signed'(feed_value)) : 17'sd0;
        north_diff_next = north_enable ? 17'(signed'(north_near)) - 17'(signed'(north_far)) : 17'sd0;
    end

    logic               diff_valid;
    logic               diff_fifo;
    logic               diff_store;
    logic               diff_write;
    logic               diff_north;
    logic signed [16:0] east_diff;
    logic signed [16:0] north_diff;
    logic [15:0]        east_weight;
    logic [15:0]        north_weight_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_valid <= 1'b0;
        end else begin
            diff_valid <= arrive;
        end
    end

    logic diff_clk;

    clock_gate u_diff_gate (.clk(clk), .en(arrive), .te(scan_en), .gclk(diff_clk));

    always_ff @(posedge diff_clk) begin
        diff_fifo <= main_arrive || south_arrive;
        diff_store <= main_arrive && row == 3'd1;
        diff_write <= (main_arrive && row[2:1] != 2'd0) || south_arrive || north_arrive;
        diff_north <= north_arrive;
        east_diff <= east_diff_next;
        north_diff <= north_diff_next;
        east_weight <= east_enable ? weight_prev : 16'd0;
        north_weight_q <= north_enable ? north_weight : 16'd0;
    end

    // PRODUCTS
    logic signed [16:0] east_weight_signed;
    logic signed [16:0] north_weight_signed;
    logic signed [32:0] east_term_next;
    logic signed [32:0] north_term_next;

    assign east_weight_signed = {1'b0, east_weight};
    assign north_weight_signed = {1'b0, north_weight_q};
    assign east_term_next = east_weight_signed * east_diff;
    assign north_term_next = north_weight_signed * north_diff;

    logic               term_valid;
    logic               term_fifo;
    logic               term_store;
    logic               term_write;
    logic               term_north;
    logic signed [32:0] east_term;
    logic signed [32:0] north_term;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= diff_valid;
        end
    end

    logic term_clk;

    clock_gate u_term_gate (.clk(clk), .en(diff_valid), .te(scan_en), .gclk(term_clk));

    always_ff @(posedge term_clk) begin
        term_fifo <= diff_fifo;
        term_store <= diff_store;
        term_write <= diff_write;
        term_north <= diff_north;
        east_term <= east_term_next;
        north_term <= north_term_next;
    end

    // PARTIAL SUMS
    // The FIFO holds the partial H of the last 16 pixels, newest last.
    // Each arrival adds the east term to the newest entry and the south term to the oldest, which is then complete.
    logic signed [34:0] fifo [16];
    logic signed [34:0] row0_partial [16];
    logic signed [34:0] east_wide;
    logic signed [34:0] north_wide;
    logic signed [34:0] base;
    logic signed [34:0] sum_next;

    assign east_wide = {{2{east_term[32]}}, east_term};
    assign north_wide = {{2{north_term[32]}}, north_term};
    assign base = term_north ? row0_partial[0] : fifo[0];
    assign sum_next = base + north_wide;

    logic fifo_clk;
    logic row0_clk;

    clock_gate u_fifo_gate (.clk(clk), .en(term_valid && term_fifo), .te(scan_en), .gclk(fifo_clk));
    clock_gate u_row0_gate (.clk(clk), .en(term_valid && (term_store || term_north)), .te(scan_en), .gclk(row0_clk));

    always_ff @(posedge fifo_clk) begin
        for (int entry = 0; entry < 14; entry++) begin
            fifo[entry] <= fifo[entry+1];
        end
        fifo[14] <= fifo[15] + east_wide;
        fifo[15] <= -east_wide - north_wide;
    end

    always_ff @(posedge row0_clk) begin
        for (int entry = 0; entry < 15; entry++) begin
            row0_partial[entry] <= row0_partial[entry+1];
        end
        row0_partial[15] <= sum_next;
    end

    logic               sum_valid;
    logic signed [34:0] sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= term_valid && term_write;
        end
    end

    logic sum_clk;

    clock_gate u_sum_gate (.clk(clk), .en(term_valid && term_write), .te(scan_en), .gclk(sum_clk));

    always_ff @(posedge sum_clk) begin
        sum <= sum_next;
    end

    // SHIFT AND SATURATE
    logic signed [34:0] sum_shifted;
    logic [31:0]        hs_next;
    logic [6:0]         next_pixel;

    assign sum_shifted = sum >>> shift;

    always_comb begin
        if ((&sum_shifted[34:31]) || !(|sum_shifted[34:31])) begin
            hs_next = sum_shifted[31:0];
        end else begin
            hs_next = sum_shifted[34] ? 32'h8000_0000 : 32'h7fff_ffff;
        end
    end

    // Results leave for pixels 16 to 127 and then 0 to 15, so one wrapping counter gives the address.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hs_valid <= 1'b0;
            next_pixel <= 7'd16;
        end else begin
            hs_valid <= sum_valid;
            if (start) begin
                next_pixel <= 7'd16;
            end else if (sum_valid) begin
                next_pixel <= next_pixel + 7'd1;
            end
        end
    end

    logic hs_clk;

    clock_gate u_hs_gate (.clk(clk), .en(sum_valid), .te(scan_en), .gclk(hs_clk));

    always_ff @(posedge hs_clk) begin
        hs_value <= hs_next;
        hs_pixel <= next_pixel;
    end

    assign busy = state != IDLE || diff_valid || term_valid || sum_valid || hs_valid;

endmodule
