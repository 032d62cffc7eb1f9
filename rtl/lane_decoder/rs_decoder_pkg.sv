// ============================================================================
// rs_decoder_pkg.sv
// Constants and constant masks of the erasure decoder
// ============================================================================

package rs_decoder_pkg;

    import gf256_pkg::*;

    // ------------------------------------------------------------------------
    // Codeword shape
    // ------------------------------------------------------------------------

    localparam int CODEWORD_WORDS = 60;
    localparam int DATA_WORDS     = 52;
    localparam int QUEUE_DEPTH    = 32;
    localparam int LOCATOR_TERMS  = 33;
    localparam int OVERFLOW_COUNT = 33;

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Cycles from word 59 at the inputs to the close pulse, from the close
    // pulse to final locator and evaluator, and from there to corr_first.
    localparam int CLOSE_DELAY  = 2;
    localparam int LOOP_CYCLES  = 35;
    localparam int OUTPUT_DELAY = 5;

    // The same for every codeword and every CHIEN_PARALLELISM
    localparam int CORE_LATENCY = CLOSE_DELAY + LOOP_CYCLES + OUTPUT_DELAY;

    // ------------------------------------------------------------------------
    // Constant sum masks
    // ------------------------------------------------------------------------

    // Bits of sum over t of term_t * alpha^(degree_t * scale) that give
    // output_bit, with degree_t = first_degree + t * degree_step and term_t
    // in bits 8t+7:8t
    function automatic logic [LOCATOR_TERMS*8-1:0] sum_mask(
        input int first_degree,
        input int degree_step,
        input int term_count,
        input int scale,
        input int output_bit
    );
        logic [LOCATOR_TERMS*8-1:0] mask;
        logic [63:0] rows;
        mask = '0;
        for (int term = 0; term < term_count; term++) begin
            rows = gf_mul_rows(gf_power((first_degree + term * degree_step) * scale));
            mask[8*term +: 8] = rows[8*output_bit +: 8];
        end
        return mask;
    endfunction

endpackage
