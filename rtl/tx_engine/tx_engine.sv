// ============================================================================
// tx_engine.sv
// Transmit partition: dealer, four lanes and registers
// ============================================================================

module tx_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic [127:0] seg_data,
    input  logic         seg_valid,
    output logic         seg_ready,
    input  logic         seg_last,

    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [5:0]   cfg_address,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,

    output logic [31:0]  tx0_data,
    output logic         tx0_valid,
    output logic [31:0]  tx1_data,
    output logic         tx1_valid,
    output logic [31:0]  tx2_data,
    output logic         tx2_valid,
    output logic [31:0]  tx3_data,
    output logic         tx3_valid
);

    // The flow inserts the scan chains
    assign scan_out = 8'h00;

    logic reset;

    reset_pipeline u_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    // ------------------------------------------------------------------------
    // Dealer and idle header
    // ------------------------------------------------------------------------

    logic         beat_valid;
    logic [1:0]   beat_lane;
    logic [5:0]   beat_index;
    logic [7:0]   beat_barred;
    logic         beat_first;
    logic         beat_last;
    logic [127:0] beat_data;
    logic [3:0]   slot_decision;
    logic         slot_data;
    logic [15:0]  sequence_number;
    logic         number_valid;
    logic         segment_event;
    logic         retransmission_event;
    logic         malformed_event;
    logic         idle_event;
    logic [23:0]  idle_header;
    logic [31:0]  idle_crc;

    tx_dealer u_dealer (
        .clk                  (clk),
        .reset                (reset),
        .seg_data             (seg_data),
        .seg_valid            (seg_valid),
        .seg_last             (seg_last),
        .seg_ready            (seg_ready),
        .beat_valid           (beat_valid),
        .beat_lane            (beat_lane),
        .beat_index           (beat_index),
        .beat_barred          (beat_barred),
        .beat_first           (beat_first),
        .beat_last            (beat_last),
        .beat_data            (beat_data),
        .slot_decision        (slot_decision),
        .slot_data            (slot_data),
        .sequence_number      (sequence_number),
        .number_valid         (number_valid),
        .segment_event        (segment_event),
        .retransmission_event (retransmission_event),
        .malformed_event      (malformed_event),
        .idle_event           (idle_event)
    );

    tx_idle u_idle (
        .clk             (clk),
        .sequence_number (sequence_number),
        .number_valid    (number_valid),
        .idle_header     (idle_header),
        .idle_crc        (idle_crc)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [3:0][31:0] lane_data;
    logic [3:0]       lane_valid;
    logic [3:0]       underrun;

    // Lane k owns banks u_lane<k>.u_bank0 to u_bank3
    tx_lane u_lane0 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid && beat_lane == 2'd0),
        .beat_index    (beat_index),
        .beat_barred   (beat_barred),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .beat_data     (beat_data),
        .slot_decision (slot_decision[0]),
        .slot_data     (slot_data),
        .idle_header   (idle_header),
        .idle_crc      (idle_crc),
        .lane_data     (lane_data[0]),
        .lane_valid    (lane_valid[0]),
        .underrun      (underrun[0])
    );

    tx_lane u_lane1 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid && beat_lane == 2'd1),
        .beat_index    (beat_index),
        .beat_barred   (beat_barred),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .beat_data     (beat_data),
        .slot_decision (slot_decision[1]),
        .slot_data     (slot_data),
        .idle_header   (idle_header),
        .idle_crc      (idle_crc),
        .lane_data     (lane_data[1]),
        .lane_valid    (lane_valid[1]),
        .underrun      (underrun[1])
    );

    tx_lane u_lane2 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid && beat_lane == 2'd2),
        .beat_index    (beat_index),
        .beat_barred   (beat_barred),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .beat_data     (beat_data),
        .slot_decision (slot_decision[2]),
        .slot_data     (slot_data),
        .idle_header   (idle_header),
        .idle_crc      (idle_crc),
        .lane_data     (lane_data[2]),
        .lane_valid    (lane_valid[2]),
        .underrun      (underrun[2])
    );

    tx_lane u_lane3 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid && beat_lane == 2'd3),
        .beat_index    (beat_index),
        .beat_barred   (beat_barred),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .beat_data     (beat_data),
        .slot_decision (slot_decision[3]),
        .slot_data     (slot_data),
        .idle_header   (idle_header),
        .idle_crc      (idle_crc),
        .lane_data     (lane_data[3]),
        .lane_valid    (lane_valid[3]),
        .underrun      (underrun[3])
    );

    assign tx0_data  = lane_data[0];
    assign tx0_valid = lane_valid[0];
    assign tx1_data  = lane_data[1];
    assign tx1_valid = lane_valid[1];
    assign tx2_data  = lane_data[2];
    assign tx2_valid = lane_valid[2];
    assign tx3_data  = lane_data[3];
    assign tx3_valid = lane_valid[3];

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    tx_registers u_registers (
        .clk                  (clk),
        .reset                (reset),
        .cfg_valid            (cfg_valid),
        .cfg_write            (cfg_write),
        .cfg_address          (cfg_address),
        .cfg_wdata            (cfg_wdata),
        .cfg_rdata            (cfg_rdata),
        .sequence_number      (sequence_number),
        .number_valid         (number_valid),
        .segment_event        (segment_event),
        .idle_event           (idle_event),
        .underrun_events      (underrun),
        .malformed_event      (malformed_event),
        .retransmission_event (retransmission_event)
    );

endmodule
