// ============================================================================
// arq_bench_pkg.sv
// Shared records of the arq_link testbench
// ============================================================================

package arq_bench_pkg;

    // ------------------------------------------------------------------------
    // Formats
    // ------------------------------------------------------------------------

    localparam int SEGMENT_BYTES  = 832;
    localparam int SEGMENT_BEATS  = 52;
    localparam int CODEWORD_BYTES = 240;
    localparam int DATA_BYTES     = 208;
    localparam int SLOT_BYTES     = 960;
    localparam int SLOT_CYCLES    = 240;
    localparam int LANES          = 4;
    localparam int BRANCHES       = 60;
    localparam int WINDOW         = 4096;

    // Transmit timing at the DSP pins, counted from the edge that first
    // samples rst_n high, or for the quiet edge from the first that samples
    // it low. The output stage adds one edge to the partition's 17 from
    // decision to line.
    localparam int TX_FIRST_DECISION  = 5;
    localparam int TX_DECISION_TO_PIN = 18;
    localparam int TX_FIRST_WORD_EDGE = TX_FIRST_DECISION + TX_DECISION_TO_PIN;
    localparam int TX_QUIET_EDGE      = 3;

    localparam byte unsigned KIND_DATA      = 8'h00;
    localparam byte unsigned KIND_IDLE      = 8'h01;
    localparam byte unsigned KIND_IDLE_NONE = 8'h03;

    localparam int CAUSE_CRC    = 0;
    localparam int CAUSE_GAP    = 1;
    localparam int CAUSE_RESCAN = 2;
    localparam int CAUSE_ABORT  = 3;

    typedef byte unsigned segment_t [SEGMENT_BYTES];
    typedef byte unsigned slot_t [SLOT_BYTES];
    typedef longint       beat_times_t [SEGMENT_BEATS];

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    string       test_name   = "workload";
    longint      trace_from  = -1;
    longint      trace_to    = -1;
    longint      cycle       = 0;
    int          error_count = 0;
    int          error_limit = 20;
    bit          finished    = 0;
    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_next() % limit);
    endfunction

    function automatic void report_error(string text);
        error_count++;
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // ------------------------------------------------------------------------
    // Segments
    // ------------------------------------------------------------------------

    int first_number = 0;
    int next_index   = 0;

    segment_t sent_segment [int];
    slot_t    sent_slot [int];

    function automatic int number_of(int index);
        return (first_number + index) & 32'hFFFF;
    endfunction

    function automatic int index_of(int number);
        return (number - first_number) & 32'hFFFF;
    endfunction

    function automatic bit index_sent(int index);
        return index < next_index;
    endfunction

    // ------------------------------------------------------------------------
    // Sending policy, shared by the host and the far-end transmitter
    // ------------------------------------------------------------------------

    int     retransmit_queue [$];
    bit     retransmit_pending [int];
    int     new_limit       = 0;
    longint new_interval    = 0;
    longint last_new_cycle  = -1000000;
    int     copies_sent [int];
    longint created_cycle [int];
    longint sent_cycle [int];
    int     retransmissions = 0;
    bit     duplicate_next  = 0;

    function automatic void queue_retransmission(int index);
        if (!retransmit_pending.exists(index)) begin
            retransmit_pending[index] = 1;
            retransmit_queue.push_back(index);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Delivery records
    // ------------------------------------------------------------------------

    int     delivered_good [int];
    int     good_copies       = 0;
    int     bad_copies        = 0;
    int     aborted_copies    = 0;
    int     aborted_number [int];
    int     lane_good [LANES];
    int     required_from     = 0;
    longint last_bad_copy_cycle [int];

    // Payload window over whole good copies
    bit     payload_measuring = 0;
    int     payload_copies    = -1;
    int     payload_target    = 120;
    real    payload_start_ns  = 0.0;
    real    payload_end_ns    = 0.0;

    function automatic void receiving_reset();
        delivered_good.delete();
        last_bad_copy_cycle.delete();
        for (int lane = 0; lane < LANES; lane++) begin
            lane_good[lane] = 0;
        end
    endfunction

    function automatic bit all_lanes_good();
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_good[lane] == 0) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    int     requests_by_cause [4];
    int     request_count   = 0;
    int     longest_request = 0;
    int     requested_causes [int];
    longint request_cycle [int];

    // Numbers that the scan must not ask for while the distance is raised
    int     scan_guard_first = -1;
    int     scan_guard_count = 0;

    // Numbers that the host skipped, and numbers that left the window unsent
    int     skip_from = -1;
    int     skip_to   = -1;
    bit     given_up [int];

    // Further skipped ranges, end index by first index
    int     skip_more [int];

    function automatic bit index_skipped(int index);
        if (index >= skip_from && index < skip_to) begin
            return 1;
        end
        foreach (skip_more[first]) begin
            if (index >= first && index < skip_more[first]) begin
                return 1;
            end
        end
        return 0;
    endfunction

    // Causes that the host answers with a copy, and the scan's requests in
    // the order seen
    int     resend_causes = 32'hF;
    int     scan_first [$];
    int     scan_count [$];
    longint scan_cycle [$];


    // ------------------------------------------------------------------------
    // Channel triggers, keyed by the header number seen on the line
    // ------------------------------------------------------------------------

    localparam int DAMAGE_LOSE_TRUSTED    = 1;
    localparam int DAMAGE_LOSE_HEADER     = 2;
    localparam int DAMAGE_HEADER_CORRUPT  = 3;
    localparam int DAMAGE_UNTRUSTED       = 4;
    localparam int DAMAGE_UNTRUSTED_GAP   = 5;
    localparam int DAMAGE_LOCK_LOSS       = 6;
    localparam int DAMAGE_MEASURE         = 7;
    localparam int DAMAGE_MARK            = 8;
    localparam int DAMAGE_SAME_ENTRY      = 9;
    localparam int DAMAGE_NEXT_NUMBER     = 10;
    localparam int DAMAGE_HEAVY           = 11;
    localparam int DAMAGE_FLAG            = 32'h100;

    typedef struct packed {
        logic [31:0] number;
        logic [31:0] mode;
        logic [31:0] lane;
    } trigger_t;

    trigger_t triggers [$];
    int       triggers_fired = 0;
    longint   mark_cycle     = -1;

    function automatic void arm_trigger(int number, int mode, int lane = -1);
        trigger_t entry;
        entry.number = number & 32'hFFFF;
        entry.mode   = mode;
        entry.lane   = lane;
        triggers.push_back(entry);
    endfunction

    // ------------------------------------------------------------------------
    // Channel knobs
    // ------------------------------------------------------------------------

    int     erasure_rate [LANES];
    longint fade_start [LANES];
    longint fade_end [LANES];
    int     gap_cycles [LANES];
    int     gap_total [LANES];
    longint far_start = 0;
    int     rx_line_word [LANES];
    longint rx_line_cycle [LANES];
    int     stream_damage [longint];
    int     gap_line_word [LANES];
    int     gap_length [LANES];
    int     watch_line_word [LANES];

    // Request latency probe, filled by the channel and the egress monitor
    int     latency_number      = -1;
    longint latency_rx_cycle    = -1;
    longint latency_bad_cycle   = -1;

    // ------------------------------------------------------------------------
    // Ingress record, in the order that the line must carry it
    // ------------------------------------------------------------------------

    localparam int VARIANT_EXACT    = 0;
    localparam int VARIANT_MODIFIED = 1;
    localparam int VARIANT_TIMED    = 2;

    segment_t    ingress_expected [int];
    int          ingress_index [int];
    int          ingress_variant [int];
    longint      ingress_first_beat [int];
    beat_times_t ingress_beat_times [int];
    int          ingress_head     = 0;
    int          ingress_tail     = 0;
    longint      first_beat_cycle = -1;

    // A segment is pushed at its last beat, so first_beat_cycle is its own
    function automatic void ingress_push(input segment_t segment, int index, int variant,
                                         input beat_times_t beat_times);
        ingress_expected[ingress_tail]   = segment;
        ingress_index[ingress_tail]      = index;
        ingress_variant[ingress_tail]    = variant;
        ingress_first_beat[ingress_tail] = first_beat_cycle;
        ingress_beat_times[ingress_tail] = beat_times;
        ingress_tail++;
    endfunction

    function automatic void ingress_clear();
        ingress_expected.delete();
        ingress_index.delete();
        ingress_variant.delete();
        ingress_first_beat.delete();
        ingress_beat_times.delete();
        ingress_head = ingress_tail;
    endfunction

    // Transmit line as seen at the dut's lane outputs
    longint tx_first_valid [LANES];
    longint dealing_margin  = -1;
    bit     line_n_valid    = 0;
    int     line_n          = 0;
    int     line_data_slots = 0;
    int     line_idle_slots = 0;

    // Decision cycle of the next slot at or after a cycle, from lane 0's first word
    function automatic longint next_decision(longint from);
        longint first;
        first = tx_first_valid[0] - TX_DECISION_TO_PIN;
        if (tx_first_valid[0] < 0) begin
            return -1;
        end
        return from <= first ? first : first + 60 * ((from - first + 59) / 60);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration packets and responses
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [127:0] beat;
        logic [31:0]  beats;
        logic [127:0] response;
        logic [127:0] mask;
    } config_packet_t;

    config_packet_t config_queue [$];
    config_packet_t expected_responses [$];
    int             config_outstanding  = 0;
    longint         config_left_cycle   = -1;
    logic [127:0]   last_response       = '0;
    int             responses_seen      = 0;
    int             config_sent         = 0;

    function automatic void queue_config(int command, int target, int address, int tag,
                                         int unsigned data, int beats = 1,
                                         bit data_known = 0, int unsigned expected_data = 0,
                                         int unsigned data_mask = 32'hFFFF_FFFF);
        config_packet_t packet;
        bit error;
        packet.beat          = '0;
        packet.beat[7:0]     = command[7:0];
        packet.beat[11:8]    = target[3:0];
        packet.beat[21:16]   = address[5:0];
        packet.beat[31:24]   = tag[7:0];
        packet.beat[63:32]   = data;
        packet.beats         = beats;
        error                = !(command == 1 || command == 2) || target > 5;
        packet.response      = '0;
        packet.response[7:0]   = command[7:0];
        packet.response[11:8]  = target[3:0];
        packet.response[21:16] = address[5:0];
        packet.response[31:24] = tag[7:0];
        packet.response[63:32] = expected_data;
        packet.response[64]    = error;
        packet.mask          = ~'0;
        packet.mask[63:32]   = data_mask;
        if (error) begin
            packet.response[63:32] = '0;
        end else if (!data_known) begin
            packet.mask[63:32] = '0;
        end
        config_queue.push_back(packet);
    endfunction

    // ------------------------------------------------------------------------
    // Host stream controls
    // ------------------------------------------------------------------------

    localparam int SHAPE_NORMAL   = 0;
    localparam int SHAPE_SHORT    = 1;
    localparam int SHAPE_LONG     = 2;
    localparam int SHAPE_UNDERRUN = 3;
    localparam int SHAPE_LATE     = 4;

    bit     judged               = 0;
    int     watch_copy_number    = -1;
    longint watch_copy_cycle     = -1;
    bit     egress_hold          = 0;
    int     egress_ready_percent = 100;
    bit     request_hold         = 0;
    bit     pulse_on_config      = 0;
    int     late_segments        = 0;
    bit     segments_to_ingress  = 1;
    int     next_shape           = SHAPE_NORMAL;
    int     host_gap_max         = 0;
    bit     pause_after_first    = 0;
    bit     first_access_armed   = 0;
    longint first_access_cycle   = -1;
    longint latency_request_cycle = -1;

    // ------------------------------------------------------------------------
    // Tallies since the last reset, for the counters
    // ------------------------------------------------------------------------

    int     crc_breaks [LANES];
    int     damaged_codewords [LANES];
    bit     crc_breaks_exact  = 1;
    int     requests_base     = 0;
    int     good_base         = 0;
    int     abort_base        = 0;
    int     expected_expired  = 0;
    int     data_slots_base   = 0;
    int     resent_base       = 0;
    int     malformed_sent    = 0;
    int     underruns_sent    = 0;

    function automatic void tallies_reset();
        for (int lane = 0; lane < LANES; lane++) begin
            crc_breaks[lane]        = 0;
            damaged_codewords[lane] = 0;
        end
        requests_base    = request_count;
        good_base        = good_copies;
        abort_base       = requests_by_cause[3];
        expected_expired = 0;
        data_slots_base  = line_data_slots;
        resent_base      = retransmissions;
        malformed_sent   = 0;
        underruns_sent   = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Long routines
    // ------------------------------------------------------------------------

    // The long routines are class methods, which are compiled once, because a
    // package function is inlined at every call and bloats the build.
    class arq_bench;

        static function void init_tables();
            link_ref_pkg::tables_init();
        endfunction

        static function int unsigned segment_crc(input segment_t segment);
            link_ref_pkg::segment_bytes_t bytes;
            foreach (segment[position]) begin
                bytes[position] = segment[position];
            end
            return link_ref_pkg::link_code::crc32_segment(bytes);
        endfunction

        // Codeword c of a slot holds segment bytes 208c to 208c + 207, then parity
        static function void encode_slot(input segment_t segment, output slot_t slot);
            logic [7:0]                    data [DATA_BYTES];
            link_ref_pkg::codeword_bytes_t codeword;
            for (int index = 0; index < 4; index++) begin
                for (int position = 0; position < DATA_BYTES; position++) begin
                    data[position] = segment[DATA_BYTES * index + position];
                end
                link_ref_pkg::link_code::rs_encode(data, codeword);
                for (int position = 0; position < CODEWORD_BYTES; position++) begin
                    slot[CODEWORD_BYTES * index + position] = codeword[position];
                end
            end
        endfunction

        static function void build_segment(int number, byte unsigned kind, int unsigned fill_seed,
                                              output segment_t segment);
            int unsigned fill;
            int unsigned crc;
            fill = fill_seed | 32'h1;
            segment[0] = byte'(number);
            segment[1] = byte'(number >> 8);
            segment[2] = kind;
            for (int position = 3; position < 828; position++) begin
                if (kind == KIND_DATA) begin
                    fill = fill ^ (fill << 13);
                    fill = fill ^ (fill >> 17);
                    fill = fill ^ (fill << 5);
                    segment[position] = byte'(fill);
                end else begin
                    segment[position] = 8'h00;
                end
            end
            crc = segment_crc(segment);
            segment[828] = byte'(crc);
            segment[829] = byte'(crc >> 8);
            segment[830] = byte'(crc >> 16);
            segment[831] = byte'(crc >> 24);
        endfunction

        static function int create_segment();
            int index;
            segment_t segment;
            slot_t slot;
            index = next_index;
            build_segment(number_of(index), KIND_DATA, index * 32'h9E37_79B9 + 32'h7F4A_7C15, segment);
            encode_slot(segment, slot);
            sent_segment[index] = segment;
            sent_slot[index]    = slot;
            next_index++;
            return index;
        endfunction

        static function int next_to_send();
            int index;
            if (retransmit_queue.size() > 0) begin
                index = retransmit_queue.pop_front();
                retransmit_pending.delete(index);
                retransmissions++;
                copies_sent[index] = copies_sent.exists(index) ? copies_sent[index] + 1 : 1;
                sent_cycle[index]  = cycle;
                return index;
            end
            if (next_index < new_limit && cycle - last_new_cycle >= new_interval) begin
                last_new_cycle = cycle;
                index = create_segment();
                copies_sent[index]   = 1;
                created_cycle[index] = cycle;
                sent_cycle[index]    = cycle;
                if (duplicate_next) begin
                    duplicate_next = 0;
                    queue_retransmission(index);
                end
                return index;
            end
            return -1;
        endfunction

        // Required numbers created before a cycle and not yet delivered good
        static function int missing_required(longint before_cycle);
            int missing;
            missing = 0;
            for (int index = required_from; index < next_index; index++) begin
                if (index == skip_from) begin
                    index = skip_to - 1;
                    continue;
                end
                if (created_cycle.exists(index) && created_cycle[index] < before_cycle
                    && !delivered_good.exists(index) && !given_up.exists(index)) begin
                    missing++;
                end
            end
            return missing;
        endfunction

        // Of those, the ones with no copy sent and no request since a cycle,
        // which wait for the scan
        static function int missing_unasked(longint before_cycle, longint asked_cycle);
            int missing;
            missing = 0;
            for (int index = required_from; index < next_index; index++) begin
                if (index == skip_from) begin
                    index = skip_to - 1;
                    continue;
                end
                if (created_cycle.exists(index) && created_cycle[index] < before_cycle
                    && !delivered_good.exists(index) && !given_up.exists(index)
                    && !(request_cycle.exists(index) && request_cycle[index] >= asked_cycle)
                    && !(retransmit_pending.exists(index) || sent_cycle[index] >= asked_cycle)) begin
                    missing++;
                end
            end
            return missing;
        endfunction

        // A number past the highest one sent can never be lost. One below the
        // first can be named by a corrupted header inside the window, so it is
        // only not sent again.
        static function void request_seen(int first, int count, int cause);
            int number;
            int index;
            request_count++;
            requests_by_cause[cause]++;
            if (cause == CAUSE_RESCAN) begin
                scan_first.push_back(first);
                scan_count.push_back(count);
                scan_cycle.push_back(cycle);
            end
            if (cause == CAUSE_RESCAN && scan_guard_count > 0
                && (((first - scan_guard_first) & 32'hFFFF) < scan_guard_count || ((scan_guard_first - first) & 32'hFFFF) < count)) begin
                report_error($sformatf("scan asked for %0d (count %0d) before it trailed H by the rescan distance", first, count));
            end
            longest_request = count > longest_request ? count : longest_request;
            for (int offset = 0; offset < count; offset++) begin
                number = (first + offset) & 32'hFFFF;
                index  = index_of(number);
                if (index >= next_index && index < next_index + 32768) begin
                    report_error($sformatf("request for %0d (first %0d count %0d cause %0d) is ahead of every number sent",
                                           number, first, count, cause));
                    return;
                end
                if (index < next_index && !index_skipped(index)) begin
                    requested_causes[index] = requested_causes.exists(index)
                                            ? (requested_causes[index] | (1 << cause)) : (1 << cause);
                    request_cycle[index] = cycle;
                    if (resend_causes[cause]) begin
                        queue_retransmission(index);
                    end
                end
            end
        endfunction

        // Only a copy's low number byte has passed when its first byte is damaged
        static function int take_low_trigger(int low, int lane);
            int mode;
            for (int position = 0; position < triggers.size(); position++) begin
                if (int'(triggers[position].mode) == DAMAGE_NEXT_NUMBER
                    && (int'(triggers[position].number) & 8'hFF) == low
                    && (int'(triggers[position].lane) < 0 || int'(triggers[position].lane) == lane)) begin
                    mode = triggers[position].mode;
                    triggers.delete(position);
                    triggers_fired++;
                    return mode;
                end
            end
            return 0;
        endfunction

        static function int take_trigger(int number, int lane);
            int mode;
            for (int position = 0; position < triggers.size(); position++) begin
                if (int'(triggers[position].mode) != DAMAGE_NEXT_NUMBER && int'(triggers[position].number) == number && (int'(triggers[position].lane) < 0 || int'(triggers[position].lane) == lane)) begin
                    mode = triggers[position].mode;
                    triggers.delete(position);
                    triggers_fired++;
                    return mode;
                end
            end
            return 0;
        endfunction

        static function void compare_slot(int lane, input slot_t expected, input slot_t received, int slot, string what);
            for (int position = 0; position < SLOT_BYTES; position++) begin
                if (expected[position] != received[position]) begin
                    report_error($sformatf("lane %0d slot %0d (%s): codeword %0d byte %0d is %02x, expected %02x",
                                           lane, slot, what, position / CODEWORD_BYTES, position % CODEWORD_BYTES,
                                           received[position], expected[position]));
                    return;
                end
            end
        endfunction

        // Word w = 26c + r of a segment is sent as read from ingress when its
        // beat was taken at or before cycle decision + 60c + 2r, and as zeros
        // otherwise. The ingress port is one cycle ahead of u_tx.
        static function void timed_segment(inout segment_t segment, input beat_times_t beat_times, longint decision);
            for (int word = 0; word < 2 * SEGMENT_BEATS; word++) begin
                if (beat_times[word / 2] > decision + 60 * (word / 26) + 2 * (word % 26)) begin
                    for (int position = 8 * word; position < 8 * word + 8; position++) begin
                        segment[position] = 8'h00;
                    end
                end
            end
        endfunction

        static function void check_line_slot(int lane, int slot, input slot_t received);
            slot_t        expected;
            segment_t     segment;
            segment_t     wanted;
            byte unsigned kind;
            int           number;
            int           entry;
            int           variant;
            longint       decision;

            for (int codeword = 0; codeword < 4; codeword++) begin
                for (int position = 0; position < DATA_BYTES; position++) begin
                    segment[DATA_BYTES * codeword + position] = received[CODEWORD_BYTES * codeword + position];
                end
            end
            kind   = segment[2];
            number = {segment[1], segment[0]};

            // Data in ingress order
            if (kind == KIND_DATA) begin
                line_data_slots++;
                if (ingress_head == ingress_tail) begin
                    report_error($sformatf("lane %0d slot %0d carries data %0d that ingress never gave", lane, slot, number));
                end else begin
                    entry   = ingress_head;
                    variant = ingress_variant[entry];

                    // The top offers a first beat to u_tx one edge after the
                    // ingress port takes it, at the latest at its slot's decision
                    decision = tx_first_valid[lane] + SLOT_CYCLES * slot - TX_DECISION_TO_PIN;
                    if (ingress_first_beat[entry] + 1 > decision) begin
                        report_error($sformatf("lane %0d slot %0d: data %0d offered to u_tx at cycle %0d, after the decision at %0d",
                                               lane, slot, number, ingress_first_beat[entry] + 1, decision));
                    end else if (dealing_margin < 0 || decision - ingress_first_beat[entry] - 1 < dealing_margin) begin
                        dealing_margin = decision - ingress_first_beat[entry] - 1;
                    end
                    wanted  = ingress_expected[entry];
                    if (variant != VARIANT_EXACT && segment_crc(segment)
                        != {segment[831], segment[830], segment[829], segment[828]}) begin
                        crc_breaks[lane]++;
                    end
                    if (variant == VARIANT_EXACT) begin
                        compare_slot(lane, sent_slot[ingress_index[entry]], received, slot, "data");
                    end else if (variant == VARIANT_MODIFIED) begin
                        encode_slot(wanted, expected);
                        compare_slot(lane, expected, received, slot, "malformed data");
                    end else begin
                        timed_segment(wanted, ingress_beat_times[entry], decision);
                        encode_slot(wanted, expected);
                        compare_slot(lane, expected, received, slot, "late beats");
                    end
                    ingress_expected.delete(entry);
                    ingress_index.delete(entry);
                    ingress_variant.delete(entry);
                    ingress_head++;
                end
                if (!line_n_valid || link_ref_pkg::sequence_is_new(16'(number), 16'(line_n))) begin
                    line_n       = number;
                    line_n_valid = 1;
                end
                return;
            end

            // Idles
            line_idle_slots++;
            if (kind == KIND_IDLE_NONE && line_n_valid) begin
                report_error($sformatf("lane %0d slot %0d: idle without number after data set N = %0d", lane, slot, line_n));
            end else if (kind == KIND_IDLE && !line_n_valid) begin
                report_error($sformatf("lane %0d slot %0d: idle with number %0d before any data", lane, slot, number));
            end else if (kind == KIND_IDLE && number != line_n) begin
                report_error($sformatf("lane %0d slot %0d: idle carries %0d, highest new number is %0d", lane, slot, number, line_n));
            end else if (kind != KIND_IDLE && kind != KIND_IDLE_NONE) begin
                report_error($sformatf("lane %0d slot %0d: kind %02x", lane, slot, kind));
            end
            build_segment(number, kind, 0, wanted);
            encode_slot(wanted, expected);
            compare_slot(lane, expected, received, slot, "idle");
        endfunction

        static function int random_flagged();
            return DAMAGE_FLAG | (1 + random_below(255));
        endfunction

        // Damage to the bytes of stream slot s, set when its header number passes
        static function void channel_trigger(int lane, int mode, int slot, int number);
            longint key;
            key = (longint'(lane) << 40) + SLOT_BYTES * slot;
            if (mode != DAMAGE_MARK && mode != DAMAGE_LOCK_LOSS && mode != DAMAGE_HEAVY) begin
                crc_breaks[lane]++;
                damaged_codewords[lane]++;
            end
            case (mode)
                DAMAGE_LOSE_TRUSTED, DAMAGE_MEASURE: begin
                    for (int position = 3; position < 43; position++) begin
                        stream_damage[key + CODEWORD_BYTES + position] = random_flagged();
                    end
                    if (mode == DAMAGE_MEASURE) begin
                        watch_line_word[lane] = 240 * slot + 3779;
                        latency_number  = number;
                    end
                end
                DAMAGE_LOSE_HEADER: begin
                    stream_damage[key + 1] = DAMAGE_FLAG | 8'h80;
                    for (int position = 2; position < 42; position++) begin
                        stream_damage[key + position] = random_flagged();
                    end
                end
                DAMAGE_HEADER_CORRUPT: begin
                    stream_damage[key + 1]   = 8'h40;
                    stream_damage[key + 20]  = random_flagged();
                    stream_damage[key + 100] = random_flagged();
                    stream_damage[key + 170] = random_flagged();
                end
                DAMAGE_UNTRUSTED, DAMAGE_UNTRUSTED_GAP: begin
                    for (int position = 3; position < 43; position++) begin
                        stream_damage[key + position] = random_flagged();
                    end
                    if (mode == DAMAGE_UNTRUSTED_GAP) begin
                        gap_line_word[lane] = 240 * slot + 3700;
                        gap_length[lane]    = 130;
                    end
                end
                DAMAGE_LOCK_LOSS: begin
                    // Codewords 2 and 3 of this slot, all of the next, 0 and 1 of the one after.
                    // The three header bytes of each slot stay intact.
                    for (int position = 2 * CODEWORD_BYTES; position < 2 * SLOT_BYTES + 2 * CODEWORD_BYTES; position++) begin
                        if ((position % SLOT_BYTES) > 2) begin
                            stream_damage[key + position] = random_flagged();
                        end
                    end
                end
                DAMAGE_MARK: begin
                    mark_cycle = cycle;
                end
                DAMAGE_HEAVY: begin
                    // Exactly 32 erasures in codeword 2, the most that it can
                    // correct, so its other bytes are kept clean. Every byte
                    // of codeword 2 reaches the line after the header.
                    for (int position = 0; position < CODEWORD_BYTES; position++) begin
                        stream_damage[key + 2 * CODEWORD_BYTES + position] = 0;
                    end
                    for (int erased = 0; erased < 32; erased++) begin
                        stream_damage[key + 2 * CODEWORD_BYTES + (7 * erased + 3) % CODEWORD_BYTES] = random_flagged();
                    end
                end
                DAMAGE_SAME_ENTRY: begin
                    stream_damage[key + 1] = DAMAGE_FLAG | 8'h10;
                    for (int position = 3; position < 43; position++) begin
                        stream_damage[key + position] = random_flagged();
                    end
                end
                DAMAGE_NEXT_NUMBER: begin
                    stream_damage[key] = DAMAGE_FLAG | ((number & 8'hFF) ^ ((number + 1) & 8'hFF));
                    for (int position = 3; position < 43; position++) begin
                        stream_damage[key + position] = random_flagged();
                    end
                end
                default: begin
                end
            endcase
        endfunction

        static function void clear_damage(int lane);
            longint keys [$];
            foreach (stream_damage[key]) begin
                if ((key >> 40) == lane) begin
                    keys.push_back(key);
                end
            end
            foreach (keys[position]) begin
                stream_damage.delete(keys[position]);
            end
            gap_line_word[lane]   = -1;
            watch_line_word[lane] = -1;
        endfunction

    endclass

    function automatic void init_tables();
        arq_bench::init_tables();
    endfunction

    function automatic int unsigned segment_crc(input segment_t segment);
        return arq_bench::segment_crc(segment);
    endfunction

    function automatic void encode_slot(input segment_t segment, output slot_t slot);
        arq_bench::encode_slot(segment, slot);
    endfunction

    function automatic void build_segment(int number, byte unsigned kind, int unsigned fill_seed,
                                          output segment_t segment);
        arq_bench::build_segment(number, kind, fill_seed, segment);
    endfunction

    function automatic int create_segment();
        return arq_bench::create_segment();
    endfunction

    function automatic int next_to_send();
        return arq_bench::next_to_send();
    endfunction

    function automatic void request_seen(int first, int count, int cause);
        arq_bench::request_seen(first, count, cause);
    endfunction

    function automatic int take_trigger(int number, int lane);
        return arq_bench::take_trigger(number, lane);
    endfunction

    function automatic int missing_required(longint before_cycle);
        return arq_bench::missing_required(before_cycle);
    endfunction

    function automatic int missing_unasked(longint before_cycle, longint asked_cycle);
        return arq_bench::missing_unasked(before_cycle, asked_cycle);
    endfunction

endpackage
