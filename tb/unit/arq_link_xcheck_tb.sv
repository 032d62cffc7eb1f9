// ============================================================================
// arq_link_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

module arq_link_xcheck_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [127:0] egr_tdata;
    logic         egr_tvalid;
    logic         egr_tlast;
    logic [2:0]   egr_tid;
    logic [17:0]  egr_tuser;
    logic         ing_tready;
    logic [63:0]  req_data;
    logic         req_valid;
    logic [7:0]   scan_out;
    logic [31:0]  tx_data [4];
    logic [3:0]   tx_valid;
    int           unknown = 0;

    always #0.5 clk = ~clk;

    arq_link dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out),
        .dsp_rx0_data  (32'h0),
        .dsp_rx0_erase (4'h0),
        .dsp_rx0_valid (1'b0),
        .dsp_rx1_data  (32'h0),
        .dsp_rx1_erase (4'h0),
        .dsp_rx1_valid (1'b0),
        .dsp_rx2_data  (32'h0),
        .dsp_rx2_erase (4'h0),
        .dsp_rx2_valid (1'b0),
        .dsp_rx3_data  (32'h0),
        .dsp_rx3_erase (4'h0),
        .dsp_rx3_valid (1'b0),
        .dsp_tx0_data  (tx_data[0]),
        .dsp_tx0_valid (tx_valid[0]),
        .dsp_tx1_data  (tx_data[1]),
        .dsp_tx1_valid (tx_valid[1]),
        .dsp_tx2_data  (tx_data[2]),
        .dsp_tx2_valid (tx_valid[2]),
        .dsp_tx3_data  (tx_data[3]),
        .dsp_tx3_valid (tx_valid[3]),
        .ing_tdata     (128'h0),
        .ing_tvalid    (1'b0),
        .ing_tready    (ing_tready),
        .ing_tlast     (1'b0),
        .ing_tuser     (1'b0),
        .egr_tdata     (egr_tdata),
        .egr_tvalid    (egr_tvalid),
        .egr_tready    (1'b1),
        .egr_tlast     (egr_tlast),
        .egr_tid       (egr_tid),
        .egr_tuser     (egr_tuser),
        .req_data      (req_data),
        .req_valid     (req_valid),
        .req_ready     (1'b1)
    );

    // Control outputs from the end of the reset pipeline onwards
    initial begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        repeat (3000) begin
            @(negedge clk);
            if ($isunknown({ing_tready, egr_tvalid, req_valid, tx_valid, scan_out})) begin
                unknown++;
                if (unknown < 5) begin
                    $display("ERROR unknown control output at %0t: ing_tready %b egr_tvalid %b req_valid %b tx_valid %b",
                             $time, ing_tready, egr_tvalid, req_valid, tx_valid);
                end
            end
        end
        $display("FIGURE unknown_control_cycles %0d", unknown);
        if (unknown == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
