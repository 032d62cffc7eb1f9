// ============================================================================
// arq_control.sv
// Own logic of the top level
// ============================================================================

module arq_control (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic [3:0][31:0]   seg_data,
    input  logic [3:0]         seg_valid,
    input  logic [3:0]         seg_first,
    input  logic [3:0]         seg_last,
    input  logic [3:0]         seg_abort,
    input  logic [3:0]         vrd_valid,
    input  logic [3:0][15:0]   vrd_seq,
    input  logic [3:0][1:0]    vrd_kind,
    input  logic [3:0]         vrd_trusted,
    input  logic [3:0]         vrd_crc_good,

    output logic [127:0]       tx_seg_data,
    output logic               tx_seg_valid,
    input  logic               tx_seg_ready,
    output logic               tx_seg_last,

    output logic [4:0]         cfg_valid,
    output logic               cfg_write,
    output logic [5:0]         cfg_address,
    output logic [31:0]        cfg_wdata,
    input  logic [4:0][31:0]   cfg_rdata,

    input  logic [127:0]       ing_tdata,
    input  logic               ing_tvalid,
    output logic               ing_tready,
    input  logic               ing_tlast,
    input  logic               ing_tuser,

    output logic [127:0]       egr_tdata,
    output logic               egr_tvalid,
    input  logic               egr_tready,
    output logic               egr_tlast,
    output logic [2:0]         egr_tid,
    output logic [17:0]        egr_tuser,

    output logic [63:0]        req_data,
    output logic               req_valid,
    input  logic               req_ready
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // The reset takes two register stages. The second is one kept register
    // per unit, placed with the unit, so that no single register drives the
    // whole top, and every copy samples the same first stage, so every unit
    // leaves reset at the same edge. Synthesis merges registers with the
    // same input unless each has its own kept block.
    logic       reset_stage;
    logic       ingress_reset;
    logic       config_reset;
    logic [3:0] lane_reset;
    logic       egress_reset;
    logic       scoreboard_reset;
    logic       rescan_reset;
    logic       request_reset;
    logic       registers_reset;

    always_ff @(posedge clk) begin
        reset_stage <= !rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        ingress_reset <= reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        config_reset <= reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        lane_reset[0] <= reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        lane_reset[1] <= reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        lane_reset[2] <= reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        lane_reset[3] <= reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        egress_reset <= reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        scoreboard_reset <= reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        rescan_reset <= reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        request_reset <= reset_stage;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        registers_reset <= reset_stage;
    end

    // The host handshake outputs are cleared one edge ahead of the logic
    // behind them, so no transfer is taken at the edge that resets it.
    logic port_reset;

    always_ff @(posedge clk) begin
        port_reset <= !rst_n;
    end

    // ------------------------------------------------------------------------
    // Ingress and configuration
    // ------------------------------------------------------------------------

    logic         open;
    logic         config_valid;
    logic [63:0]  config_data;
    logic         response_valid;
    logic [127:0] response_data;
    logic         response_taken;
    logic         response_left;
    logic         malformed_event;

    arq_ingress u_ingress (
        .clk             (clk),
        .reset           (ingress_reset),
        .port_reset      (port_reset),
        .scan_en         (scan_en),
        .open            (open),
        .ing_tdata       (ing_tdata),
        .ing_tvalid      (ing_tvalid),
        .ing_tready      (ing_tready),
        .ing_tlast       (ing_tlast),
        .ing_tuser       (ing_tuser),
        .seg_data        (tx_seg_data),
        .seg_valid       (tx_seg_valid),
        .seg_ready       (tx_seg_ready),
        .seg_last        (tx_seg_last),
        .config_valid    (config_valid),
        .config_data     (config_data),
        .config_done     (response_left),
        .malformed_event (malformed_event)
    );

    logic        register_valid;
    logic        register_write;
    logic [5:0]  register_address;
    logic [31:0] register_wdata;
    logic [31:0] register_rdata;

    arq_config u_config (
        .clk              (clk),
        .reset            (config_reset),
        .config_valid     (config_valid),
        .config_data      (config_data),
        .register_valid   (register_valid),
        .register_write   (register_write),
        .register_address (register_address),
        .register_wdata   (register_wdata),
        .register_rdata   (register_rdata),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_address      (cfg_address),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (cfg_rdata),
        .response_valid   (response_valid),
        .response_data    (response_data),
        .response_taken   (response_taken)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [3:0]         event_valid;
    logic [3:0][2:0]    event_type;
    logic [3:0]         event_damaged;
    logic [3:0][15:0]   event_sequence;
    logic [3:0]         event_done;
    logic [3:0]         decision_valid;
    logic               decision_forward;
    logic [3:0]         beat_valid;
    logic [3:0][127:0]  beat_data;
    logic [3:0]         beat_last;
    logic [3:0][17:0]   beat_user;
    logic [3:0]         beat_pop;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        arq_lane u_lane (
            .clk              (clk),
            .reset            (lane_reset[lane]),
            .scan_en          (scan_en),
            .open             (open),
            .seg_data         (seg_data[lane]),
            .seg_valid        (seg_valid[lane]),
            .seg_first        (seg_first[lane]),
            .seg_last         (seg_last[lane]),
            .seg_abort        (seg_abort[lane]),
            .vrd_valid        (vrd_valid[lane]),
            .vrd_seq          (vrd_seq[lane]),
            .vrd_kind         (vrd_kind[lane]),
            .vrd_trusted      (vrd_trusted[lane]),
            .vrd_crc_good     (vrd_crc_good[lane]),
            .event_valid      (event_valid[lane]),
            .event_type       (event_type[lane]),
            .event_damaged    (event_damaged[lane]),
            .event_sequence   (event_sequence[lane]),
            .event_done       (event_done[lane]),
            .decision_valid   (decision_valid[lane]),
            .decision_forward (decision_forward),
            .beat_valid       (beat_valid[lane]),
            .beat_data        (beat_data[lane]),
            .beat_last        (beat_last[lane]),
            .beat_user        (beat_user[lane]),
            .beat_pop         (beat_pop[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    arq_egress u_egress (
        .clk            (clk),
        .reset          (egress_reset),
        .port_reset     (port_reset),
        .scan_en        (scan_en),
        .lane_valid     (beat_valid),
        .lane_data      (beat_data),
        .lane_last      (beat_last),
        .lane_user      (beat_user),
        .lane_pop       (beat_pop),
        .response_valid (response_valid),
        .response_data  (response_data),
        .response_taken (response_taken),
        .response_left  (response_left),
        .egr_tdata      (egr_tdata),
        .egr_tvalid     (egr_tvalid),
        .egr_tready     (egr_tready),
        .egr_tlast      (egr_tlast),
        .egr_tid        (egr_tid),
        .egr_tuser      (egr_tuser)
    );

    // ------------------------------------------------------------------------
    // Scoreboard and rescan
    // ------------------------------------------------------------------------

    logic        list_push_valid;
    logic [30:0] list_push_record;
    logic        list_push_accepted;
    logic        list_push_dropped;
    logic        list_full;
    logic        scan_valid;
    logic [10:0] scan_word;
    logic        scan_grant;
    logic        scan_result_valid;
    logic        scan_result_retry;
    logic [31:0] scan_result_lost;
    logic [15:0] high_sequence;
    logic        high_valid;
    logic        sweep_busy;
    logic        scoreboard_request_valid;
    logic [30:0] scoreboard_request_record;
    logic        suppressed_event;
    logic        delivered_event;
    logic        abort_event;
    logic [5:0]  expired_count;
    logic [11:0] rescan_distance;
    logic        rescan_enable;

    logic        board_sram_enable;
    logic        board_sram_write;
    logic [6:0]  board_sram_address;
    logic [63:0] board_sram_write_data;
    logic [63:0] board_sram_read_data;

    arq_scoreboard u_scoreboard_control (
        .clk                (clk),
        .reset              (scoreboard_reset),
        .open               (open),
        .event_valid        (event_valid),
        .event_type         (event_type),
        .event_damaged      (event_damaged),
        .event_sequence     (event_sequence),
        .event_done         (event_done),
        .decision_valid     (decision_valid),
        .decision_forward   (decision_forward),
        .scan_valid         (scan_valid && !list_full),
        .scan_word          (scan_word),
        .scan_grant         (scan_grant),
        .scan_result_valid  (scan_result_valid),
        .scan_result_retry  (scan_result_retry),
        .scan_result_lost   (scan_result_lost),
        .high_sequence      (high_sequence),
        .high_valid         (high_valid),
        .sweep_busy         (sweep_busy),
        .request_valid      (scoreboard_request_valid),
        .request_record     (scoreboard_request_record),
        .suppressed_event   (suppressed_event),
        .delivered_event    (delivered_event),
        .abort_event        (abort_event),
        .expired_count      (expired_count),
        .sram_enable        (board_sram_enable),
        .sram_write         (board_sram_write),
        .sram_address       (board_sram_address),
        .sram_write_data    (board_sram_write_data),
        .sram_read_data     (board_sram_read_data)
    );

    sram_128x64 u_scoreboard (
        .clk        (clk),
        .enable     (board_sram_enable),
        .write      (board_sram_write),
        .address    (board_sram_address),
        .write_data (board_sram_write_data),
        .read_data  (board_sram_read_data)
    );

    logic        rescan_push_valid;
    logic [30:0] rescan_push_record;
    logic        rescan_push_accepted;

    arq_rescan u_rescan (
        .clk           (clk),
        .reset         (rescan_reset),
        .high_sequence (high_sequence),
        .high_valid    (high_valid),
        .distance      (rescan_distance),
        .enable        (rescan_enable),
        .scan_valid    (scan_valid),
        .scan_word     (scan_word),
        .scan_grant    (scan_grant),
        .result_valid  (scan_result_valid),
        .result_retry  (scan_result_retry),
        .result_lost   (scan_result_lost),
        .pull_valid    (list_push_dropped),
        .pull_first    (list_push_record[15:0]),
        .push_valid    (rescan_push_valid),
        .push_record   (rescan_push_record),
        .push_accepted (rescan_push_accepted)
    );

    // ------------------------------------------------------------------------
    // Request list
    // ------------------------------------------------------------------------

    // Scoreboard requests cannot wait, so the rescan takes the list input
    // only in cycles the scoreboard leaves free and while the list has room.

    assign rescan_push_accepted = rescan_push_valid && !scoreboard_request_valid && !list_full;
    assign list_push_valid      = scoreboard_request_valid || rescan_push_accepted;
    assign list_push_record     = scoreboard_request_valid ? scoreboard_request_record : rescan_push_record;

    logic        list_sram_enable;
    logic        list_sram_write;
    logic [7:0]  list_sram_address;
    logic [31:0] list_sram_write_data;
    logic [31:0] list_sram_read_data;

    arq_request_list u_request_control (
        .clk           (clk),
        .reset         (request_reset),
        .port_reset    (port_reset),
        .push_valid    (list_push_valid),
        .push_record   (list_push_record),
        .push_accepted (list_push_accepted),
        .push_dropped  (list_push_dropped),
        .full          (list_full),
        .req_data      (req_data),
        .req_valid     (req_valid),
        .req_ready       (req_ready),
        .sram_enable     (list_sram_enable),
        .sram_write      (list_sram_write),
        .sram_address    (list_sram_address),
        .sram_write_data (list_sram_write_data),
        .sram_read_data  (list_sram_read_data)
    );

    sram_256x32 u_request_list (
        .clk        (clk),
        .enable     (list_sram_enable),
        .write      (list_sram_write),
        .address    (list_sram_address),
        .write_data (list_sram_write_data),
        .read_data  (list_sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    arq_registers u_registers (
        .clk              (clk),
        .reset            (registers_reset),
        .register_valid   (register_valid),
        .register_write   (register_write),
        .register_address (register_address),
        .register_wdata   (register_wdata),
        .register_rdata   (register_rdata),
        .high_sequence    (high_sequence),
        .high_valid       (high_valid),
        .sweep_busy       (sweep_busy),
        .request_event    (list_push_accepted),
        .expired_count    (expired_count),
        .abort_event      (abort_event),
        .malformed_event  (malformed_event),
        .suppressed_event (suppressed_event),
        .delivered_event  (delivered_event),
        .list_full_event  (list_push_dropped),
        .rescan_distance  (rescan_distance),
        .rescan_enable    (rescan_enable)
    );

endmodule
