// ============================================================================
// output_stage.sv
// Correction, segment framing and verdict at the east edge
// ============================================================================

module output_stage (
    input  logic        clk,
    input  logic        reset,
    input  logic        corr_valid,
    input  logic        corr_first,
    input  logic [31:0] corr_mask,
    input  logic [31:0] word_data,
    input  logic        cw_framed,
    input  logic        cw_emit,
    input  logic        cw_close,
    input  logic [1:0]  cw_position,
    input  logic        cw_checked,
    output logic        crc_done,
    output logic        crc_good,
    output logic [31:0] seg_data,
    output logic        seg_valid,
    output logic        seg_first,
    output logic        seg_last,
    output logic        seg_abort,
    output logic        vrd_valid,
    output logic [15:0] vrd_seq,
    output logic [1:0]  vrd_kind,
    output logic        vrd_trusted,
    output logic        vrd_crc_good
);

    logic        valid_1;
    logic        first_1;
    logic [31:0] mask_1;
    logic        valid_2;
    logic        first_2;
    logic [31:0] mask_2;
    logic        word_valid;
    logic [5:0]  word_index;
    logic [31:0] word_corrected;
    logic        crc_match;
    logic        framed_word;
    logic        header_word;
    logic        final_word;
    logic        emit_word;
    logic        close_word;
    logic [15:0] header_seq;
    logic [1:0]  header_kind;
    logic        header_trusted;

    // ------------------------------------------------------------------------
    // Mask delay to meet the buffer read
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_1    <= 1'b0;
            valid_2    <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            valid_1    <= corr_valid;
            valid_2    <= valid_1;
            word_valid <= valid_2;
        end
    end

    always_ff @(posedge clk) begin
        first_1 <= corr_first;
        mask_1  <= corr_mask;
        first_2 <= first_1;
        mask_2  <= mask_1;
    end

    // Corrected word, with its place in the codeword decoded a stage early
    logic [5:0] index_2;
    logic       index_first;

    assign index_2 = first_2 ? 6'd0 : word_index + 6'd1;

    always_ff @(posedge clk) begin
        if (valid_2) begin
            word_corrected <= word_data ^ mask_2;
            word_index     <= index_2;
            index_first    <= (index_2 == 6'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Segment framing and CRC
    // ------------------------------------------------------------------------

    // The CRC strobes are registered from the stage before, next to the CRC,
    // because cw_framed comes from the lock unit across the partition. The
    // codeword decision changes only at corr_first, at least two cycles
    // before the codeword's first word reaches valid_2.
    always_ff @(posedge clk) begin
        if (reset) begin
            framed_word <= 1'b0;
            header_word <= 1'b0;
            final_word  <= 1'b0;
        end else begin
            framed_word <= valid_2 && cw_framed;
            header_word <= valid_2 && cw_framed && (cw_position == 2'd0) && (index_2 == 6'd0);
            final_word  <= valid_2 && cw_framed && (cw_position == 2'd3) && (index_2 == 6'd51);
        end
    end

    assign emit_word  = word_valid && cw_emit;
    assign close_word = word_valid && cw_close && index_first;

    crc_checker u_crc (
        .clk        (clk),
        .word_valid (framed_word),
        .word_start (header_word),
        .word_data  (word_corrected),
        .crc_match  (crc_match)
    );

    always_ff @(posedge clk) begin
        if (header_word) begin
            header_seq     <= word_corrected[15:0];
            header_kind    <= word_corrected[17:16];
            header_trusted <= cw_checked;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            crc_done <= 1'b0;
        end else begin
            crc_done <= final_word;
        end
    end

    always_ff @(posedge clk) begin
        crc_good <= crc_match;
    end

    // ------------------------------------------------------------------------
    // East-edge registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            seg_valid <= 1'b0;
            seg_first <= 1'b0;
            seg_last  <= 1'b0;
            seg_abort <= 1'b0;
            vrd_valid <= 1'b0;
        end else begin
            seg_valid <= emit_word || close_word;
            seg_first <= emit_word && header_word;
            seg_last  <= (emit_word && final_word) || close_word;
            seg_abort <= close_word;
            vrd_valid <= (emit_word && final_word) || close_word;
        end
    end

    always_ff @(posedge clk) begin
        if (emit_word || close_word) begin
            seg_data <= close_word ? 32'd0 : word_corrected;
        end
        if ((emit_word && final_word) || close_word) begin
            vrd_seq      <= header_seq;
            vrd_kind     <= header_kind;
            vrd_trusted  <= header_trusted;
            vrd_crc_good <= !close_word && crc_match;
        end
    end

endmodule
