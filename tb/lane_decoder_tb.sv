// ============================================================================
// lane_decoder_tb.sv
// Self-checking testbench of the lane decoder partition
// ============================================================================

`timescale 1ns / 1ps

module lane_decoder_tb;

    import link_ref_pkg::*;

    // ========================================================================
    // Codeword record
    // ========================================================================

    // Plan tags of special codewords, so that a test can see that the case
    // it planted really left the decoder
    localparam int TAG_NONE          = 0;
    localparam int TAG_SPLIT_END     = 1;
    localparam int TAG_SPLIT_START   = 2;
    localparam int TAG_THIRTY_THREE  = 3;
    localparam int TAG_HEADER_ERROR  = 4;
    localparam int TAG_HEADER_31     = 5;
    localparam int TAG_HEADER_32     = 6;
    localparam int TAG_FADE          = 7;
    localparam int TAG_VECTOR        = 8;
    localparam int TAG_COUNT         = 9;

    class codeword_record;
        longint      index;
        longint      present_cycle;
        bit          heard;
        logic [31:0] words [DATA_WORDS_PER_CODEWORD];
        int          erasures;
        bit          correctable;
        bit          trusted;
        int          tag;
    endclass

    localparam string VECTOR_FILE = "tests/cases/rs_erasure_vectors.txt";

    // ========================================================================
    // Clock, reset and ports
    // ========================================================================

    real period_ns;
    logic clk;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0) clk = !clk;
        end
    end

    logic        rst_n;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic [31:0] rx_data;
    logic [3:0]  rx_erase;
    logic        rx_valid;
    logic [31:0] seg_data;
    logic        seg_valid;
    logic        seg_first;
    logic        seg_last;
    logic        seg_abort;
    logic        vrd_valid;
    logic [15:0] vrd_seq;
    logic [1:0]  vrd_kind;
    logic        vrd_trusted;
    logic        vrd_crc_good;
    logic        cfg_valid;
    logic        cfg_write;
    logic [5:0]  cfg_address;
    logic [31:0] cfg_wdata;
    logic [31:0] cfg_rdata;

    lane_decoder dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .rx_data      (rx_data),
        .rx_erase     (rx_erase),
        .rx_valid     (rx_valid),
        .seg_data     (seg_data),
        .seg_valid    (seg_valid),
        .seg_first    (seg_first),
        .seg_last     (seg_last),
        .seg_abort    (seg_abort),
        .vrd_valid    (vrd_valid),
        .vrd_seq      (vrd_seq),
        .vrd_kind     (vrd_kind),
        .vrd_trusted  (vrd_trusted),
        .vrd_crc_good (vrd_crc_good),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_address  (cfg_address),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    localparam int MAX_LATENCY  = 75;
    localparam int REPORT_LIMIT = 20;

    // Minimum reset length and the first edge after release, counted from
    // the first edge that samples rst_n high, at which a line word or a
    // register request is taken
    localparam int RESET_MINIMUM = 4;
    localparam int FIRST_TAKEN   = 4;

    localparam logic [5:0] REGISTER_STATUS        = 6'h00;
    localparam logic [5:0] REGISTER_CONTROL       = 6'h01;
    localparam logic [5:0] REGISTER_CODEWORDS     = 6'h02;
    localparam logic [5:0] REGISTER_CORRECTED     = 6'h03;
    localparam logic [5:0] REGISTER_UNCORRECTABLE = 6'h04;
    localparam logic [5:0] REGISTER_ERASURES      = 6'h05;
    localparam logic [5:0] REGISTER_SEGMENTS      = 6'h06;
    localparam logic [5:0] REGISTER_CRC_ERRORS    = 6'h07;
    localparam logic [5:0] REGISTER_LOCK_LOSSES   = 6'h08;

    string       test_name;
    int unsigned seed;
    int unsigned stimulus_state;
    longint      cycle;
    int          errors;
    longint      watchdog_cycles;

    // Stimulus
    lane_transmitter transmitter;
    lane_receiver    reference;
    conv_interleaver heard_tracker;
    longint          line_words;
    longint          stream_codewords;
    logic [15:0]     next_number;
    bit              driving;
    bit              idle_line;
    int              gap_per_mille;
    int              long_gap_left;
    int              erasure_low;
    int              erasure_high;
    int              special_queue [$];
    int              fade_codewords_left;
    bit              fade_in_progress;
    int              codeword_tags [$];
    codeword_record  sent_codewords [$];
    longint          deaf_until;
    longint          reset_low_cycle;
    longint          reset_high_cycle;
    longint          heard_since_reset;
    bit              heard_all;
    bit              faded_any;
    longint          line_fade_start;
    longint          line_fade_length;
    logic [3:0]      line_fade_erase;
    bit              start_pending;
    bit              start_aligned;
    bit              start_check_pending;
    longint          first_heard_index;

    // Codewords from the reference model's vector file
    logic [1919:0]   vector_received [$];
    logic [239:0]    vector_flags [$];
    logic [1663:0]   vector_mask [$];
    int              vector_erasures [$];
    bit              vector_uncorrectable [$];
    bit              vectors_enabled;
    int              vectors_loaded;

    // Expected codewords, newest last
    codeword_record  history [$];

    // Monitor
    longint      latency;
    longint      latency_max;
    longint      last_index;
    bit          continuity;
    bit          lock_changes_allowed;
    int          word_in_codeword;
    longint      codeword_first_cycle;
    longint      segment_first_cycle;
    logic [31:0] codeword_words [DATA_WORDS_PER_CODEWORD];
    bit          codeword_first_flag;
    int          segment_codewords;
    bit          segment_open;
    codeword_record segment_records [CODEWORDS_PER_SEGMENT];
    link_segment seen_segment;
    int          segments_seen;
    int          good_segments;
    int          aborts_seen;
    int          outages_seen;
    int          tags_seen [TAG_COUNT];
    int          untrusted_seen;
    int          corrected_seen;
    int          erasures_seen;
    bit          phase_known;
    longint      measure_first_cycle;
    longint      measure_last_cycle;
    int          measure_segments;
    bit          measuring;

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(input string message);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    function void finish_run();
        if (errors == 0) begin
            $display("test %s: %0d segments, %0d good, %0d aborted, latency %0d", test_name,
                     segments_seen, good_segments, aborts_seen, latency_max);
            $display("BENCH PASS");
        end else begin
            $display("test %s: %0d errors", test_name, errors);
            $display("BENCH FAIL");
            $error("lane_decoder_tb failed");
        end
        $finish;
    endfunction

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Erasure pattern of the next codeword from the test's plan
    function void plan_codeword(input int position, inout codeword_bytes_t codeword, inout codeword_flags_t flags,
                                output int tag);
        int count;
        int special;
        tag = TAG_NONE;
        if (fade_codewords_left > 0) begin
            erase_random(codeword, flags, 40, stimulus_state);
            fade_codewords_left--;
            tag = TAG_FADE;
            return;
        end
        special = (special_queue.size() > 0) ? special_queue[0] : TAG_NONE;
        case (special)
            TAG_SPLIT_END: begin
                if (position == 1) begin
                    erase_range(codeword, flags, 208, 32, stimulus_state);
                    tag = TAG_SPLIT_END;
                    return;
                end
                if (position == 2) begin
                    erase_range(codeword, flags, 0, 32, stimulus_state);
                    tag = TAG_SPLIT_START;
                    return;
                end
            end
            TAG_THIRTY_THREE: begin
                if (position == 2) begin
                    erase_random(codeword, flags, 33, stimulus_state);
                    tag = TAG_THIRTY_THREE;
                    return;
                end
            end
            TAG_HEADER_ERROR: begin
                if (position == 0) begin
                    erase_random(codeword, flags, 3, stimulus_state);
                    corrupt_unflagged(codeword, flags, stimulus_state);
                    tag = TAG_HEADER_ERROR;
                    return;
                end
            end
            TAG_HEADER_31: begin
                if (position == 0) begin
                    erase_random(codeword, flags, 31, stimulus_state);
                    tag = TAG_HEADER_31;
                    return;
                end
            end
            TAG_HEADER_32: begin
                if (position == 0) begin
                    erase_random(codeword, flags, 32, stimulus_state);
                    tag = TAG_HEADER_32;
                    return;
                end
            end
            TAG_FADE: begin
                // Twelve uncorrectable codewords from codeword 2 of a segment,
                // so that the eighth is codeword 1 of a later segment and lock
                // drops inside it
                // The fade outlives its segment, so its entry leaves the queue
                // as soon as it starts and cannot start it again
                if (position == 2) begin
                    fade_codewords_left = 11;
                    fade_in_progress = 1'b1;
                    void'(special_queue.pop_front());
                    erase_random(codeword, flags, 40, stimulus_state);
                    tag = TAG_FADE;
                    return;
                end
            end
            default: begin
            end
        endcase
        count = erasure_low + random_below(stimulus_state, erasure_high - erasure_low + 1);
        erase_random(codeword, flags, count, stimulus_state);
        if (count > MAX_ERASURES) begin
            tag = TAG_FADE;
        end
    endfunction

    // Builds the next segment and queues its four codewords
    function void queue_segment();
        link_segment segment;
        codeword_bytes_t codeword;
        codeword_flags_t flags;
        logic [7:0] kind;
        int tag;
        int choice;
        choice = random_below(stimulus_state, 16);
        kind = (choice == 0) ? KIND_IDLE : ((choice == 1) ? KIND_IDLE_NO_NUMBER : KIND_DATA);
        if (kind == KIND_DATA) begin
            next_number = next_number + 16'd1;
        end
        segment = idle_line ? link_segment::make(16'h0, KIND_IDLE_NO_NUMBER, seed)
                            : link_segment::make(next_number, kind, seed);
        for (int position = 0; position < CODEWORDS_PER_SEGMENT; position++) begin
            codeword_record sent;
            sent = new();
            for (int word = 0; word < DATA_WORDS_PER_CODEWORD; word++) begin
                sent.words[word] = segment.word(DATA_WORDS_PER_CODEWORD * position + word);
            end
            sent_codewords.push_back(sent);
            segment.encode(position, codeword);
            clear_flags(flags);
            plan_codeword(position, codeword, flags, tag);

            // Codeword 1 of a segment carries the next vector, received as
            // the file gives it, and the file's outcome is expected
            if (vectors_enabled && position == 1 && vector_received.size() > 0) begin
                logic [1919:0] received;
                logic [239:0] vector_flag_bits;
                logic [1663:0] mask;
                received = vector_received.pop_front();
                vector_flag_bits = vector_flags.pop_front();
                mask = vector_mask.pop_front();
                sent.erasures = vector_erasures.pop_front();
                sent.correctable = !vector_uncorrectable.pop_front();
                for (int byte_index = 0; byte_index < CODEWORD_BYTES; byte_index++) begin
                    codeword[byte_index] = received[1919 - 8 * byte_index -: 8];
                    flags[byte_index] = vector_flag_bits[239 - byte_index];
                end
                for (int word = 0; word < DATA_WORDS_PER_CODEWORD; word++) begin
                    for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
                        sent.words[word][8 * lane_byte +: 8] = codeword[4 * word + lane_byte]
                            ^ mask[1663 - 8 * (4 * word + lane_byte) -: 8];
                    end
                end
                tag = TAG_VECTOR;
            end
            transmitter.push_codeword(codeword, flags);
            codeword_tags.push_back(tag);
        end
        if (fade_in_progress) begin
            fade_in_progress = fade_codewords_left > 0;
        end else if (special_queue.size() > 0) begin
            void'(special_queue.pop_front());
        end
    endfunction

    // Next line word. The bench's own deinterleaver sees every line word,
    // heard or not, so that it keeps the true phase.
    function void next_line_word(input bit heard, input longint present_cycle,
                                 output logic [31:0] data, output logic [3:0] erase);
        logic [31:0] heard_out;
        logic [3:0] heard_flags;
        logic [3:0] heard_written;
        logic [7:0] marks;
        bit faded;
        codeword_record record;
        while (transmitter.queued_codewords() < 8) begin
            queue_segment();
        end
        transmitter.next_word(data, erase);

        // Fade on the line, spread over many codewords by the deinterleaver
        faded = line_words >= line_fade_start && line_words < line_fade_start + line_fade_length;
        if (faded) begin
            data = next_random(stimulus_state);
            erase = line_fade_erase;
        end
        line_words++;

        // Bit 0 of each tracked byte says heard, bit 1 faded
        marks = {6'h0, faded, heard};
        heard_tracker.push_word({marks, marks, marks, marks}, 4'h0, heard_out, heard_flags, heard_written);
        for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
            heard_all = heard_all && heard_written[lane_byte] && heard_out[8 * lane_byte];
            faded_any = faded_any || heard_out[8 * lane_byte + 1];
        end
        if (reference.push_word(data, erase)) begin
            record = new();
            record.index = reference.codewords - 1 - LINE_DELAY_WORDS / WORDS_PER_CODEWORD;
            record.present_cycle = present_cycle;
            record.heard = heard_all && reference.last_complete && record.index >= 0;
            for (int word = 0; word < DATA_WORDS_PER_CODEWORD; word++) begin
                record.words[word] = reference.last_word(word);
            end
            record.erasures = reference.last_erasures;
            record.correctable = reference.last_correctable;
            record.trusted = reference.last_trusted();
            record.tag = TAG_NONE;
            if (record.heard && first_heard_index < 0) begin
                first_heard_index = record.index;
            end
            if (record.index >= 0) begin
                codeword_record sent;
                record.tag = codeword_tags.pop_front();
                sent = sent_codewords.pop_front();
                // Own check of the reference: every flagged codeword that it
                // calls correctable must come back as sent
                if (record.tag == TAG_VECTOR) begin
                    if (sent.words != record.words || sent.erasures != record.erasures
                        || sent.correctable != record.correctable) begin
                        fail($sformatf("bench reference and vector file differ at codeword %0d (e %0d and %0d, correctable %0d and %0d)",
                                       record.index, record.erasures, sent.erasures, record.correctable, sent.correctable));
                    end
                end else if (record.tag != TAG_HEADER_ERROR && record.tag != TAG_THIRTY_THREE && record.tag != TAG_FADE
                    && !faded_any && (!record.correctable || sent.words != record.words)) begin
                    fail($sformatf("bench reference decoded codeword %0d wrongly", record.index));
                end
            end
            history.push_back(record);
            while (history.size() > 8) begin
                void'(history.pop_front());
            end
            heard_all = 1'b1;
            faded_any = 1'b0;
        end
    endfunction

    // Runs the line ahead of the decoder, so that the first heard word meets
    // an arbitrary commutator and codeword phase
    function void preroll(input int words);
        logic [31:0] data;
        logic [3:0] erase;
        for (int word = 0; word < words; word++) begin
            next_line_word(1'b0, -1, data, erase);
        end
    endfunction

    // ========================================================================
    // Monitor
    // ========================================================================

    // Index in history of the codeword that left, or -1
    function int find_record(input longint first_cycle, input bit known_latency);
        foreach (history[entry]) begin
            if (!history[entry].heard || history[entry].present_cycle < 0) begin
                continue;
            end
            if (known_latency) begin
                if (first_cycle - history[entry].present_cycle != latency) begin
                    continue;
                end
            end else begin
                if (first_cycle - history[entry].present_cycle > MAX_LATENCY
                    || first_cycle - history[entry].present_cycle < 0) begin
                    continue;
                end
            end
            if (history[entry].words == codeword_words) begin
                return entry;
            end
        end
        return -1;
    endfunction

    function void describe_miss(input longint first_cycle);
        string text;
        text = $sformatf("codeword output from cycle %0d matches no codeword received within %0d cycles",
                         first_cycle, MAX_LATENCY);
        foreach (history[entry]) begin
            longint distance;
            distance = first_cycle - history[entry].present_cycle;
            if (distance >= 0 && distance <= MAX_LATENCY + 60) begin
                int difference;
                difference = -1;
                for (int word = DATA_WORDS_PER_CODEWORD - 1; word >= 0; word--) begin
                    if (history[entry].words[word] != codeword_words[word]) begin
                        difference = word;
                    end
                end
                text = {text, $sformatf("; codeword %0d (last word %0d cycles before, heard %0d, e %0d): first different word %0d, expected %08h, seen %08h",
                                        history[entry].index, distance, history[entry].heard, history[entry].erasures,
                                        difference, (difference >= 0) ? history[entry].words[difference] : 32'h0,
                                        (difference >= 0) ? codeword_words[difference] : 32'h0)};
            end
        end
        fail(text);
    endfunction

    function void close_segment(input bit aborted);
        bit crc_good;
        codeword_record header;
        header = segment_records[0];
        segments_seen++;
        if (segment_codewords == 0) begin
            fail("segment closed before its first codeword");
            segment_open = 1'b0;
            return;
        end
        if (aborted) begin
            aborts_seen++;
        end
        if (!vrd_valid) begin
            fail("seg_last without vrd_valid");
            return;
        end
        if (vrd_crc_good && aborted) begin
            fail("closing word with vrd_crc_good = 1");
        end
        begin
            if (vrd_trusted !== header.trusted) begin
                fail($sformatf("vrd_trusted %0d, expected %0d for header codeword %0d with %0d erasures (correctable %0d)",
                               vrd_trusted, header.trusted, header.index, header.erasures, header.correctable));
            end
            if (vrd_seq !== header.words[0][15:0]) begin
                fail($sformatf("vrd_seq %04h, header carries %04h", vrd_seq, header.words[0][15:0]));
            end
            if (vrd_kind !== header.words[0][17:16]) begin
                fail($sformatf("vrd_kind %0d, header kind bits %0d", vrd_kind, header.words[0][17:16]));
            end
            if (!header.trusted) begin
                untrusted_seen++;
            end
        end
        if (!aborted) begin
            crc_good = seen_segment.crc_good();
            if (vrd_crc_good !== crc_good) begin
                fail($sformatf("vrd_crc_good %0d for segment %04h, corrected data gives %0d",
                               vrd_crc_good, seen_segment.sequence_number(), crc_good));
            end
            if (crc_good) begin
                good_segments++;
                if (segment_records[0].index % CODEWORDS_PER_SEGMENT != 0) begin
                    fail($sformatf("good segment starts at codeword %0d, not at a segment boundary", segment_records[0].index));
                end
                phase_known = 1'b1;
                if (measuring) begin
                    if (measure_segments == 0) begin
                        measure_first_cycle = segment_first_cycle;
                    end
                    measure_last_cycle = segment_first_cycle;
                    measure_segments++;
                end
            end else if (measuring) begin
                fail($sformatf("segment %04h with a bad CRC during the workload", seen_segment.sequence_number()));
            end
        end
        segment_open = 1'b0;
        segment_codewords = 0;
    endfunction

    function void end_codeword();
        codeword_record record;
        int entry;
        entry = find_record(codeword_first_cycle, latency >= 0);
        if (entry < 0) begin
            describe_miss(codeword_first_cycle);
            return;
        end
        record = history[entry];
        if (latency < 0) begin
            latency = codeword_first_cycle - record.present_cycle;
        end
        if (codeword_first_cycle - record.present_cycle > latency_max) begin
            latency_max = codeword_first_cycle - record.present_cycle;
        end
        if (continuity && record.index != last_index + 1) begin
            fail($sformatf("codeword %0d follows codeword %0d", record.index, last_index));
        end
        last_index = record.index;
        continuity = 1'b1;

        // First output after a reset on a segment boundary
        if (start_check_pending) begin
            start_check_pending = 1'b0;
            if (start_aligned && record.index != first_heard_index + 2 * CODEWORDS_PER_SEGMENT) begin
                fail($sformatf("first codeword after lock is %0d, expected %0d from the third whole segment heard since reset",
                               record.index, first_heard_index + 2 * CODEWORDS_PER_SEGMENT));
            end
        end
        tags_seen[record.tag]++;
        erasures_seen += (record.erasures > MAX_ERASURES) ? MAX_ERASURES + 1 : record.erasures;
        if (record.erasures > 0 && record.correctable) begin
            corrected_seen++;
        end
        if (codeword_first_flag != (segment_codewords == 0)) begin
            fail($sformatf("seg_first %0d on codeword %0d of its segment", codeword_first_flag, segment_codewords));
        end
        if (phase_known && (record.index % CODEWORDS_PER_SEGMENT) != segment_codewords) begin
            fail($sformatf("codeword %0d leaves as codeword %0d of a segment", record.index, segment_codewords));
        end
        if (segment_codewords == 0) begin
            segment_first_cycle = codeword_first_cycle;
        end
        segment_records[segment_codewords] = record;
        for (int word = 0; word < DATA_WORDS_PER_CODEWORD; word++) begin
            seen_segment.set_word(DATA_WORDS_PER_CODEWORD * segment_codewords + word, codeword_words[word]);
        end
        segment_codewords++;
        segment_open = 1'b1;
    endfunction

    // Missing codeword: the one after the last seen should have started by
    // now. Only a lock change or a reset excuses it.
    function void check_missing();
        if (!continuity || latency < 0 || word_in_codeword != 0) begin
            return;
        end
        foreach (history[entry]) begin
            if (history[entry].index == last_index + 1 && history[entry].present_cycle >= 0
                && cycle - 1 - history[entry].present_cycle > latency) begin
                if (!lock_changes_allowed) begin
                    fail($sformatf("codeword %0d did not leave at latency %0d", last_index + 1, latency));
                end
                outages_seen++;
                continuity = 1'b0;
                phase_known = 1'b0;
            end
        end
    endfunction

    // Outputs as seen at this edge, which the dut drove in the cycle before
    function void monitor_sample();
        longint present;
        present = cycle - 1;
        if (reset_low_cycle < 0) begin
            return;
        end
        if (vrd_valid && !(seg_valid && seg_last)) begin
            fail("vrd_valid without seg_valid and seg_last");
        end
        // Sampled at the first edge that samples rst_n high and up to the
        // first edge that takes a request, every output has its reset value
        if (reset_high_cycle >= 0 && present >= reset_high_cycle && present < reset_high_cycle + FIRST_TAKEN) begin
            if (seg_valid || vrd_valid || cfg_rdata !== 32'h0) begin
                fail($sformatf("outputs not at their reset values at edge %0d after release: seg_valid %0d vrd_valid %0d cfg_rdata %08h",
                               cycle - reset_high_cycle, seg_valid, vrd_valid, cfg_rdata));
            end
        end
        // Outputs in flight when rst_n fell are not judged
        if (reset_low_cycle >= 0 && present >= reset_low_cycle && (reset_high_cycle < 0 || present < reset_high_cycle + 3)) begin
            if ((seg_valid || vrd_valid) && present >= reset_low_cycle + 4) begin
                fail("seg_valid or vrd_valid during reset");
            end
            word_in_codeword = 0;
            segment_open = 1'b0;
            segment_codewords = 0;
            return;
        end
        if (reset_high_cycle >= 0 && heard_since_reset < LINE_DELAY_WORDS && seg_valid) begin
            fail($sformatf("seg_valid after %0d heard words since reset, before the deinterleaver can be full",
                           heard_since_reset));
        end

        if (!seg_valid) begin
            if (word_in_codeword != 0) begin
                fail($sformatf("seg_valid low after %0d words of a codeword", word_in_codeword));
                word_in_codeword = 0;
            end
            check_missing();
            return;
        end

        if (seg_abort) begin
            if (!seg_last) begin
                fail("seg_abort without seg_last");
            end
            if (!segment_open) begin
                fail("closing word with no segment open");
                return;
            end else if (!lock_changes_allowed) begin
                fail("segment aborted while the channel was good");
            end
            if (word_in_codeword != 0) begin
                fail($sformatf("closing word after %0d words of a codeword", word_in_codeword));
                word_in_codeword = 0;
            end
            if (seg_data !== 32'h0) begin
                fail($sformatf("closing word carries %08h", seg_data));
            end

            // It replaces the next codeword, in the cycle of that codeword's
            // first word
            if (latency >= 0) begin
                bit placed;
                placed = 1'b0;
                foreach (history[entry]) begin
                    if (history[entry].index == last_index + 1 && present - history[entry].present_cycle == latency) begin
                        placed = 1'b1;
                    end
                end
                if (!placed) begin
                    fail($sformatf("closing word is not in the place of codeword %0d", last_index + 1));
                end
            end
            close_segment(1'b1);
            outages_seen++;
            continuity = 1'b0;
            phase_known = 1'b0;
            return;
        end

        if (word_in_codeword == 0) begin
            codeword_first_cycle = present;
            codeword_first_flag = seg_first;
        end else if (seg_first) begin
            fail("seg_first inside a codeword");
        end
        codeword_words[word_in_codeword] = seg_data;
        word_in_codeword++;
        if (seg_last != (word_in_codeword == DATA_WORDS_PER_CODEWORD && segment_codewords == CODEWORDS_PER_SEGMENT - 1)) begin
            fail($sformatf("seg_last %0d at word %0d of codeword %0d", seg_last, word_in_codeword, segment_codewords));
        end
        if (word_in_codeword == DATA_WORDS_PER_CODEWORD) begin
            word_in_codeword = 0;
            end_codeword();
            if (segment_codewords == CODEWORDS_PER_SEGMENT) begin
                close_segment(1'b0);
            end
        end
    endfunction

    // ========================================================================
    // Cycle loop
    // ========================================================================

    always @(posedge clk) begin
        logic [31:0] data;
        logic [3:0] erase;
        bit heard;
        bit valid;
        cycle++;
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
            finish_run();
        end
        monitor_sample();

        // Word for the coming cycle
        valid = driving;
        if (valid && long_gap_left > 0) begin
            long_gap_left--;
            valid = 1'b0;
        end else if (valid && gap_per_mille > 0 && random_below(stimulus_state, 1000) < gap_per_mille) begin
            valid = 1'b0;
            if (random_below(stimulus_state, 50) == 0) begin
                long_gap_left = random_below(stimulus_state, 120);
            end
        end
        if (valid) begin
            heard = rst_n && cycle > deaf_until;
            if (start_pending) begin
                start_pending = 1'b0;
                start_aligned = heard && (line_words % WORDS_PER_SEGMENT == 0);
            end
            next_line_word(heard, cycle, data, erase);
            if (heard) begin
                heard_since_reset++;
            end
            rx_data <= data;
            rx_erase <= erase;
            rx_valid <= 1'b1;
        end else begin
            rx_data <= next_random(stimulus_state);
            rx_erase <= 4'(next_random(stimulus_state));
            rx_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Sequences
    // ========================================================================

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Reset of a given length, after which nearby words are not expected to
    // be heard
    // Inputs that the sequences drive change a quarter period after the edge,
    // because the tasks run from an initial block, where Verilator makes '<='
    // blocking, and a gate-level run would then race the clock tree.
    task automatic apply_reset(input int length);
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n <= 1'b0;
        reset_low_cycle = cycle;
        reset_high_cycle = -1;
        deaf_until = cycle + length + 4;
        word_in_codeword = 0;
        segment_open = 1'b0;
        segment_codewords = 0;
        continuity = 1'b0;
        phase_known = 1'b0;
        start_pending = 1'b1;
        start_aligned = 1'b0;
        start_check_pending = 1'b1;
        first_heard_index = -1;
        repeat (length) @(posedge clk);
        #(period_ns / 4.0);
        rst_n <= 1'b1;
        reset_high_cycle = cycle;
        heard_since_reset = 0;
    endtask

    task automatic wait_good_segments(input int count, input longint limit);
        int target;
        longint deadline;
        target = good_segments + count;
        deadline = cycle + limit;
        while (good_segments < target && cycle < deadline) begin
            @(posedge clk);
        end
        if (good_segments < target) begin
            fail($sformatf("%0d good segments of %0d within %0d cycles", good_segments - target + count, count, limit));
        end
    endtask

    task automatic wait_tag(input int tag, input longint limit);
        longint deadline;
        deadline = cycle + limit;
        while (tags_seen[tag] == 0 && cycle < deadline) begin
            @(posedge clk);
        end
        if (tags_seen[tag] == 0) begin
            fail($sformatf("planted case %0d did not leave within %0d cycles", tag, limit));
        end
    endtask

    task automatic wait_segments(input int count);
        int target;
        target = segments_seen + count;
        while (segments_seen < target) begin
            @(posedge clk);
        end
    endtask

    // Register access: cfg_rdata two cycles after cfg_valid
    task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] value,
                                   output logic [31:0] read_value);
        @(posedge clk);
        #(period_ns / 4.0);
        cfg_valid <= 1'b1;
        cfg_write <= write;
        cfg_address <= address;
        cfg_wdata <= value;
        @(posedge clk);
        #(period_ns / 4.0);
        cfg_valid <= 1'b0;
        cfg_write <= 1'b0;
        cfg_wdata <= next_random(stimulus_state);
        @(posedge clk);
        @(posedge clk);
        read_value = cfg_rdata;
        repeat (1 + random_below(stimulus_state, 4)) begin
            @(posedge clk);
            if (cfg_rdata !== read_value) begin
                fail($sformatf("cfg_rdata of address %02h changed from %08h to %08h before the next request",
                               address, read_value, cfg_rdata));
            end
        end
    endtask

    // Lock limit: every commutator and codeword phase tried once with a
    // refill of the deinterleaver each, and the lock run on top
    localparam longint LOCK_LIMIT = 64 * (LINE_DELAY_WORDS + 16 * WORDS_PER_CODEWORD);

    task automatic test_workload();
        erasure_low = 0;
        erasure_high = 8;
        preroll(LINE_DELAY_WORDS + WORDS_PER_CODEWORD);
        driving = 1'b1;
        wait_good_segments(2, LOCK_LIMIT);

        // Heavy erasures in every codeword, back to back
        erasure_low = 17;
        erasure_high = 32;
        wait_cycles(LINE_DELAY_WORDS + 2 * WORDS_PER_SEGMENT);
        measuring = 1'b1;
        wait_good_segments(40, 60 * WORDS_PER_SEGMENT);
        measuring = 1'b0;
        if (measure_segments > 1) begin
            $display("FIGURE payload_gbps %.3f",
                     real'(measure_segments - 1) * SEGMENT_BYTES * 8.0
                     / (real'(measure_last_cycle - measure_first_cycle) * period_ns));
        end else begin
            fail("no segments measured");
        end
        $display("FIGURE decode_latency_cycles %0d", latency_max);
        if (tags_seen[TAG_NONE] < 160) begin
            fail("workload saw too few codewords");
        end
    endtask

    // Only the lock runs start the line at a random phase. The others start
    // it on a segment boundary, which a hunt that begins at phase zero finds
    // at once, to keep the runs short.
    task automatic test_lock(input int low, input int high, input bit random_phase);
        int words;
        erasure_low = low;
        erasure_high = high;
        words = LINE_DELAY_WORDS + WORDS_PER_CODEWORD;
        if (random_phase) begin
            words = words + random_below(stimulus_state, 4 * WORDS_PER_SEGMENT);
        end
        void'($value$plusargs("preroll=%d", words));
        preroll(words);
        // Invalid words before the line starts
        wait_cycles(random_below(stimulus_state, 300));
        driving = 1'b1;
        wait_good_segments(1, LOCK_LIMIT);
        wait_good_segments(12, 20 * WORDS_PER_SEGMENT);
    endtask

    // Noise without erasure flags makes every codeword wrong at every phase,
    // so the hunt runs through all 15 commutator phases and past the true
    // one before the line turns clean
    task automatic test_hunt_wrap();
        logic [31:0] value;
        int words;
        int phase;
        words = LINE_DELAY_WORDS + WORDS_PER_CODEWORD + random_below(stimulus_state, 4 * WORDS_PER_SEGMENT);
        preroll(words);
        wait_cycles(10 + random_below(stimulus_state, 100));
        line_fade_erase = 4'h0;
        line_fade_start = line_words;
        line_fade_length = 16 * (LINE_DELAY_WORDS + 8 * WORDS_PER_CODEWORD);
        driving = 1'b1;
        wait_good_segments(1, line_fade_length + LOCK_LIMIT);
        wait_good_segments(4, 6 * WORDS_PER_SEGMENT);

        // Line word w carries branches 4(w mod 15) onwards, and the first
        // word taken is line word words
        phase = (15 - words % 15) % 15;
        register_access(1'b0, REGISTER_STATUS, 32'h0, value);
        if (value[2:0] !== 3'b111 || value[11:8] !== 4'(phase)) begin
            fail($sformatf("STATUS reads %08h after a hunt through every phase, expected locked at commutator phase %0d",
                           value, phase));
        end
    endtask

    // A line of idles without a number, after a reset with LOCK_GOOD 0, 1
    // and 2 in turn. Their payload is zero, so a cut of 60 words inside it is
    // a valid codeword at a false phase, and LOCK_GOOD of 1 or 2 can align
    // the lane there.
    task automatic test_idle_lock();
        logic [31:0] value;
        longint start_words;
        longint limit;
        int lock_good;
        idle_line = 1'b1;
        for (int round = 0; round < 6; round++) begin
            lock_good = round % 3;
            limit = 69587 + 60 * ((lock_good == 0) ? 1 : lock_good);
            driving = 1'b0;
            lock_changes_allowed = 1'b1;
            apply_reset(8);
            preroll(random_below(stimulus_state, 4 * WORDS_PER_SEGMENT));
            driving = 1'b1;
            start_words = line_words;
            lock_changes_allowed = 1'b0;
            repeat (FIRST_TAKEN - 2) @(posedge clk);
            register_access(1'b1, REGISTER_CONTROL, {16'h0, 8'd8, 8'(lock_good)}, value);
            if (value !== {16'h0, 8'd8, 8'(lock_good)}) begin
                fail($sformatf("CONTROL reads %08h after a write of LOCK_GOOD %0d", value, lock_good));
            end

            // Locked within the bound, with rx_valid high since the reset
            do begin
                register_access(1'b0, REGISTER_STATUS, 32'h0, value);
            end while (!value[0] && line_words - start_words < limit);
            if (!value[0]) begin
                fail($sformatf("LOCK_GOOD %0d: not locked within %0d line words of reset on idle segments (STATUS %08h)",
                               lock_good, limit, value));
                continue;
            end
            $display("LOCK_GOOD %0d: locked after %0d line words", lock_good, line_words - start_words);

            // Lock kept, and every segment leaves whole
            wait_good_segments(8, 12 * WORDS_PER_SEGMENT);
            register_access(1'b0, REGISTER_STATUS, 32'h0, value);
            if (value[2:0] !== 3'b111) begin
                fail($sformatf("LOCK_GOOD %0d: STATUS reads %08h after 8 idle segments, expected locked", lock_good, value));
            end

            // Leaving a false alignment is no lock loss
            register_access(1'b0, REGISTER_LOCK_LOSSES, 32'h0, value);
            expect_range("LOCK_LOSSES after a lock on idle segments", value, 0, 0);
        end
    endtask

    task automatic test_review();
        test_lock(0, 4, 1'b0);
        for (int round = 0; round < 2; round++) begin
            special_queue.push_back(TAG_SPLIT_END);
            special_queue.push_back(TAG_NONE);
            special_queue.push_back(TAG_THIRTY_THREE);
            special_queue.push_back(TAG_NONE);
            special_queue.push_back(TAG_HEADER_ERROR);
            special_queue.push_back(TAG_NONE);
            special_queue.push_back(TAG_HEADER_31);
            special_queue.push_back(TAG_HEADER_32);
        end
        wait_cycles(LINE_DELAY_WORDS + 24 * WORDS_PER_SEGMENT);
        foreach (tags_seen[tag]) begin
            if (tag != TAG_NONE && tag != TAG_FADE && tag != TAG_VECTOR && tags_seen[tag] != 2) begin
                fail($sformatf("planted case %0d left the decoder %0d times, expected 2", tag, tags_seen[tag]));
            end
        end
    endtask

    task automatic test_lock_loss();
        int aborts_before;
        test_lock(0, 6, 1'b0);
        lock_changes_allowed = 1'b1;
        aborts_before = aborts_seen;
        special_queue.push_back(TAG_FADE);
        wait_cycles(LINE_DELAY_WORDS + 8 * WORDS_PER_SEGMENT);
        if (aborts_seen != aborts_before + 1) begin
            fail($sformatf("%0d closing words after the fade, expected 1", aborts_seen - aborts_before));
        end
        wait_good_segments(1, LOCK_LIMIT);
        lock_changes_allowed = 1'b0;
        wait_good_segments(8, 12 * WORDS_PER_SEGMENT);
        if (tags_seen[TAG_FADE] < 7) begin
            fail($sformatf("%0d uncorrectable codewords left before lock dropped, expected at least 7", tags_seen[TAG_FADE]));
        end
    endtask

    // Valid gaps, then a fade of 360 line words, which the deinterleaver
    // spreads to at most 24 erasures a codeword
    task automatic load_vectors();
        int file;
        int fields;
        string line;
        logic [1919:0] received;
        logic [239:0] flags;
        logic [1663:0] mask;
        int erasures;
        int uncorrectable;
        int clean;
        int checked;
        file = $fopen(VECTOR_FILE, "r");
        if (file == 0) begin
            fail($sformatf("cannot read %s", VECTOR_FILE));
            return;
        end
        while ($fgets(line, file) > 0) begin
            if (line.len() < 100 || line.substr(0, 0) == "#") begin
                continue;
            end
            fields = $sscanf(line, "%h %h %d %d %d %d %h", received, flags, erasures, uncorrectable, clean, checked, mask);
            if (fields != 7) begin
                fail($sformatf("vector line with %0d fields", fields));
                continue;
            end
            vector_received.push_back(received);
            vector_flags.push_back(flags);
            vector_erasures.push_back(erasures);
            vector_uncorrectable.push_back(uncorrectable != 0);
            vector_mask.push_back(mask);
            vectors_loaded++;
        end
        $fclose(file);
    endtask

    // Vectors of the reference model, one in codeword 1 of each segment
    task automatic test_vectors();
        load_vectors();
        test_lock(0, 4, 1'b0);
        vectors_enabled = 1'b1;
        wait_cycles(LINE_DELAY_WORDS + (vectors_loaded + 4) * WORDS_PER_SEGMENT);
        if (vectors_loaded < 40 || tags_seen[TAG_VECTOR] != vectors_loaded) begin
            fail($sformatf("%0d of %0d vectors left the decoder", tags_seen[TAG_VECTOR], vectors_loaded));
        end
    endtask

    // Relock by CONTROL bit 16, which drops the lane at the same phases
    task automatic test_relock();
        logic [31:0] value;
        test_lock(0, 6, 1'b0);
        lock_changes_allowed = 1'b1;
        wait_cycles(random_below(stimulus_state, WORDS_PER_SEGMENT));
        register_access(1'b1, REGISTER_CONTROL, 32'h0001_0804, value);
        if (value !== 32'h0000_0804) begin
            fail($sformatf("CONTROL reads %08h after a relock write, expected 00000804", value));
        end
        wait_cycles(2 * WORDS_PER_SEGMENT);
        register_access(1'b0, REGISTER_LOCK_LOSSES, 32'h0, value);
        expect_range("LOCK_LOSSES after a relock", value, 1, 1);
        wait_good_segments(1, 40 * WORDS_PER_SEGMENT);
        lock_changes_allowed = 1'b0;
        wait_good_segments(6, 10 * WORDS_PER_SEGMENT);
        if (outages_seen != 1) begin
            fail($sformatf("%0d breaks in the output after one relock, expected 1", outages_seen));
        end
    endtask

    task automatic test_gaps();
        int good_before;
        gap_per_mille = 100;
        test_lock(0, 4, 1'b0);
        wait_good_segments(12, 40 * WORDS_PER_SEGMENT);
        line_fade_start = line_words + 100;
        line_fade_length = 360;
        good_before = good_segments;
        while (line_words < line_fade_start + line_fade_length + LINE_DELAY_WORDS + 2 * WORDS_PER_SEGMENT) begin
            @(posedge clk);
        end
        if (good_segments - good_before < (line_fade_length + LINE_DELAY_WORDS) / WORDS_PER_SEGMENT) begin
            fail($sformatf("%0d good segments across the fade", good_segments - good_before));
        end
        if (good_segments != segments_seen) begin
            fail($sformatf("%0d of %0d segments bad across a correctable fade", segments_seen - good_segments, segments_seen));
        end
    endtask

    task automatic test_reset_mid();
        logic [31:0] value;
        test_lock(0, 6, 1'b0);
        // Reset inside a segment, with words from the first cycle after it
        wait_cycles(random_below(stimulus_state, WORDS_PER_SEGMENT));
        lock_changes_allowed = 1'b1;
        apply_reset(8 + random_below(stimulus_state, 40));

        // A request at edge 4, the first that is taken
        repeat (FIRST_TAKEN - 2) @(posedge clk);
        register_access(1'b0, REGISTER_CONTROL, 32'h0, value);
        if (value !== 32'h0000_0804) begin
            fail($sformatf("CONTROL reads %08h at the first request after reset, expected 00000804", value));
        end
        wait_good_segments(1, LOCK_LIMIT);
        lock_changes_allowed = 1'b0;
        wait_good_segments(8, 12 * WORDS_PER_SEGMENT);

        // Second reset, with the line held until a segment boundary
        driving = 1'b0;
        lock_changes_allowed = 1'b1;
        apply_reset(8 + random_below(stimulus_state, 40));
        wait_cycles(6);
        preroll((WORDS_PER_SEGMENT - int'(line_words % WORDS_PER_SEGMENT)) % WORDS_PER_SEGMENT);
        driving = 1'b1;
        wait_good_segments(1, LINE_DELAY_WORDS + 4 * WORDS_PER_SEGMENT);
        lock_changes_allowed = 1'b0;
        wait_good_segments(4, 6 * WORDS_PER_SEGMENT);
    endtask

    // Random traffic and register writes, then a reset of exactly the minimum
    // length. A read of CONTROL last leaves cfg_rdata nonzero, so that the
    // check after release sees whether the reset reached the registers. The
    // run ends with transfers in the first cycles after further resets.
    task automatic test_reset_minimum();
        logic [31:0] value;
        int length;
        if (!$value$plusargs("reset_cycles=%d", length)) begin
            length = RESET_MINIMUM;
        end
        erasure_low = 0;
        erasure_high = 40;
        preroll(random_below(stimulus_state, 5000));
        driving = 1'b1;
        gap_per_mille = 300;
        lock_changes_allowed = 1'b1;
        wait_cycles(FIRST_TAKEN);
        register_access(1'b1, REGISTER_CONTROL, {16'h0, 8'(2 + random_below(stimulus_state, 12)), 8'(2 + random_below(stimulus_state, 8))}, value);
        for (int index = 0; index < 6; index++) begin
            register_access(1'b1, 6'(2 + random_below(stimulus_state, 62)), next_random(stimulus_state), value);
        end
        register_access(1'b0, REGISTER_CONTROL, 32'h0, value);
        wait_cycles(random_below(stimulus_state, 6000));
        apply_reset(length);
        repeat (FIRST_TAKEN - 2) @(posedge clk);
        register_access(1'b0, REGISTER_CONTROL, 32'h0, value);
        if (value !== 32'h0000_0804) begin
            fail($sformatf("CONTROL reads %08h after the reset, expected 00000804", value));
        end
        register_access(1'b0, REGISTER_SEGMENTS, 32'h0, value);
        expect_range("SEGMENTS after the reset", value, 0, 0);
        gap_per_mille = 0;
        erasure_high = 6;
        wait_good_segments(1, LOCK_LIMIT);
        lock_changes_allowed = 1'b0;
        wait_good_segments(8, 12 * WORDS_PER_SEGMENT);
        reset_first_transfers();
    endtask



    // Transfers on both input ports from the first edge after a reset of the
    // minimum length. The words at edges 1 to 3 and a CONTROL write at edge
    // 3 must be ignored, and the words from edge 4 on are counted by the fill
    // of the deinterleaver, which STATUS shows once 3,540 have been taken. A
    // second reset checks that a CONTROL write at edge 4 is taken.
    task automatic reset_first_transfers();
        logic [31:0] value;
        logic [31:0] control;
        lock_changes_allowed = 1'b1;
        driving = 1'b1;
        gap_per_mille = 0;
        wait_cycles(200);
        long_gap_left = 0;
        apply_reset(RESET_MINIMUM);
        fork
            begin
                repeat (LINE_DELAY_WORDS + FIRST_TAKEN - 3) @(posedge clk);
                #(period_ns / 4.0);
                driving = 1'b0;
            end
            begin
                @(posedge clk);
                register_access(1'b1, REGISTER_CONTROL, 32'h0000_0305, value);
                if (value !== 32'h0) begin
                    fail($sformatf("cfg_rdata %08h after a CONTROL write at edge 3, which must be ignored", value));
                end
            end
        join
        wait_cycles(4);
        register_access(1'b0, REGISTER_STATUS, 32'h0, value);
        if (value !== 32'h0) begin
            fail($sformatf("STATUS reads %08h after %0d words from edge %0d, expected 00000000 (not filled)",
                           value, LINE_DELAY_WORDS - 1, FIRST_TAKEN));
        end

        // One more word fills the deinterleaver
        @(posedge clk);
        #(period_ns / 4.0);
        driving = 1'b1;
        @(posedge clk);
        #(period_ns / 4.0);
        driving = 1'b0;
        wait_cycles(4);
        register_access(1'b0, REGISTER_STATUS, 32'h0, value);
        if (value !== 32'h0000_0004) begin
            fail($sformatf("STATUS reads %08h after %0d words from edge %0d, expected 00000004 (filled)",
                           value, LINE_DELAY_WORDS, FIRST_TAKEN));
        end
        register_access(1'b0, REGISTER_CONTROL, 32'h0, value);
        if (value !== 32'h0000_0804) begin
            fail($sformatf("CONTROL reads %08h, expected 00000804 after a write at edge 3", value));
        end

        // A write at edge 4 is taken
        apply_reset(RESET_MINIMUM);
        control = {16'h0, 8'(2 + random_below(stimulus_state, 12)), 8'(2 + random_below(stimulus_state, 8))};
        repeat (FIRST_TAKEN - 2) @(posedge clk);
        register_access(1'b1, REGISTER_CONTROL, control, value);
        if (value !== control) begin
            fail($sformatf("cfg_rdata %08h after a CONTROL write of %08h at edge 4", value, control));
        end
        register_access(1'b0, REGISTER_CONTROL, 32'h0, value);
        if (value !== control) begin
            fail($sformatf("CONTROL reads %08h after a write of %08h at edge 4", value, control));
        end
    endtask

    function void expect_range(input string name, input logic [31:0] seen, input int low, input int high);
        if (int'(seen) < low || int'(seen) > high) begin
            fail($sformatf("%s reads %0d, expected %0d to %0d", name, seen, low, high));
        end
    endfunction

    task automatic test_registers();
        logic [31:0] value;
        int codewords_before;
        int segments_before;
        int corrected_before;
        int erasures_before;
        register_access(1'b0, REGISTER_STATUS, 32'h0, value);
        expect_range("STATUS after reset", value, 0, 0);
        register_access(1'b0, REGISTER_CONTROL, 32'h0, value);
        if (value !== 32'h0000_0804) begin
            fail($sformatf("CONTROL reads %08h after reset, expected 00000804", value));
        end
        register_access(1'b1, REGISTER_CONTROL, 32'h0001_0804, value);
        if (value !== 32'h0000_0804) begin
            fail($sformatf("CONTROL reads %08h after a write of 00010804 while hunting", value));
        end
        register_access(1'b1, 6'h2B, 32'hFFFF_FFFF, value);
        expect_range("unlisted address 2B", value, 0, 0);
        test_lock(0, 6, 1'b0);
        register_access(1'b0, REGISTER_STATUS, 32'h0, value);
        if (value[2:0] !== 3'b111) begin
            fail($sformatf("STATUS reads %08h while locked, expected locked, aligned and filled", value));
        end

        // Clear, then count clean traffic
        for (int address = 2; address <= 8; address++) begin
            register_access(1'b1, 6'(address), next_random(stimulus_state), value);
            if (value !== 32'h0) begin
                fail($sformatf("counter %02h reads %08h after its write", address, value));
            end
        end
        codewords_before = tags_seen[TAG_NONE];
        segments_before = segments_seen;
        corrected_before = corrected_seen;
        erasures_before = erasures_seen;
        wait_good_segments(10, 20 * WORDS_PER_SEGMENT);
        register_access(1'b0, REGISTER_CODEWORDS, 32'h0, value);
        expect_range("CODEWORDS", value, tags_seen[TAG_NONE] - codewords_before - 2, tags_seen[TAG_NONE] - codewords_before + 4);
        register_access(1'b0, REGISTER_SEGMENTS, 32'h0, value);
        expect_range("SEGMENTS", value, segments_seen - segments_before - 1, segments_seen - segments_before + 1);
        register_access(1'b0, REGISTER_CORRECTED, 32'h0, value);
        expect_range("CORRECTED", value, corrected_seen - corrected_before - 2, corrected_seen - corrected_before + 4);
        register_access(1'b0, REGISTER_ERASURES, 32'h0, value);
        expect_range("ERASURES", value, erasures_seen - erasures_before - 12, erasures_seen - erasures_before + 24);
        register_access(1'b0, REGISTER_UNCORRECTABLE, 32'h0, value);
        expect_range("UNCORRECTABLE", value, 0, 0);
        register_access(1'b0, REGISTER_CRC_ERRORS, 32'h0, value);
        expect_range("CRC_ERRORS", value, 0, 0);
        register_access(1'b0, REGISTER_LOCK_LOSSES, 32'h0, value);
        expect_range("LOCK_LOSSES", value, 0, 0);

        // One uncorrectable codeword and its bad segment
        special_queue.push_back(TAG_THIRTY_THREE);
        wait_tag(TAG_THIRTY_THREE, LINE_DELAY_WORDS + 4 * WORDS_PER_SEGMENT);
        wait_segments(2);
        register_access(1'b0, REGISTER_UNCORRECTABLE, 32'h0, value);
        expect_range("UNCORRECTABLE", value, 1, 1);
        register_access(1'b0, REGISTER_CRC_ERRORS, 32'h0, value);
        expect_range("CRC_ERRORS", value, 1, 1);
        register_access(1'b1, REGISTER_CRC_ERRORS, 32'h0, value);
        expect_range("CRC_ERRORS after its write", value, 0, 0);
        register_access(1'b0, REGISTER_UNCORRECTABLE, 32'h0, value);
        expect_range("UNCORRECTABLE after another write", value, 1, 1);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        stimulus_state = seed * 32'h9E37_79B9 + 32'h1;
        cycle = 0;
        errors = 0;
        watchdog_cycles = 2 * LOCK_LIMIT + 200000;
        transmitter = new();
        reference = new();
        heard_tracker = new(1'b1);
        seen_segment = new();
        line_words = 0;
        next_number = 16'(next_random(stimulus_state));
        driving = 1'b0;
        idle_line = 1'b0;
        gap_per_mille = 0;
        long_gap_left = 0;
        erasure_low = 0;
        erasure_high = 0;
        fade_codewords_left = 0;
        fade_in_progress = 1'b0;
        deaf_until = 0;
        reset_low_cycle = -1;
        reset_high_cycle = -1;
        heard_since_reset = 0;
        heard_all = 1'b1;
        faded_any = 1'b0;
        vectors_enabled = 1'b0;
        vectors_loaded = 0;
        line_fade_start = -1;
        line_fade_length = 0;
        line_fade_erase = 4'hF;
        start_pending = 1'b0;
        start_aligned = 1'b0;
        start_check_pending = 1'b0;
        first_heard_index = -1;
        latency = -1;
        latency_max = 0;
        last_index = -1;
        continuity = 1'b0;
        lock_changes_allowed = 1'b0;
        word_in_codeword = 0;
        segment_codewords = 0;
        segment_open = 1'b0;
        segments_seen = 0;
        good_segments = 0;
        aborts_seen = 0;
        outages_seen = 0;
        untrusted_seen = 0;
        corrected_seen = 0;
        erasures_seen = 0;
        phase_known = 1'b0;
        measuring = 1'b0;
        measure_segments = 0;
        foreach (tags_seen[tag]) begin
            tags_seen[tag] = 0;
        end

        rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h00;
        rx_data = 32'h0;
        rx_erase = 4'h0;
        rx_valid = 1'b0;
        cfg_valid = 1'b0;
        cfg_write = 1'b0;
        cfg_address = 6'h00;
        cfg_wdata = 32'h0;

        apply_reset(10);

        // Each test runs in a fork of its own, which Verilator compiles as a
        // separate function. With every test inlined into this process the
        // bench took about seven minutes to compile.
        case (test_name)
            "workload":      fork test_workload(); join
            "lock_clean":    fork test_lock(0, 0, 1'b1); join
            "lock_erasures": fork test_lock(6, 10, 1'b1); join
            "hunt_wrap":     fork test_hunt_wrap(); join
            "idle_lock":     fork test_idle_lock(); join
            "lock_loss":     fork test_lock_loss(); join
            "review":        fork test_review(); join
            "gaps":          fork test_gaps(); join
            "reset_mid":     fork test_reset_mid(); join
            "reset_minimum": fork test_reset_minimum(); join
            "registers":     fork test_registers(); join
            "relock":        fork test_relock(); join
            "vectors":       fork test_vectors(); join
            default:         fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
