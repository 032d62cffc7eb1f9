// ============================================================================
// tx_event_counter.sv
// 32-bit event counter with registered nibble carries
// ============================================================================

module tx_event_counter (
    input  logic        clk,
    input  logic        reset,
    input  logic        clear,
    input  logic [2:0]  step,
    output logic [31:0] value
);

    // Flag k is set while nibble k holds 0xf. The flags are registered, so
    // the carry into every nibble is a short AND instead of a ripple chain.
    logic [7:1] all_ones;
    logic [4:0] low_sum;
    logic [7:0] carry_in;

    assign low_sum = {1'b0, value[3:0]} + 5'(step);

    always_comb begin
        logic chain;
        chain       = low_sum[4];
        carry_in[0] = 1'b0;
        carry_in[1] = chain;
        for (int nibble = 2; nibble < 8; nibble++) begin
            chain            = chain && all_ones[nibble - 1];
            carry_in[nibble] = chain;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || clear) begin
            value    <= 32'h0;
            all_ones <= 7'h00;
        end else begin
            value[3:0] <= low_sum[3:0];
            for (int nibble = 1; nibble < 8; nibble++) begin
                if (carry_in[nibble]) begin
                    value[4 * nibble +: 4] <= value[4 * nibble +: 4] + 4'd1;
                end
                all_ones[nibble] <= carry_in[nibble] ? value[4 * nibble +: 4] == 4'he
                                                     : value[4 * nibble +: 4] == 4'hf;
            end
        end
    end

endmodule
