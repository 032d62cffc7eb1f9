// ============================================================================
// arq_lane.sv
// Lane input register, copy flags, packing and FIFO
// ============================================================================

module arq_lane
    import arq_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         open,

    input  logic [31:0]  seg_data,
    input  logic         seg_valid,
    input  logic         seg_first,
    input  logic         seg_last,
    input  logic         seg_abort,
    input  logic         vrd_valid,
    input  logic [15:0]  vrd_seq,
    input  logic [1:0]   vrd_kind,
    input  logic         vrd_trusted,
    input  logic         vrd_crc_good,

    output logic         header_valid,
    output logic [15:0]  header_sequence,
    input  logic         header_grant,
    input  logic         decision_valid,
    input  logic         decision_forward,
    input  logic         decision_ahead,
    input  logic         decision_was_lost,

    output logic         operation_valid,
    output operation_t   operation_type,
    output logic [15:0]  operation_sequence,
    output logic         operation_was_lost,
    input  logic         operation_grant,

    output logic         beat_valid,
    output logic [127:0] beat_data,
    output logic         beat_last,
    output logic [17:0]  beat_user,
    input  logic         beat_pop
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic [31:0] word_data;
    logic        word_valid;
    logic        word_first;
    logic        word_last;
    logic        word_abort;
    logic        verdict_valid;
    logic [15:0] verdict_sequence;
    logic [1:0]  verdict_kind;
    logic        verdict_trusted;
    logic        verdict_crc_good;

    always_ff @(posedge clk) begin
        if (reset) begin
            word_valid    <= 1'b0;
            verdict_valid <= 1'b0;
        end else begin
            word_valid    <= seg_valid;
            verdict_valid <= vrd_valid;
        end
        word_data        <= seg_data;
        word_first       <= seg_first;
        word_last        <= seg_last;
        word_abort       <= seg_abort;
        verdict_sequence <= vrd_seq;
        verdict_kind     <= vrd_kind;
        verdict_trusted  <= vrd_trusted;
        verdict_crc_good <= vrd_crc_good;
    end

    // ------------------------------------------------------------------------
    // Copy state
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        COPY_NONE,
        COPY_DECIDE,
        COPY_FORWARD,
        COPY_DROP
    } copy_state_t;

    copy_state_t copy_state;
    copy_state_t copy_state_now;
    logic        copy_counted;
    logic [15:0] copy_sequence;
    logic        copy_ahead;
    logic        copy_was_lost;
    logic        copy_aborted;
    logic        copy_overflow;
    logic        copy_start;
    logic        copy_idle;

    assign copy_start = word_valid && word_first;
    assign copy_idle  = word_data[16];

    // Decision first
    logic decided_abort;

    always_comb begin
        copy_state_now = copy_state;
        decided_abort  = 1'b0;
        if (decision_valid && copy_state == COPY_DECIDE) begin
            if (decision_forward && !copy_overflow) begin
                copy_state_now = COPY_FORWARD;
            end else begin
                copy_state_now = COPY_DROP;
                decided_abort  = decision_forward;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packing
    // ------------------------------------------------------------------------

    logic [1:0]         word_index;
    logic [1:0]         position_now;
    logic [2:0][31:0]   packed_words;
    logic               in_copy;
    logic               beat_ready;
    logic [127:0]       beat_assembled;

    // Words outside a copy are ignored
    assign in_copy      = word_valid && (copy_start || copy_state != COPY_NONE);
    assign position_now = copy_start ? 2'd0 : word_index;
    assign beat_ready   = in_copy && (position_now == 2'd3 || word_last);

    always_comb begin
        for (int position = 0; position < 4; position++) begin
            if (position == int'(position_now)) begin
                beat_assembled[32 * position +: 32] = word_data;
            end else if (position < int'(position_now)) begin
                beat_assembled[32 * position +: 32] = packed_words[position];
            end else begin
                beat_assembled[32 * position +: 32] = '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            word_index <= '0;
        end else if (in_copy) begin
            if (word_last) begin
                word_index <= '0;
            end else begin
                word_index <= position_now + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_copy && position_now != 2'd3) begin
            packed_words[position_now] <= word_data;
        end
    end

    // ------------------------------------------------------------------------
    // Lane FIFO
    // ------------------------------------------------------------------------

    localparam int DEPTH = 4;

    logic [DEPTH-1:0][127:0] entry_data;
    logic [DEPTH-1:0]        entry_last;
    logic [DEPTH-1:0][17:0]  entry_user;
    logic [2:0]              write_pointer;
    logic [2:0]              commit_pointer;
    logic [2:0]              read_pointer;
    logic                    fifo_full;
    logic                    close_pending;
    logic [15:0]             close_sequence;

    assign fifo_full = (write_pointer - read_pointer) == 3'(DEPTH);

    logic beat_wanted;
    logic beat_blocked;
    logic beat_write;
    logic close_write;
    logic beat_tentative;
    logic overflow_abort;

    // A copy that starts takes its state in this cycle
    copy_state_t state_for_beat;

    assign state_for_beat = copy_start ? (open && !copy_idle ? COPY_DECIDE : COPY_DROP) : copy_state_now;

    assign beat_wanted    = beat_ready && (state_for_beat == COPY_DECIDE || state_for_beat == COPY_FORWARD);
    assign beat_blocked   = fifo_full || close_pending;
    assign beat_write     = beat_wanted && !beat_blocked;
    assign beat_tentative = state_for_beat == COPY_DECIDE;
    assign overflow_abort = beat_wanted && beat_blocked && state_for_beat == COPY_FORWARD;
    assign close_write    = close_pending && !fifo_full && !beat_write;

    logic        write_last;
    logic [17:0] write_user;

    assign write_last = word_last;
    assign write_user = {word_last && word_abort, word_last && verdict_valid && verdict_crc_good,
                         copy_start ? word_data[15:0] : copy_sequence};

    always_ff @(posedge clk) begin
        if (beat_write) begin
            entry_data[write_pointer[1:0]] <= beat_assembled;
            entry_last[write_pointer[1:0]] <= write_last;
            entry_user[write_pointer[1:0]] <= write_user;
        end else if (close_write) begin
            entry_data[write_pointer[1:0]] <= '0;
            entry_last[write_pointer[1:0]] <= 1'b1;
            entry_user[write_pointer[1:0]] <= {1'b1, 1'b0, close_sequence};
        end
    end

    logic start_abort;

    assign start_abort = overflow_abort || decided_abort;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer  <= '0;
            commit_pointer <= '0;
            read_pointer   <= '0;
            close_pending  <= 1'b0;
        end else begin
            if (decision_valid && copy_state == COPY_DECIDE && !decision_forward) begin
                write_pointer <= commit_pointer;
            end else if (beat_write || close_write) begin
                write_pointer <= write_pointer + 3'd1;
            end

            if (beat_write && !beat_tentative) begin
                commit_pointer <= write_pointer + 3'd1;
            end else if (close_write) begin
                commit_pointer <= write_pointer + 3'd1;
            end else if (copy_state_now == COPY_FORWARD || decided_abort) begin
                commit_pointer <= write_pointer;
            end

            if (beat_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end

            if (start_abort) begin
                close_pending <= 1'b1;
            end else if (close_write) begin
                close_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_abort) begin
            close_sequence <= copy_sequence;
        end
    end

    assign beat_valid = commit_pointer != read_pointer;
    assign beat_data  = entry_data[read_pointer[1:0]];
    assign beat_last  = entry_last[read_pointer[1:0]];
    assign beat_user  = entry_user[read_pointer[1:0]];

    // ------------------------------------------------------------------------
    // Copy bookkeeping
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            copy_state    <= COPY_NONE;
            copy_counted  <= 1'b0;
            copy_overflow <= 1'b0;
            copy_aborted  <= 1'b0;
            copy_ahead    <= 1'b0;
        end else begin
            if (copy_start) begin
                copy_state    <= state_for_beat;
                copy_counted  <= open;
                copy_overflow <= beat_wanted && beat_blocked;
                copy_aborted  <= 1'b0;
                copy_ahead    <= 1'b0;
            end else begin
                copy_state <= copy_state_now;
                if (beat_wanted && beat_blocked && copy_state_now == COPY_DECIDE) begin
                    copy_overflow <= 1'b1;
                end
                if (start_abort) begin
                    copy_state   <= COPY_DROP;
                    copy_aborted <= 1'b1;
                end
                if (decision_valid && copy_state == COPY_DECIDE && !decision_forward) begin
                    copy_ahead <= decision_ahead;
                end
            end
            if (in_copy && word_last) begin
                copy_state <= COPY_NONE;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (copy_start) begin
            copy_sequence <= word_data[15:0];
        end
        if (decision_valid && copy_state == COPY_DECIDE) begin
            copy_was_lost <= decision_was_lost;
        end
    end

    // ------------------------------------------------------------------------
    // Header lookup
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            header_valid <= 1'b0;
        end else if (copy_start && open && !copy_idle) begin
            header_valid <= 1'b1;
        end else if (header_grant) begin
            header_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (copy_start) begin
            header_sequence <= word_data[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Verdict and abort operations
    // ------------------------------------------------------------------------

    // The verdict leaves with the last word, so the last beat's fate decides
    // between a verdict and an abort in the same cycle.
    logic        verdict_here;
    logic        verdict_forwarded;
    logic        verdict_advances;
    logic        raise_operation;
    operation_t  raise_type;
    logic [15:0] raise_sequence;

    assign verdict_here      = verdict_valid && in_copy && word_last && copy_counted;
    assign verdict_forwarded = copy_state_now == COPY_FORWARD && !overflow_abort;
    assign verdict_advances  = verdict_crc_good
                            && (verdict_kind[0] ? !verdict_kind[1]
                                                : (copy_state_now == COPY_DROP && copy_ahead && !copy_aborted));

    always_comb begin
        raise_operation = 1'b0;
        raise_type      = OPERATION_ABORT;
        raise_sequence  = copy_sequence;
        if (start_abort) begin
            raise_operation = 1'b1;
        end else if (verdict_here && verdict_forwarded && !verdict_kind[0]) begin
            raise_operation = 1'b1;
            if (verdict_crc_good) begin
                raise_type = OPERATION_GOOD;
            end else if (verdict_trusted) begin
                raise_type = OPERATION_BAD_TRUSTED;
            end else begin
                raise_type = OPERATION_BAD_UNTRUSTED;
            end
        end else if (verdict_here && verdict_advances) begin
            raise_operation = 1'b1;
            raise_type      = OPERATION_ADVANCE;
            raise_sequence  = verdict_sequence;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            operation_valid <= 1'b0;
        end else if (raise_operation) begin
            operation_valid <= 1'b1;
        end else if (operation_grant) begin
            operation_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (raise_operation) begin
            operation_type     <= raise_type;
            operation_sequence <= raise_sequence;
            operation_was_lost <= decision_valid && copy_state == COPY_DECIDE ? decision_was_lost : copy_was_lost;
        end
    end

endmodule
