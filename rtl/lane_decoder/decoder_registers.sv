// ============================================================================
// decoder_registers.sv
// Lane decoder register bank
// ============================================================================

module decoder_registers (
    input  logic        clk,
    input  logic        reset,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [5:0]  cfg_address,
    input  logic [31:0] cfg_wdata,
    output logic [31:0] cfg_rdata,
    input  logic        locked,
    input  logic        aligned,
    input  logic        filled,
    input  logic [3:0]  commutator_phase,
    input  logic [1:0]  codeword_phase,
    input  logic [1:0]  segment_phase,
    input  logic        event_codeword,
    input  logic        event_corrected,
    input  logic        event_uncorrectable,
    input  logic [5:0]  event_erasures,
    input  logic        event_segment,
    input  logic        event_crc_error,
    input  logic        event_lock_loss,
    output logic [7:0]  lock_good,
    output logic [7:0]  lock_loss,
    output logic        relock
);

    localparam logic [5:0] STATUS        = 6'h00;
    localparam logic [5:0] CONTROL       = 6'h01;
    localparam logic [5:0] CODEWORDS     = 6'h02;
    localparam logic [5:0] CORRECTED     = 6'h03;
    localparam logic [5:0] UNCORRECTABLE = 6'h04;
    localparam logic [5:0] ERASURES      = 6'h05;
    localparam logic [5:0] SEGMENTS      = 6'h06;
    localparam logic [5:0] CRC_ERRORS    = 6'h07;
    localparam logic [5:0] LOCK_LOSSES   = 6'h08;
    localparam int         COUNTERS      = 7;

    logic        request;
    logic        request_write;
    logic [5:0]  request_address;
    logic [31:0] request_data;
    logic [31:0] status_word;
    logic [31:0] count [COUNTERS];
    logic [31:0] increment [COUNTERS];
    logic [31:0] read_value;
    logic [COUNTERS-1:0] clear;

    // Bus registers
    always_ff @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
        end else begin
            request <= cfg_valid;
        end
    end

    // Bus fields are sampled in every cycle with no enable, because logic
    // between a port and its first flop took the bus one cycle late in the
    // Yosys netlist as simulated. They are read only after a request.
    always_ff @(posedge clk) begin
        request_write   <= cfg_write;
        request_address <= cfg_address;
        request_data    <= cfg_wdata;
    end

    assign status_word = {14'd0, segment_phase, 2'd0, codeword_phase, commutator_phase,
                          5'd0, filled, aligned, locked};

    // Control
    always_ff @(posedge clk) begin
        if (reset) begin
            lock_good <= 8'd4;
            lock_loss <= 8'd8;
            relock    <= 1'b0;
        end else begin
            relock <= 1'b0;
            if (request && request_write && request_address == CONTROL) begin
                lock_good <= request_data[7:0];
                lock_loss <= request_data[15:8];
                relock    <= request_data[16];
            end
        end
    end

    // Counters, in address order from CODEWORDS
    assign increment[0] = {31'd0, event_codeword};
    assign increment[1] = {31'd0, event_corrected};
    assign increment[2] = {31'd0, event_uncorrectable};
    assign increment[3] = event_codeword ? {26'd0, event_erasures} : 32'd0;
    assign increment[4] = {31'd0, event_segment};
    assign increment[5] = {31'd0, event_crc_error};
    assign increment[6] = {31'd0, event_lock_loss};

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        assign clear[index] = request && request_write && (request_address == CODEWORDS + 6'(index));

        // The upper half takes the carry of the lower half one cycle later,
        // and a read adds a carry still in flight, to keep the carry chain
        // within one cycle.
        logic [15:0] count_low;
        logic [15:0] count_high;
        logic [16:0] low_sum;
        logic        carry;

        assign low_sum = {1'b0, count_low} + {1'b0, increment[index][15:0]};

        always_ff @(posedge clk) begin
            if (reset || clear[index]) begin
                count_low  <= 16'd0;
                count_high <= 16'd0;
                carry      <= 1'b0;
            end else begin
                count_low  <= low_sum[15:0];
                count_high <= count_high + {15'd0, carry};
                carry      <= low_sum[16];
            end
        end

        assign count[index] = {count_high + {15'd0, carry}, count_low};
    end

    // Read data, after a write the new value
    always_comb begin
        case (request_address)
            STATUS:        read_value = status_word;
            CONTROL:       read_value = request_write ? {16'd0, request_data[15:0]}
                                                      : {16'd0, lock_loss, lock_good};
            CODEWORDS:     read_value = request_write ? 32'd0 : count[0];
            CORRECTED:     read_value = request_write ? 32'd0 : count[1];
            UNCORRECTABLE: read_value = request_write ? 32'd0 : count[2];
            ERASURES:      read_value = request_write ? 32'd0 : count[3];
            SEGMENTS:      read_value = request_write ? 32'd0 : count[4];
            CRC_ERRORS:    read_value = request_write ? 32'd0 : count[5];
            LOCK_LOSSES:   read_value = request_write ? 32'd0 : count[6];
            default:       read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_rdata <= 32'd0;
        end else if (request) begin
            cfg_rdata <= read_value;
        end
    end

endmodule
