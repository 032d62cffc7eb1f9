// ============================================================================
// arq_egress.sv
// Round-robin merge of lane beats and responses
// ============================================================================

module arq_egress (
    input  logic                clk,
    input  logic                reset,
    input  logic                port_reset,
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
    logic [SOURCES-1:0] after_last;
    logic [SOURCES-1:0] masked;
    logic [SOURCES-1:0] chosen;
    logic [2:0]         last_grant;
    logic [2:0]         grant;
    logic               grant_valid;

    assign request = {response_valid, lane_valid};

    // Sources after the last grant first, then from source 0
    always_comb begin
        for (int source = 0; source < SOURCES; source++) begin
            after_last[source] = 3'(source) > last_grant;
        end
        masked = request & after_last;
        chosen = '0;
        grant  = '0;
        for (int source = SOURCES - 1; source >= 0; source--) begin
            if (masked != '0 ? masked[source] : request[source]) begin
                chosen = '0;
                chosen[source] = 1'b1;
                grant = 3'(source);
            end
        end
        grant_valid = request != '0;
    end

    // ------------------------------------------------------------------------
    // Selected beat, output register and skid register
    // ------------------------------------------------------------------------

    // The granted beat waits one stage before the port, so that neither the
    // arbitration nor the lane read mux sits behind egr_tready. A skid
    // register behind the output register takes the selected beat when the
    // port stalls, so the selected stage moves on the skid register's state
    // alone and egr_tready reaches only the output and skid registers.
    logic         selected_valid;
    logic [127:0] selected_data;
    logic         selected_last;
    logic [2:0]   selected_id;
    logic [17:0]  selected_user;
    logic         skid_valid;
    logic [127:0] skid_data;
    logic         skid_last;
    logic [2:0]   skid_id;
    logic [17:0]  skid_user;
    logic         output_free;
    logic         selected_free;
    logic         take;

    assign output_free   = !egr_tvalid || egr_tready;
    assign selected_free = !selected_valid || !skid_valid;
    assign take          = selected_free && grant_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            selected_valid <= 1'b0;
            skid_valid     <= 1'b0;
            last_grant     <= 3'(SOURCES - 1);
        end else begin
            if (selected_free) begin
                selected_valid <= grant_valid;
            end
            skid_valid <= !output_free && (skid_valid || selected_valid);
            if (take) begin
                last_grant <= grant;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || port_reset) begin
            egr_tvalid <= 1'b0;
        end else if (output_free) begin
            egr_tvalid <= skid_valid || selected_valid;
        end
    end

    logic selected_clk;
    logic skid_clk;

    clock_gate u_selected_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (selected_clk)
    );

    // The skid register copies the selected beat whenever it is empty, so
    // that its clock gate sees no port signal; skid_valid says whether the
    // copy is a beat that the port did not take.
    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (selected_valid && !skid_valid),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    // One-hot select, so the grant drives an AND-OR and not a mux tree
    logic [127:0] chosen_data;
    logic         chosen_last;
    logic [17:0]  chosen_user;

    always_comb begin
        chosen_data = chosen[4] ? response_data : '0;
        chosen_last = chosen[4];
        chosen_user = '0;
        for (int lane = 0; lane < 4; lane++) begin
            chosen_data = chosen_data | (chosen[lane] ? lane_data[lane] : '0);
            chosen_last = chosen_last | (chosen[lane] && lane_last[lane]);
            chosen_user = chosen_user | (chosen[lane] ? lane_user[lane] : '0);
        end
    end

    always_ff @(posedge selected_clk) begin
        selected_id   <= grant;
        selected_data <= chosen_data;
        selected_last <= chosen_last;
        selected_user <= chosen_user;
    end

    always_ff @(posedge skid_clk) begin
        skid_id   <= selected_id;
        skid_data <= selected_data;
        skid_last <= selected_last;
        skid_user <= selected_user;
    end

    // The skid register holds the older beat, so it leaves first. The output
    // register takes its enable at its data inputs, not through a clock
    // gate, whose clock pin would be clocked a gate and a subtree ahead of
    // the registers that egr_tready is budgeted against.
    always_ff @(posedge clk) begin
        if (output_free && (skid_valid || selected_valid)) begin
            egr_tdata <= skid_valid ? skid_data : selected_data;
            egr_tlast <= skid_valid ? skid_last : selected_last;
            egr_tid   <= skid_valid ? skid_id   : selected_id;
            egr_tuser <= skid_valid ? skid_user : selected_user;
        end
    end

    assign lane_pop       = {4{take}} & chosen[3:0];
    assign response_taken = take && chosen[4];

    // The response on the port is flagged with the output register, so
    // egr_tready reaches ing_tready through one gate.
    logic response_on_port;

    always_ff @(posedge clk) begin
        if (reset) begin
            response_on_port <= 1'b0;
        end else if (output_free) begin
            response_on_port <= skid_valid ? skid_id == 3'd4 : selected_valid && selected_id == 3'd4;
        end
    end

    assign response_left = response_on_port && egr_tready;

endmodule
