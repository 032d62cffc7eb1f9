// ============================================================================
// tx_lane.sv
// One transmit lane: staging, encoder, interleaver and banks
// ============================================================================

module tx_lane
    import tx_engine_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         beat_valid,
    input  logic [5:0]   beat_index,
    input  logic [7:0]   beat_barred,
    input  logic         beat_first,
    input  logic         beat_last,
    input  logic [127:0] beat_data,

    input  logic         slot_decision,
    input  logic         slot_data,
    input  logic [23:0]  idle_header,
    input  logic [31:0]  idle_crc,

    output logic [31:0]  lane_data,
    output logic         lane_valid,
    output logic         underrun
);

    // ------------------------------------------------------------------------
    // Slot timing
    // ------------------------------------------------------------------------

    // The first decision pulse arrives at slot position 237 and starts the
    // lane at position 238, so that the first codeword word reaches the port
    // at position 13 of the first slot.
    logic       running;
    logic [1:0] slot_codeword;
    logic [5:0] slot_offset;
    logic [3:0] form_group;
    logic [1:0] form_turn;
    logic       form_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            running       <= 1'b0;
            slot_codeword <= 2'd0;
            slot_offset   <= 6'd0;
            form_group    <= 4'd0;
            form_turn     <= 2'd0;
            form_valid    <= 1'b0;
        end else if (!running) begin
            if (slot_decision) begin
                running       <= 1'b1;
                slot_codeword <= 2'd3;
                slot_offset   <= 6'd58;
                form_group    <= 4'd4;
                form_turn     <= 2'd3;
            end
        end else begin
            slot_offset <= (slot_offset == 6'd59) ? 6'd0 : slot_offset + 6'd1;
            if (slot_offset == 6'd59) begin
                slot_codeword <= slot_codeword + 2'd1;
            end
            form_group <= (form_group == 4'd14) ? 4'd0 : form_group + 4'd1;
            if (form_group == 4'd14) begin
                form_turn <= form_turn + 2'd1;
            end
            if (slot_codeword == 2'd0 && slot_offset == 6'd8) begin
                form_valid <= 1'b1;
            end
        end
    end

    slot_alignment : assert property (@(posedge clk) disable iff (reset)
        !(slot_decision && running) || (slot_codeword == 2'd3 && slot_offset == 6'd57));

    // ------------------------------------------------------------------------
    // Staging
    // ------------------------------------------------------------------------

    logic                   lookup_now;
    logic                   next_ring_valid;
    logic [2:0]             next_ring_bank;
    logic [3:0]             ahead_group;
    logic [1:0]             ahead_turn;
    logic [4:0]             ahead_pair;
    logic                   ahead_valid;
    logic [6:0]             lookup_word;
    logic                   ring_valid;
    logic [2:0]             ring_bank;
    logic                   ring_write;
    logic [7:0]             ring_address;
    logic [63:0]            ring_data;
    logic                   read_valid;
    logic [1:0]             read_bank;
    logic [7:0]             read_address;
    logic                   low_valid;
    logic                   low_chosen;
    logic                   high_chosen;
    logic [1:0]             low_bank;
    logic [7:0]             low_address;
    logic                   high_valid;
    logic [1:0]             high_bank;
    logic [7:0]             high_address;
    logic [127:0]           write_data;
    logic [BANKS-1:0][63:0] bank_data;
    logic [63:0]            staged_word;

    assign lookup_now  = running && slot_offset < 6'd52 && !slot_offset[0];

    // Ring access of the next cycle, for the staging writer, registered from
    // the formation counters two cycles ahead
    assign ahead_group = (form_group >= 4'd13) ? form_group - 4'd13 : form_group + 4'd2;
    assign ahead_turn  = (form_group >= 4'd13) ? form_turn + 2'd1 : form_turn;
    assign ahead_pair  = 5'(2 * ahead_group) + 5'(ahead_turn == 2'd1 || ahead_turn == 2'd2);
    assign ahead_valid = form_valid || (slot_codeword == 2'd0 && (slot_offset == 6'd7 || slot_offset == 6'd8));

    always_ff @(posedge clk) begin
        if (reset) begin
            next_ring_valid <= 1'b0;
        end else begin
            next_ring_valid <= running && ahead_valid && ahead_pair != 5'd0;
        end
        next_ring_bank <= PAIR_BANK_TABLE[3 * ahead_pair +: 3];
    end

    ring_lookahead : assert property (@(posedge clk) disable iff (reset)
        $past(next_ring_valid) == ring_valid && (!ring_valid || $past(next_ring_bank) == ring_bank));
    assign lookup_word = 7'(26 * slot_codeword) + 7'(slot_offset[5:1]);

    tx_staging u_staging (
        .clk           (clk),
        .reset         (reset),
        .beat_valid    (beat_valid),
        .beat_index    (beat_index),
        .beat_barred   (beat_barred),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .beat_data     (beat_data),
        .slot_decision (slot_decision),
        .slot_data     (slot_data),
        .idle_header   (idle_header),
        .idle_crc      (idle_crc),
        .lookup_now    (lookup_now),
        .lookup_word   (lookup_word),
        .ring_valid      (ring_valid),
        .ring_bank       (ring_bank),
        .next_ring_valid (next_ring_valid),
        .next_ring_bank  (next_ring_bank),
        .read_valid    (read_valid),
        .read_bank     (read_bank),
        .read_address  (read_address),
        .low_valid     (low_valid),
        .low_chosen    (low_chosen),
        .low_bank      (low_bank),
        .low_address   (low_address),
        .high_valid    (high_valid),
        .high_chosen   (high_chosen),
        .high_bank     (high_bank),
        .high_address  (high_address),
        .write_data    (write_data),
        .bank_data     (bank_data),
        .staged_word   (staged_word),
        .underrun      (underrun)
    );

    // ------------------------------------------------------------------------
    // Encoder
    // ------------------------------------------------------------------------

    // Before the first codeword the encoder only shifts its remainder, which
    // clears it in eight cycles without a reset on 256 flops.
    logic [5:0]  load_position;
    logic [31:0] stream_word;

    assign load_position = (slot_offset >= 6'd6) ? slot_offset - 6'd6 : slot_offset + 6'd54;

    tx_rs_encoder u_encoder (
        .clk         (clk),
        .reset       (reset),
        .enable      (running),
        .symbols     (load_position[0] ? staged_word[63:32] : staged_word[31:0]),
        .data_word   (load_position < 6'd52),
        .stream_word (stream_word)
    );

    // ------------------------------------------------------------------------
    // Interleaver
    // ------------------------------------------------------------------------

    tx_interleaver u_interleaver (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .form_valid   (form_valid),
        .form_group   (form_group),
        .form_turn    (form_turn),
        .stream_word  (stream_word),
        .ring_valid   (ring_valid),
        .ring_bank    (ring_bank),
        .ring_write   (ring_write),
        .ring_address (ring_address),
        .ring_data    (ring_data),
        .bank_data    (bank_data),
        .lane_valid   (lane_valid),
        .lane_word    (lane_data)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    tx_bank_port #(
        .BANK (0)
    ) u_bank0 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .ring_valid   (ring_valid),
        .ring_bank    (ring_bank),
        .ring_write   (ring_write),
        .ring_address (ring_address),
        .ring_data    (ring_data),
        .read_valid   (read_valid),
        .read_bank    (read_bank),
        .read_address (read_address),
        .low_valid    (low_valid),
        .low_chosen   (low_chosen),
        .low_bank     (low_bank),
        .low_address  (low_address),
        .high_valid   (high_valid),
        .high_chosen  (high_chosen),
        .high_bank    (high_bank),
        .high_address (high_address),
        .beat_data    (write_data),
        .bank_data    (bank_data[0])
    );

    tx_bank_port #(
        .BANK (1)
    ) u_bank1 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .ring_valid   (ring_valid),
        .ring_bank    (ring_bank),
        .ring_write   (ring_write),
        .ring_address (ring_address),
        .ring_data    (ring_data),
        .read_valid   (read_valid),
        .read_bank    (read_bank),
        .read_address (read_address),
        .low_valid    (low_valid),
        .low_chosen   (low_chosen),
        .low_bank     (low_bank),
        .low_address  (low_address),
        .high_valid   (high_valid),
        .high_chosen  (high_chosen),
        .high_bank    (high_bank),
        .high_address (high_address),
        .beat_data    (write_data),
        .bank_data    (bank_data[1])
    );

    tx_bank_port #(
        .BANK (2)
    ) u_bank2 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .ring_valid   (ring_valid),
        .ring_bank    (ring_bank),
        .ring_write   (ring_write),
        .ring_address (ring_address),
        .ring_data    (ring_data),
        .read_valid   (read_valid),
        .read_bank    (read_bank),
        .read_address (read_address),
        .low_valid    (low_valid),
        .low_chosen   (low_chosen),
        .low_bank     (low_bank),
        .low_address  (low_address),
        .high_valid   (high_valid),
        .high_chosen  (high_chosen),
        .high_bank    (high_bank),
        .high_address (high_address),
        .beat_data    (write_data),
        .bank_data    (bank_data[2])
    );

    tx_bank_port #(
        .BANK (3)
    ) u_bank3 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .ring_valid   (ring_valid),
        .ring_bank    (ring_bank),
        .ring_write   (ring_write),
        .ring_address (ring_address),
        .ring_data    (ring_data),
        .read_valid   (read_valid),
        .read_bank    (read_bank),
        .read_address (read_address),
        .low_valid    (low_valid),
        .low_chosen   (low_chosen),
        .low_bank     (low_bank),
        .low_address  (low_address),
        .high_valid   (high_valid),
        .high_chosen  (high_chosen),
        .high_bank    (high_bank),
        .high_address (high_address),
        .beat_data    (write_data),
        .bank_data    (bank_data[3])
    );

endmodule
