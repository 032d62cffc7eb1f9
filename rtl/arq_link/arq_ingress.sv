// ============================================================================
// arq_ingress.sv
// Ingress skid buffer and configuration packet parser
// ============================================================================

module arq_ingress (
    input  logic         clk,
    input  logic         reset,
    input  logic         port_reset,
    input  logic         scan_en,
    input  logic         open,

    input  logic [127:0] ing_tdata,
    input  logic         ing_tvalid,
    output logic         ing_tready,
    input  logic         ing_tlast,
    input  logic         ing_tuser,

    output logic [127:0] seg_data,
    output logic         seg_valid,
    input  logic         seg_ready,
    output logic         seg_last,

    output logic         config_valid,
    output logic [63:0]  config_data,
    input  logic         config_done,

    output logic         malformed_event
);

    // ------------------------------------------------------------------------
    // Port side
    // ------------------------------------------------------------------------

    logic accept;
    logic port_dropping;
    logic config_hold;
    logic single_config_accepted;

    assign accept = ing_tvalid && ing_tready;
    assign single_config_accepted = accept && ing_tuser && ing_tlast && !port_dropping;

    // A configuration beat without tlast opens a packet that is dropped up to
    // its last beat, so the port tracks it with the same rule as the head.
    always_ff @(posedge clk) begin
        if (reset) begin
            port_dropping <= 1'b0;
        end else if (accept) begin
            if (port_dropping) begin
                port_dropping <= !ing_tlast;
            end else begin
                port_dropping <= ing_tuser && !ing_tlast;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            config_hold <= 1'b0;
        end else if (single_config_accepted) begin
            config_hold <= 1'b1;
        end else if (config_done) begin
            config_hold <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    logic         head_valid;
    logic [127:0] head_data;
    logic         head_last;
    logic         head_user;
    logic         skid_valid;
    logic [127:0] skid_data;
    logic         skid_last;
    logic         skid_user;
    logic         head_dropping;
    logic         head_is_segment;
    logic         head_take;
    logic         skid_valid_next;
    logic         config_hold_next;

    assign head_is_segment = !head_dropping && !head_user;
    assign head_take = head_valid && (head_is_segment ? seg_ready : 1'b1);

    assign skid_valid_next = (head_take || !head_valid) ? 1'b0 : (skid_valid || accept);
    assign config_hold_next = single_config_accepted || (config_hold && !config_done);

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (head_take || !head_valid) begin
                head_valid <= skid_valid || accept;
                skid_valid <= 1'b0;
            end else if (accept) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || port_reset) begin
            ing_tready <= 1'b0;
        end else begin
            ing_tready <= open && !skid_valid_next && !config_hold_next;
        end
    end

    logic head_clk;
    logic skid_clk;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_take || !head_valid),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    // The skid register loads whenever the port is ready and the head stays,
    // whether or not a beat is offered, so that ing_tvalid reaches no clock
    // gate; skid_valid says whether it holds a beat. While it holds one,
    // ing_tready is low and it keeps its beat.
    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (ing_tready && !(head_take || !head_valid)),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge head_clk) begin
        if (skid_valid) begin
            head_data <= skid_data;
            head_last <= skid_last;
            head_user <= skid_user;
        end else begin
            head_data <= ing_tdata;
            head_last <= ing_tlast;
            head_user <= ing_tuser;
        end
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= ing_tdata;
        skid_last <= ing_tlast;
        skid_user <= ing_tuser;
    end

    // ------------------------------------------------------------------------
    // Head parser
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            head_dropping <= 1'b0;
        end else if (head_take) begin
            if (head_dropping) begin
                head_dropping <= !head_last;
            end else begin
                head_dropping <= head_user && !head_last;
            end
        end
    end

    assign seg_data  = head_data;
    assign seg_last  = head_last;
    assign seg_valid = head_valid && head_is_segment;

    assign config_valid    = head_valid && !head_dropping && head_user && head_last;
    assign config_data     = head_data[63:0];
    assign malformed_event = head_valid && !head_dropping && head_user && !head_last;

endmodule
