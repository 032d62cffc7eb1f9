// ============================================================================
// tx_bank_port.sv
// One interleaver bank with its access and read registers
// ============================================================================

module tx_bank_port #(
    parameter int BANK = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         ring_valid,
    input  logic [2:0]   ring_bank,
    input  logic         ring_write,
    input  logic [7:0]   ring_address,
    input  logic [63:0]  ring_data,

    input  logic         read_valid,
    input  logic [1:0]   read_bank,
    input  logic [7:0]   read_address,

    input  logic         low_valid,
    input  logic         low_chosen,
    input  logic [1:0]   low_bank,
    input  logic [7:0]   low_address,
    input  logic         high_valid,
    input  logic         high_chosen,
    input  logic [1:0]   high_bank,
    input  logic [7:0]   high_address,
    input  logic [127:0] beat_data,

    output logic [63:0]  bank_data
);

    logic        ring_hit;
    logic        read_hit;
    logic        low_hit;
    logic        high_hit;
    logic        low_pick;
    logic        high_pick;
    logic        enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [63:0] write_data_q;
    logic [63:0] read_data;
    logic        read_done;
    logic        capture_clk;

    assign ring_hit = ring_valid && ring_bank == 3'(BANK);
    assign read_hit = read_valid && read_bank == 2'(BANK);
    assign low_hit  = low_valid && low_bank == 2'(BANK);
    assign high_hit = high_valid && high_bank == 2'(BANK);

    // Address and data follow the bank choice alone, which is known a cycle
    // early. Only the enables wait for the drop decision.
    assign low_pick  = low_chosen && low_bank == 2'(BANK);
    assign high_pick = high_chosen && high_bank == 2'(BANK);

    // Access registers
    always_ff @(posedge clk) begin
        if (reset) begin
            enable_q <= 1'b0;
            write_q  <= 1'b0;
        end else begin
            enable_q <= ring_hit || read_hit || low_hit || high_hit;
            write_q  <= (ring_hit && ring_write) || low_hit || high_hit;
        end
    end

    always_ff @(posedge clk) begin
        if (ring_hit) begin
            address_q <= ring_address;
        end else if (read_hit) begin
            address_q <= read_address;
        end else if (low_pick) begin
            address_q <= low_address;
        end else if (high_pick) begin
            address_q <= high_address;
        end
    end

    always_ff @(posedge clk) begin
        if (ring_hit && ring_write) begin
            write_data_q <= ring_data;
        end else if (low_pick) begin
            write_data_q <= beat_data[63:0];
        end else if (high_pick) begin
            write_data_q <= beat_data[127:64];
        end
    end

    sram_256x64 u_sram (
        .clk        (clk),
        .enable     (enable_q),
        .write      (write_q),
        .address    (address_q),
        .write_data (write_data_q),
        .read_data  (read_data)
    );

    // Read register
    always_ff @(posedge clk) begin
        if (reset) begin
            read_done <= 1'b0;
        end else begin
            read_done <= enable_q && !write_q;
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        bank_data <= read_data;
    end

    // One access per bank and cycle
    single_access : assert property (@(posedge clk) disable iff (reset)
        $onehot0({ring_hit, read_hit, low_hit, high_hit}));

endmodule
