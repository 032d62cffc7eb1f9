// ============================================================================
// arq_registers.sv
// Top level control, status and counters
// ============================================================================

module arq_registers (
    input  logic        clk,
    input  logic        reset,

    input  logic        register_valid,
    input  logic        register_write,
    input  logic [5:0]  register_address,
    input  logic [31:0] register_wdata,
    output logic [31:0] register_rdata,

    input  logic [15:0] high_sequence,
    input  logic        high_valid,
    input  logic        sweep_busy,

    input  logic        request_event,
    input  logic [5:0]  expired_count,
    input  logic        abort_event,
    input  logic        malformed_event,
    input  logic        suppressed_event,
    input  logic        delivered_event,
    input  logic        list_full_event,

    output logic [11:0] rescan_distance,
    output logic        rescan_enable
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [5:0]  ADDRESS_ID         = 6'h00;
    localparam logic [5:0]  ADDRESS_CONTROL    = 6'h01;
    localparam logic [5:0]  ADDRESS_STATUS     = 6'h02;
    localparam logic [5:0]  ADDRESS_REQUESTS   = 6'h03;
    localparam logic [5:0]  ADDRESS_LIST_FULL  = 6'h09;

    localparam logic [31:0] IDENTIFIER         = 32'h4152_5101;
    localparam logic [11:0] DISTANCE_DEFAULT   = 12'd2048;

    localparam int COUNTERS = 7;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic control_write;

    assign control_write = register_valid && register_write && register_address == ADDRESS_CONTROL;

    always_ff @(posedge clk) begin
        if (reset) begin
            rescan_distance <= DISTANCE_DEFAULT;
            rescan_enable   <= 1'b1;
        end else if (control_write) begin
            rescan_distance <= register_wdata[11:0];
            rescan_enable   <= register_wdata[16];
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // REQUESTS, EXPIRED, ABORTS, MALFORMED, SUPPRESSED, DELIVERED, LIST_FULL

    logic [COUNTERS-1:0][31:0] counter;
    logic [COUNTERS-1:0][5:0]  increment;
    logic [COUNTERS-1:0]       counter_clear;

    assign increment[0] = {5'd0, request_event};
    assign increment[1] = expired_count;
    assign increment[2] = {5'd0, abort_event};
    assign increment[3] = {5'd0, malformed_event};
    assign increment[4] = {5'd0, suppressed_event};
    assign increment[5] = {5'd0, delivered_event};
    assign increment[6] = {5'd0, list_full_event};

    always_comb begin
        for (int index = 0; index < COUNTERS; index++) begin
            counter_clear[index] = register_valid && register_write
                                && register_address == ADDRESS_REQUESTS + 6'(index);
        end
    end

    // The low byte adds the event, and each upper byte takes its increment
    // when the carry reaches it through the all-ones flags of the bytes
    // below. Flags and increments are registered with the bytes, so no carry
    // runs past the low byte. An increment lags its byte by a cycle, which
    // is safe because a carry reaches an upper byte at most once in eight
    // cycles.
    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic [31:0]     value;
        logic [8:0]      low_sum;
        logic [3:0]      carry;
        logic [3:1]      full;
        logic [3:1][7:0] step;

        assign counter[index] = value;

        if (index == 1) begin : g_sum
            assign low_sum = {1'b0, value[7:0]} + {3'd0, increment[index]};
        end else begin : g_event
            assign low_sum = increment[index][0] ? {1'b0, value[7:0]} + 9'd1 : {1'b0, value[7:0]};
        end

        assign carry[0] = low_sum[8];
        for (genvar part = 1; part < 4; part++) begin : g_carry
            assign carry[part] = carry[part - 1] && full[part];
        end

        always_ff @(posedge clk) begin
            if (reset || counter_clear[index]) begin
                value <= '0;
                full  <= '0;
                step  <= {3{8'd1}};
            end else begin
                value[7:0] <= low_sum[7:0];
                for (int part = 1; part < 4; part++) begin
                    if (carry[part - 1]) begin
                        value[8 * part +: 8] <= step[part];
                    end
                    step[part] <= value[8 * part +: 8] + 8'd1;
                    full[part] <= carry[part - 1] ? value[8 * part +: 8] == 8'hFE : value[8 * part +: 8] == 8'hFF;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read back
    // ------------------------------------------------------------------------

    // The read is taken one cycle after the access, so it shows the value
    // after a write, as every level's register bus does.
    logic [5:0] read_address;

    always_ff @(posedge clk) begin
        if (register_valid) begin
            read_address <= register_address;
        end
    end

    always_comb begin
        register_rdata = '0;
        case (read_address)
            ADDRESS_ID:      register_rdata = IDENTIFIER;
            ADDRESS_CONTROL: register_rdata = {15'd0, rescan_enable, 4'd0, rescan_distance};
            ADDRESS_STATUS:  register_rdata = {14'd0, sweep_busy, high_valid, high_sequence};
            default: begin
                if (read_address >= ADDRESS_REQUESTS && read_address <= ADDRESS_LIST_FULL) begin
                    register_rdata = counter[read_address - ADDRESS_REQUESTS];
                end
            end
        endcase
    end

endmodule
