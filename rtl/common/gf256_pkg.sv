// ============================================================================
// gf256_pkg.sv
// GF(256) arithmetic for the RS(240,208) code
// ============================================================================

package gf256_pkg;

    // Field x^8 + x^4 + x^3 + x^2 + 1, primitive element alpha = 2
    localparam logic [7:0] FIELD_REDUCTION = 8'h1D;
    localparam int         PARITY_SYMBOLS  = 32;
    localparam int         CODEWORD_SYMBOLS = 240;
    localparam int         DATA_SYMBOLS    = 208;

    function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] product;
        logic [7:0] shifted;
        product = 8'h00;
        shifted = a;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (b[bit_index]) begin
                product = product ^ shifted;
            end
            shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_REDUCTION : 8'h00);
        end
        return product;
    endfunction

    function automatic logic [7:0] gf_alpha_pow(input int exponent);
        logic [7:0] value;
        int reduced;
        reduced = exponent % 255;
        if (reduced < 0) begin
            reduced = reduced + 255;
        end
        value = 8'h01;
        for (int step = 0; step < reduced; step++) begin
            value = gf_mul(value, 8'h02);
        end
        return value;
    endfunction

    // Generator g(x) = (x - a^0)(x - a^1)...(x - a^31), coefficient k of x^k
    function automatic logic [PARITY_SYMBOLS:0][7:0] rs_generator();
        logic [PARITY_SYMBOLS:0][7:0] coefficients;
        coefficients = '0;
        coefficients[0] = 8'h01;
        for (int root = 0; root < PARITY_SYMBOLS; root++) begin
            for (int degree = PARITY_SYMBOLS; degree > 0; degree--) begin
                coefficients[degree] = coefficients[degree - 1]
                                     ^ gf_mul(coefficients[degree], gf_alpha_pow(root));
            end
            coefficients[0] = gf_mul(coefficients[0], gf_alpha_pow(root));
        end
        return coefficients;
    endfunction

    // ------------------------------------------------------------------------
    // Tables and matrix forms
    // ------------------------------------------------------------------------

    function automatic logic [255:0][7:0] gf_power_table();
        logic [255:0][7:0] table_value;
        logic [7:0] value;
        value = 8'h01;
        for (int exponent = 0; exponent < 256; exponent++) begin
            table_value[exponent] = value;
            value = gf_mul(value, 8'h02);
        end
        return table_value;
    endfunction

    localparam logic [2047:0] ALPHA_POWER = gf_power_table();

    // Entry 0 holds 0, so a zero input gives a zero quotient
    function automatic logic [255:0][7:0] gf_inverse_table();
        logic [255:0][7:0] table_value;
        logic [255:0][7:0] power;
        table_value = '0;
        power       = gf_power_table();
        for (int exponent = 0; exponent < 255; exponent++) begin
            table_value[power[exponent]] = power[(255 - exponent) % 255];
        end
        return table_value;
    endfunction

    localparam logic [2047:0] GF_INVERSE = gf_inverse_table();

    function automatic logic [7:0] gf_power(input int exponent);
        int reduced;
        logic [7:0] result;
        logic [7:0] square;
        reduced = exponent % 255;
        if (reduced < 0) begin
            reduced = reduced + 255;
        end
        result = 8'h01;
        square = 8'h02;
        for (int exponent_bit = 0; exponent_bit < 8; exponent_bit++) begin
            if (reduced[exponent_bit]) begin
                result = gf_mul(result, square);
            end
            square = gf_mul(square, square);
        end
        return result;
    endfunction

    function automatic logic [7:0] gf_inverse(input logic [7:0] value);
        return GF_INVERSE[8*value +: 8];
    endfunction

    // Row b holds the input bits that sum to bit b of value * factor
    function automatic logic [63:0] gf_mul_rows(input logic [7:0] factor);
        logic [63:0] rows;
        logic [7:0] column;
        rows = '0;
        for (int input_bit = 0; input_bit < 8; input_bit++) begin
            column = gf_mul(8'(1 << input_bit), factor);
            for (int output_bit = 0; output_bit < 8; output_bit++) begin
                rows[8*output_bit + input_bit] = column[output_bit];
            end
        end
        return rows;
    endfunction

    localparam logic [511:0] BASIS_ROWS = {
        gf_mul_rows(8'h80), gf_mul_rows(8'h40), gf_mul_rows(8'h20), gf_mul_rows(8'h10),
        gf_mul_rows(8'h08), gf_mul_rows(8'h04), gf_mul_rows(8'h02), gf_mul_rows(8'h01)
    };

    // Columns value * alpha^c, each bit a flat XOR of the input
    function automatic logic [63:0] gf_basis_columns(input logic [7:0] value);
        logic [63:0] columns;
        for (int basis = 0; basis < 8; basis++) begin
            for (int output_bit = 0; output_bit < 8; output_bit++) begin
                columns[8*basis + output_bit] = ^(value & BASIS_ROWS[64*basis + 8*output_bit +: 8]);
            end
        end
        return columns;
    endfunction

    // Product as a two-level AND and XOR network for general operands
    function automatic logic [7:0] gf_mul_flat(input logic [7:0] a, input logic [7:0] b);
        logic [63:0] columns;
        logic [7:0]  row;
        logic [7:0]  product;
        columns = gf_basis_columns(a);
        for (int output_bit = 0; output_bit < 8; output_bit++) begin
            for (int basis = 0; basis < 8; basis++) begin
                row[basis] = columns[8*basis + output_bit];
            end
            product[output_bit] = ^(b & row);
        end
        return product;
    endfunction

endpackage
