// ============================================================================
// frame_lock.sv
// Commutator, codeword and segment phase lock
// ============================================================================

module frame_lock #(
    parameter int CORE_LATENCY = 60
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       step,
    input  logic [3:0] step_cycle,
    input  logic [1:0] step_round,
    output logic       slip,
    output logic       core_valid,
    output logic       core_first,
    output logic [5:0] core_word,
    input  logic       corr_first,
    input  logic [5:0] status_erasures,
    input  logic       status_uncorrectable,
    input  logic       status_clean,
    input  logic       status_checked,
    input  logic       crc_done,
    input  logic       crc_good,
    input  logic [7:0] lock_good,
    input  logic [7:0] lock_loss,
    input  logic       relock,
    output logic       cw_framed,
    output logic       cw_emit,
    output logic       cw_close,
    output logic [1:0] cw_position,
    output logic       cw_checked,
    output logic       locked,
    output logic       aligned,
    output logic       filled,
    output logic [1:0] codeword_phase,
    output logic [1:0] segment_phase,
    output logic       event_codeword,
    output logic       event_corrected,
    output logic       event_uncorrectable,
    output logic [5:0] event_erasures,
    output logic       event_lock_loss
);

    localparam int          FILL_WORDS = 3540;
    localparam logic [1:0]  HUNT       = 2'd0;
    localparam logic [1:0]  ALIGN      = 2'd1;
    localparam logic [1:0]  LOCKED     = 2'd2;

    logic [1:0]  state;
    logic [11:0] fill_count;
    logic        feed_started;
    logic        feeding;
    logic [1:0]  relative_round;
    logic [5:0]  word_index;
    logic [2:0]  generation;
    logic [2:0]  core_generation;
    logic        trial_change;
    logic [7:0]  good_run;
    logic [7:0]  bad_run;
    logic [1:0]  codeword_count;
    logic [1:0]  position;
    logic        in_segment;
    logic        trial_started;
    logic        relock_pending;

    assign locked  = (state == LOCKED);
    assign aligned = (state != HUNT);
    assign filled  = (fill_count == 12'(FILL_WORDS));

    // ------------------------------------------------------------------------
    // Codeword feed
    // ------------------------------------------------------------------------

    assign relative_round = step_round - codeword_phase;
    assign word_index     = {relative_round, 4'd0} - {4'd0, relative_round} + {2'd0, step_cycle};
    assign feeding        = step && filled && ((word_index == 6'd0) || feed_started);

    // Refill after each slip
    always_ff @(posedge clk) begin
        if (reset || slip) begin
            fill_count <= 12'd0;
        end else if (step && !filled) begin
            fill_count <= fill_count + 12'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || trial_change) begin
            feed_started <= 1'b0;
        end else if (feeding) begin
            feed_started <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            core_valid <= 1'b0;
        end else begin
            core_valid <= feeding;
        end
    end

    always_ff @(posedge clk) begin
        if (step) begin
            core_first      <= (word_index == 6'd0);
            core_word       <= word_index;
            core_generation <= generation;
        end
    end

    // ------------------------------------------------------------------------
    // Codewords in the core
    // ------------------------------------------------------------------------

    // Each codeword accepted whole carries the trial it was fed under, so
    // that the status of an earlier trial is ignored.
    logic [2:0] tag_generation [4];
    logic [6:0] tag_time [4];
    logic [1:0] tag_write;
    logic [1:0] tag_read;
    logic [2:0] tag_count;
    logic [6:0] cycle_time;
    logic       tag_push;
    logic       judged;

    assign tag_push = core_valid && (core_word == 6'd59);
    assign judged   = corr_first && (tag_generation[tag_read] == generation);

    always_ff @(posedge clk) begin
        if (reset) begin
            tag_write  <= 2'd0;
            tag_read   <= 2'd0;
            tag_count  <= 3'd0;
            cycle_time <= 7'd0;
        end else begin
            cycle_time <= cycle_time + 7'd1;
            if (tag_push) begin
                tag_write <= tag_write + 2'd1;
            end
            if (corr_first) begin
                tag_read <= tag_read + 2'd1;
            end
            tag_count <= tag_count + {2'd0, tag_push} - {2'd0, corr_first};
        end
    end

    always_ff @(posedge clk) begin
        if (tag_push) begin
            tag_generation[tag_write] <= core_generation;
            tag_time[tag_write]       <= cycle_time;
        end
    end

    // Assertions are checked only once a reset has been seen. The flag is
    // initialised in simulation alone, and only the assertions read it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    // Every codeword returns at the core's fixed latency
    always_ff @(posedge clk) begin
        if (reset_seen && !reset && corr_first) begin
            assert (tag_count != 3'd0);
            assert (7'(cycle_time - tag_time[tag_read]) == 7'(CORE_LATENCY));
        end
        if (reset_seen && !reset) begin
            assert (!(tag_push && (tag_count == 3'd4)));
        end
    end

    // ------------------------------------------------------------------------
    // Lock state
    // ------------------------------------------------------------------------

    logic good;
    logic wrong;
    logic lose;
    logic retry;

    assign good     = !status_uncorrectable && (status_erasures <= 6'd16);
    assign wrong    = status_uncorrectable && (status_erasures <= 6'd32);
    assign lose     = relock_pending || (status_uncorrectable && (bad_run + 8'd1 >= lock_loss));
    assign retry    = (state == ALIGN) && wrong;
    assign position = codeword_count - segment_phase;

    // A wrong codeword moves the trial on, while aligned too, because a cut
    // of idle payload is a good codeword at false phases and a small
    // LOCK_GOOD can align the lane there. Codewords with more than 32
    // erasures say nothing about the phase, so a fade holds the trial.
    assign trial_change = judged && (state != LOCKED) && wrong;
    assign slip         = trial_change && (codeword_phase == 2'd3);

    always_ff @(posedge clk) begin
        if (reset) begin
            state          <= HUNT;
            generation     <= 3'd0;
            codeword_phase <= 2'd0;
            segment_phase  <= 2'd0;
            good_run       <= 8'd0;
            bad_run        <= 8'd0;
            codeword_count <= 2'd0;
            in_segment     <= 1'b0;
            trial_started  <= 1'b0;
        end else begin
            if (judged) begin
                codeword_count <= codeword_count + 2'd1;
                case (state)
                    HUNT: begin
                        if (good) begin
                            if (good_run + 8'd1 >= lock_good) begin
                                state          <= ALIGN;
                                good_run       <= 8'd0;
                                bad_run        <= 8'd0;
                                trial_started  <= 1'b0;
                            end else begin
                                good_run <= good_run + 8'd1;
                            end
                        end else begin
                            good_run <= 8'd0;
                        end
                        if (wrong) begin
                            generation     <= generation + 3'd1;
                            codeword_phase <= codeword_phase + 2'd1;
                        end
                    end
                    default: begin
                        if (retry) begin
                            state          <= HUNT;
                            good_run       <= 8'd0;
                            generation     <= generation + 3'd1;
                            codeword_phase <= codeword_phase + 2'd1;
                        end else if (lose) begin
                            state      <= HUNT;
                            good_run   <= 8'd0;
                            in_segment <= 1'b0;
                        end else begin
                            bad_run        <= status_uncorrectable ? bad_run + 8'd1 : 8'd0;
                            if (state == ALIGN && position == 2'd0) begin
                                trial_started <= 1'b1;
                            end
                            if (state == LOCKED) begin
                                in_segment <= (position != 2'd3) && (in_segment || position == 2'd0);
                            end
                        end
                    end
                endcase
            end else if (crc_done && state == ALIGN && trial_started) begin
                trial_started <= 1'b0;
                if (crc_good) begin
                    state      <= LOCKED;
                    in_segment <= 1'b0;
                end else begin
                    segment_phase <= segment_phase + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            relock_pending <= 1'b0;
        end else if (relock && state != HUNT) begin
            relock_pending <= 1'b1;
        end else if (judged || state == HUNT) begin
            relock_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Decision for the codeword now leaving the core
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            cw_framed <= 1'b0;
            cw_emit   <= 1'b0;
            cw_close  <= 1'b0;
        end else if (corr_first) begin
            cw_framed <= judged && aligned && !lose && !retry;
            cw_emit   <= judged && locked && !lose && (in_segment || position == 2'd0);
            cw_close  <= judged && locked && lose && in_segment;
        end
    end

    always_ff @(posedge clk) begin
        if (corr_first) begin
            cw_position <= position;
            cw_checked  <= status_checked;
        end
    end

    // Counter events, taken while the lane is aligned
    always_ff @(posedge clk) begin
        if (reset) begin
            event_codeword      <= 1'b0;
            event_corrected     <= 1'b0;
            event_uncorrectable <= 1'b0;
            event_lock_loss     <= 1'b0;
        end else begin
            event_codeword      <= judged && aligned;
            event_corrected     <= judged && aligned && !status_clean && !status_uncorrectable;
            event_uncorrectable <= judged && aligned && status_uncorrectable;
            event_lock_loss     <= judged && aligned && lose && !retry;
        end
    end

    always_ff @(posedge clk) begin
        event_erasures <= status_erasures;
    end

endmodule
