// ============================================================================
// tx_bank_port.sv
// One bank shared by its ring and the staging pool
// ============================================================================

module tx_bank_port
    import tx_engine_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic        ring_valid,
    input  logic        ring_write,
    input  logic [7:0]  ring_address,
    input  logic [63:0] ring_data,

    input  logic        pool_valid,
    input  logic        pool_write,
    input  logic        pool_upper,
    input  logic [3:0]  pool_entry,
    input  logic [127:0] pool_data,

    output logic [63:0] bank_data
);

    logic       enable_q;
    logic       write_q;
    logic       pool_q;
    logic       upper_q;
    logic [7:0] address_q;

    // Access registers. Write data stays in the ring and pool registers,
    // which hold it for the access cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            enable_q <= 1'b0;
            write_q  <= 1'b0;
        end else begin
            enable_q <= ring_valid || pool_valid;
            write_q  <= (ring_valid && ring_write) || (pool_valid && pool_write);
        end
    end

    // The ring and the pool never share a cycle, so the early ring request
    // selects the address.
    always_ff @(posedge clk) begin
        pool_q    <= pool_valid;
        upper_q   <= pool_upper;
        address_q <= ring_valid ? ring_address : 8'(RING_WORDS) + {4'h0, pool_entry};
    end

    sram_256x64 u_sram (
        .clk        (clk),
        .enable     (enable_q),
        .write      (write_q),
        .address    (address_q),
        .write_data (pool_q ? (upper_q ? pool_data[127:64] : pool_data[63:0]) : ring_data),
        .read_data  (bank_data)
    );

    // Assertions hold only from the first reset on. The flag starts at zero
    // in simulation alone, and nothing but the assertions reads it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    // One access per bank and cycle
    single_access : assert property (@(posedge clk) disable iff (reset || !reset_seen)
        !(ring_valid && pool_valid));

endmodule
