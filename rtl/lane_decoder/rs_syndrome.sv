// ============================================================================
// rs_syndrome.sv
// Scaled syndromes S0 to S31, four symbols per cycle
// ============================================================================

module rs_syndrome
    import rs_decoder_pkg::*;
(
    input  logic             clk,
    input  logic             scan_en,
    input  logic             word_accepted,
    input  logic             word_first,
    input  logic [31:0]      word_data,
    output logic [31:0][7:0] syndrome_next
);

    logic [31:0][7:0] syndrome;

    // Horner step over bytes 4w to 4w+3. The register holds S_k alpha^(16 k),
    // so the input bytes carry the scale and the feedback stays alpha^(4 k).
    for (genvar root = 0; root < 32; root++) begin : g_root
        logic [39:0] terms;

        assign terms = {word_first ? 8'h00 : syndrome[root],
                        word_data[7:0],
                        word_data[15:8],
                        word_data[23:16],
                        word_data[31:24]};

        for (genvar output_bit = 0; output_bit < 8; output_bit++) begin : g_bit
            localparam logic [LOCATOR_TERMS*8-1:0] INPUT_MASK    = sum_mask(16, 1, 4, root, output_bit);
            localparam logic [LOCATOR_TERMS*8-1:0] FEEDBACK_MASK = sum_mask(4, 0, 1, root, output_bit);
            assign syndrome_next[root][output_bit] = ^(terms & {FEEDBACK_MASK[7:0], INPUT_MASK[31:0]});
        end
    end

    // The syndrome flops are gated by word_accepted instead of taking it as
    // a load enable, because an enable net of 256 loads was a critical path.
    logic syndrome_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (word_accepted),
        .test_enable (scan_en),
        .gated_clk   (syndrome_clk)
    );

    always_ff @(posedge syndrome_clk) begin
        syndrome <= syndrome_next;
    end

endmodule
