// ============================================================================
// arq_egress.sv
// Round-robin merge of lane beats and responses
// ============================================================================

module arq_egress (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic [3:0]          lane_valid,
    input  logic [3:0][127:0]   lane_data,
    input  logic [3:0]          lane_last,
    input  logic [3:0][17:0]    lane_user,
    output logic [3:0]          lane_pop,

    input  logic                response_valid,
    input  logic [127:0]        response_data,
    output logic                response_taken,
    output logic                response_left,

    output logic [127:0]        egr_tdata,
    output logic                egr_tvalid,
    input  logic                egr_tready,
    output logic                egr_tlast,
    output logic [2:0]          egr_tid,
    output logic [17:0]         egr_tuser
);

    localparam int SOURCES = 5;

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    logic [SOURCES-1:0] request;
    logic [2:0]         last_grant;
    logic [2:0]         grant;
    logic               grant_valid;

    assign request = {response_valid, lane_valid};

    always_comb begin
        grant       = '0;
        grant_valid = 1'b0;
        for (int step = SOURCES; step >= 1; step--) begin
            int source;
            source = (int'(last_grant) + step) % SOURCES;
            if (request[source]) begin
                grant       = 3'(source);
                grant_valid = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic load;

    assign load = !egr_tvalid || egr_tready;

    always_ff @(posedge clk) begin
        if (reset) begin
            egr_tvalid <= 1'b0;
            last_grant <= 3'(SOURCES - 1);
        end else if (load) begin
            egr_tvalid <= grant_valid;
            if (grant_valid) begin
                last_grant <= grant;
            end
        end
    end

    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load && grant_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        begin
            egr_tid <= grant;
            if (grant == 3'd4) begin
                egr_tdata <= response_data;
                egr_tlast <= 1'b1;
                egr_tuser <= '0;
            end else begin
                egr_tdata <= lane_data[grant[1:0]];
                egr_tlast <= lane_last[grant[1:0]];
                egr_tuser <= lane_user[grant[1:0]];
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_pop[lane] = load && grant_valid && grant == 3'(lane);
        end
    end

    assign response_taken = load && grant_valid && grant == 3'd4;
    assign response_left  = egr_tvalid && egr_tready && egr_tid == 3'd4;

endmodule
