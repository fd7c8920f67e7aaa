// Memory BIST of one partition, with the geometry and vector macro groups marched in parallel.
module part_mbist (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail,
    input  logic [2:0]  bist_sig_sel,
    output logic [63:0] bist_sig,
    output logic        bist_en,          // to every macro's bist_en
    output logic        geo_bist_men,
    output logic        geo_bist_wen,
    output logic        geo_bist_ren,
    output logic [8:0]  geo_bist_addr,
    output logic [63:0] geo_bist_din,
    input  logic [63:0] geo0_rdata,
    input  logic [63:0] geo1_rdata,
    input  logic [63:0] geo2_rdata,
    input  logic [63:0] geo3_rdata,
    output logic        vec_bist_men,
    output logic        vec_bist_wen,
    output logic        vec_bist_ren,
    output logic [7:0]  vec_bist_addr,
    output logic [31:0] vec_bist_din,
    input  logic [31:0] wgt_rdata,
    input  logic [31:0] vec0_rdata,
    input  logic [31:0] vec1_rdata
);

    // GEOMETRY GROUP
    logic                  geo_done;
    logic [3:0]            geo_fail;
    logic [3:0][63:0]      geo_signature;
    logic                  geo_bist_en;

    march_engine #(
        .ADDR_BITS   (9),
        .DATA_BITS   (64),
        .MACROS      (4),
        .POLY        (64'h1B),
        .CLOCK_GATES (1'b1)
    ) u_geo_march (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (rst_n),
        .start     (bist_start),
        .done      (geo_done),
        .fail      (geo_fail),
        .signature (geo_signature),
        .bist_en   (geo_bist_en),
        .men       (geo_bist_men),
        .wen       (geo_bist_wen),
        .ren       (geo_bist_ren),
        .addr      (geo_bist_addr),
        .din       (geo_bist_din),
        .rdata     ({geo3_rdata, geo2_rdata, geo1_rdata, geo0_rdata})
    );

    // VECTOR GROUP
    logic                  vec_done;
    logic [2:0]            vec_fail;
    logic [2:0][31:0]      vec_signature;
    logic                  vec_bist_en;

    march_engine #(
        .ADDR_BITS   (8),
        .DATA_BITS   (32),
        .MACROS      (3),
        .POLY        (32'h00400007),
        .CLOCK_GATES (1'b1)
    ) u_vec_march (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (rst_n),
        .start     (bist_start),
        .done      (vec_done),
        .fail      (vec_fail),
        .signature (vec_signature),
        .bist_en   (vec_bist_en),
        .men       (vec_bist_men),
        .wen       (vec_bist_wen),
        .ren       (vec_bist_ren),
        .addr      (vec_bist_addr),
        .din       (vec_bist_din),
        .rdata     ({vec1_rdata, vec0_rdata, wgt_rdata})
    );

    // Both halves rise in the same cycle and fall together or one after the other, so the OR
    // cannot glitch, and each group's men is low a cycle either side of the combined edge
    assign bist_en = geo_bist_en | vec_bist_en;

    // RESULTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            bist_done <= geo_done && vec_done;
            bist_fail <= geo_done && vec_done && ((|geo_fail) || (|vec_fail));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_sig <= '0;
        end else begin
            case (bist_sig_sel)
                3'd0:    bist_sig <= geo_signature[0];
                3'd1:    bist_sig <= geo_signature[1];
                3'd2:    bist_sig <= geo_signature[2];
                3'd3:    bist_sig <= geo_signature[3];
                3'd4:    bist_sig <= {32'd0, vec_signature[0]};
                3'd5:    bist_sig <= {32'd0, vec_signature[1]};
                3'd6:    bist_sig <= {32'd0, vec_signature[2]};
                default: bist_sig <= '0;
            endcase
        end
    end

endmodule
