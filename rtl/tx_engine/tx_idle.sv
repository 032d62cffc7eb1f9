// ============================================================================
// tx_idle.sv
// Idle segment header and its CRC-32
// ============================================================================

module tx_idle
    import crc32_pkg::*;
(
    input  logic        clk,
    input  logic [15:0] sequence_number,
    input  logic        number_valid,
    output logic [23:0] idle_header,
    output logic [31:0] idle_crc
);

    localparam int HEADER_BITS = 24;
    localparam int ZERO_BYTES  = 825;

    // CRC register after one zero byte, as the columns of a GF(2) matrix
    function automatic logic [31:0][31:0] zero_byte_matrix();
        logic [31:0][31:0] matrix;
        for (int column = 0; column < 32; column++) begin
            matrix[column] = crc32_byte(32'h1 << column, 8'h00);
        end
        return matrix;
    endfunction

    function automatic logic [31:0] apply(input logic [31:0][31:0] matrix, input logic [31:0] vector);
        logic [31:0] result;
        result = 32'h0;
        for (int column = 0; column < 32; column++) begin
            if (vector[column]) begin
                result = result ^ matrix[column];
            end
        end
        return result;
    endfunction

    function automatic logic [31:0][31:0] compose(input logic [31:0][31:0] outer, input logic [31:0][31:0] inner);
        logic [31:0][31:0] matrix;
        for (int column = 0; column < 32; column++) begin
            matrix[column] = apply(outer, inner[column]);
        end
        return matrix;
    endfunction

    // The CRC is affine in the message, and only the three header bytes of an
    // idle vary. Entry 24 is the CRC of the all-zero header, entries 0 to 23
    // the change from each header bit.
    function automatic logic [32*HEADER_BITS+31:0] crc_terms();
        logic [31:0][31:0]        power;
        logic [31:0][31:0]        base;
        logic [32*HEADER_BITS+31:0] terms;
        logic [31:0]              state;
        int                       exponent;
        for (int column = 0; column < 32; column++) begin
            power[column] = 32'h1 << column;
        end
        base     = zero_byte_matrix();
        exponent = ZERO_BYTES;
        while (exponent > 0) begin
            if (exponent % 2 == 1) begin
                power = compose(power, base);
            end
            base     = compose(base, base);
            exponent = exponent / 2;
        end
        for (int header_bit = 0; header_bit < HEADER_BITS; header_bit++) begin
            state = 32'h0;
            for (int header_byte = 0; header_byte < 3; header_byte++) begin
                state = crc32_byte(state, (header_byte == header_bit / 8) ? (8'h1 << (header_bit % 8)) : 8'h00);
            end
            terms[32 * header_bit +: 32] = apply(power, state);
        end
        state = CRC_INIT;
        for (int header_byte = 0; header_byte < 3; header_byte++) begin
            state = crc32_byte(state, 8'h00);
        end
        terms[32 * HEADER_BITS +: 32] = apply(power, state) ^ CRC_FINAL_XOR;
        return terms;
    endfunction

    localparam logic [32*HEADER_BITS+31:0] CRC_TERMS = crc_terms();

    logic [23:0] header;
    logic [31:0] crc;

    assign header = number_valid ? {8'h01, sequence_number} : {8'h03, 16'h0000};

    always_comb begin
        crc = CRC_TERMS[32 * HEADER_BITS +: 32];
        for (int header_bit = 0; header_bit < HEADER_BITS; header_bit++) begin
            if (header[header_bit]) begin
                crc = crc ^ CRC_TERMS[32 * header_bit +: 32];
            end
        end
    end

    always_ff @(posedge clk) begin
        idle_header <= header;
        idle_crc    <= crc;
    end

endmodule
