// ============================================================================
// reset_pipeline.sv
// Two-stage pipeline of the synchronous reset
// ============================================================================

// rst_n is synchronous to clk, so the two stages only retime it ahead of the
// fanout tree. The output is active high.
module reset_pipeline (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic stage;

    always_ff @(posedge clk) begin
        stage <= !rst_n;
        reset <= stage;
    end

endmodule
