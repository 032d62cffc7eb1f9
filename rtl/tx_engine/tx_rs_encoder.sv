// ============================================================================
// tx_rs_encoder.sv
// RS(240,208) systematic encoder, four symbols per cycle
// ============================================================================

module tx_rs_encoder
    import gf256_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        enable,
    input  logic [31:0] symbols,
    input  logic        data_word,
    output logic [31:0] stream_word
);

    // Four LFSR steps fold into one update that depends on the top symbols
    // only through y = x + r[31-i], with constant coefficients per (k, i).
    function automatic logic [1023:0] fold_coefficients();
        logic [32:0][7:0]       generator;
        logic [31:0][7:0]       state;
        logic [7:0]             feedback;
        logic [1023:0]          coefficients;
        generator = rs_generator();
        for (int unit = 0; unit < 4; unit++) begin
            state = '0;
            for (int step = 0; step < 4; step++) begin
                feedback = (step == unit ? 8'h01 : 8'h00) ^ state[31];
                for (int degree = 31; degree > 0; degree--) begin
                    state[degree] = state[degree - 1] ^ gf_mul(generator[degree], feedback);
                end
                state[0] = gf_mul(generator[0], feedback);
            end
            for (int degree = 0; degree < 32; degree++) begin
                coefficients[8 * (4 * degree + unit) +: 8] = state[degree];
            end
        end
        return coefficients;
    endfunction

    localparam logic [1023:0] FOLD = fold_coefficients();

    logic [31:0]      symbols_q;
    logic             data_q;
    logic [31:0][7:0] remainder;
    logic [3:0][7:0]  folded;

    // Input register
    always_ff @(posedge clk) begin
        if (reset) begin
            data_q <= 1'b0;
        end else if (enable) begin
            data_q <= data_word;
        end
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            symbols_q <= symbols;
        end
    end

    // Remainder update
    always_comb begin
        for (int unit = 0; unit < 4; unit++) begin
            folded[unit] = symbols_q[8 * unit +: 8] ^ remainder[31 - unit];
        end
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            for (int degree = 0; degree < 32; degree++) begin
                logic [7:0] updated;
                updated = (degree >= 4) ? remainder[degree - 4] : 8'h00;
                if (data_q) begin
                    for (int unit = 0; unit < 4; unit++) begin
                        updated = updated ^ gf_mul(FOLD[8 * (4 * degree + unit) +: 8], folded[unit]);
                    end
                end
                remainder[degree] <= updated;
            end
        end
    end

    // Output word: data as it entered, then the remainder four bytes at a time
    always_ff @(posedge clk) begin
        if (enable) begin
            stream_word <= data_q ? symbols_q : {remainder[28], remainder[29], remainder[30], remainder[31]};
        end
    end

endmodule
