// ============================================================================
// tx_staging.sv
// Cut-through segment staging in the lane's free bank words
// ============================================================================

module tx_staging
    import tx_engine_pkg::*;
(
    input  logic                   clk,
    input  logic                   reset,

    input  logic                   beat_valid,
    input  logic [5:0]             beat_index,
    input  logic [7:0]             beat_barred,
    input  logic                   beat_first,
    input  logic                   beat_last,
    input  logic [127:0]           beat_data,

    input  logic                   slot_decision,
    input  logic                   slot_data,
    input  logic [23:0]            idle_header,
    input  logic [31:0]            idle_crc,

    input  logic                   lookup_now,
    input  logic [6:0]             lookup_word,

    input  logic                   ring_valid,
    input  logic [2:0]             ring_bank,
    input  logic                   next_ring_valid,
    input  logic [2:0]             next_ring_bank,

    output logic                   read_valid,
    output logic [1:0]             read_bank,
    output logic [7:0]             read_address,
    output logic                   low_valid,
    output logic                   low_chosen,
    output logic [1:0]             low_bank,
    output logic [7:0]             low_address,
    output logic                   high_valid,
    output logic                   high_chosen,
    output logic [1:0]             high_bank,
    output logic [7:0]             high_address,
    output logic [127:0]           write_data,
    input  logic [BANKS-1:0][63:0] bank_data,

    output logic [63:0]            staged_word,
    output logic                   underrun
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    function automatic logic [8*BANKS-1:0] base_table();
        logic [8*BANKS-1:0] table_value;
        for (int bank = 0; bank < BANKS; bank++) begin
            table_value[8 * bank +: 8] = 8'(ring_words(bank));
        end
        return table_value;
    endfunction

    function automatic logic [6*BANKS-1:0] capacity_table();
        logic [6*BANKS-1:0] table_value;
        for (int bank = 0; bank < BANKS; bank++) begin
            table_value[6 * bank +: 6] = 6'(256 - ring_words(bank));
        end
        return table_value;
    endfunction

    localparam logic [8*BANKS-1:0] STAGING_BASE = base_table();
    localparam logic [6*BANKS-1:0] CAPACITY     = capacity_table();

    // First allowed bank in order of rising occupancy, with a found flag.
    // Each rank holds exactly one bank, so the ranks are tested in parallel.
    function automatic logic [2:0] pick(input logic [BANKS-1:0] allowed,
                                        input logic [BANKS*BANKS-1:0] by_rank);
        logic [BANKS-1:0] hit;
        logic [BANKS-1:0] chosen;
        for (int rank = 0; rank < BANKS; rank++) begin
            hit[rank] = |(by_rank[BANKS * rank +: BANKS] & allowed);
        end
        if (hit[0]) begin
            chosen = by_rank[3:0];
        end else if (hit[1]) begin
            chosen = by_rank[7:4];
        end else if (hit[2]) begin
            chosen = by_rank[11:8];
        end else begin
            chosen = by_rank[15:12];
        end
        return {|hit, |chosen[3:2], chosen[3] | chosen[1]};
    endfunction

    function automatic logic [BANKS-1:0] bank_bit(input logic [2:0] bank);
        return (bank < 3'(BANKS)) ? (4'b0001 << bank) : 4'b0000;
    endfunction

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------

    logic         held_valid;
    logic [5:0]   held_index;
    logic         held_first;
    logic         held_last;
    logic [127:0] held_data;
    logic [51:0]  held_slot;

    always_ff @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            held_index  <= beat_index;
            held_first  <= beat_first;
            held_last   <= beat_last;
            held_data   <= beat_data;
            held_slot   <= 52'(1) << beat_index;
        end
    end

    assign write_data = held_data;

    // ------------------------------------------------------------------------
    // Segment buffers
    // ------------------------------------------------------------------------

    logic                      write_buffer;
    logic                      read_buffer;
    logic [6:0]                read_word;
    logic [1:0][6:0]           words_arrived;
    logic [1:0]                segment_ended;
    logic [415:0]              word_banks;
    logic [BANKS-1:0][5:0]     occupancy;
    logic [BANKS-1:0]          room;
    logic [BANKS-1:0]          pushed_late;
    logic [BANKS-1:0]          popped_late;
    logic [BANKS-1:0][7:0]     write_address;
    logic [BANKS-1:0][7:0]     read_address_of;
    logic                      slot_is_data;

    logic                      fetch_valid;
    logic [1:0]                fetch_bank;
    logic                      fetch_ahead_valid;
    logic [1:0]                fetch_ahead_bank;

    // ------------------------------------------------------------------------
    // Writer placement
    // ------------------------------------------------------------------------

    // Banks are chosen for the incoming beat one cycle ahead of its write,
    // against the ring and fetch accesses of the write cycle. A bank then
    // counts as full three words early, because its occupancy and room flag
    // are registered and the writes before may still add to it.
    logic [BANKS*BANKS-1:0]      by_rank;
    logic [BANKS-1:0]            available;
    logic [BANKS-1:0]            low_allowed;
    logic [BANKS-1:0]            high_allowed;
    logic [2:0]                  low_first;
    logic [2:0]                  high_first;
    logic [BANKS-1:0][2:0]       low_without;
    logic [BANKS-1:0][2:0]       high_without;
    logic [2:0]                  high_second;
    logic [2:0]                  low_second;
    logic                        low_order_works;
    logic [2:0]                  low_choice;
    logic [2:0]                  high_choice;

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            int rank;
            rank = 0;
            for (int other = 0; other < BANKS; other++) begin
                if (occupancy[other] < occupancy[bank] || (occupancy[other] == occupancy[bank] && other < bank)) begin
                    rank = rank + 1;
                end
            end
            for (int position = 0; position < BANKS; position++) begin
                by_rank[BANKS * position + bank] <= rank == position;
            end
        end
    end

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            available[bank] = !(next_ring_valid && next_ring_bank == 3'(bank))
                           && !(fetch_ahead_valid && fetch_ahead_bank == 2'(bank))
                           && room[bank];
        end
    end

    assign low_allowed  = available & ~beat_barred[3:0];
    assign high_allowed = available & ~beat_barred[7:4];

    // Try the low word first, then the high word first. The second pick is
    // made for every possible first bank in parallel to keep the path short.
    assign low_first  = pick(low_allowed, by_rank);
    assign high_first = pick(high_allowed, by_rank);

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_without
        assign low_without[bank]  = pick(low_allowed & ~(4'b0001 << bank), by_rank);
        assign high_without[bank] = pick(high_allowed & ~(4'b0001 << bank), by_rank);
    end

    assign high_second = high_without[low_first[1:0]];
    assign low_second  = low_without[high_first[1:0]];

    assign low_order_works = low_first[2] && high_second[2];

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            low_choice  <= low_order_works ? low_first : low_second;
            high_choice <= low_order_works ? high_second : high_first;
        end
    end

    // Write cycle
    logic       target;
    logic [6:0] low_word;
    logic [6:0] high_word;
    logic       looking;
    logic       in_range;
    logic       need_low;
    logic       need_high;

    assign target    = held_first ? !write_buffer : write_buffer;
    assign low_word  = {held_index, 1'b0};
    assign high_word = {held_index, 1'b1};
    assign looking   = lookup_now && slot_is_data;
    assign in_range  = held_index < 6'(SEGMENT_BEATS);

    // Words that the reader has already passed are dropped
    assign need_low  = held_valid && in_range
                    && !(target == read_buffer && (low_word < read_word || (looking && low_word == read_word)));
    assign need_high = held_valid && in_range
                    && !(target == read_buffer && (high_word < read_word || (looking && high_word == read_word)));

    assign low_valid    = need_low && low_choice[2];
    assign low_chosen   = held_valid && low_choice[2];
    assign high_chosen  = held_valid && high_choice[2];
    assign low_bank     = low_choice[1:0];
    assign high_valid   = need_high && high_choice[2];
    assign high_bank    = high_choice[1:0];
    assign low_address  = write_address[low_bank];
    assign high_address = write_address[high_bank];

    // Every word that is still wanted finds a bank
    placement : assert property (@(posedge clk) disable iff (reset)
        (low_valid == need_low) && (high_valid == need_high));

    always_ff @(posedge clk) begin
        if (reset) begin
            write_buffer  <= 1'b0;
            words_arrived <= '0;
            segment_ended <= '0;
        end else if (held_valid) begin
            write_buffer          <= target;
            segment_ended[target] <= held_last || (!held_first && segment_ended[target]);
            if (in_range) begin
                words_arrived[target] <= high_word + 7'd1;
            end
        end
    end

    // Bank record of each beat, decoded from a one-hot beat slot
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
        for (genvar beat = 0; beat < SEGMENT_BEATS; beat++) begin : g_beat
            always_ff @(posedge clk) begin
                if (held_valid && held_slot[beat] && target == 1'(buffer)) begin
                    word_banks[4 * (52 * buffer + beat) +: 4] <= {high_bank, low_bank};
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank queues
    // ------------------------------------------------------------------------

    // Queue pointers are kept as bank addresses, so no adder sits in the
    // access path
    always_ff @(posedge clk) begin
        if (reset) begin
            occupancy   <= '0;
            room        <= '1;
            pushed_late <= '0;
            popped_late <= '0;
            for (int bank = 0; bank < BANKS; bank++) begin
                write_address[bank]   <= STAGING_BASE[8 * bank +: 8];
                read_address_of[bank] <= STAGING_BASE[8 * bank +: 8];
            end
        end else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                logic       pushed;
                logic       popped;
                logic [7:0] last_address;
                logic [5:0] next_occupancy;
                pushed       = (low_valid && low_bank == 2'(bank)) || (high_valid && high_bank == 2'(bank));
                popped       = fetch_valid && fetch_bank == 2'(bank);
                pushed_late[bank] <= pushed;
                popped_late[bank] <= popped;
                last_address = STAGING_BASE[8 * bank +: 8] + 8'(CAPACITY[6 * bank +: 6]) - 8'd1;
                if (pushed) begin
                    write_address[bank] <= (write_address[bank] == last_address)
                                         ? STAGING_BASE[8 * bank +: 8] : write_address[bank] + 8'd1;
                end
                if (popped) begin
                    read_address_of[bank] <= (read_address_of[bank] == last_address)
                                           ? STAGING_BASE[8 * bank +: 8] : read_address_of[bank] + 8'd1;
                end
                case ({pushed_late[bank], popped_late[bank]})
                    2'b10:   next_occupancy = occupancy[bank] + 6'd1;
                    2'b01:   next_occupancy = occupancy[bank] - 6'd1;
                    default: next_occupancy = occupancy[bank];
                endcase
                occupancy[bank] <= next_occupancy;
                room[bank]      <= occupancy[bank] < CAPACITY[6 * bank +: 6] - 6'd3;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------

    logic [23:0] slot_header;
    logic [31:0] slot_crc;
    logic        underrun_seen;
    logic        lookup_valid;
    logic [3:0]  lookup_banks;

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_is_data  <= 1'b0;
            read_buffer   <= 1'b0;
            read_word     <= 7'(SEGMENT_WORDS);
            underrun_seen <= 1'b0;
        end else if (slot_decision) begin
            slot_is_data  <= slot_data;
            underrun_seen <= 1'b0;
            if (slot_data) begin
                read_buffer <= !read_buffer;
                read_word   <= 7'd0;
            end
        end else if (lookup_now && slot_is_data) begin
            read_word <= lookup_word + 7'd1;
            if (!lookup_valid && !segment_ended[read_buffer]) begin
                underrun_seen <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (slot_decision) begin
            slot_header <= idle_header;
            slot_crc    <= idle_crc;
        end
    end

    assign lookup_valid = slot_is_data && lookup_word < words_arrived[read_buffer];
    assign lookup_banks = word_banks[4 * (52 * read_buffer + lookup_word[6:1]) +: 4];

    always_ff @(posedge clk) begin
        if (reset) begin
            underrun <= 1'b0;
        end else begin
            underrun <= lookup_now && slot_is_data && !lookup_valid
                     && !segment_ended[read_buffer] && !underrun_seen;
        end
    end

    // Fetch pipeline: lookup register, formation, access, macro, read register
    logic       ahead_lookup;
    logic       ahead_word_valid;
    logic       ahead_data;
    logic [6:0] ahead_word;
    logic       fetch_lookup;
    logic       fetch_word_valid;
    logic       fetch_data;
    logic [6:0] fetch_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            ahead_lookup <= 1'b0;
            fetch_lookup <= 1'b0;
        end else begin
            ahead_lookup <= lookup_now;
            fetch_lookup <= ahead_lookup;
        end
    end

    always_ff @(posedge clk) begin
        ahead_word_valid <= lookup_now && lookup_valid;
        ahead_data       <= slot_is_data;
        fetch_ahead_bank <= lookup_word[0] ? lookup_banks[3:2] : lookup_banks[1:0];
        ahead_word       <= lookup_word;
        fetch_word_valid <= ahead_word_valid;
        fetch_data       <= ahead_data;
        fetch_bank       <= fetch_ahead_bank;
        fetch_word       <= ahead_word;
    end

    assign fetch_ahead_valid = ahead_lookup && ahead_word_valid;

    assign fetch_valid  = fetch_lookup && fetch_word_valid;
    assign read_valid   = fetch_valid;
    assign read_bank    = fetch_bank;
    assign read_address = read_address_of[fetch_bank];

    logic [2:0][1:0] late_bank;
    logic [2:0]      late_valid;
    logic [2:0]      late_data;
    logic [2:0]      late_lookup;
    logic [2:0][6:0] late_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            late_lookup <= '0;
        end else begin
            late_lookup <= {late_lookup[1:0], fetch_lookup};
        end
    end

    always_ff @(posedge clk) begin
        late_valid <= {late_valid[1:0], fetch_word_valid};
        late_data  <= {late_data[1:0], fetch_data};
        late_bank  <= {late_bank[1:0], fetch_bank};
        late_word  <= {late_word[1:0], fetch_word};
    end

    // Staged word register
    always_ff @(posedge clk) begin
        if (late_lookup[2]) begin
            if (late_data[2]) begin
                staged_word <= late_valid[2] ? bank_data[late_bank[2]] : 64'h0;
            end else if (late_word[2] == 7'd0) begin
                staged_word <= {40'h0, slot_header};
            end else if (late_word[2] == 7'(SEGMENT_WORDS - 1)) begin
                staged_word <= {slot_crc, 32'h0};
            end else begin
                staged_word <= 64'h0;
            end
        end
    end

endmodule
