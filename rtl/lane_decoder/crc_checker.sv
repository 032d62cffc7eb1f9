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

    // The word update is linear, so each state bit is the parity of fixed
    // state and data bits. Writing it that way gives balanced XOR trees.
    function automatic logic [2047:0] update_masks();
        logic [2047:0]     masks;
        logic [31:0]       column;
        for (int input_bit = 0; input_bit < 64; input_bit++) begin
            if (input_bit < 32) begin
                column = crc32_word(32'd1 << input_bit, 32'd0);
            end else begin
                column = crc32_word(32'd0, 32'd1 << (input_bit - 32));
            end
            for (int output_bit = 0; output_bit < 32; output_bit++) begin
                masks[64 * output_bit + input_bit] = column[output_bit];
            end
        end
        return masks;
    endfunction

    localparam logic [2047:0] UPDATE_MASKS = update_masks();

    logic [31:0] state;
    logic [31:0] base;
    logic [31:0] next;

    // The last word carries the CRC itself, so the match is taken against the
    // state before that word.
    assign crc_match = ((state ^ CRC_FINAL_XOR) == word_data);
    assign base      = word_start ? CRC_INIT : state;

    always_comb begin
        for (int output_bit = 0; output_bit < 32; output_bit++) begin
            next[output_bit] = ^({word_data, base} & UPDATE_MASKS[64 * output_bit +: 64]);
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid) begin
            state <= next;
        end
    end

endmodule
