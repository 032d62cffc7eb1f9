// ============================================================================
// crc_checker.sv
// Running CRC-32 of the corrected segment
// ============================================================================

module crc_checker (
    input  logic        clk,
    input  logic        word_valid,
    input  logic        word_start,
    input  logic [31:0] word_data,
    output logic        crc_match
);

    import crc32_pkg::*;

    logic [31:0] state;

    // The last word carries the CRC itself, so the match is taken against the
    // state before that word.
    assign crc_match = ((state ^ CRC_FINAL_XOR) == word_data);

    always_ff @(posedge clk) begin
        if (word_valid) begin
            state <= crc32_word(word_start ? CRC_INIT : state, word_data);
        end
    end

endmodule
