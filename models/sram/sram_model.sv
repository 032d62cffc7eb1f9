// ============================================================================
// sram_model.sv
// Behavioural single-port SRAM for simulation
// ============================================================================

// A write replaces the whole word and leaves the read port unchanged. The
// output holds its value in every cycle without a read, so a stalled reader
// keeps its data, unlike the kit's own model.
module sram_model #(
    parameter int WIDTH = 64,
    parameter int DEPTH = 256,
    parameter int ADDRESS_WIDTH = 8
) (
    input  logic                     clk,
    input  logic                     ce_in,
    input  logic                     we_in,
    input  logic [ADDRESS_WIDTH-1:0] addr_in,
    input  logic [WIDTH-1:0]         wd_in,
    output logic [WIDTH-1:0]         rd_out
);

    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
