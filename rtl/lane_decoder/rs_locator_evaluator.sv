// ============================================================================
// rs_locator_evaluator.sv
// Erasure locator and evaluator, one erasure per cycle
// ============================================================================

// Lambda and Omega share one loop that starts when the syndromes close. Each
// step forms X and its multiplier rows once for all 63 products. A locator
// built while the codeword arrives would finish no earlier than the evaluator,
// which needs the closed syndromes, and would need a second register set.
//
// Both polynomials leave scaled, with coefficient j multiplied by alpha^(16 j),
// which puts byte i of the Chien search at alpha^i. The loop therefore uses
// X alpha^16 = alpha^-i and loads syndromes that are already scaled. The
// coefficients keep their zero pattern, so the evaluator check is unchanged.
module rs_locator_evaluator
    import gf256_pkg::*;
    import rs_decoder_pkg::*;
(
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         scan_en,
    input  logic                         load,
    input  logic [31:0][7:0]             syndrome_next,
    input  logic                         position_valid,
    input  logic [7:0]                   position,
    output logic [LOCATOR_TERMS-1:1][7:0] lambda,
    output logic [31:0][7:0]             omega
);

    // X alpha^16 = alpha^(255 - position) and its multiplier rows
    logic            root_valid;
    logic [7:0]      locator_root;
    logic            factor_valid;
    logic [63:0]     factor_rows;
    logic [63:0]     root_columns;

    always_ff @(posedge clk) begin
        if (reset) begin
            root_valid   <= 1'b0;
            factor_valid <= 1'b0;
        end else begin
            root_valid   <= position_valid;
            factor_valid <= root_valid;
        end
    end

    always_ff @(posedge clk) begin
        locator_root <= ALPHA_POWER[8*(255 - position) +: 8];
    end

    assign root_columns = gf_basis_columns(locator_root);

    always_ff @(posedge clk) begin
        for (int output_bit = 0; output_bit < 8; output_bit++) begin
            for (int basis = 0; basis < 8; basis++) begin
                factor_rows[8*output_bit + basis] <= root_columns[8*basis + output_bit];
            end
        end
    end

    function automatic logic [7:0] scaled(input logic [7:0] value);
        logic [7:0] product;
        for (int output_bit = 0; output_bit < 8; output_bit++) begin
            product[output_bit] = ^(value & factor_rows[8*output_bit +: 8]);
        end
        return product;
    endfunction

    // Loop registers
    logic loop_clk;

    clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (load | factor_valid),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    // Lambda_0 is always 1, so only degrees 1 to 32 are stored
    logic [LOCATOR_TERMS-1:0][7:0] locator;

    assign locator = {lambda, 8'h01};

    always_ff @(posedge loop_clk) begin
        if (load) begin
            lambda <= '0;
            omega  <= syndrome_next;
        end else begin
            for (int degree = 1; degree < LOCATOR_TERMS; degree++) begin
                lambda[degree] <= lambda[degree] ^ scaled(locator[degree - 1]);
            end
            for (int degree = 1; degree < 32; degree++) begin
                omega[degree] <= omega[degree] ^ scaled(omega[degree - 1]);
            end
        end
    end

endmodule
