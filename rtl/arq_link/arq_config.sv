// ============================================================================
// arq_config.sv
// Configuration requests, register bus and responses
// ============================================================================

module arq_config (
    input  logic               clk,
    input  logic               reset,

    input  logic               config_valid,
    input  logic [63:0]        config_data,

    output logic               register_valid,
    output logic               register_write,
    output logic [5:0]         register_address,
    output logic [31:0]        register_wdata,
    input  logic [31:0]        register_rdata,

    output logic [4:0]         cfg_valid,
    output logic               cfg_write,
    output logic [5:0]         cfg_address,
    output logic [31:0]        cfg_wdata,
    input  logic [4:0][31:0]   cfg_rdata,

    output logic               response_valid,
    output logic [127:0]       response_data,
    input  logic               response_taken
);

    localparam logic [7:0] COMMAND_READ  = 8'h01;
    localparam logic [7:0] COMMAND_WRITE = 8'h02;

    typedef enum logic [2:0] {
        IDLE,
        LOCAL,
        BUS_WAIT_1,
        BUS_WAIT_2,
        BUS_CAPTURE,
        RESPOND
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    logic [7:0]  request_command;
    logic [3:0]  request_target;
    logic [5:0]  request_address;
    logic [7:0]  request_tag;
    logic [31:0] request_data;
    logic        request_known;

    assign request_command = config_data[7:0];
    assign request_target  = config_data[11:8];
    assign request_address = config_data[21:16];
    assign request_tag     = config_data[31:24];
    assign request_data    = config_data[63:32];
    assign request_known   = (request_command == COMMAND_READ || request_command == COMMAND_WRITE)
                          && request_target <= 4'd5;

    logic [7:0]  held_command;
    logic [3:0]  held_target;
    logic [5:0]  held_address;
    logic [7:0]  held_tag;
    logic [31:0] response_value;
    logic        response_error;

    always_ff @(posedge clk) begin
        if (config_valid && state == IDLE) begin
            held_command <= request_command;
            held_target  <= request_target;
            held_address <= request_address;
            held_tag     <= request_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            state          <= IDLE;
            response_error <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (config_valid) begin
                        response_error <= !request_known;
                        if (!request_known) begin
                            state <= RESPOND;
                        end else if (request_target == 4'd0) begin
                            state <= LOCAL;
                        end else begin
                            state <= BUS_WAIT_1;
                        end
                    end
                end
                LOCAL: begin
                    state <= RESPOND;
                end
                BUS_WAIT_1: begin
                    state <= BUS_WAIT_2;
                end
                BUS_WAIT_2: begin
                    state <= BUS_CAPTURE;
                end
                BUS_CAPTURE: begin
                    state <= RESPOND;
                end
                RESPOND: begin
                    if (response_taken) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Top register access
    // ------------------------------------------------------------------------

    assign register_valid   = state == IDLE && config_valid && request_known && request_target == 4'd0;
    assign register_write   = request_command == COMMAND_WRITE;
    assign register_address = request_address;
    assign register_wdata   = request_data;

    // ------------------------------------------------------------------------
    // Partition register bus
    // ------------------------------------------------------------------------

    logic bus_start;

    assign bus_start = state == IDLE && config_valid && request_known && request_target != 4'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_valid <= '0;
        end else begin
            for (int target = 0; target < 5; target++) begin
                cfg_valid[target] <= bus_start && request_target == 4'(target + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (bus_start) begin
            cfg_write   <= request_command == COMMAND_WRITE;
            cfg_address <= request_address;
            cfg_wdata   <= request_data;
        end
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (state == IDLE && config_valid) begin
            response_value <= '0;
        end else if (state == LOCAL) begin
            response_value <= register_rdata;
        end else if (state == BUS_CAPTURE) begin
            response_value <= cfg_rdata[held_target - 4'd1];
        end
    end

    assign response_valid = state == RESPOND;

    always_comb begin
        response_data         = '0;
        response_data[7:0]    = held_command;
        response_data[11:8]   = held_target;
        response_data[21:16]  = held_address;
        response_data[31:24]  = held_tag;
        response_data[63:32]  = response_value;
        response_data[64]     = response_error;
    end

endmodule
