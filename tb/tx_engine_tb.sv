// ============================================================================
// tx_engine_tb.sv
// Self-checking testbench of the transmit partition
// ============================================================================

`timescale 1ns / 1ps

module tx_engine_tb;

    import link_ref_pkg::*;

    // ========================================================================
    // Ingress item
    // ========================================================================

    localparam int ITEM_NORMAL   = 0;
    localparam int ITEM_SHORT    = 1;
    localparam int ITEM_LONG     = 2;
    localparam int ITEM_UNDERRUN = 3;

    class ingress_item;
        link_segment segment;
        int          kind;
        int          beats;
        int          pause_before;
        int          stall_after;
        int          stall_length;
        bit          retransmission;
        longint      offer_edge;
        longint      last_edge;
        longint      beat_edge [$];
    endclass

    // ========================================================================
    // Clock and ports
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

    localparam int LANES = 4;

    logic         rst_n;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;
    logic [127:0] seg_data;
    logic         seg_valid;
    logic         seg_ready;
    logic         seg_last;
    logic         cfg_valid;
    logic         cfg_write;
    logic [5:0]   cfg_address;
    logic [31:0]  cfg_wdata;
    logic [31:0]  cfg_rdata;
    logic [31:0]  tx0_data;
    logic         tx0_valid;
    logic [31:0]  tx1_data;
    logic         tx1_valid;
    logic [31:0]  tx2_data;
    logic         tx2_valid;
    logic [31:0]  tx3_data;
    logic         tx3_valid;

    tx_engine dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .seg_data    (seg_data),
        .seg_valid   (seg_valid),
        .seg_ready   (seg_ready),
        .seg_last    (seg_last),
        .cfg_valid   (cfg_valid),
        .cfg_write   (cfg_write),
        .cfg_address (cfg_address),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata),
        .tx0_data    (tx0_data),
        .tx0_valid   (tx0_valid),
        .tx1_data    (tx1_data),
        .tx1_valid   (tx1_valid),
        .tx2_data    (tx2_data),
        .tx2_valid   (tx2_valid),
        .tx3_data    (tx3_data),
        .tx3_valid   (tx3_valid)
    );

    logic [31:0] lane_data [LANES];
    logic        lane_valid [LANES];

    assign lane_data[0]  = tx0_data;
    assign lane_data[1]  = tx1_data;
    assign lane_data[2]  = tx2_data;
    assign lane_data[3]  = tx3_data;
    assign lane_valid[0] = tx0_valid;
    assign lane_valid[1] = tx1_valid;
    assign lane_valid[2] = tx2_valid;
    assign lane_valid[3] = tx3_valid;

    // ========================================================================
    // Bench state
    // ========================================================================

    localparam int REPORT_LIMIT = 20;

    // Reset timing. Edge n is the first edge that samples rst_n low and edge 1
    // the first that samples it high again.
    localparam int RESET_MINIMUM  = 4;    // cycles of rst_n low
    localparam int QUIET_FROM     = 4;    // seg_ready, txk_valid 0 from n + 4
    localparam int FIRST_READY    = 5;    // first seg_ready high
    localparam int FIRST_REQUEST  = 4;    // first register request taken
    localparam int FIRST_DECISION = 5;    // D(0)
    localparam int FIRST_WORD     = 22;   // D(0) + 17

    string       test_name;
    int unsigned seed;
    int unsigned stimulus_state;
    longint      cycle;
    int          errors;
    longint      watchdog_cycles;

    // Host
    ingress_item host_queue [$];
    ingress_item current_item;
    bit          item_active;
    int          beat_index;
    int          pause_left;
    int          stall_left;
    bit          host_enable;
    bit          host_fill;
    int          fill_pause_per_mille;
    logic [15:0] next_number;
    logic [15:0] sent_numbers [$];
    longint      accepted_beats;
    int          accepted_segments;

    // Expected line segments in ingress order
    ingress_item expected [$];

    // Line
    lane_receiver receiver [LANES];
    longint      lane_words [LANES];
    longint      first_valid_cycle [LANES];
    link_segment line_segment [LANES];
    int          lane_codewords [LANES];
    longint      edge_low;
    int          reset_cycles;
    bit          number_valid;
    logic [15:0] highest_number;
    int          data_slots;
    int          idle_slots;
    int          underrun_slots;
    int          malformed_slots;
    int          retransmission_slots;
    int          slots_seen;
    bit          measuring;
    int          measure_run;
    longint      measure_run_start;
    longint      measure_first_cycle;
    longint      measure_last_cycle;
    int          measure_slots;

    // Registers
    longint      edge_one;
    bit          rst_n_sampled;
    longint      request_edge;
    bit          ready_seen;
    bit          ready_held;
    int          high_edges;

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
            $display("test %s: %0d slots, %0d data, %0d idle, %0d underrun, %0d malformed, %0d retransmitted",
                     test_name, slots_seen, data_slots, idle_slots, underrun_slots, malformed_slots, retransmission_slots);
            $display("BENCH PASS");
        end else begin
            $display("test %s: %0d errors", test_name, errors);
            $display("BENCH FAIL");
            $error("tx_engine_tb failed");
        end
        $finish;
    endfunction

    // ========================================================================
    // Host
    // ========================================================================

    function ingress_item make_item(input int kind, input int pause, input bit retransmission);
        ingress_item item;
        logic [15:0] number;
        item = new();
        if (retransmission && sent_numbers.size() > 0) begin
            number = sent_numbers[random_below(stimulus_state, sent_numbers.size())];
        end else begin
            next_number = next_number + 16'd1;
            number = next_number;
            sent_numbers.push_back(number);
            if (sent_numbers.size() > 64) begin
                void'(sent_numbers.pop_front());
            end
        end
        item.segment = link_segment::make(number, KIND_DATA, seed + 32'(retransmission));
        item.kind = kind;
        item.beats = BEATS_PER_SEGMENT;
        item.pause_before = pause;
        item.stall_after = -1;
        item.stall_length = 0;
        item.retransmission = retransmission;
        item.offer_edge = 0;
        item.last_edge = 0;
        case (kind)
            ITEM_SHORT: item.beats = 1 + random_below(stimulus_state, BEATS_PER_SEGMENT - 1);
            ITEM_LONG: item.beats = BEATS_PER_SEGMENT + 1 + random_below(stimulus_state, 12);
            ITEM_UNDERRUN: begin
                item.stall_after = 1 + random_below(stimulus_state, 8);
                item.stall_length = 100 + random_below(stimulus_state, 80);
            end
            default: begin
            end
        endcase
        return item;
    endfunction

    function logic [127:0] item_beat(input ingress_item item, input int index);
        if (index < BEATS_PER_SEGMENT) begin
            return item.segment.beat(index);
        end
        return {next_random(stimulus_state), next_random(stimulus_state), next_random(stimulus_state), next_random(stimulus_state)};
    endfunction

    // Decision edge of global slot j, D(j) = edge 5 + 60j
    function longint decision_cycle(input longint slot);
        return edge_one + FIRST_DECISION - 1 + WORDS_PER_CODEWORD * slot;
    endfunction

    // Line image of an item in slot j. Word w = 26c + r of 8 bytes is sent
    // only if its beat transferred by edge D(j) + 1 + 60c + 2r, so missing
    // and late beats, short segments and cut long ones all read as zeros.
    function link_segment line_image(input ingress_item item, input longint slot);
        link_segment image;
        int beat;
        longint deadline;
        image = item.segment.copy();
        for (int word = 0; word < SEGMENT_BYTES / 8; word++) begin
            beat = word / 2;
            deadline = decision_cycle(slot) + 1 + WORDS_PER_CODEWORD * (word / 26) + 2 * (word % 26);
            if (beat >= item.beat_edge.size() || item.beat_edge[beat] > deadline) begin
                for (int index = 8 * word; index < 8 * word + 8; index++) begin
                    image.bytes[index] = 8'h00;
                end
            end
        end
        return image;
    endfunction

    // First slot whose decision edge is at or after the first beat
    function longint dealt_slot(input ingress_item item);
        longint slot;
        slot = 0;
        while (decision_cycle(slot) < item.beat_edge[0]) begin
            slot++;
        end
        return slot;
    endfunction

    // One edge of the host: the beat on the port moved if ready was high
    function void host_step();
        bit moved;
        moved = seg_valid && seg_ready && rst_n;
        if (!rst_n) begin
            if (item_active) begin
                current_item.beat_edge.delete();
            end
            beat_index = 0;
            stall_left = 0;
            pause_left = 0;
        end
        if (moved) begin
            accepted_beats++;
            if (beat_index == 0) begin
                expected.push_back(current_item);
                accepted_segments++;
            end
            if (beat_index < BEATS_PER_SEGMENT) begin
                current_item.beat_edge.push_back(cycle);
            end
            beat_index++;
            if (beat_index == current_item.beats) begin
                current_item.last_edge = cycle;
                item_active = 1'b0;
                beat_index = 0;
            end else if (beat_index == current_item.stall_after) begin
                stall_left = current_item.stall_length;
            end
        end
        if (!item_active && host_enable) begin
            if (host_queue.size() == 0 && host_fill) begin
                host_queue.push_back(make_item(ITEM_NORMAL,
                    (random_below(stimulus_state, 1000) < fill_pause_per_mille) ? random_below(stimulus_state, 80) : 0, 1'b0));
            end
            if (host_queue.size() > 0) begin
                current_item = host_queue.pop_front();
                item_active = 1'b1;
                beat_index = 0;
                pause_left = current_item.pause_before;
            end
        end
        if (item_active && beat_index == 0 && pause_left > 0) begin
            pause_left--;
            seg_valid <= 1'b0;
            seg_data <= item_beat(current_item, BEATS_PER_SEGMENT);
            seg_last <= 1'b0;
        end else if (item_active && beat_index == 0 && cycle + 1 < current_item.offer_edge) begin
            seg_valid <= 1'b0;
            seg_last <= 1'b0;
        end else if (item_active && stall_left > 0) begin
            stall_left--;
            seg_valid <= 1'b0;
            seg_last <= 1'b0;
        end else if (item_active) begin
            seg_valid <= 1'b1;
            seg_data <= item_beat(current_item, beat_index);
            seg_last <= (beat_index == current_item.beats - 1);
        end else begin
            seg_valid <= 1'b0;
            seg_last <= 1'b0;
        end
    endfunction

    // ========================================================================
    // Line checks
    // ========================================================================

    // Underrun: every word is either the host's or zero, and the zeros that
    // replace data form one run
    function void check_underrun(input link_segment image, input link_segment seen);
        int first_zero;
        int last_zero;
        logic [31:0] sent;
        logic [31:0] line;
        first_zero = -1;
        last_zero = -1;
        for (int word = 0; word < SEGMENT_BYTES / 4; word++) begin
            sent = image.word(word);
            line = seen.word(word);
            if (line != sent) begin
                if (line != 0) begin
                    fail($sformatf("underrun segment %04h word %0d is %08h, neither the host's %08h nor zero",
                                   image.sequence_number(), word, line, sent));
                    return;
                end
                if (first_zero < 0) begin
                    first_zero = word;
                end
                last_zero = word;
            end
        end
        if (first_zero < 0) begin
            fail($sformatf("segment %04h sent whole although the host stalled past its slot", image.sequence_number()));
            return;
        end
        for (int word = first_zero; word <= last_zero; word++) begin
            if (seen.word(word) != 0) begin
                fail($sformatf("underrun segment %04h has data at word %0d between zero words %0d and %0d",
                               image.sequence_number(), word, first_zero, last_zero));
                return;
            end
        end
    endfunction

    // A whole segment has left lane k in its slot
    function void check_slot(input int lane, input longint slot_cycle, input longint slot);
        link_segment seen;
        link_segment image;
        ingress_item item;
        string reason;
        int difference;
        seen = line_segment[lane];
        slots_seen++;

        if (seen.is_idle()) begin
            idle_slots++;
            if (!seen.crc_good()) begin
                fail($sformatf("idle on lane %0d with a bad CRC", lane));
            end
            for (int index = 3; index < CRC_OFFSET; index++) begin
                if (seen.bytes[index] != 0) begin
                    fail($sformatf("idle on lane %0d carries %02h at byte %0d", lane, seen.bytes[index], index));
                    break;
                end
            end
            if (!number_valid && seen.kind() != KIND_IDLE_NO_NUMBER) begin
                fail($sformatf("idle kind %02h before any data segment, expected 03", seen.kind()));
            end
            if (number_valid && (seen.kind() != KIND_IDLE || seen.sequence_number() != highest_number)) begin
                fail($sformatf("idle kind %02h number %04h, expected kind 01 number %04h",
                               seen.kind(), seen.sequence_number(), highest_number));
            end
            measure_run = 0;
            return;
        end

        data_slots++;
        if (expected.size() == 0) begin
            fail($sformatf("data segment %04h on lane %0d with none accepted", seen.sequence_number(), lane));
            return;
        end
        item = expected.pop_front();
        if (dealt_slot(item) != slot) begin
            fail($sformatf("segment %04h with its first beat at edge %0d is in slot %0d, expected slot %0d",
                           item.segment.sequence_number(), item.beat_edge[0] - edge_one + 1, slot, dealt_slot(item)));
        end
        image = line_image(item, slot);
        if (item.kind == ITEM_UNDERRUN) begin
            underrun_slots++;
            check_underrun(item.segment, seen);
        end
        begin
            difference = image.first_difference(seen);
            if (difference >= 0) begin
                fail($sformatf("lane %0d carries %04h where %04h was next in ingress order (byte %0d: %02h expected, %02h seen)",
                               lane, seen.sequence_number(), image.sequence_number(), difference,
                               image.bytes[difference], seen.bytes[difference]));
            end
        end
        if (item.kind == ITEM_SHORT || item.kind == ITEM_LONG) begin
            malformed_slots++;
        end
        if (item.retransmission) begin
            retransmission_slots++;
        end
        if (!number_valid || sequence_is_new(image.sequence_number(), highest_number)) begin
            highest_number = image.sequence_number();
            number_valid = 1'b1;
        end

        // Longest run of data slots back to back
        if (measuring) begin
            if (measure_run == 0) begin
                measure_run_start = slot_cycle;
            end
            measure_run++;
            if (measure_run > measure_slots) begin
                measure_slots = measure_run;
                measure_first_cycle = measure_run_start;
                measure_last_cycle = slot_cycle;
            end
        end else begin
            measure_run = 0;
        end
    endfunction

    // Sample of lane k at this edge, as driven in the cycle before
    function void lane_step(input int lane);
        longint present;
        longint position;
        int branch;
        int stream_codeword;
        present = cycle - 1;
        if (quiet_edge()) begin
            if (lane_valid[lane]) begin
                fail($sformatf("tx%0d_valid during reset", lane));
            end
            return;
        end
        if (edge_one < edge_low) begin
            return;
        end
        if (first_valid_cycle[lane] < 0) begin
            if (!lane_valid[lane]) begin
                if (lane_data[lane] != 0) begin
                    fail($sformatf("tx%0d_data is %08h before the lane's first valid word", lane, lane_data[lane]));
                end
                return;
            end
            first_valid_cycle[lane] = present;
            if (cycle != edge_one + FIRST_WORD - 1 + WORDS_PER_CODEWORD * lane) begin
                fail($sformatf("tx%0d_valid first high at edge %0d, expected %0d", lane, cycle - edge_one + 1,
                               FIRST_WORD + WORDS_PER_CODEWORD * lane));
            end
            if (lane > 0 && first_valid_cycle[lane - 1] >= 0
                && present - first_valid_cycle[lane - 1] != WORDS_PER_CODEWORD) begin
                fail($sformatf("lane %0d starts %0d cycles after lane %0d, expected %0d", lane,
                               present - first_valid_cycle[lane - 1], lane - 1, WORDS_PER_CODEWORD));
            end
            if (lane > 0 && first_valid_cycle[lane - 1] < 0) begin
                fail($sformatf("lane %0d starts before lane %0d", lane, lane - 1));
            end
        end
        if (!lane_valid[lane]) begin
            fail($sformatf("tx%0d_valid low after the lane's first slot", lane));
            return;
        end

        // Branches not yet written since reset must read as zero
        if (lane_words[lane] < LINE_DELAY_WORDS) begin
            for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
                position = 4 * lane_words[lane] + lane_byte;
                branch = position % BRANCHES;
                if (position < BRANCH_STEP * BRANCHES * branch && lane_data[lane][8 * lane_byte +: 8] != 0) begin
                    fail($sformatf("lane %0d word %0d byte %0d is %02h from unwritten branch %0d", lane,
                                   lane_words[lane], lane_byte, lane_data[lane][8 * lane_byte +: 8], branch));
                end
            end
        end
        lane_words[lane]++;

        if (!receiver[lane].push_word(lane_data[lane], 4'h0)) begin
            return;
        end
        stream_codeword = receiver[lane].codewords - 1 - LINE_DELAY_WORDS / WORDS_PER_CODEWORD;
        if (stream_codeword < 0) begin
            return;
        end
        if (!receiver[lane].last_complete || !receiver[lane].last_correctable || receiver[lane].last_erasures != 0) begin
            fail($sformatf("lane %0d codeword %0d is not a valid RS(240,208) codeword", lane, stream_codeword));
        end
        for (int position_in = 0; position_in < DATA_BYTES; position_in++) begin
            line_segment[lane].bytes[DATA_BYTES * (stream_codeword % CODEWORDS_PER_SEGMENT) + position_in]
                = receiver[lane].last_received[position_in];
        end
        if (stream_codeword % CODEWORDS_PER_SEGMENT == CODEWORDS_PER_SEGMENT - 1) begin
            check_slot(lane, present, CODEWORDS_PER_SEGMENT * (stream_codeword / CODEWORDS_PER_SEGMENT) + lane);
        end
    endfunction

    // ========================================================================
    // Cycle loop
    // ========================================================================

    // seg_ready and every txk_valid are 0 from edge n + 4 up to edge 4
    function bit quiet_edge();
        return edge_low > 0 && cycle >= edge_low + QUIET_FROM
            && (edge_one < edge_low || cycle < edge_one + FIRST_READY - 1);
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (!rst_n && rst_n_sampled) begin
            edge_low = cycle;
        end
        if (rst_n && !rst_n_sampled) begin
            edge_one = cycle;
            ready_seen = 1'b0;
        end
        if (rst_n && seg_ready && !ready_seen) begin
            ready_seen = 1'b1;
            if (cycle != edge_one + FIRST_READY - 1) begin
                fail($sformatf("seg_ready first high at edge %0d after reset, expected %0d",
                               cycle - edge_one + 1, FIRST_READY));
            end
        end
        // Once armed, seg_ready stays high until a beat transfers or a reset
        if (ready_held && rst_n && high_edges >= 3 && !seg_ready) begin
            fail("seg_ready fell without a transfer");
        end
        ready_held = seg_ready && !seg_valid;
        high_edges = rst_n ? high_edges + 1 : 0;
        rst_n_sampled = rst_n;
        if (cfg_valid) begin
            request_edge = cycle;
        end
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
            finish_run();
        end
        if (quiet_edge() && seg_ready) begin
            fail("seg_ready during reset");
        end
        // The host and the line restart with the partition, and an item in
        // flight is dropped
        if (!rst_n) begin
            expected.delete();
            number_valid = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                receiver[lane].reset();
                lane_words[lane] = 0;
                first_valid_cycle[lane] = -1;
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            lane_step(lane);
        end
        host_step();
    end

    // ========================================================================
    // Sequences
    // ========================================================================

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // rst_n is sampled low at exactly length edges
    task automatic apply_reset(input int length);
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (length) @(posedge clk);
        rst_n <= 1'b1;
    endtask

    task automatic wait_slots(input int count);
        int target;
        target = slots_seen + count;
        while (slots_seen < target) begin
            @(posedge clk);
        end
    endtask

    task automatic drain();
        longint deadline;
        deadline = cycle + LINE_DELAY_WORDS + WORDS_PER_SEGMENT * (host_queue.size() + expected.size() + 20);
        while ((host_queue.size() > 0 || item_active || expected.size() > 0) && cycle < deadline) begin
            @(posedge clk);
        end
        if (expected.size() > 0 || host_queue.size() > 0) begin
            fail($sformatf("%0d accepted and %0d queued segments never reached the line", expected.size(), host_queue.size()));
        end
    endtask


    // Register access: the request transfers at the next edge and cfg_rdata
    // is read two cycles later, then checked to hold. The request is driven
    // at the falling edge, because Verilator can commit a task's nonblocking
    // assignment before flops that it schedules with the clock gates sample
    // the same rising edge, as it does on the Yosys netlist.
    task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] value,
                                   output logic [31:0] read_value, output longint request_at);
        logic [31:0] held;
        @(posedge clk);
        @(negedge clk);
        cfg_valid = 1'b1;
        cfg_write = write;
        cfg_address = address;
        cfg_wdata = value;
        @(negedge clk);
        cfg_valid = 1'b0;
        cfg_write = 1'b0;
        cfg_address = 6'(next_random(stimulus_state));
        cfg_wdata = next_random(stimulus_state);
        @(posedge clk);
        @(posedge clk);
        read_value = cfg_rdata;
        request_at = request_edge;
        repeat (1 + random_below(stimulus_state, 4)) begin
            @(posedge clk);
            if (cfg_rdata !== read_value) begin
                fail($sformatf("cfg_rdata of address %02h changed from %08h to %08h before the next request",
                               address, read_value, cfg_rdata));
            end
        end
    endtask

    function void expect_register(input string name, input logic [31:0] seen, input logic [31:0] wanted);
        if (seen !== wanted) begin
            fail($sformatf("%s reads %08h, expected %08h", name, seen, wanted));
        end
    endfunction

    // Idle decisions D(j) + 1 in (first, last], with D(j) = edge 5 + 60j
    function int idle_decisions(input longint first, input longint last);
        int count;
        count = 0;
        for (longint decision = edge_one + FIRST_DECISION; decision <= last; decision += WORDS_PER_CODEWORD) begin
            if (decision > first) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic test_registers();
        logic [31:0] value;
        longint request_at;
        longint first_edge;
        longint clear_edge;
        int idle_count;
        logic [15:0] highest;
        bit highest_valid;
        int retransmissions;

        host_enable = 1'b1;
        wait_cycles(100);
        register_access(1'b0, 6'h00, 32'h0, value, request_at);
        expect_register("STATUS after reset", value, 32'h0);
        for (int address = 1; address <= 5; address++) begin
            register_access(1'b1, 6'(address), next_random(stimulus_state), value, request_at);
            expect_register($sformatf("counter %02h after its write", address), value, 32'h0);
            if (address == 2) begin
                clear_edge = request_at;
            end
        end

        // Idle slots only, counted from the clear, whose own edge is lost
        register_access(1'b0, 6'h02, 32'h0, value, first_edge);
        idle_count = value;
        expect_register("IDLES after its clear", value, idle_decisions(clear_edge + 1, first_edge));
        wait_cycles(200 + random_below(stimulus_state, 200));
        register_access(1'b0, 6'h02, 32'h0, value, request_at);
        expect_register("IDLES", value, idle_count + idle_decisions(first_edge, request_at));

        // Data, retransmissions and faults
        highest_valid = 1'b0;
        retransmissions = 0;
        for (int index = 0; index < 11; index++) begin
            ingress_item item;
            case (index)
                3: item = make_item(ITEM_SHORT, 0, 1'b0);
                5: item = make_item(ITEM_LONG, 0, 1'b0);
                7: item = make_item(ITEM_UNDERRUN, 0, 1'b0);
                4, 9: item = make_item(ITEM_NORMAL, 0, 1'b1);
                default: item = make_item(ITEM_NORMAL, random_below(stimulus_state, 2) * 70, 1'b0);
            endcase
            if (!highest_valid || sequence_is_new(item.segment.sequence_number(), highest)) begin
                highest = item.segment.sequence_number();
                highest_valid = 1'b1;
            end else begin
                retransmissions++;
            end
            host_queue.push_back(item);
        end
        drain();
        register_access(1'b0, 6'h01, 32'h0, value, request_at);
        expect_register("SEGMENTS", value, 11);
        register_access(1'b0, 6'h03, 32'h0, value, request_at);
        expect_register("UNDERRUNS", value, 1);
        register_access(1'b0, 6'h04, 32'h0, value, request_at);
        expect_register("MALFORMED", value, 2);
        register_access(1'b0, 6'h05, 32'h0, value, request_at);
        expect_register("RETRANSMISSIONS", value, retransmissions);
        register_access(1'b0, 6'h00, 32'h0, value, request_at);
        expect_register("STATUS", value, {15'h0, 1'b1, highest});

        // Ignored writes
        register_access(1'b1, 6'h00, 32'hFFFF_FFFF, value, request_at);
        expect_register("STATUS after its write", value, {15'h0, 1'b1, highest});
        register_access(1'b1, 6'h2A, 32'hFFFF_FFFF, value, request_at);
        expect_register("unlisted address 2A", value, 32'h0);
        register_access(1'b0, 6'h01, 32'h0, value, request_at);
        expect_register("SEGMENTS after other writes", value, 11);
        register_access(1'b1, 6'h01, 32'h0, value, request_at);
        expect_register("SEGMENTS after its write", value, 32'h0);
    endtask

    task automatic test_workload();
        logic [31:0] value;
        longint request_at;
        host_fill = 1'b1;
        host_enable = 1'b1;
        wait_slots(8);
        measuring = 1'b1;
        wait_slots(48 * 1);
        measuring = 1'b0;
        if (measure_slots > 1) begin
            $display("FIGURE payload_gbps %.3f",
                     real'(measure_slots - 1) * SEGMENT_BYTES * 8.0
                     / (real'(measure_last_cycle - measure_first_cycle) * period_ns));
        end else begin
            fail("no run of data slots measured");
        end
        if (measure_slots < 40) begin
            fail($sformatf("longest run of back-to-back data slots is %0d of 48", measure_slots));
        end
        host_fill = 1'b0;
        drain();

        // At full rate every beat is in time and every number is new
        register_access(1'b0, 6'h01, 32'h0, value, request_at);
        expect_register("SEGMENTS after the workload", value, accepted_segments);
        for (int address = 3; address <= 5; address++) begin
            register_access(1'b0, 6'(address), 32'h0, value, request_at);
            expect_register($sformatf("counter %02h after the workload", address), value, 32'h0);
        end
    endtask

    // Pauses of every length from 1 to 60 cycles between segments
    task automatic test_pauses();
        for (int pause = 1; pause <= 60; pause++) begin
            host_queue.push_back(make_item(ITEM_NORMAL, pause, 1'b0));
            if (pause % 7 == 0) begin
                host_queue.push_back(make_item(ITEM_NORMAL, 0, 1'b0));
            end
        end
        host_enable = 1'b1;
        drain();
    endtask

    // Idles before any data, then data with retransmissions and idles between
    task automatic test_idles();
        host_enable = 1'b1;
        wait_slots(8);
        if (idle_slots < 8) begin
            fail("line carried data before any segment was offered");
        end
        for (int index = 0; index < 24; index++) begin
            host_queue.push_back(make_item(ITEM_NORMAL, (index % 5 == 4) ? 300 : 0, index % 3 == 2));
        end
        drain();
        wait_slots(8);
        // Numbers near the wrap of 2^16
        next_number = 16'hFFFC;
        for (int index = 0; index < 8; index++) begin
            host_queue.push_back(make_item(ITEM_NORMAL, (index == 4) ? 500 : 0, index == 6));
        end
        drain();
        wait_slots(8);
        if (retransmission_slots < 8) begin
            fail($sformatf("%0d retransmissions reached the line", retransmission_slots));
        end
    endtask

    task automatic test_malformed();
        host_enable = 1'b1;
        for (int index = 0; index < 18; index++) begin
            case (index % 6)
                1: host_queue.push_back(make_item(ITEM_SHORT, 0, 1'b0));
                2: host_queue.push_back(make_item(ITEM_LONG, 0, 1'b0));
                4: host_queue.push_back(make_item(ITEM_UNDERRUN, 0, 1'b0));
                default: host_queue.push_back(make_item(ITEM_NORMAL, 0, 1'b0));
            endcase
        end
        drain();
        if (underrun_slots != 3 || malformed_slots != 6) begin
            fail($sformatf("%0d underrun and %0d malformed segments on the line, expected 3 and 6",
                           underrun_slots, malformed_slots));
        end
    endtask

    // Malformed segments whose last beat transfers up to four edges before a
    // decision, or a slot later, each followed at once by a whole segment.
    // Every last beat index modulo 4 is tried at each of these ends.
    task automatic test_malformed_end();
        int          lengths [$];
        int          ends [$];
        ingress_item malformed_items [$];
        ingress_item whole_items [$];
        longint      decision;
        longint      wanted;
        int          spacing;
        logic [31:0] value;
        longint      request_at;

        lengths = '{15, 27, 50, 55};
        ends    = '{59, 59, 58, 119};
        for (int length = 13; length <= 16; length++) begin
            for (int last = 56; last <= 59; last++) begin
                lengths.push_back(length);
                ends.push_back(last);
                lengths.push_back(length + 40);
                ends.push_back(last + ((length % 2 == 0) ? WORDS_PER_CODEWORD : 0));
            end
        end

        // Each pair after idle slots, the malformed segment's first beat at
        // the decision edge of a slot on lane 0 for the first four, on any
        // lane for the others, and its last beat held back to the end wanted
        host_enable = 1'b1;
        foreach (lengths[index]) begin
            ingress_item malformed;
            ingress_item whole;
            longint      slot;
            int          lane;
            while (item_active || host_queue.size() > 0) begin
                @(posedge clk);
            end
            wait_cycles(2 * WORDS_PER_CODEWORD);
            lane = (index < 4) ? 0 : random_below(stimulus_state, LANES);
            slot = 0;
            while (decision_cycle(slot) < cycle + 5 || slot % LANES != lane) begin
                slot++;
            end
            decision = decision_cycle(slot);
            malformed = make_item((lengths[index] < BEATS_PER_SEGMENT) ? ITEM_SHORT : ITEM_LONG, 0, 1'b0);
            malformed.beats = lengths[index];
            malformed.offer_edge = decision;
            malformed.stall_after = lengths[index] - 1;
            malformed.stall_length = ends[index] - (lengths[index] - 1);
            whole = make_item(ITEM_NORMAL, 0, 1'b0);
            host_queue.push_back(malformed);
            host_queue.push_back(whole);
            malformed_items.push_back(malformed);
            whole_items.push_back(whole);
        end
        drain();

        // The whole segment starts at the first decision edge after the
        // malformed one's last beat and decision that keeps every pool lane's
        // beats four edges apart
        foreach (malformed_items[index]) begin
            decision = malformed_items[index].offer_edge;
            if (malformed_items[index].beat_edge[0] != decision
                || malformed_items[index].last_edge != decision + ends[index]) begin
                fail($sformatf("%0d-beat segment ran from edge %0d to %0d, meant for %0d to %0d", lengths[index],
                               malformed_items[index].beat_edge[0] - edge_one + 1,
                               malformed_items[index].last_edge - edge_one + 1,
                               decision - edge_one + 1, decision + ends[index] - edge_one + 1));
            end
            spacing = 4 - (lengths[index] - 1) % 4;
            wanted = decision + WORDS_PER_CODEWORD;
            while (wanted <= malformed_items[index].last_edge || wanted < malformed_items[index].last_edge + spacing) begin
                wanted += WORDS_PER_CODEWORD;
            end
            if (whole_items[index].beat_edge[0] != wanted) begin
                fail($sformatf("segment after a %0d-beat one ending at D + %0d took its first beat at edge %0d, expected %0d",
                               lengths[index], ends[index], whole_items[index].beat_edge[0] - edge_one + 1,
                               wanted - edge_one + 1));
            end
        end

        if (malformed_slots != lengths.size() || data_slots != 2 * lengths.size()) begin
            fail($sformatf("%0d malformed of %0d data segments on the line, expected %0d of %0d",
                           malformed_slots, data_slots, lengths.size(), 2 * lengths.size()));
        end
        register_access(1'b0, 6'h04, 32'h0, value, request_at);
        expect_register("MALFORMED", value, lengths.size());
    endtask

    // Stalls inside segments after any beat, from one cycle to beyond the
    // lane's next slot decision. Beats then arrive just before and just
    // after their words are due, and the longest stalls leave beats that
    // must be dropped after the lane has decided an idle slot.
    task automatic test_stalls();
        host_enable = 1'b1;
        for (int index = 0; index < 24; index++) begin
            ingress_item item;
            item = make_item(ITEM_NORMAL, random_below(stimulus_state, 60), 1'b0);
            item.stall_after = 1 + random_below(stimulus_state, BEATS_PER_SEGMENT - 1);
            if (index % 3 == 2) begin
                item.stall_length = 4 * WORDS_PER_CODEWORD + random_below(stimulus_state, 200);
            end else begin
                item.stall_length = 1 + random_below(stimulus_state, 120);
            end
            host_queue.push_back(item);
        end
        drain();
    endtask

    // Register requests from the first cycle after a reset. The request at
    // edge 1 meets logic still in reset and is dropped, so cfg_rdata keeps
    // its reset value. The one at FIRST_REQUEST is the first taken, and its
    // STATUS read returns 0.
    task automatic first_requests();
        int     target_edges [2];
        longint first_edge;
        longint target;
        target_edges = '{1, FIRST_REQUEST};
        @(negedge clk);
        first_edge = cycle + 1;
        foreach (target_edges[index]) begin
            target = first_edge + target_edges[index] - 1;
            while (cycle + 1 < target) begin
                @(negedge clk);
            end
            cfg_valid = 1'b1;
            cfg_write = 1'b0;
            cfg_address = 6'h00;
            cfg_wdata = next_random(stimulus_state);
            @(negedge clk);
            cfg_valid = 1'b0;
            cfg_address = 6'(next_random(stimulus_state));
            if (request_edge != target) begin
                fail($sformatf("first request at edge %0d after reset, meant for %0d",
                               request_edge - first_edge + 1, target_edges[index]));
            end
            repeat (2) @(negedge clk);
            if (cfg_rdata !== 32'h0) begin
                fail($sformatf("cfg_rdata is %08h after a STATUS read at edge %0d after reset",
                               cfg_rdata, target_edges[index]));
            end
        end
    endtask

    // Reset inside a segment. The host restarts its segment during the reset,
    // so a beat is offered in the first cycle after it.
    task automatic test_reset_mid();
        host_fill = 1'b1;
        host_enable = 1'b1;
        wait_slots(10);
        wait_cycles(random_below(stimulus_state, 60));
        apply_reset(RESET_MINIMUM + random_below(stimulus_state, 30));
        first_requests();
        wait_slots(16);
        host_fill = 1'b0;
        drain();
    endtask

    // Random traffic and register writes, then a reset of exactly the
    // minimum length at a random point, three times over. +reset_cycles
    // sets another length.
    task automatic test_reset_minimum();
        logic [31:0] value;
        longint request_at;
        host_enable = 1'b1;
        for (int round = 0; round < 3; round++) begin
            for (int index = 0; index < 12; index++) begin
                host_queue.push_back(make_item(random_below(stimulus_state, 4), random_below(stimulus_state, 100), 1'b0));
            end
            for (int index = 0; index < 6; index++) begin
                register_access(1'b1, 6'(next_random(stimulus_state)), next_random(stimulus_state), value, request_at);
            end
            wait_cycles(500 + random_below(stimulus_state, 3000));
            host_queue.delete();
            host_fill = 1'b1;
            apply_reset(reset_cycles);
            first_requests();
            fill_pause_per_mille = 200;
            wait_slots(20);
            host_fill = 1'b0;
            fill_pause_per_mille = 0;
        end
        drain();
        $display("test reset_minimum: resets of %0d cycles", reset_cycles);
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
        watchdog_cycles = 200000;
        for (int lane = 0; lane < LANES; lane++) begin
            receiver[lane] = new();
            line_segment[lane] = new();
            lane_words[lane] = 0;
            first_valid_cycle[lane] = -1;
            lane_codewords[lane] = 0;
        end
        item_active = 1'b0;
        beat_index = 0;
        pause_left = 0;
        stall_left = 0;
        host_enable = 1'b0;
        host_fill = 1'b0;
        fill_pause_per_mille = 0;
        next_number = 16'(next_random(stimulus_state));
        accepted_beats = 0;
        accepted_segments = 0;
        edge_low = 0;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
            reset_cycles = RESET_MINIMUM;
        end
        number_valid = 1'b0;
        highest_number = 16'h0;
        data_slots = 0;
        idle_slots = 0;
        underrun_slots = 0;
        malformed_slots = 0;
        retransmission_slots = 0;
        slots_seen = 0;
        measuring = 1'b0;
        measure_run = 0;
        measure_slots = 0;
        edge_one = 0;
        rst_n_sampled = 1'b1;
        request_edge = 0;
        ready_seen = 1'b0;

        rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h00;
        seg_data = 128'h0;
        seg_valid = 1'b0;
        seg_last = 1'b0;
        cfg_valid = 1'b0;
        cfg_write = 1'b0;
        cfg_address = 6'h00;
        cfg_wdata = 32'h0;

        apply_reset(10);

        case (test_name)
            "workload":      test_workload();
            "pauses":        test_pauses();
            "idles":         test_idles();
            "malformed":     test_malformed();
            "malformed_end": test_malformed_end();
            "stalls":        test_stalls();
            "reset_mid":     test_reset_mid();
            "reset_minimum": test_reset_minimum();
            "registers":     test_registers();
            default:         fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
