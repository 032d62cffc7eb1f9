// ============================================================================
// arq_lane.sv
// Lane input register, events, packing and FIFO
// ============================================================================

module arq_lane
    import arq_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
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

    output logic         event_valid,
    output event_t       event_type,
    output logic         event_damaged,
    output logic [15:0]  event_sequence,
    input  logic         event_done,
    input  logic         decision_valid,
    input  logic         decision_forward,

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
    logic        copy_damaged;
    logic        copy_aborted;
    logic [15:0] copy_sequence;
    logic        copy_start;
    logic        copy_idle;
    logic [1:0]  stale_decisions;
    logic        decision_here;

    assign copy_start = word_valid && word_first;
    assign copy_idle  = word_data[16];

    // Decisions come back in header order. One owed to a copy that has
    // already ended is dropped, because that copy's verdict went out marked
    // damaged.
    assign decision_here = decision_valid && stale_decisions == '0 && copy_state == COPY_DECIDE;

    always_comb begin
        copy_state_now = copy_state;
        if (decision_here) begin
            if (decision_forward && !copy_damaged) begin
                copy_state_now = COPY_FORWARD;
            end else begin
                copy_state_now = COPY_DROP;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word position
    // ------------------------------------------------------------------------

    logic [1:0] word_index;
    logic [1:0] position_now;
    logic       in_copy;
    logic       beat_start;
    logic       beat_end;

    // Words outside a copy are ignored
    assign in_copy      = word_valid && (copy_start || copy_state != COPY_NONE);
    assign position_now = copy_start ? 2'd0 : word_index;
    assign beat_start   = in_copy && position_now == 2'd0;
    assign beat_end     = in_copy && (position_now == 2'd3 || word_last);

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

    // ------------------------------------------------------------------------
    // Lane FIFO
    // ------------------------------------------------------------------------

    // Words are written straight into their beat's entry, so the FIFO is
    // also the packer. An entry is taken at the beat's first word, and the
    // beat is lost whole if no entry is free then.
    localparam int DEPTH = 16;
    localparam int INDEX = $clog2(DEPTH);

    typedef logic [INDEX:0] pointer_t;

    logic [DEPTH-1:0][127:0] entry_data;
    logic [DEPTH-1:0]        entry_last;
    logic [DEPTH-1:0][17:0]  entry_user;
    pointer_t                write_pointer;
    pointer_t                commit_pointer;
    pointer_t                read_pointer;
    logic [DEPTH-1:0]        read_select;
    logic                    fifo_full;
    logic                    close_pending;
    logic [15:0]             close_sequence;
    copy_state_t             state_for_beat;
    logic                    beat_open;

    assign fifo_full = pointer_t'(write_pointer - read_pointer) == pointer_t'(DEPTH);

    // A copy that starts takes its state in this cycle
    always_comb begin
        if (!copy_start) begin
            state_for_beat = copy_state_now;
        end else if (open && !copy_idle) begin
            state_for_beat = COPY_DECIDE;
        end else begin
            state_for_beat = COPY_DROP;
        end
    end

    logic copy_held;
    logic copy_writes;
    logic beat_blocked;
    logic word_write;
    logic beat_write;
    logic beat_tentative;
    logic close_write;
    logic overflow_abort;
    logic overflow_undecided;
    logic decided_abort;
    logic start_abort;
    logic rollback;

    // A copy that lost a beat before its decision writes nothing more.
    // Later beats would stay above the commit point and leave with the next
    // forwarded copy.
    assign copy_held          = !copy_start && copy_damaged;
    assign copy_writes        = in_copy && !copy_held
                                && (state_for_beat == COPY_DECIDE || state_for_beat == COPY_FORWARD);
    assign beat_blocked       = beat_start && (fifo_full || close_pending);
    assign word_write         = copy_writes && (beat_start ? !beat_blocked : beat_open);
    assign beat_write         = word_write && beat_end;
    assign beat_tentative     = state_for_beat == COPY_DECIDE;
    assign overflow_abort     = copy_writes && beat_blocked && state_for_beat == COPY_FORWARD;
    assign overflow_undecided = copy_writes && beat_blocked && state_for_beat == COPY_DECIDE;
    assign decided_abort      = decision_here && decision_forward && copy_damaged;
    assign start_abort        = overflow_abort || decided_abort;
    assign close_write        = close_pending && !fifo_full;

    // An undecided copy that meets a full FIFO gives up its beats at once
    assign rollback = overflow_undecided || (decision_here && !decision_forward);

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_open <= 1'b0;
        end else if (word_write) begin
            beat_open <= !beat_end;
        end else if (beat_start || rollback || !copy_writes) begin
            beat_open <= 1'b0;
        end
    end

    logic [17:0] write_user;

    assign write_user = {word_last && word_abort, word_last && verdict_valid && verdict_crc_good,
                         copy_start ? word_data[15:0] : copy_sequence};

    // The last word of a short beat also clears the positions after it
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic here;
        logic entry_clk;

        assign here = write_pointer[INDEX-1:0] == INDEX'(entry);

        for (genvar position = 0; position < 4; position++) begin : g_word
            logic        word_clk;
            logic [31:0] stored;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (here && (close_write
                                       || (word_write && (position_now == 2'(position)
                                                          || (word_last && position_now < 2'(position)))))),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                stored <= (close_write || position_now != 2'(position)) ? '0 : word_data;
            end

            assign entry_data[entry][32 * position +: 32] = stored;
        end

        logic        stored_last;
        logic [17:0] stored_user;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (here && (beat_write || close_write)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored_last <= close_write || word_last;
            stored_user <= close_write ? {1'b1, 1'b0, close_sequence} : write_user;
        end

        assign entry_last[entry] = stored_last;
        assign entry_user[entry] = stored_user;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer  <= '0;
            commit_pointer <= '0;
            read_pointer   <= '0;
            read_select    <= DEPTH'(1);
            close_pending  <= 1'b0;
        end else begin
            // The closing beat wins over a rollback in the same cycle. No
            // copy holds uncommitted beats while it waits.
            if (close_write) begin
                write_pointer <= write_pointer + 1'b1;
            end else if (rollback) begin
                write_pointer <= commit_pointer;
            end else if (beat_write) begin
                write_pointer <= write_pointer + 1'b1;
            end

            if ((beat_write && !beat_tentative) || close_write) begin
                commit_pointer <= write_pointer + 1'b1;
            end else if (copy_state_now == COPY_FORWARD) begin
                commit_pointer <= write_pointer;
            end

            if (beat_pop) begin
                read_pointer <= read_pointer + 1'b1;
                read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end

            // A damaged copy left no beats, so only an abort in flight closes
            if (overflow_abort) begin
                close_pending <= 1'b1;
            end else if (close_write) begin
                close_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (overflow_abort) begin
            close_sequence <= copy_sequence;
        end
    end

    // The read side selects its entry with a one-hot copy of the read
    // pointer's low bits, so each select bit drives one entry's AND-OR term
    // and no decode of the binary pointer sits ahead of the 16-entry read.
    assign beat_valid = commit_pointer != read_pointer;

    always_comb begin
        beat_data = '0;
        beat_last = 1'b0;
        beat_user = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            beat_data = beat_data | (read_select[entry] ? entry_data[entry] : '0);
            beat_last = beat_last | (read_select[entry] && entry_last[entry]);
            beat_user = beat_user | (read_select[entry] ? entry_user[entry] : '0);
        end
    end

    // Assertions hold only from the first reset on. The flag starts at zero
    // in simulation alone, and nothing but the assertion reads it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    read_select_onehot : assert property (@(posedge clk) disable iff (reset || !reset_seen)
        read_select == DEPTH'(1) << read_pointer[INDEX-1:0]);

    // ------------------------------------------------------------------------
    // Copy bookkeeping
    // ------------------------------------------------------------------------

    logic copy_ends_undecided;

    assign copy_ends_undecided = in_copy && word_last && copy_state_now == COPY_DECIDE && !copy_start;

    always_ff @(posedge clk) begin
        if (reset) begin
            copy_state      <= COPY_NONE;
            copy_counted    <= 1'b0;
            copy_damaged    <= 1'b0;
            copy_aborted    <= 1'b0;
            stale_decisions <= '0;
        end else begin
            if (copy_start) begin
                copy_state   <= state_for_beat;
                copy_counted <= open;
                copy_damaged <= overflow_undecided;
                copy_aborted <= 1'b0;
            end else begin
                copy_state <= copy_state_now;
                if (overflow_undecided) begin
                    copy_damaged <= 1'b1;
                end
                if (start_abort) begin
                    copy_state   <= COPY_DROP;
                    copy_aborted <= 1'b1;
                end
            end
            if (in_copy && word_last) begin
                copy_state <= COPY_NONE;
            end

            stale_decisions <= stale_decisions + {1'b0, copy_ends_undecided}
                             - {1'b0, decision_valid && stale_decisions != '0};
        end
    end

    always_ff @(posedge clk) begin
        if (copy_start) begin
            copy_sequence <= word_data[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    // The verdict leaves with the last word, so the last beat's fate decides
    // between a verdict and an abort in the same cycle.
    logic        verdict_here;
    logic        push;
    event_t      push_type;
    logic        push_damaged;
    logic [15:0] push_sequence;

    assign verdict_here = verdict_valid && in_copy && word_last && copy_counted && !copy_start;

    always_comb begin
        push          = 1'b0;
        push_type     = EVENT_ABORT;
        push_damaged  = 1'b0;
        push_sequence = copy_sequence;
        if (copy_start && open && !copy_idle) begin
            push          = 1'b1;
            push_type     = EVENT_HEADER;
            push_sequence = word_data[15:0];
        end else if (start_abort) begin
            push = 1'b1;
        end else if (verdict_here && verdict_kind[0]) begin
            push          = verdict_crc_good && !verdict_kind[1];
            push_type     = EVENT_IDLE;
            push_sequence = verdict_sequence;
        end else if (verdict_here && !copy_aborted) begin
            push         = 1'b1;
            push_damaged = copy_state_now == COPY_DECIDE || copy_damaged;
            if (verdict_crc_good) begin
                push_type = EVENT_GOOD;
            end else if (verdict_trusted) begin
                push_type = EVENT_BAD_TRUSTED;
            end else begin
                push_type = EVENT_BAD_UNTRUSTED;
            end
        end
    end

    localparam int EVENTS = 4;

    logic [EVENTS-1:0][2:0]   queue_type;
    logic [EVENTS-1:0]        queue_damaged;
    logic [EVENTS-1:0][15:0]  queue_sequence;
    logic [2:0]               queue_write;
    logic [2:0]               queue_read;
    logic                     queue_push;

    assign queue_push = push && (queue_write - queue_read) != 3'(EVENTS);

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_write <= '0;
            queue_read  <= '0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 3'd1;
            end
            if (event_done) begin
                queue_read <= queue_read + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_type[queue_write[1:0]]     <= push_type;
            queue_damaged[queue_write[1:0]]  <= push_damaged;
            queue_sequence[queue_write[1:0]] <= push_sequence;
        end
    end

    assign event_valid    = queue_write != queue_read;
    assign event_type     = event_t'(queue_type[queue_read[1:0]]);
    assign event_damaged  = queue_damaged[queue_read[1:0]];
    assign event_sequence = queue_sequence[queue_read[1:0]];

endmodule
