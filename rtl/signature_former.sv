// Parallel signature register that folds one read word a cycle into its state.
module signature_former #(
    parameter int             WIDTH = 64,
    parameter logic [WIDTH-1:0] POLY = 64'h1B
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,     // start of a run
    input  logic             enable,    // data holds a read word
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] signature
);

    logic [WIDTH-1:0] feedback;
    logic [WIDTH-1:0] next_signature;

    // Shift with feedback from the top bit, then add the whole word, after the section on
    // parallel signature formers in "Signature control of sequential circuits"
    always_comb begin
        feedback       = signature[WIDTH-1] ? POLY : '0;
        next_signature = {signature[WIDTH-2:0], 1'b0} ^ feedback ^ data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            signature <= '0;
        end else if (clear) begin
            signature <= '0;
        end else if (enable) begin
            signature <= next_signature;
        end
    end

endmodule
