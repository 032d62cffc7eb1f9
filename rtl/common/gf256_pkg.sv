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

endpackage
