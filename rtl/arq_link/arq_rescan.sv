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

    localparam logic [10:0] WINDOW_WORDS = 11'd125;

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
    logic [10:0] read_word;
    logic        read_pass;
    logic        read_done;

    assign read_done = phase == SCAN_WAIT && result_valid && !result_retry;

    // ------------------------------------------------------------------------
    // Pointer
    // ------------------------------------------------------------------------

    logic [10:0] pointer;
    logic        placing;
    logic [15:0] trail;
    logic [15:0] word_base;
    logic [15:0] lag;
    logic [15:0] slack;
    logic        below_window;
    logic        word_ready;
    logic [10:0] floor_word;

    assign word_base = {pointer, 5'd0};
    assign lag       = high_sequence - word_base;
    assign slack     = trail - {pointer, 5'd31};

    // The pointer tests are registered. Their inputs reach them up to two
    // cycles late, so the scan waits two quiet cycles after the pointer, H or
    // the distance moves.
    logic [15:0] high_seen;
    logic [10:0] word_seen;
    logic [11:0] distance_seen;
    logic        moved;
    logic        moved_before;
    logic        settled;

    assign moved   = high_sequence != high_seen || pointer != word_seen || distance != distance_seen;
    assign settled = !moved && !moved_before;

    // A pointer inside the window lags H by -64 to 4,031. Any other lag,
    // whatever its sign, means that H has jumped past the pointer, and 4,032
    // is 63 times 64, so the test needs only the upper ten bits.
    always_ff @(posedge clk) begin
        trail         <= high_sequence - {4'd0, distance};
        below_window  <= lag[15:6] >= 10'd63 && lag[15:6] != '1;
        word_ready    <= !slack[15];
        floor_word    <= high_sequence[15:5] - WINDOW_WORDS;
        high_seen     <= high_sequence;
        word_seen     <= pointer;
        distance_seen <= distance;
        moved_before  <= moved;
    end

    // A request dropped on a full list for a number the scan has passed
    // pulls the pointer back, or that entry would not be asked for again.
    // The drop is registered first, since it comes late from the list.
    logic        pull_held;
    logic [15:0] pull_number;
    logic [15:0] pull_distance;
    logic        pull_back;
    logic        pulled;

    always_ff @(posedge clk) begin
        pull_held   <= !reset && pull_valid;
        pull_number <= pull_first;
    end

    assign pull_distance = word_base - pull_number;
    assign pull_back     = pull_held && pull_distance != '0 && !pull_distance[15];

    // ------------------------------------------------------------------------
    // Quiet pass while H stands
    // ------------------------------------------------------------------------

    // Once H has stood for 8,192 cycles, a second pointer reads one word in
    // 64 cycles from the first word of the window up to the word of H, pass
    // after pass. Entries nearer H than the distance are reached this way.
    logic        high_still;
    logic [12:0] quiet_count;
    logic        quiet;
    logic        pass_tick;
    logic        pass_due;
    logic [10:0] pass_word;

    assign pass_tick = quiet && quiet_count[5:0] == '1;

    always_ff @(posedge clk) begin
        high_still <= high_sequence == high_seen;
        if (reset || !high_valid || !enable || !high_still) begin
            quiet_count <= '0;
            quiet       <= 1'b0;
        end else begin
            quiet_count <= quiet_count + 13'd1;
            if (quiet_count == '1) begin
                quiet <= 1'b1;
            end
        end
        pass_due <= !reset && quiet && (pass_tick || (pass_due && !scan_grant));
    end

    always_ff @(posedge clk) begin
        if (!quiet) begin
            pass_word <= floor_word;
        end else if (read_done && read_pass) begin
            pass_word <= pass_word == high_sequence[15:5] ? floor_word : pass_word + 11'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Scan control
    // ------------------------------------------------------------------------

    // With the scan off, and until H and the distance have settled after H is
    // set or the scan is turned on, the pointer is placed at the word of H
    // less the distance. A pull-back during a read keeps the pointer where
    // it was pulled.
    always_ff @(posedge clk) begin
        if (reset) begin
            phase   <= SCAN_IDLE;
            placing <= 1'b1;
            pointer <= '0;
        end else if (!high_valid || !enable) begin
            phase   <= SCAN_IDLE;
            placing <= 1'b1;
            pointer <= trail[15:5];
        end else if (placing) begin
            placing <= !settled;
            pointer <= trail[15:5];
        end else begin
            if (pull_back) begin
                pointer <= pull_number[15:5];
            end else if (phase == SCAN_IDLE && below_window && settled) begin
                pointer <= floor_word;
            end else if (read_done && !read_pass && !pulled) begin
                pointer <= pointer + 11'd1;
            end

            case (phase)
                SCAN_IDLE: begin
                    if (scan_grant) begin
                        phase <= SCAN_WAIT;
                    end
                end
                SCAN_WAIT: begin
                    if (result_valid) begin
                        if (!result_retry && result_lost != '0) begin
                            phase <= SCAN_EMIT;
                        end else begin
                            phase <= SCAN_IDLE;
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

    always_ff @(posedge clk) begin
        pulled <= !reset && (pull_back || (pulled && !scan_grant));
        if (scan_grant) begin
            read_word  <= scan_word;
            read_pass <= pass_due;
        end
    end

    assign scan_word  = pass_due ? pass_word : pointer;
    assign scan_valid = high_valid && enable && !placing && phase == SCAN_IDLE
                     && (pass_due || (settled && !below_window && word_ready));

    // ------------------------------------------------------------------------
    // Runs of lost numbers
    // ------------------------------------------------------------------------

    logic [3:0][7:0] byte_lowest;
    logic [3:0]      byte_used;
    logic [3:0]      byte_full;
    logic [3:0]      byte_first;
    logic [31:0]     lowest;
    logic [31:0]     run;
    logic [31:0]     run_held;
    logic [4:0]      run_first;
    logic [4:0]      run_last;
    logic [5:0]      run_count;

    // A run is cut from the word in two cycles, a byte at a time, so no
    // carry runs further than eight bits. The first cycle registers each
    // byte's lowest bit and whether it is empty or full. The second starts
    // the run in the lowest byte in use and carries it through full bytes
    // into the trailing ones of the byte after them. The record is built
    // while the next run is cut.
    always_comb begin
        logic       carry;
        logic       used_below;
        logic [8:0] own_sum;
        logic [8:0] trailing_sum;
        carry      = 1'b0;
        used_below = 1'b0;
        for (int part = 0; part < 4; part++) begin
            logic [7:0] value;
            value            = remaining[8 * part +: 8];
            byte_first[part] = byte_used[part] && !used_below;
            used_below       = used_below || byte_used[part];
            own_sum          = {1'b0, value} + {1'b0, byte_lowest[part]};
            trailing_sum     = {1'b0, value} + 9'd1;
            if (byte_first[part]) begin
                run[8 * part +: 8] = value & (value ^ own_sum[7:0]);
            end else if (carry) begin
                run[8 * part +: 8] = value & (value ^ trailing_sum[7:0]);
            end else begin
                run[8 * part +: 8] = '0;
            end
            lowest[8 * part +: 8] = byte_first[part] ? byte_lowest[part] : 8'd0;
            carry = byte_first[part] ? own_sum[8] : carry && byte_full[part];
        end
    end

    // The record takes the run's first and last positions from one-hot bits
    function automatic logic [4:0] encode(input logic [31:0] one_hot);
        logic [4:0] index;
        index = '0;
        for (int position = 0; position < 32; position++) begin
            if (one_hot[position]) begin
                index = index | 5'(position);
            end
        end
        return index;
    endfunction

    assign run_last  = encode(run_held & ~(run_held >> 1));
    assign run_count = {1'b0, run_last} - {1'b0, run_first} + 6'd1;

    always_ff @(posedge clk) begin
        if (reset || !high_valid || !enable) begin
            remaining    <= '0;
            lowest_valid <= 1'b0;
        end else if (phase == SCAN_WAIT && result_valid && !result_retry) begin
            remaining <= result_lost;
        end else if (lowest_valid) begin
            if (!run_valid) begin
                lowest_valid <= 1'b0;
                remaining    <= remaining & ~run;
            end
        end else if (remaining != '0) begin
            lowest_valid <= 1'b1;
            for (int part = 0; part < 4; part++) begin
                byte_lowest[part] <= remaining[8 * part +: 8] & (~remaining[8 * part +: 8] + 8'd1);
                byte_used[part]   <= remaining[8 * part +: 8] != '0;
                byte_full[part]   <= remaining[8 * part +: 8] == '1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || !high_valid || !enable) begin
            run_valid       <= 1'b0;
            candidate_valid <= 1'b0;
        end else begin
            if (lowest_valid && !run_valid) begin
                run_valid <= 1'b1;
                run_held  <= run;
                run_first <= encode(lowest);
            end else if (run_valid && (!candidate_valid || push_accepted)) begin
                run_valid <= 1'b0;
            end
            if (run_valid && (!candidate_valid || push_accepted)) begin
                candidate_valid <= 1'b1;
                push_record     <= {CAUSE_RESCAN, 7'd0, run_count, read_word, run_first};
            end else if (push_accepted) begin
                candidate_valid <= 1'b0;
            end
        end
    end

    assign push_valid = candidate_valid;

endmodule
