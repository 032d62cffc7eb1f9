// ============================================================================
// arq_scoreboard.sv
// ARQ scoreboard read-modify-write pipeline and sweep
// ============================================================================

module arq_scoreboard
    import arq_pkg::*;
(
    input  logic               clk,
    input  logic               reset,
    output logic               open,

    input  logic [3:0]         event_valid,
    input  logic [3:0][2:0]    event_type,
    input  logic [3:0]         event_damaged,
    input  logic [3:0][15:0]   event_sequence,
    output logic [3:0]         event_done,
    output logic [3:0]         decision_valid,
    output logic               decision_forward,

    input  logic               scan_valid,
    input  logic [10:0]        scan_word,
    output logic               scan_grant,
    output logic               scan_result_valid,
    output logic               scan_result_retry,
    output logic [31:0]        scan_result_lost,

    output logic [15:0]        high_sequence,
    output logic               high_valid,
    output logic               sweep_busy,

    output logic               request_valid,
    output logic [30:0]        request_record,

    output logic               suppressed_event,
    output logic               delivered_event,
    output logic               abort_event,
    output logic [5:0]         expired_count,

    output logic               sram_enable,
    output logic               sram_write,
    output logic [6:0]         sram_address,
    output logic [63:0]        sram_write_data,
    input  logic [63:0]        sram_read_data
);

    localparam logic [15:0] BEHIND = 16'd4031;
    localparam logic [15:0] AHEAD  = 16'd64;

    localparam logic [15:0] CLIP_OFFSET = 16'd61504;

    typedef enum logic [1:0] {
        FLAG_NONE,
        FLAG_FORWARDED,
        FLAG_AHEAD
    } flag_t;

    typedef enum logic [1:0] {
        OP_LANE,
        OP_SCAN,
        OP_SWEEP
    } op_kind_t;

    // ------------------------------------------------------------------------
    // Sequence arithmetic
    // ------------------------------------------------------------------------

    // Entries of word w inside the slot range of the given start and length
    function automatic logic [31:0] range_mask(input logic [6:0] word, input logic [11:0] start,
                                               input logic [11:0] finish, input logic [12:0] length);
        logic [6:0]  start_word;
        logic [6:0]  finish_word;
        logic [6:0]  span;
        logic [6:0]  position;
        logic [31:0] from_start;
        logic [31:0] to_finish;
        logic [31:0] mask;
        start_word  = start[11:5];
        finish_word = finish[11:5];
        span        = finish_word - start_word;
        position    = word - start_word;
        from_start  = ~32'd0 << start[4:0];
        to_finish   = ~32'd0 >> (5'd31 - finish[4:0]);
        if (length == '0) begin
            mask = '0;
        end else if (length[12]) begin
            mask = ~32'd0;
        end else if (word == start_word && word == finish_word) begin
            if (length > 13'd32 || start[4:0] > finish[4:0]) begin
                mask = from_start | to_finish;
            end else begin
                mask = from_start & to_finish;
            end
        end else if (word == start_word) begin
            mask = from_start;
        end else if (word == finish_word) begin
            mask = to_finish;
        end else if (position < span || (span == '0 && length > 13'd32)) begin
            mask = ~32'd0;
        end else begin
            mask = '0;
        end
        return mask;
    endfunction

    // ------------------------------------------------------------------------
    // Reset clearing
    // ------------------------------------------------------------------------

    logic [6:0] clear_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            clear_word <= '0;
            open       <= 1'b0;
        end else if (!open) begin
            clear_word <= clear_word + 7'd1;
            if (clear_word == 7'd127) begin
                open <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic [15:0]        high;
    logic               valid;
    logic [3:0][1:0]    lane_flag;
    logic [3:0][15:0]   lane_sequence;
    logic [3:0][1:0]    lane_earlier;
    logic [3:0]         issued;

    logic               sweep_active;
    logic [6:0]         sweep_word;
    logic [6:0]         sweep_skip;
    logic [7:0]         sweep_left;

    assign high_sequence = high;
    assign high_valid    = valid;
    assign sweep_busy    = sweep_active;

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------

    // A lane event's type, damage and number travel with it, since its
    // queue entry stays put until the modify stage finishes it.
    logic         arbitrated_valid;
    logic         arbitrated_moves;
    logic [15:0]  arbitrated_subject;
    event_t       arbitrated_event;
    logic         arbitrated_damaged;
    logic         arbitrated_with_last;
    op_kind_t     arbitrated_kind;
    logic [1:0]   arbitrated_lane;
    logic [6:0]   arbitrated_word;

    logic         reading_valid;
    op_kind_t     reading_kind;
    logic [1:0]   reading_lane;
    logic [6:0]   reading_word;
    event_t       reading_event;
    logic         reading_damaged;
    logic [15:0]  reading_subject;

    logic         modifying_valid;
    op_kind_t     modifying_kind;
    logic [1:0]   modifying_lane;
    logic [6:0]   modifying_word;
    event_t       modifying_event;
    logic         modifying_damaged;
    logic [15:0]  modifying_subject;

    logic         writing_valid;
    logic [6:0]   writing_word;
    logic [63:0]  writing_data;

    // ------------------------------------------------------------------------
    // Prepare, during the read
    // ------------------------------------------------------------------------

    // Everything that depends only on registers is worked out before the
    // modify stage, in two halves, so that stage starts from the word. An
    // operation that moves H cancels the ones behind it, so these values
    // never go stale.

    // Sums of H alone are registered. H moves only in a cycle that cancels
    // the front of the pipeline, so they have caught up before the next
    // operation reaches the first half.
    logic [15:0]  high_next;
    logic [15:0]  high_front;
    logic [15:0]  window_base;

    always_ff @(posedge clk) begin
        high_next   <= high + 16'd1;
        high_front  <= high + 16'd65;
        window_base <= high - BEHIND;
    end

    // The words of a sweep take the ranges of the advance that started it,
    // held from that operation's own first half.
    logic [11:0]  sweep_front_start;
    logic [11:0]  sweep_front_finish;
    logic [12:0]  sweep_front_length;
    logic [11:0]  sweep_gap_finish;
    logic [15:0]  sweep_gap_first;
    logic [12:0]  sweep_gap_count;

    logic         prepared_in_window;
    logic         prepared_ahead;
    logic         prepared_beyond;
    logic         prepared_release_below;
    logic [15:0]  prepared_window_number;
    logic [31:0]  prepared_slot;
    logic [31:0]  prepared_front_mask;
    logic [31:0]  prepared_gap_mask;
    logic [11:0]  prepared_front_start;
    logic [11:0]  prepared_front_finish;
    logic [12:0]  prepared_front_length;
    logic [11:0]  prepared_gap_finish;
    logic [15:0]  prepared_gap_first;
    logic [12:0]  prepared_gap_count;
    logic [6:0]   prepared_sweep_first;
    logic [7:0]   prepared_sweep_words;

    // First half, as the operation leaves arbitration
    logic [15:0]  staged_window_number;
    logic [4:0]   staged_index;
    logic [11:0]  staged_front_start;
    logic [11:0]  staged_front_finish;
    logic [12:0]  staged_front_length;
    logic [11:0]  staged_gap_finish;
    logic [15:0]  staged_gap_first;
    logic [12:0]  staged_gap_count;
    logic [15:0]  staged_sweep_low;
    logic [15:0]  staged_sweep_high;
    logic         staged_in_window;
    logic         staged_beyond;
    logic         staged_ahead;

    always_ff @(posedge clk) begin
        logic [15:0] subject;
        logic        with_last;
        logic [15:0] distance;
        logic [15:0] distance_less;
        logic [15:0] offset;
        logic        clipped;
        logic [17:0] clip_sum;
        logic [17:0] clip_carry;
        logic [15:0] gap_first;
        logic        gap_empty;

        subject       = arbitrated_subject;
        with_last     = arbitrated_with_last;
        distance      = subject - high;
        distance_less = subject + ~high;
        offset        = subject - window_base;
        // The clip test (distance above 4,032) reads the carry out of
        // subject - H + 61,503, formed in carry-save form, so it does not
        // wait for the distance.
        clip_sum      = {2'd0, subject ^ ~high ^ CLIP_OFFSET};
        clip_carry    = {1'b0, (subject & ~high) | (subject & CLIP_OFFSET) | (~high & CLIP_OFFSET), 1'b0};
        clip_sum      = clip_sum + clip_carry;
        clipped       = subject >= high ? clip_sum[17] : clip_sum[17] || clip_sum[16];
        gap_first     = clipped ? subject - BEHIND : high_next;
        gap_empty     = !clipped && !with_last && subject == high_next;

        if (arbitrated_moves && arbitrated_kind == OP_SWEEP) begin
            staged_front_start  <= sweep_front_start;
            staged_front_finish <= sweep_front_finish;
            staged_front_length <= sweep_front_length;
            staged_gap_finish   <= sweep_gap_finish;
            staged_gap_first    <= sweep_gap_first;
            staged_gap_count    <= sweep_gap_count;
        end else if (arbitrated_moves) begin
            staged_window_number <= {subject[11:0] >= window_base[11:0] ? window_base[15:12] : high_front[15:12],
                                     subject[11:0]};
            staged_index         <= subject[4:0];
            staged_front_start   <= high_front[11:0];
            staged_front_finish  <= subject[11:0] + 12'd64;
            staged_front_length  <= distance[15:12] != '0 ? 13'd4096 : distance[12:0];
            staged_gap_finish    <= with_last ? subject[11:0] : subject[11:0] - 12'd1;
            staged_gap_first     <= gap_first;
            staged_gap_count     <= clipped ? 13'(BEHIND) + {12'd0, with_last}
                                  : (with_last ? distance[12:0] : distance_less[12:0]);
            staged_sweep_low     <= gap_empty ? high_front : gap_first;
            staged_sweep_high    <= subject + AHEAD;
            staged_in_window     <= !valid || offset[15:12] == '0;
            staged_beyond        <= distance != '0 && !distance[15];
            staged_ahead         <= valid && distance > AHEAD && !distance[15];
        end
    end

    // Second half, during the read. The window number shares its low bits
    // with the subject, so it lies at or below H exactly when its offset
    // from the window base does.
    always_ff @(posedge clk) begin
        logic [10:0] sweep_span;
        logic [11:0] window_offset;

        sweep_span    = staged_sweep_high[15:5] - staged_sweep_low[15:5];
        window_offset = staged_window_number[11:0] - window_base[11:0];

        prepared_in_window     <= staged_in_window;
        prepared_ahead         <= staged_ahead;
        prepared_beyond        <= staged_beyond;
        prepared_release_below <= window_offset <= 12'(BEHIND);
        prepared_window_number <= staged_window_number;
        prepared_slot          <= 32'd1 << staged_index;
        prepared_front_mask    <= range_mask(reading_word, staged_front_start, staged_front_finish,
                                             staged_front_length);
        prepared_gap_mask      <= range_mask(reading_word, staged_gap_first[11:0], staged_gap_finish,
                                             staged_gap_count);
        prepared_front_start   <= staged_front_start;
        prepared_front_finish  <= staged_front_finish;
        prepared_front_length  <= staged_front_length;
        prepared_gap_finish    <= staged_gap_finish;
        prepared_gap_first     <= staged_gap_first;
        prepared_gap_count     <= staged_gap_count;
        prepared_sweep_first   <= staged_sweep_low[11:5];
        prepared_sweep_words   <= sweep_span > 11'd127 ? 8'd128 : 8'(sweep_span) + 8'd1;
    end

    // ------------------------------------------------------------------------
    // Modify
    // ------------------------------------------------------------------------

    logic [63:0]  word_data;
    logic [63:0]  word_result;
    logic         advancing;
    logic [15:0]  advance_to;
    logic         set_first;
    logic [15:0]  first_number;
    logic         release_request;
    logic [15:0]  release_number;
    logic [1:0]   release_cause;
    logic         gap_request;
    logic [15:0]  gap_first;
    logic [12:0]  gap_count;
    logic [31:0]  expired_mask;
    logic [3:0]   flag_cleared;
    logic         header_done;
    logic         header_forward;
    flag_t        header_flag;
    entry_t       header_earlier;
    logic         lane_finished;
    logic         counted_delivered;
    logic         counted_abort;
    logic [31:0]  lost_mask;
    logic [31:0]  inflight_mask;

    // A read never shares a cycle with a write, so the only word that can be
    // newer than the macro output is the one being written now. The match is
    // taken a cycle early, while that word is still in the modify stage.
    logic forward_write;

    always_ff @(posedge clk) begin
        forward_write <= !reset && modifying_valid && modifying_kind != OP_SCAN && modifying_word == reading_word;
    end

    assign word_data = forward_write ? writing_data : sram_read_data;

    event_t       op_event;
    logic         op_damaged;
    logic [15:0]  op_number;
    flag_t        op_flag;
    logic [15:0]  op_sequence;
    entry_t       op_earlier;

    assign op_event    = modifying_event;
    assign op_damaged  = modifying_damaged;
    assign op_number   = modifying_subject;
    assign op_flag     = flag_t'(lane_flag[modifying_lane]);
    assign op_sequence = modifying_subject;
    assign op_earlier  = entry_t'(lane_earlier[modifying_lane]);

    assign gap_first = prepared_gap_first;
    assign gap_count = prepared_gap_count;

    always_comb begin
        logic [63:0]  data;
        entry_t       state;
        logic         claim;
        logic         entry_write;
        entry_t       entry_value;
        event_t       effective;
        logic         sweep_here;
        logic         receive;

        data              = word_data;
        advancing         = 1'b0;
        advance_to        = op_sequence;
        set_first         = 1'b0;
        first_number      = op_sequence;
        release_request   = 1'b0;
        release_number    = op_sequence;
        release_cause     = CAUSE_BAD_CRC;
        expired_mask      = '0;
        flag_cleared      = '0;
        header_done       = 1'b0;
        header_forward    = 1'b0;
        header_flag       = FLAG_NONE;
        header_earlier    = ENTRY_EMPTY;
        lane_finished     = 1'b0;
        counted_delivered = 1'b0;
        counted_abort     = 1'b0;
        claim             = 1'b0;
        entry_write       = 1'b0;
        entry_value       = ENTRY_EMPTY;
        receive           = 1'b0;

        state = ENTRY_EMPTY;
        for (int slot = 0; slot < 32; slot++) begin
            if (prepared_slot[slot]) begin
                state = entry_t'(state | data[2 * slot +: 2]);
            end
        end

        effective = op_event;
        if (op_flag == FLAG_FORWARDED && op_damaged
            && (op_event == EVENT_GOOD || op_event == EVENT_BAD_TRUSTED || op_event == EVENT_BAD_UNTRUSTED)) begin
            effective = EVENT_ABORT;
        end

        if (modifying_valid && modifying_kind == OP_LANE) begin
            lane_finished = 1'b1;
            case (effective)

                // Header
                EVENT_HEADER: begin
                    header_done = 1'b1;
                    if (prepared_in_window) begin
                        claim = 1'b1;
                        if (state == ENTRY_EMPTY || state == ENTRY_LOST) begin
                            header_forward = 1'b1;
                            header_flag    = FLAG_FORWARDED;
                            header_earlier = state;
                        end
                    end else if (prepared_ahead) begin
                        header_flag = FLAG_AHEAD;
                    end
                end

                // Numbered idle
                EVENT_IDLE: begin
                    advance_to   = op_number;
                    first_number = op_number;
                    if (!valid) begin
                        set_first = 1'b1;
                    end else if (prepared_beyond) begin
                        advancing = 1'b1;
                    end
                end

                // Egress abort
                EVENT_ABORT: begin
                    if (op_flag == FLAG_FORWARDED) begin
                        counted_abort = 1'b1;
                        entry_write   = 1'b1;
                        release_cause = CAUSE_ABORT;
                        if (valid && !prepared_in_window) begin
                            if (prepared_release_below) begin
                                entry_value     = ENTRY_LOST;
                                release_request = 1'b1;
                                release_number  = prepared_window_number;
                            end else begin
                                entry_value = op_earlier;
                            end
                        end else begin
                            entry_value     = ENTRY_LOST;
                            release_request = 1'b1;
                        end
                    end
                end

                // Verdicts
                default: begin
                    if (op_flag == FLAG_AHEAD) begin
                        if (effective == EVENT_GOOD && valid && prepared_beyond) begin
                            advancing = 1'b1;
                        end
                    end else if (op_flag == FLAG_FORWARDED) begin
                        if (!valid) begin
                            if (effective == EVENT_GOOD) begin
                                set_first = 1'b1;
                                receive   = 1'b1;
                            end else if (effective == EVENT_BAD_TRUSTED) begin
                                entry_write     = 1'b1;
                                entry_value     = ENTRY_LOST;
                                release_request = 1'b1;
                            end else begin
                                entry_write = 1'b1;
                                entry_value = op_earlier;
                            end
                        end else if (!prepared_in_window || effective == EVENT_BAD_UNTRUSTED) begin
                            entry_write = 1'b1;
                            if (prepared_release_below) begin
                                entry_value     = ENTRY_LOST;
                                release_request = 1'b1;
                                release_number  = prepared_window_number;
                            end else begin
                                entry_value = op_earlier;
                            end
                            if (effective == EVENT_GOOD && prepared_beyond) begin
                                advancing = 1'b1;
                                receive   = 1'b1;
                            end
                        end else if (effective == EVENT_GOOD) begin
                            advancing = prepared_beyond;
                            receive   = 1'b1;
                        end else begin
                            entry_write     = 1'b1;
                            entry_value     = ENTRY_LOST;
                            release_request = 1'b1;
                        end
                        counted_delivered = effective == EVENT_GOOD;
                    end
                end
            endcase
        end

        // Claim, release or loss first, on the entry's own word. A claim
        // tests the entry's own bits, EMPTY and LOST having bit 0 clear, so
        // the word does not wait for the selected state.
        for (int slot = 0; slot < 32; slot++) begin
            if (claim && prepared_slot[slot] && !data[2 * slot]) begin
                data[2 * slot +: 2] = ENTRY_INFLIGHT;
            end
            if (entry_write && prepared_slot[slot]) begin
                data[2 * slot +: 2] = entry_value;
            end
        end

        // Sweep of this word: the front clears, then the gap marks
        sweep_here = advancing || (modifying_valid && modifying_kind == OP_SWEEP);

        if (sweep_here) begin
            for (int slot = 0; slot < 32; slot++) begin
                if (prepared_front_mask[slot]) begin
                    expired_mask[slot] = data[2 * slot +: 2] == ENTRY_LOST;
                    data[2 * slot +: 2] = ENTRY_EMPTY;
                end
                if (prepared_gap_mask[slot] && data[2 * slot +: 2] == ENTRY_EMPTY) begin
                    data[2 * slot +: 2] = ENTRY_LOST;
                end
            end
            for (int lane = 0; lane < 4; lane++) begin
                logic [15:0] held;
                held = lane_sequence[lane];
                if (flag_t'(lane_flag[lane]) == FLAG_FORWARDED && held[11:5] == modifying_word
                    && prepared_front_mask[held[4:0]]) begin
                    flag_cleared[lane] = 1'b1;
                end
            end
        end

        for (int slot = 0; slot < 32; slot++) begin
            if (receive && prepared_slot[slot]) begin
                data[2 * slot +: 2] = ENTRY_RECEIVED;
            end
        end

        gap_request = advancing && prepared_gap_count != '0;
        word_result = data;

        for (int slot = 0; slot < 32; slot++) begin
            lost_mask[slot]     = word_data[2 * slot +: 2] == ENTRY_LOST;
            inflight_mask[slot] = word_data[2 * slot +: 2] == ENTRY_INFLIGHT;
        end
    end

    // ------------------------------------------------------------------------
    // Registers updated by the modify stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= 1'b0;
            high  <= '0;
            for (int lane = 0; lane < 4; lane++) begin
                lane_flag[lane] <= FLAG_NONE;
            end
        end else begin
            if (set_first) begin
                valid <= 1'b1;
                high  <= first_number;
            end else if (advancing) begin
                high <= advance_to;
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (flag_cleared[lane]) begin
                    lane_flag[lane] <= FLAG_NONE;
                end
            end
            if (lane_finished) begin
                if (header_done) begin
                    lane_flag[modifying_lane]     <= header_flag;
                    lane_sequence[modifying_lane] <= op_number;
                    lane_earlier[modifying_lane]  <= header_earlier;
                end else if (op_event != EVENT_IDLE) begin
                    lane_flag[modifying_lane] <= FLAG_NONE;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            decision_valid <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                decision_valid[lane] <= header_done && modifying_lane == 2'(lane);
            end
        end
        decision_forward <= header_forward;
    end

    assign event_done = {4{lane_finished}} & (4'b0001 << modifying_lane);

    // ------------------------------------------------------------------------
    // Sweep sequencer
    // ------------------------------------------------------------------------

    // The words from the gap's first number to H + 64, less the advancing
    // operation's own word, which its modify stage has already swept.
    logic sweep_next;

    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_active <= 1'b0;
        end else if (advancing) begin
            sweep_front_start  <= prepared_front_start;
            sweep_front_finish <= prepared_front_finish;
            sweep_front_length <= prepared_front_length;
            sweep_gap_finish   <= prepared_gap_finish;
            sweep_gap_first    <= prepared_gap_first;
            sweep_gap_count    <= prepared_gap_count;
            sweep_word    <= prepared_sweep_first;
            sweep_skip    <= modifying_word;
            sweep_left    <= prepared_sweep_words;
            sweep_active  <= 1'b1;
        end else if (sweep_next) begin
            sweep_word <= sweep_word + 7'd1;
            sweep_left <= sweep_left - 8'd1;
            if (sweep_left == 8'd1) begin
                sweep_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Arbitration: sweep, then lane events, then the scan
    // ------------------------------------------------------------------------

    logic         pick_valid;
    logic [1:0]   pick_lane;
    logic         scan_in_flight;
    logic         arbitrated_free;

    // Setting H for the first time also cancels, so that prepared values
    // always match the registers
    logic cancel;

    assign cancel           = advancing || set_first;
    assign arbitrated_moves = arbitrated_valid && !modifying_valid && !cancel;
    assign arbitrated_free  = !arbitrated_valid || arbitrated_moves || cancel;
    assign scan_in_flight   = (arbitrated_valid && arbitrated_kind == OP_SCAN)
                           || (reading_valid && reading_kind == OP_SCAN)
                           || (modifying_valid && modifying_kind == OP_SCAN);

    // The number an event works on, taken as it enters arbitration. Nothing
    // can change it before the modify stage without cancelling the event.
    logic [15:0] pick_subject;
    event_t      pick_event;

    assign pick_event   = event_t'(event_type[pick_lane]);
    assign pick_subject = (pick_event == EVENT_HEADER || pick_event == EVENT_IDLE)
                        ? event_sequence[pick_lane] : lane_sequence[pick_lane];

    always_comb begin
        pick_valid = 1'b0;
        pick_lane  = '0;
        for (int lane = 3; lane >= 0; lane--) begin
            if (event_valid[lane] && !issued[lane] && !(lane_finished && modifying_lane == 2'(lane))) begin
                pick_valid = 1'b1;
                pick_lane  = 2'(lane);
            end
        end
    end

    // The sweep word just taken is skipped when it is the advancing word
    logic sweep_take;

    assign sweep_take = open && arbitrated_free && sweep_active && !cancel;
    assign sweep_next = sweep_take;
    assign scan_grant = open && arbitrated_free && !cancel && !sweep_active && !pick_valid
                     && scan_valid && !scan_in_flight;

    logic [3:0] issue_lane;

    always_comb begin
        issue_lane = '0;
        if (open && arbitrated_free && !cancel && !sweep_active && pick_valid) begin
            issue_lane[pick_lane] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            arbitrated_valid <= 1'b0;
            issued           <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (issue_lane[lane]) begin
                    issued[lane] <= 1'b1;
                end else if (lane_finished && modifying_lane == 2'(lane)) begin
                    issued[lane] <= 1'b0;
                end else if (cancel) begin
                    issued[lane] <= 1'b0;
                end
            end
            if (sweep_take) begin
                arbitrated_valid <= sweep_word != sweep_skip;
                arbitrated_kind  <= OP_SWEEP;
                arbitrated_word  <= sweep_word;
            end else if (issue_lane != '0) begin
                arbitrated_valid   <= 1'b1;
                arbitrated_kind    <= OP_LANE;
                arbitrated_lane    <= pick_lane;
                arbitrated_subject   <= pick_subject;
                arbitrated_event     <= pick_event;
                arbitrated_damaged   <= event_damaged[pick_lane];
                arbitrated_with_last <= pick_event == EVENT_IDLE || flag_t'(lane_flag[pick_lane]) == FLAG_AHEAD;
            end else if (scan_grant) begin
                arbitrated_valid <= 1'b1;
                arbitrated_kind  <= OP_SCAN;
                arbitrated_word  <= scan_word[6:0];
            end else if (arbitrated_free) begin
                arbitrated_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reading
    // ------------------------------------------------------------------------

    logic [6:0] read_word;

    always_comb begin
        read_word = arbitrated_word;
        if (arbitrated_kind == OP_LANE) begin
            read_word = arbitrated_subject[11:5];
        end
    end

    // An advancing operation in modify cancels the two behind it, which are
    // taken again after the sweep.
    always_ff @(posedge clk) begin
        if (reset) begin
            reading_valid   <= 1'b0;
            modifying_valid <= 1'b0;
            writing_valid   <= 1'b0;
        end else begin
            reading_valid   <= arbitrated_moves;
            modifying_valid <= reading_valid && !cancel;
            writing_valid   <= modifying_valid && (modifying_kind != OP_SCAN);
        end
        if (arbitrated_moves) begin
            reading_kind    <= arbitrated_kind;
            reading_lane    <= arbitrated_lane;
            reading_word    <= read_word;
            reading_event   <= arbitrated_event;
            reading_damaged <= arbitrated_damaged;
            reading_subject <= arbitrated_subject;
        end
        modifying_kind    <= reading_kind;
        modifying_lane    <= reading_lane;
        modifying_word    <= reading_word;
        modifying_event   <= reading_event;
        modifying_damaged <= reading_damaged;
        modifying_subject <= reading_subject;
        writing_word   <= modifying_word;
        writing_data   <= word_result;
    end

    // ------------------------------------------------------------------------
    // Macro port
    // ------------------------------------------------------------------------

    assign sram_enable     = !open || writing_valid || reading_valid;
    assign sram_write      = !open || writing_valid;
    assign sram_address    = !open ? clear_word : (writing_valid ? writing_word : reading_word);
    assign sram_write_data = !open ? '0 : writing_data;

    // ------------------------------------------------------------------------
    // Scan result
    // ------------------------------------------------------------------------

    // A scan cancelled behind an advancing operation is reported as a retry
    logic scan_cancelled;

    assign scan_cancelled = cancel && ((arbitrated_valid && arbitrated_kind == OP_SCAN)
                                       || (reading_valid && reading_kind == OP_SCAN));

    always_ff @(posedge clk) begin
        scan_result_valid <= !reset && ((modifying_valid && modifying_kind == OP_SCAN) || scan_cancelled);
        scan_result_retry <= scan_cancelled || inflight_mask != '0;
        scan_result_lost  <= lost_mask;
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // An operation raises at most two requests, the release first. The second
    // leaves one cycle later, when no other operation can be writing.
    logic        spare_valid;
    logic [30:0] spare_record;
    logic [30:0] release_record;
    logic [30:0] gap_record;

    assign release_record = {release_cause, 13'd1, release_number};
    assign gap_record     = {CAUSE_GAP, gap_count, gap_first};

    always_ff @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
            spare_valid   <= 1'b0;
        end else begin
            request_valid <= release_request || gap_request || spare_valid;
            spare_valid   <= release_request && gap_request;
        end
        if (spare_valid) begin
            request_record <= spare_record;
        end else if (release_request) begin
            request_record <= release_record;
        end else begin
            request_record <= gap_record;
        end
        spare_record <= gap_record;
    end

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------

    // The expired entries are counted two cycles after the sweep, through
    // a register of byte counts, so the sum is cut in two.
    logic [31:0]     expired_held;
    logic [3:0][3:0] expired_bytes;
    logic [5:0]      expired_total;

    always_ff @(posedge clk) begin
        expired_held <= reset ? '0 : expired_mask;
    end

    always_ff @(posedge clk) begin
        for (int part = 0; part < 4; part++) begin
            logic [3:0] sum;
            sum = '0;
            for (int slot = 0; slot < 8; slot++) begin
                sum = sum + {3'd0, expired_held[8 * part + slot]};
            end
            expired_bytes[part] <= reset ? '0 : sum;
        end
    end

    assign expired_total = {2'd0, expired_bytes[0]} + {2'd0, expired_bytes[1]}
                         + {2'd0, expired_bytes[2]} + {2'd0, expired_bytes[3]};

    always_ff @(posedge clk) begin
        if (reset) begin
            suppressed_event <= 1'b0;
            delivered_event  <= 1'b0;
            abort_event      <= 1'b0;
            expired_count    <= '0;
        end else begin
            suppressed_event <= header_done && !header_forward;
            delivered_event  <= counted_delivered;
            abort_event      <= counted_abort;
            expired_count    <= expired_total;
        end
    end

endmodule
