// ============================================================================
// crc32_pkg.sv
// CRC-32 (IEEE 802.3) over segment bytes
// ============================================================================

package crc32_pkg;

    // Reflected polynomial, initial value and final inversion of IEEE 802.3
    localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB88320;
    localparam logic [31:0] CRC_INIT           = 32'hFFFFFFFF;
    localparam logic [31:0] CRC_FINAL_XOR      = 32'hFFFFFFFF;

    function automatic logic [31:0] crc32_byte(input logic [31:0] state, input logic [7:0] data);
        logic [31:0] next;
        next = state ^ {24'h000000, data};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            next = next[0] ? ((next >> 1) ^ CRC_POLY_REFLECTED) : (next >> 1);
        end
        return next;
    endfunction

    // Byte 0 of a lane word is bits 7:0 and is taken first
    function automatic logic [31:0] crc32_word(input logic [31:0] state, input logic [31:0] data);
        logic [31:0] next;
        next = state;
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
            next = crc32_byte(next, data[8 * byte_index +: 8]);
        end
        return next;
    endfunction

endpackage
