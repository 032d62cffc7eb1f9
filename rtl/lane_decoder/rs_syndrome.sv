// ============================================================================
// rs_syndrome.sv
// Syndromes S0 to S31, four symbols per cycle
// ============================================================================

module rs_syndrome
    import rs_decoder_pkg::*;
(
    input  logic             clk,
    input  logic             word_accepted,
    input  logic             word_first,
    input  logic [31:0]      word_data,
    output logic [31:0][7:0] syndrome_next
);

    logic [31:0][7:0] syndrome;

    // Horner step over bytes 4w to 4w+3
    for (genvar root = 0; root < 32; root++) begin : g_root
        logic [39:0] terms;

        assign terms = {word_first ? 8'h00 : syndrome[root],
                        word_data[7:0],
                        word_data[15:8],
                        word_data[23:16],
                        word_data[31:24]};

        for (genvar output_bit = 0; output_bit < 8; output_bit++) begin : g_bit
            localparam logic [LOCATOR_TERMS*8-1:0] MASK = sum_mask(0, 1, 5, root, output_bit);
            assign syndrome_next[root][output_bit] = ^(terms & MASK[39:0]);
        end
    end

    always_ff @(posedge clk) begin
        if (word_accepted) begin
            syndrome <= syndrome_next;
        end
    end

endmodule
