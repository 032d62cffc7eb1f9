// ============================================================================
// arq_rescan.sv
// Re-request scan trailing the highest number
// ============================================================================

module arq_rescan
    import arq_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic [15:0] high_sequence,
    input  logic        high_valid,
    input  logic [11:0] distance,
    input  logic        enable,

    output logic        scan_valid,
    output logic [10:0] scan_word,
    input  logic        scan_grant,
    input  logic        result_valid,
    input  logic        result_retry,
    input  logic [31:0] result_lost,

    input  logic        pull_valid,
    input  logic [15:0] pull_first,

    output logic        push_valid,
    output logic [30:0] push_record,
    input  logic        push_accepted
);

    localparam logic [15:0] WINDOW_BELOW = 16'd4031;

    typedef enum logic [1:0] {
        SCAN_IDLE,
        SCAN_WAIT,
        SCAN_EMIT
    } phase_t;

    phase_t      phase;
    logic [31:0] remaining;
    logic        lowest_valid;
    logic        run_valid;
    logic        candidate_valid;

    // ------------------------------------------------------------------------
    // Pointer
    // ------------------------------------------------------------------------

    logic [15:0] trail;
    logic [15:0] word_base;
    logic [15:0] lag;
    logic [15:0] slack;
    logic        below_window;
    logic        word_ready;
    logic [10:0] floor_word;

    assign trail        = high_sequence - {4'd0, distance};
    assign word_base    = {scan_word, 5'd0};
    assign lag          = high_sequence - word_base;
    assign slack        = trail - (word_base + 16'd31);
    assign below_window = lag > WINDOW_BELOW && !lag[15];
    assign word_ready   = !slack[15];
    assign floor_word   = 11'((high_sequence - WINDOW_BELOW + 16'd31) >> 5);

    // A request dropped on a full list for a number the scan has passed
    // pulls the pointer back, or that entry would not be asked for again.
    logic [15:0] pull_distance;
    logic        pull_back;

    assign pull_distance = word_base - pull_first;
    assign pull_back     = pull_valid && pull_distance != '0 && !pull_distance[15];

    // With the scan off the pointer follows the trailing point, so turning it
    // on again does not rescan the whole window at once.
    always_ff @(posedge clk) begin
        if (reset) begin
            phase     <= SCAN_IDLE;
            scan_word <= '0;
        end else if (!high_valid || !enable) begin
            phase     <= SCAN_IDLE;
            scan_word <= trail[15:5] + 11'd1;
        end else if (pull_back) begin
            scan_word <= pull_first[15:5];
            if (phase == SCAN_WAIT && result_valid && !result_retry && result_lost != '0) begin
                phase <= SCAN_EMIT;
            end else if (phase == SCAN_WAIT && result_valid) begin
                phase <= SCAN_IDLE;
            end
        end else begin
            case (phase)
                SCAN_IDLE: begin
                    if (below_window) begin
                        scan_word <= floor_word;
                    end else if (scan_grant) begin
                        phase <= SCAN_WAIT;
                    end
                end
                SCAN_WAIT: begin
                    if (result_valid) begin
                        if (result_retry) begin
                            phase <= SCAN_IDLE;
                        end else begin
                            scan_word <= scan_word + 11'd1;
                            if (result_lost != '0) begin
                                phase <= SCAN_EMIT;
                            end else begin
                                phase <= SCAN_IDLE;
                            end
                        end
                    end
                end
                SCAN_EMIT: begin
                    if (remaining == '0 && !lowest_valid && !run_valid && !candidate_valid) begin
                        phase <= SCAN_IDLE;
                    end
                end
                default: begin
                    phase <= SCAN_IDLE;
                end
            endcase
        end
    end

    assign scan_valid = high_valid && enable && phase == SCAN_IDLE && !below_window && word_ready;

    // ------------------------------------------------------------------------
    // Runs of lost numbers
    // ------------------------------------------------------------------------

    logic [15:0] emit_base;
    logic [31:0] lowest;
    logic [31:0] lowest_held;
    logic [31:0] run;
    logic [31:0] run_held;
    logic [4:0]  run_first;
    logic [12:0] run_count;

    // A run takes three cycles: its lowest bit, its extent and its record,
    // so that no carry chain follows another.
    assign lowest = remaining & (~remaining + 32'd1);
    assign run    = remaining & (remaining ^ (remaining + lowest_held));

    always_comb begin
        run_first = '0;
        run_count = '0;
        for (int index = 31; index >= 0; index--) begin
            if (run_held[index]) begin
                run_first = 5'(index);
            end
        end
        for (int index = 0; index < 32; index++) begin
            run_count = run_count + {12'd0, run_held[index]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset || !high_valid || !enable) begin
            remaining       <= '0;
            lowest_valid    <= 1'b0;
            run_valid       <= 1'b0;
            candidate_valid <= 1'b0;
        end else if (phase == SCAN_WAIT && result_valid && !result_retry) begin
            remaining <= result_lost;
            emit_base <= word_base;
        end else if (candidate_valid) begin
            if (push_accepted) begin
                candidate_valid <= 1'b0;
            end
        end else if (run_valid) begin
            run_valid       <= 1'b0;
            candidate_valid <= 1'b1;
            push_record     <= {CAUSE_RESCAN, run_count, emit_base + {11'd0, run_first}};
        end else if (lowest_valid) begin
            lowest_valid <= 1'b0;
            run_valid    <= 1'b1;
            run_held     <= run;
            remaining    <= remaining & ~run;
        end else if (remaining != '0) begin
            lowest_valid <= 1'b1;
            lowest_held  <= lowest;
        end
    end

    assign push_valid = candidate_valid;

endmodule
