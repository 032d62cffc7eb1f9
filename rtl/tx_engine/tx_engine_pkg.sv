// ============================================================================
// tx_engine_pkg.sv
// Transmit bank map and slot timing constants
// ============================================================================

package tx_engine_pkg;

    localparam int PAIRS          = 30;
    localparam int GROUPS         = 15;
    localparam int BANKS          = 4;
    localparam int SEGMENT_BEATS  = 52;
    localparam int SEGMENT_WORDS  = 104;
    localparam int CODEWORD_WORDS = 26;
    localparam int SLOT_CYCLES    = 240;
    localparam int NO_BANK        = 4;

    // Slot timing, in cycles from the lane's decision cycle
    localparam int DECISION_LEAD  = 17;

    // Ring bank of each branch pair, pair 0 first. Pair 0 has no ring.
    // The map keeps the bank of the interleaver access two cycles apart
    // different, and fills the four banks to 218, 218, 218 and 216 words.
    localparam logic [3*PAIRS-1:0] PAIR_BANK_TABLE = {
        3'd2, 3'd3, 3'd1, 3'd1, 3'd0, 3'd0, 3'd3, 3'd3, 3'd2, 3'd2,
        3'd1, 3'd1, 3'd0, 3'd0, 3'd3, 3'd3, 3'd2, 3'd2, 3'd1, 3'd2,
        3'd0, 3'd0, 3'd0, 3'd3, 3'd1, 3'd2, 3'd1, 3'd0, 3'd0, 3'd4
    };

    function automatic logic [2:0] pair_bank(input int pair);
        return PAIR_BANK_TABLE[3 * pair +: 3];
    endfunction

    // Ring of pair h holds 2h words
    function automatic int pair_base(input int pair);
        int base;
        base = 0;
        for (int other = 1; other < pair; other++) begin
            if (pair_bank(other) == pair_bank(pair)) begin
                base = base + 2 * other;
            end
        end
        return base;
    endfunction

    function automatic int ring_words(input int bank);
        int words;
        words = 0;
        for (int pair = 1; pair < PAIRS; pair++) begin
            if (int'(pair_bank(pair)) == bank) begin
                words = words + 2 * pair;
            end
        end
        return words;
    endfunction

    // Pair that the interleaver accesses at stream position x of a codeword
    function automatic int access_pair(input int position);
        int group;
        int turn;
        group = position % GROUPS;
        turn  = position / GROUPS;
        if (turn == 0 || turn == 3) begin
            return 2 * group;
        end
        return 2 * group + 1;
    endfunction

    function automatic logic [2:0] access_bank(input int position);
        int pair;
        pair = access_pair(position);
        if (pair == 0) begin
            return 3'(NO_BANK);
        end
        return pair_bank(pair);
    endfunction

    // Staging word r of a codeword is read in the access cycle of stream
    // position 2r - 7, so it must not sit in that cycle's ring bank.
    function automatic logic [2:0] staging_forbidden_bank(input int word);
        return access_bank((2 * word + 60 - 7) % 60);
    endfunction

    // Banks barred for the low (bits 3:0) and high (bits 7:4) word of beat m
    // of a codeword
    function automatic logic [7:0] beat_forbidden(input int member);
        logic [2:0] low;
        logic [2:0] high;
        low  = staging_forbidden_bank(2 * member);
        high = staging_forbidden_bank(2 * member + 1);
        return {(high < 3'(BANKS)) ? (4'b0001 << high) : 4'b0000,
                (low < 3'(BANKS)) ? (4'b0001 << low) : 4'b0000};
    endfunction

endpackage
