// ============================================================================
// rs_chien_forney.sv
// Chien search and Forney evaluation over the data bytes
// ============================================================================

module rs_chien_forney
    import gf256_pkg::*;
    import rs_decoder_pkg::*;
#(
    parameter int CHIEN_PARALLELISM = 4
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          scan_en,
    input  logic                          start,
    input  logic                          used,
    input  logic [LOCATOR_TERMS-1:1][7:0] lambda,
    input  logic [31:0][7:0]              omega,
    output logic                          word_valid,
    output logic                          word_first,
    output logic [31:0]                   word_mask
);

    localparam int P = CHIEN_PARALLELISM;

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    // The start cycle is phase 0. Steps are issued in phases 1 to 52 and
    // word k leaves the realignment in phase k + 4.
    localparam int LAST_ISSUE_PHASE = DATA_WORDS;
    localparam int FIRST_WORD_PHASE = OUTPUT_DELAY - 1;
    localparam int LAST_WORD_PHASE  = FIRST_WORD_PHASE + DATA_WORDS - 1;

    logic       running;
    logic [5:0] phase;
    logic       engine_used;
    logic       issue_window;
    logic       issue;

    always_ff @(posedge clk) begin
        if (reset) begin
            running     <= 1'b0;
            phase       <= 6'd0;
            engine_used <= 1'b0;
        end else if (start) begin
            running     <= 1'b1;
            phase       <= 6'd1;
            engine_used <= used;
        end else if (running) begin
            phase <= phase + 6'd1;
            if (phase == 6'(LAST_WORD_PHASE)) begin
                running <= 1'b0;
            end
        end
    end

    assign issue_window = running && (phase <= 6'(LAST_ISSUE_PHASE));

    // A step is issued in the cycle whose output word holds its first byte
    if (P == 4) begin : g_every_cycle
        assign issue = issue_window;
    end else begin : g_credit
        logic signed [4:0] credit;

        assign issue = issue_window && (credit > 5'sd0);

        always_ff @(posedge clk) begin
            if (reset || start) begin
                credit <= 5'sd4;
            end else if (issue_window) begin
                credit <= credit + 5'sd4 - (issue ? 5'(P) : 5'sd0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic chien_clk;
    logic stage_clk;

    clock_gate u_chien_gate (
        .clk         (clk),
        .enable      ((start && used) || (issue && engine_used)),
        .test_enable (scan_en),
        .gated_clk   (chien_clk)
    );

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (engine_used && running),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // ------------------------------------------------------------------------
    // Chien registers
    // ------------------------------------------------------------------------

    // The loaded coefficients are scaled for byte 0 at alpha^0, and every
    // step moves P bytes on.
    logic [LOCATOR_TERMS-1:0][7:0] chien_lambda;
    logic [LOCATOR_TERMS-1:1][7:0] lambda_upper;
    logic [31:0][7:0]              chien_omega;
    logic [LOCATOR_TERMS-1:1][7:0] lambda_step;
    logic [31:0][7:0]              omega_step;

    assign chien_lambda = {lambda_upper, 8'h01};

    for (genvar degree = 1; degree < LOCATOR_TERMS; degree++) begin : g_lambda_term
        localparam logic [63:0] STEP_ROWS = gf_mul_rows(gf_power(P * degree));

        for (genvar output_bit = 0; output_bit < 8; output_bit++) begin : g_bit
            assign lambda_step[degree][output_bit] = ^(chien_lambda[degree] & STEP_ROWS[8*output_bit +: 8]);
        end
    end

    for (genvar degree = 0; degree < 32; degree++) begin : g_omega_term
        localparam logic [63:0] STEP_ROWS = gf_mul_rows(gf_power(P * degree));

        for (genvar output_bit = 0; output_bit < 8; output_bit++) begin : g_bit
            assign omega_step[degree][output_bit] = ^(chien_omega[degree] & STEP_ROWS[8*output_bit +: 8]);
        end
    end

    always_ff @(posedge chien_clk) begin
        if (start) begin
            lambda_upper <= lambda;
            chien_omega  <= omega;
        end else begin
            lambda_upper <= lambda_step;
            chien_omega  <= omega_step;
        end
    end

    // ------------------------------------------------------------------------
    // Evaluation at P positions
    // ------------------------------------------------------------------------

    logic [135:0] even_terms;
    logic [127:0] odd_terms;
    logic [127:0] omega_low_terms;
    logic [127:0] omega_high_terms;

    for (genvar term = 0; term < 17; term++) begin : g_even
        assign even_terms[8*term +: 8] = chien_lambda[2*term];
    end

    for (genvar term = 0; term < 16; term++) begin : g_odd
        assign odd_terms[8*term +: 8]        = chien_lambda[2*term + 1];
        assign omega_low_terms[8*term +: 8]  = chien_omega[term];
        assign omega_high_terms[8*term +: 8] = chien_omega[16 + term];
    end

    logic [P-1:0][7:0] fresh;

    for (genvar offset = 0; offset < P; offset++) begin : g_offset
        logic [7:0] even_sum;
        logic [7:0] odd_sum;
        logic [7:0] omega_low_sum;
        logic [7:0] omega_high_sum;
        logic       root;
        logic [7:0] evaluator;
        logic [7:0] divisor;

        // Sums of the four coefficient groups
        for (genvar output_bit = 0; output_bit < 8; output_bit++) begin : g_bit
            localparam logic [LOCATOR_TERMS*8-1:0] EVEN_MASK       = sum_mask(0, 2, 17, offset, output_bit);
            localparam logic [LOCATOR_TERMS*8-1:0] ODD_MASK        = sum_mask(1, 2, 16, offset, output_bit);
            localparam logic [LOCATOR_TERMS*8-1:0] OMEGA_LOW_MASK  = sum_mask(0, 1, 16, offset, output_bit);
            localparam logic [LOCATOR_TERMS*8-1:0] OMEGA_HIGH_MASK = sum_mask(16, 1, 16, offset, output_bit);

            always_ff @(posedge stage_clk) begin
                even_sum[output_bit]       <= ^(even_terms & EVEN_MASK[135:0]);
                odd_sum[output_bit]        <= ^(odd_terms & ODD_MASK[127:0]);
                omega_low_sum[output_bit]  <= ^(omega_low_terms & OMEGA_LOW_MASK[127:0]);
                omega_high_sum[output_bit] <= ^(omega_high_terms & OMEGA_HIGH_MASK[127:0]);
            end
        end

        // Root test and divisor inverse
        always_ff @(posedge stage_clk) begin
            root      <= (even_sum ^ odd_sum) == 8'h00;
            evaluator <= omega_low_sum ^ omega_high_sum;
            divisor   <= gf_inverse(odd_sum);
        end

        // Error value
        always_ff @(posedge stage_clk) begin
            fresh[offset] <= root ? gf_mul_flat(evaluator, divisor) : 8'h00;
        end
    end

    // ------------------------------------------------------------------------
    // Realignment to words
    // ------------------------------------------------------------------------

    logic word_phase;

    assign word_phase = running && (phase >= 6'(FIRST_WORD_PHASE)) && (phase <= 6'(LAST_WORD_PHASE));

    assign word_valid = word_phase;
    assign word_first = running && (phase == 6'(FIRST_WORD_PHASE));

    if (P == 4) begin : g_direct
        assign word_mask = fresh;
    end else begin : g_realign
        logic [2:0]          issue_delay;
        logic [3:0]          leftover_count;
        logic [P-2:0][7:0]   leftover;
        logic [2*P-2:0][7:0] combined;

        always_comb begin
            combined = '0;
            for (int count = 0; count < P; count++) begin
                if (leftover_count == 4'(count)) begin
                    for (int index = 0; index < 2*P - 1; index++) begin
                        if (index < count) begin
                            combined[index] = leftover[index];
                        end else if (index - count < P) begin
                            combined[index] = fresh[index - count];
                        end
                    end
                end
            end
        end

        assign word_mask = combined[3:0];

        // Fresh bytes reach the realignment three cycles after their issue
        always_ff @(posedge clk) begin
            if (reset) begin
                issue_delay <= 3'b000;
            end else begin
                issue_delay <= {issue_delay[1:0], issue && engine_used};
            end
        end

        always_ff @(posedge clk) begin
            if (reset || start) begin
                leftover_count <= 4'd0;
            end else if (word_phase) begin
                leftover_count <= leftover_count + (issue_delay[2] ? 4'(P) : 4'd0) - 4'd4;
            end
        end

        always_ff @(posedge clk) begin
            if (word_phase) begin
                for (int index = 0; index < P - 1; index++) begin
                    leftover[index] <= combined[4 + index];
                end
            end
        end
    end

endmodule
