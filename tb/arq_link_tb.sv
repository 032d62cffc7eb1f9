// ============================================================================
// arq_link_tb.sv
// Loopback testbench of the link layer
// ============================================================================

module arq_link_tb;

    import arq_bench_pkg::*;

    // ------------------------------------------------------------------------
    // Clock and run controls
    // ------------------------------------------------------------------------

    real    period_ns   = 1.0;
    logic   clk         = 1'b0;
    logic   rst_n       = 1'b0;
    bit     far_mode    = 0;
    logic   far_enable  = 1'b0;
    longint cycle_limit = 400_000;
    int     seed        = 1;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // Advanced on the falling edge so that every rising-edge process sees one value
    always @(negedge clk) begin
        cycle++;
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic             scan_en = 1'b0;
    logic [7:0]       scan_in = 8'h00;
    logic [7:0]       scan_out;
    logic [3:0][31:0] rx_data;
    logic [3:0][3:0]  rx_erase;
    logic [3:0]       rx_valid;
    logic [3:0][31:0] tx_data;
    logic [3:0]       tx_valid;
    logic [127:0]     ing_tdata;
    logic             ing_tvalid;
    logic             ing_tready;
    logic             ing_tlast;
    logic             ing_tuser;
    logic [127:0]     egr_tdata;
    logic             egr_tvalid;
    logic             egr_tready;
    logic             egr_tlast;
    logic [2:0]       egr_tid;
    logic [17:0]      egr_tuser;
    logic [63:0]      req_data;
    logic             req_valid;
    logic             req_ready;

    arq_link dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .dsp_rx0_data  (rx_data[0]),
        .dsp_rx0_erase (rx_erase[0]),
        .dsp_rx0_valid (rx_valid[0]),
        .dsp_rx1_data  (rx_data[1]),
        .dsp_rx1_erase (rx_erase[1]),
        .dsp_rx1_valid (rx_valid[1]),
        .dsp_rx2_data  (rx_data[2]),
        .dsp_rx2_erase (rx_erase[2]),
        .dsp_rx2_valid (rx_valid[2]),
        .dsp_rx3_data  (rx_data[3]),
        .dsp_rx3_erase (rx_erase[3]),
        .dsp_rx3_valid (rx_valid[3]),
        .dsp_tx0_data  (tx_data[0]),
        .dsp_tx0_valid (tx_valid[0]),
        .dsp_tx1_data  (tx_data[1]),
        .dsp_tx1_valid (tx_valid[1]),
        .dsp_tx2_data  (tx_data[2]),
        .dsp_tx2_valid (tx_valid[2]),
        .dsp_tx3_data  (tx_data[3]),
        .dsp_tx3_valid (tx_valid[3]),
        .ing_tdata     (ing_tdata),
        .ing_tvalid    (ing_tvalid),
        .ing_tready    (ing_tready),
        .ing_tlast     (ing_tlast),
        .ing_tuser     (ing_tuser),
        .egr_tdata     (egr_tdata),
        .egr_tvalid    (egr_tvalid),
        .egr_tready    (egr_tready),
        .egr_tlast     (egr_tlast),
        .egr_tid       (egr_tid),
        .egr_tuser     (egr_tuser),
        .req_data      (req_data),
        .req_valid     (req_valid),
        .req_ready     (req_ready)
    );

    // ------------------------------------------------------------------------
    // Line: dut lanes or far-end transmitter, through one channel per lane
    // ------------------------------------------------------------------------

    logic [3:0][31:0] far_data;
    logic [3:0]       far_valid;
    logic [3:0][31:0] line_data;
    logic [3:0]       line_valid;
    logic             line_restart;
    logic             far_enable_seen = 1'b0;
    logic             monitor_restart;

    assign line_data       = far_mode ? far_data : tx_data;
    assign line_valid      = far_mode ? far_valid : tx_valid;
    assign line_restart    = far_mode ? !far_enable_seen : !rst_n;
    assign monitor_restart = !rst_n || !judged;

    // The far end acts on enable one edge later, and so does the channel
    always @(posedge clk) begin
        far_enable_seen <= far_enable;
    end

    arq_far_end u_far_end (
        .clk      (clk),
        .enable   (far_enable),
        .tx_data  (far_data),
        .tx_valid (far_valid)
    );

    // Channel delays are 23, 38, 53 and 68 cycles, so every lane has its own
    // codeword phase. They stay within one codeword of each other because a
    // larger skew reorders the verdicts of every slot and floods the request
    // port with needless gap requests. They are equal modulo 15 words, so one
    // choice of reset release puts every lane at commutator phase 0 and spares
    // the run a hunt of up to 70,000 words. A run may set other delays before
    // its first reset.
    int channel_delay [4] = '{23, 38, 53, 68};

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        arq_channel u_channel (
            .clk        (clk),
            .lane_index (lane),
            .delay      (channel_delay[lane]),
            .restart    (line_restart),
            .flush      (!far_mode),
            .tx_data    (line_data[lane]),
            .tx_valid   (line_valid[lane]),
            .rx_data    (rx_data[lane]),
            .rx_erase   (rx_erase[lane]),
            .rx_valid   (rx_valid[lane])
        );

        arq_line_monitor u_monitor (
            .clk        (clk),
            .lane_index (lane),
            .restart    (monitor_restart),
            .tx_data    (tx_data[lane]),
            .tx_valid   (tx_valid[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Host streams
    // ------------------------------------------------------------------------

    arq_host u_host (
        .clk        (clk),
        .rst_n      (rst_n),
        .ing_tdata  (ing_tdata),
        .ing_tvalid (ing_tvalid),
        .ing_tready (ing_tready),
        .ing_tlast  (ing_tlast),
        .ing_tuser  (ing_tuser),
        .req_data   (req_data),
        .req_valid  (req_valid),
        .req_ready  (req_ready)
    );

    arq_egress_monitor u_egress (
        .clk        (clk),
        .rst_n      (rst_n),
        .egr_tdata  (egr_tdata),
        .egr_tvalid (egr_tvalid),
        .egr_tready (egr_tready),
        .egr_tlast  (egr_tlast),
        .egr_tid    (egr_tid),
        .egr_tuser  (egr_tuser)
    );

    // ------------------------------------------------------------------------
    // Ports quiet in reset
    // ------------------------------------------------------------------------

    // Edge 1 is the first edge that samples rst_n low and edge 0 the first that
    // samples it high again. The port registers go low at edge 2 of the low
    // phase, so they are sampled low from edge 3, and stay low through the
    // scoreboard clearing to edge 129. The first ingress beat is taken at edge
    // 131. The transmit output stage is cleared by the partitions' reset
    // register at edge 2, so the lane outputs are sampled low from edge 3 of
    // the low phase until lane 0 sends its first word.
    int     reset_length      = 0;
    longint quiet_until       = -1;
    bit     quiet_reported    = 0;
    longint release_edge      = -1;
    longint first_ready_cycle = -1;
    bit     first_ready_armed = 0;
    bit     lanes_reported    = 0;
    bit     first_word_seen   = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_length++;
        end else begin
            if (reset_length > 0) begin
                release_edge      = cycle;
                quiet_until       = cycle + 129;
                first_ready_armed = 1;
            end
            reset_length = 0;
        end
        if ((!rst_n && reset_length >= 3) || (rst_n && cycle <= quiet_until)) begin
            if ((ing_tready || egr_tvalid || req_valid) && !quiet_reported) begin
                quiet_reported = 1;
                report_error($sformatf("port active in reset or clearing: ing_tready %0b egr_tvalid %0b req_valid %0b",
                                       ing_tready, egr_tvalid, req_valid));
            end
        end
        if (rst_n && first_ready_armed && ing_tready) begin
            first_ready_cycle = cycle;
            first_ready_armed = 0;
        end

        // Lane outputs quiet from the reset to lane 0's first word, which
        // alone starts at TX_FIRST_WORD_EDGE. The line monitors time the other
        // lanes from it.
        if (!rst_n) begin
            first_word_seen = 0;
        end
        if (rst_n && release_edge >= 0 && tx_valid[0] && !first_word_seen) begin
            first_word_seen = 1;
            $display("NOTE cycle %0d: first lane 0 word at the DSP pins at edge %0d after release",
                     cycle, cycle - release_edge);
        end
        if (((!rst_n && reset_length >= TX_QUIET_EDGE) || (rst_n && release_edge >= 0 && cycle - release_edge < TX_FIRST_WORD_EDGE))
            && tx_valid != 0 && !lanes_reported) begin
            lanes_reported = 1;
            if (rst_n) begin
                report_error($sformatf("lane valid %04b at edge %0d after release, before the first word", tx_valid, cycle - release_edge));
            end else begin
                report_error($sformatf("lane valid %04b at edge %0d of the low phase", tx_valid, reset_length));
            end
        end
        if (rst_n && release_edge >= 0 && cycle - release_edge == TX_FIRST_WORD_EDGE && tx_valid != 4'b0001 && !lanes_reported) begin
            lanes_reported = 1;
            report_error($sformatf("lane valid %04b at edge %0d after release, expected lane 0 alone", tx_valid, TX_FIRST_WORD_EDGE));
        end
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!finished && cycle > cycle_limit) begin
            report_error($sformatf("watchdog: run passed %0d cycles", cycle_limit));
            finish_run();
        end
        if (!finished && error_count >= error_limit) begin
            $display("NOTE stopping after %0d errors", error_count);
            finish_run();
        end
    end

    // ------------------------------------------------------------------------
    // Sequencing helpers
    // ------------------------------------------------------------------------

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    // With align set, rst_n stays low past length until the first line word
    // that the dut takes (the third edge after release) is the last word of
    // a commutator round on every lane. Each lane then slips its commutator
    // once, so the hunt and its refill are tested without the full hunt of
    // fifteen phases.
    task automatic apply_reset(int length, bit first_access, bit align = 0);
        @(posedge clk);
        rst_n <= 1'b0;
        @(posedge clk);
        expected_responses.delete();
        config_outstanding = 0;
        if (first_access) begin
            queue_config(1, 0, 2, 8'h5A, 0, 1, 1, 0, 32'h0001_0000);
            first_access_armed = 1;
        end
        repeat (length - 1) @(posedge clk);
        while (align && (rx_line_word[0] + (cycle + 3 - rx_line_cycle[0])) % 15 != 14) begin
            @(posedge clk);
        end
        rst_n <= 1'b1;
        receiving_reset();
        tallies_reset();
        ingress_clear();
        line_n_valid = 0;
        wait_cycles(3);
        judged = 1;
    endtask

    // Lock wait after a reset. On a line without fades, with at most 16
    // erasures in a codeword, a lane locks within 69,587 + 60 x LOCK_GOOD line
    // words of reset, 69,827 at the reset LOCK_GOOD of 4. Lane k's first word
    // reaches its decoder TX_FIRST_WORD_EDGE + 60k + its channel delay after
    // release. The segment after the one that gave lock leaves the decoder
    // within 240 + 48 + 52 cycles, and 300 cycles more cover egress and the
    // poll. A line with erasures or a fade gets the long wait.
    function automatic longint lock_timeout();
        longint first_word;
        first_word = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (erasure_rate[lane] != 0 || fade_end[lane] > cycle) begin
                return 600_000;
            end
            if (TX_FIRST_WORD_EDGE + 60 * lane + channel_delay[lane] > first_word) begin
                first_word = TX_FIRST_WORD_EDGE + 60 * lane + channel_delay[lane];
            end
        end
        return 69_827 + first_word + 340 + 300;
    endfunction

    // Probe segments fill every slot until every lane has delivered one
    task automatic wait_locked(longint timeout, bit probe);
        longint start;
        longint saved_interval;
        start          = cycle;
        saved_interval = new_interval;
        if (probe) begin
            new_interval = 60;
            new_limit    = next_index + 1000000;
        end
        while (!all_lanes_good()) begin
            wait_cycles(50);
            if (cycle - start > timeout) begin
                report_error($sformatf("lanes not delivering %0d cycles after reset: good copies %0d %0d %0d %0d",
                                       cycle - start, lane_good[0], lane_good[1], lane_good[2], lane_good[3]));
                finish_run();
            end
        end
        if (probe) begin
            new_limit    = next_index;
            new_interval = saved_interval;
        end
        required_from = next_index;
        $display("NOTE cycle %0d: every lane delivering %0d cycles after reset", cycle, cycle - start);
        $display("FIGURE lock_cycles %0d", cycle - start);
    endtask

    task automatic send_new(int count);
        new_limit = next_index + count;
        while (next_index < new_limit) begin
            wait_cycles(10);
        end
    endtask

    // Losses waiting for the re-request scan need H to move on, so new numbers
    // keep flowing while a required number stays missing.
    task automatic drain();
        int     extra;
        int     delivered;
        longint start;
        longint progress;
        extra     = 0;
        start     = cycle;
        progress  = cycle;
        delivered = good_copies;
        forever begin
            wait_cycles(100);
            if (missing_required(cycle + 1) == 0 && retransmit_queue.size() == 0) begin
                break;
            end
            if ((cycle - start) % 2000 == 0 && extra < 400 && missing_unasked(cycle - 12000, cycle - 6000) > 0) begin
                new_limit = next_index + 34;
                extra     = extra + 34;
            end
            if (good_copies != delivered) begin
                delivered = good_copies;
                progress  = cycle;
            end
            if (cycle - progress >= 40000) begin
                break;
            end
        end
        new_limit = next_index;
        wait_cycles(500);
        if (extra > 0) begin
            $display("NOTE drain sent %0d more numbers to move H", extra);
        end
    endtask

    // A valid gap delays its lane for good, so the other lanes get the same
    // gap afterwards to bring the skew back within one codeword
    task automatic equalize_gaps();
        int longest;
        longest = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            longest = gap_total[lane] > longest ? gap_total[lane] : longest;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            gap_cycles[lane] = longest - gap_total[lane];
        end
        wait_cycles(longest + 10);
    endtask

    function automatic bit has_cause(int index, int cause);
        return requested_causes.exists(index) && requested_causes[index][cause];
    endfunction

    task automatic start_loopback(int first);
        first_number        = first;
        far_mode            = 0;
        segments_to_ingress = 1;
        apply_reset(20, 0);
        wait_locked(lock_timeout(), 1);
    endtask

    task automatic start_far(int first);
        first_number        = first;
        far_mode            = 1;
        segments_to_ingress = 0;
        far_enable          = 1'b1;
        apply_reset(20, 0);
        wait_locked(lock_timeout(), 1);
    endtask

    // ------------------------------------------------------------------------
    // Final checks and verdict
    // ------------------------------------------------------------------------

    task automatic final_checks();
        int missing;
        missing = 0;
        for (int index = required_from; index < next_index; index++) begin
            if (index_skipped(index) || given_up.exists(index)) begin
                if (delivered_good.exists(index)) begin
                    report_error($sformatf("number %0d delivered with good status after it left the window", number_of(index)));
                end
            end else if (!delivered_good.exists(index)) begin
                missing++;
                if (missing <= 8) begin
                    report_error($sformatf("number %0d (index %0d, %0d copies sent, causes %0x) never delivered with good status",
                                           number_of(index), index, copies_sent[index],
                                           requested_causes.exists(index) ? requested_causes[index] : 0));
                end
            end
        end
        if (missing > 8) begin
            report_error($sformatf("%0d numbers in all never delivered with good status", missing));
        end
        foreach (triggers[position]) begin
            report_error($sformatf("channel case for number %0d (mode %0d) never met its segment",
                                   triggers[position].number, triggers[position].mode));
        end
        if (expected_responses.size() != 0 || config_queue.size() != 0) begin
            report_error($sformatf("%0d configuration responses missing, %0d packets unsent",
                                   expected_responses.size(), config_queue.size()));
        end
        check_counters();
    endtask

    // Counters since the last reset against the copies, requests and damage
    // seen at the ports
    task automatic check_counters();
        int unsigned value;
        if (finished || expected_responses.size() != 0 || config_queue.size() != 0) begin
            return;
        end
        expect_counter(0, TOP_REQUESTS, request_count - requests_base, "REQUESTS");
        expect_counter(0, TOP_DELIVERED, good_copies - good_base, "DELIVERED");
        expect_counter(0, TOP_ABORTS, requests_by_cause[CAUSE_ABORT] - abort_base, "ABORTS");
        expect_counter(0, TOP_EXPIRED, expected_expired, "EXPIRED");
        for (int lane = 0; lane < LANES; lane++) begin
            expect_counter(lane + 1, DECODER_CONTROL, 32'h0000_0804, $sformatf("decoder %0d CONTROL", lane));
            read_register(lane + 1, DECODER_CRC_ERRORS, value);
            if (crc_breaks_exact ? value != crc_breaks[lane] : value < crc_breaks[lane]) begin
                report_error($sformatf("decoder %0d CRC_ERRORS %0d for %0d damaged segments", lane, value, crc_breaks[lane]));
            end
            read_register(lane + 1, DECODER_UNCORRECTABLE, value);
            if (crc_breaks_exact ? value != damaged_codewords[lane] : value < damaged_codewords[lane]) begin
                report_error($sformatf("decoder %0d UNCORRECTABLE %0d for %0d damaged codewords", lane, value,
                                       damaged_codewords[lane]));
            end
            read_register(lane + 1, DECODER_LOCK_LOSSES, value);
            if (crc_breaks_exact && value != 0) begin
                report_error($sformatf("decoder %0d LOCK_LOSSES %0d on a line without fades", lane, value));
            end
        end

        // The transmit side sees the host's segments only in loopback
        if (segments_to_ingress) begin
            expect_counter(5, TX_SEGMENTS, line_data_slots - data_slots_base, "transmit SEGMENTS");
            expect_counter(5, TX_UNDERRUNS, underruns_sent, "transmit UNDERRUNS");
            expect_counter(5, TX_MALFORMED, malformed_sent, "transmit MALFORMED");
            expect_counter(5, TX_RETRANSMISSIONS, retransmissions - resent_base, "transmit RETRANSMISSIONS");
        end
    endtask

    task automatic finish_run();
        finished = 1;
        $display("NOTE %s: %0d numbers, %0d good copies, %0d bad, %0d aborted, %0d requests (causes %0d %0d %0d %0d), %0d retransmissions",
                 test_name, next_index, good_copies, bad_copies, aborted_copies, request_count,
                 requests_by_cause[0], requests_by_cause[1], requests_by_cause[2], requests_by_cause[3], retransmissions);
        $display("NOTE line: %0d data and %0d idle slots checked", line_data_slots, line_idle_slots);
        if (dealing_margin >= 0) begin
            $display("NOTE line: every first beat offered at least %0d cycles before its decision", dealing_margin);
        end
        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", error_count);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Register access through configuration packets
    // ------------------------------------------------------------------------

    localparam int unsigned TOP_ID                = 32'h4152_5101;
    localparam int          TOP_CONTROL           = 1;
    localparam int          TOP_STATUS            = 2;
    localparam int          TOP_REQUESTS          = 3;
    localparam int          TOP_EXPIRED           = 4;
    localparam int          TOP_ABORTS            = 5;
    localparam int          TOP_MALFORMED         = 6;
    localparam int          TOP_SUPPRESSED        = 7;
    localparam int          TOP_DELIVERED         = 8;
    localparam int          TOP_LIST_FULL         = 9;
    localparam int          DECODER_CONTROL       = 1;
    localparam int          DECODER_UNCORRECTABLE = 4;
    localparam int          DECODER_CRC_ERRORS    = 7;
    localparam int          DECODER_LOCK_LOSSES   = 8;
    localparam int          TX_SEGMENTS           = 1;
    localparam int          TX_IDLES              = 2;
    localparam int          TX_UNDERRUNS          = 3;
    localparam int          TX_MALFORMED          = 4;
    localparam int          TX_RETRANSMISSIONS    = 5;
    localparam int          DECODER_LATENCY       = 48;

    int tag = 8'h40;

    // Sends one packet and waits for its response, whose data is returned
    task automatic access(int command, int target, int address, int unsigned data,
                          bit data_known, int unsigned expected, int unsigned mask,
                          output int unsigned value);
        int     seen;
        longint start;
        seen = responses_seen;
        tag  = (tag + 1) & 8'hFF;
        queue_config(command, target, address, tag, data, 1, data_known, expected, mask);
        start = cycle;
        while (responses_seen == seen && cycle - start < 20000) begin
            wait_cycles(5);
        end
        if (responses_seen == seen) begin
            report_error($sformatf("no response to command %0d at target %0d address %0d", command, target, address));
        end
        value = last_response[63:32];
    endtask

    task automatic read_register(int target, int address, output int unsigned value);
        access(1, target, address, 0, 0, 0, 32'hFFFF_FFFF, value);
    endtask

    task automatic expect_counter(int target, int address, int unsigned expected, string name);
        int unsigned value;
        read_register(target, address, value);
        if (value != expected) begin
            report_error($sformatf("%s reads %0d, expected %0d", name, value, expected));
        end
    endtask

    // A shorter re-request distance lets the scan reach a loss within a run
    task automatic set_rescan(int distance);
        int unsigned value;
        access(2, 0, TOP_CONTROL, 32'h0001_0000 | distance, 1, 32'h0001_0000 | distance, 32'hFFFF_FFFF, value);
    endtask

    task automatic expect_high(int number);
        int unsigned value;
        access(1, 0, TOP_STATUS, 0, 1, 32'h0001_0000 | number, 32'h0001_FFFF, value);
    endtask

    // ------------------------------------------------------------------------
    // Workload: full rate on every lane, with scattered erasures
    // ------------------------------------------------------------------------

    task automatic run_workload();
        int  requests_at_lock;
        int  copies_at_lock;
        real gbps;
        start_loopback(1000);
        for (int lane = 0; lane < LANES; lane++) begin
            erasure_rate[lane] = 16;
        end
        requests_at_lock = request_count;
        copies_at_lock   = good_copies;
        new_interval     = 0;

        // Two codewords on every lane with the most erasures that a codeword can take
        for (int offset = 30; offset < 38; offset++) begin
            arm_trigger(number_of(next_index + offset), DAMAGE_HEAVY);
        end
        new_limit = next_index + 160;

        // Steady state only, 120 copies from the 20th full-rate one
        while (good_copies < copies_at_lock + 20) begin
            wait_cycles(10);
        end
        payload_measuring = 1;
        while (payload_copies < payload_target) begin
            wait_cycles(10);
        end
        payload_measuring = 0;

        // A configuration packet holds ingress until its response has left, so
        // these come after the window
        queue_config(1, 0, TOP_STATUS, 8'h31, 0);
        queue_config(1, 1, 0, 8'h32, 0);
        drain();
        if (payload_copies < payload_target || payload_end_ns <= payload_start_ns) begin
            report_error($sformatf("payload window holds only %0d good copies", payload_copies));
        end else begin
            gbps = real'(payload_copies) * real'(SEGMENT_BYTES * 8) / (payload_end_ns - payload_start_ns);
            $display("FIGURE payload_gbps %0.2f", gbps);
            if (gbps < 110.5) begin
                report_error($sformatf("payload %0.2f Gb/s, below 110.5", gbps));
            end
        end
        if (request_count != requests_at_lock) begin
            report_error($sformatf("%0d requests at full rate on a correctable channel", request_count - requests_at_lock));
        end
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Requests: 2^16 wrap, request port held past a full list, the re-request
    // scan, a fade on a retransmission
    // ------------------------------------------------------------------------

    task automatic run_requests();
        int          base;
        int          faded;
        int          repeated;
        int          dropped;
        int          held_requests;
        int          raised;
        int unsigned taken;
        int unsigned refused;
        start_loopback(65536 - 96);
        set_rescan(16);
        new_interval = 0;
        base  = next_index;
        faded = base + 5;
        arm_trigger(number_of(faded), DAMAGE_LOSE_TRUSTED);
        arm_trigger(number_of(faded), DAMAGE_LOSE_HEADER);
        send_new(12);

        // Request port held while the list fills. Four numbers are lost 65
        // times each, every copy four slots after the last, so each copy is
        // forwarded again and its loss raises a request. The losses of seven
        // more numbers, and the gap that the next good number closes, then
        // find the list full. New numbers move H past them meanwhile, so
        // only the scan can still ask for the seven.
        request_hold = 1;
        wait_cycles(2);
        held_requests = request_count;
        repeated = next_index;
        for (int copy = 0; copy < 65; copy++) begin
            for (int offset = 0; offset < 4; offset++) begin
                arm_trigger(number_of(repeated + offset), DAMAGE_LOSE_TRUSTED);
            end
        end
        send_new(4);
        for (int copy = 1; copy < 65; copy++) begin
            for (int offset = 0; offset < 4; offset++) begin
                retransmit_queue.push_back(repeated + offset);
            end
        end
        dropped = next_index;
        for (int offset = 0; offset < 7; offset++) begin
            arm_trigger(number_of(dropped + offset), DAMAGE_LOSE_TRUSTED);
        end
        send_new(7);
        send_new(50);
        while (!delivered_good.exists(next_index - 1) && cycle - last_new_cycle < 20000) begin
            wait_cycles(20);
        end
        wait_cycles(20);
        if (request_count != held_requests) begin
            report_error($sformatf("%0d requests taken while req_ready was low", request_count - held_requests));
        end

        // Every request raised in the hold is either in the list or refused.
        // The first loss also leaves a gap when the next number moves H.
        raised = 2 + 4 * 65 + 7 + 1;
        read_register(0, TOP_REQUESTS, taken);
        read_register(0, TOP_LIST_FULL, refused);
        taken = taken - (held_requests - requests_base);
        $display("NOTE %0d requests raised on the held port, %0d taken, %0d refused", raised, taken, refused);
        if (taken + refused != raised || refused < 8) begin
            report_error($sformatf("%0d requests raised on the held port, but REQUESTS grew by %0d and LIST_FULL is %0d",
                                   raised, taken, refused));
        end
        raise_distance(dropped, 7);
        request_hold = 0;

        drain();
        if (!has_cause(faded, CAUSE_RESCAN)) begin
            report_error($sformatf("number %0d, lost again on its retransmission, was not requested by the scan", number_of(faded)));
        end
        for (int offset = 0; offset < 7; offset++) begin
            if (!has_cause(dropped + offset, CAUSE_RESCAN)) begin
                report_error($sformatf("number %0d, whose request met a full list, was not requested by the scan",
                                       number_of(dropped + offset)));
            end
        end
        final_checks();
    endtask

    // The scan waits on the full list at the word of the first dropped
    // number, and CONTROL raises the distance past that word. The write acts
    // at the edge after ingress takes the packet, and at that edge the list
    // also hands out one request, which gives it room two cycles later. The
    // scan must not read the word then or before the distance is set back.
    task automatic raise_distance(int first, int count);
        pulse_on_config = 1;
        set_rescan(4095);
        scan_guard_first = number_of(first);
        scan_guard_count = count;
        wait_cycles(100);
        request_hold = 0;
        wait_cycles(800);
        scan_guard_count = 0;
        set_rescan(16);
    endtask

    // Numbers lost just before the jump
    int jump_lost [$];

    // A good copy ahead of the window moves H by 4,064 numbers. The clearing
    // in front of H then reaches the entries of the last 4,000 numbers, so
    // the five LOST ones among them expire, and their copies sent again lie
    // below the window.
    task automatic jump_ahead(output int jumped);
        int          lost [$];
        int unsigned value;
        access(2, 0, TOP_SUPPRESSED, 0, 1, 0, 32'hFFFF_FFFF, value);
        new_interval = 0;

        // Slots 1, 2, 13, 19 and 28 of a scoreboard word, one in each of its bytes
        for (int index = next_index + 2; index < next_index + 34; index++) begin
            if (number_of(index) % 32 inside {1, 2, 13, 19, 28}) begin
                arm_trigger(number_of(index), DAMAGE_LOSE_TRUSTED);
                given_up[index] = 1;
                lost.push_back(index);
            end
        end
        send_new(lost[$] + 2 - next_index);
        skip_from  = next_index;
        skip_to    = next_index + 4063;
        next_index = skip_to;
        jumped     = next_index;
        send_new(1);
        expected_expired += lost.size();

        // The verdict of the copy ahead moves H and raises one request for
        // the whole clipped gap, which ends at the copy's own number
        while (!has_cause(jumped, CAUSE_GAP) && cycle - last_new_cycle < 20000) begin
            wait_cycles(20);
        end
        expect_high(number_of(jumped));
        if (longest_request != 4032) begin
            report_error($sformatf("longest request after a jump of 4,064 numbers covers %0d, not 4,032", longest_request));
        end
        jump_lost = lost;
    endtask

    // ------------------------------------------------------------------------
    // Headers: corrupted number, loss before an idle gap, request latency
    // ------------------------------------------------------------------------

    task automatic run_headers();
        longint latency;
        int     next_named;
        int     same_entry;
        int     base;
        int     corrupted;
        int     measured;
        int     last;
        longint resume;
        int     jumped;
        int     resent;
        int unsigned suppressed;
        start_loopback(30000);
        jump_ahead(jumped);
        new_interval = 120;
        base      = next_index;
        corrupted = base + 8;
        measured  = base + 28;
        arm_trigger(number_of(corrupted), DAMAGE_HEADER_CORRUPT);
        arm_trigger(number_of(measured), DAMAGE_MEASURE);
        send_new(40);

        // Last segment of a burst lost with its header, then idles only
        new_interval = 0;
        last = next_index + 29;
        arm_trigger(number_of(last), DAMAGE_LOSE_HEADER);
        send_new(30);
        wait_cycles(4800);
        expect_high(number_of(last));
        resume = cycle;
        send_new(10);

        // Protocol model cases: untrusted headers that name the next number,
        // still on the line, or the same scoreboard entry 4,096 numbers on
        next_named = next_index + 5;
        arm_trigger(number_of(next_named), DAMAGE_NEXT_NUMBER);
        send_new(20);
        same_entry = next_index + 5;
        arm_trigger(number_of(same_entry), DAMAGE_SAME_ENTRY);
        send_new(20);
        drain();

        if (!has_cause(corrupted, CAUSE_GAP)) begin
            report_error($sformatf("number %0d with a corrupted header was not requested as a gap", number_of(corrupted)));
        end
        if (!has_cause(last, CAUSE_GAP) || request_cycle[last] > resume) begin
            report_error($sformatf("number %0d lost before an idle gap was not requested during the gap", number_of(last)));
        end

        // Verdict to request, from the ports. The segment's last line word at
        // dsp_rx (edge n) gives its last codeword's first word at the decoder
        // output at edge n + 48, the decoder's fixed latency, and the verdict
        // with the segment's last word 51 edges later. The request latency is
        // counted from there to the first edge that samples req_valid high.
        if (latency_request_cycle < 0 || latency_rx_cycle < 0 || latency_bad_cycle < 0) begin
            report_error($sformatf("latency probe on %0d incomplete: rx %0d bad copy %0d request %0d",
                                   number_of(measured), latency_rx_cycle, latency_bad_cycle, latency_request_cycle));
        end else begin
            latency = latency_request_cycle - (latency_rx_cycle + DECODER_LATENCY + 51);
            $display("FIGURE request_latency_cycles %0d", latency);
            $display("FIGURE request_after_bad_beat_cycles %0d", latency_request_cycle - latency_bad_cycle);
            if (latency > 9) begin
                report_error($sformatf("request %0d cycles after the verdict, more than 9", latency));
            end
        end
        // Every later move of H clears one more entry of the gap, still LOST
        expected_expired += (number_of(next_index - 1) - number_of(jumped)) & 32'hFFFF;

        // The copy ahead, and every copy of a lost number sent after the jump
        resent = 0;
        foreach (jump_lost[position]) begin
            resent += copies_sent[jump_lost[position]] - 1;
        end
        read_register(0, TOP_SUPPRESSED, suppressed);
        if (suppressed < 1 + resent) begin
            report_error($sformatf("SUPPRESSED %0d, below the %0d copies sent below the window or ahead of it",
                                   suppressed, 1 + resent));
        end
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Egress: stalls, a stall during a retransmission, an aborted copy beside
    // a forwarded one, then configuration packets between segments
    // ------------------------------------------------------------------------

    task automatic run_egress();
        int     stalled;
        int     duplicated;
        longint start;
        start_loopback(12345);
        new_interval = 0;
        send_new(40);

        // Stall long enough to overflow the lane FIFOs
        egress_hold = 1;
        wait_cycles(300);
        egress_hold = 0;
        send_new(30);
        if (aborted_number.size() == 0) begin
            report_error("a 300-cycle egress stall aborted no copy");
            final_checks();
            return;
        end

        // Stall again while an aborted number comes back
        stalled = -1;
        foreach (aborted_number[index]) begin
            if (stalled < 0 && !delivered_good.exists(index)) begin
                stalled = index;
            end
        end
        if (stalled >= 0) begin
            watch_copy_number = number_of(stalled);
            watch_copy_cycle  = -1;
            start = cycle;
            new_limit = next_index + 100000;
            while (watch_copy_cycle < 0 && cycle - start < 20000) begin
                wait_cycles(1);
            end
            egress_hold = 1;
            wait_cycles(100);
            egress_hold = 0;
            new_limit = next_index;
            watch_copy_number = -1;
            $display("NOTE number %0d: stall from its copy's first beat at cycle %0d", number_of(stalled), watch_copy_cycle);
            wait_cycles(400);
            if (aborted_number[stalled] < 2) begin
                report_error($sformatf("retransmission of %0d was not aborted by a 100-cycle stall", number_of(stalled)));
            end
        end
        send_new(20);

        // Two copies back to back: the first aborted, the second forwarded with a bad CRC
        duplicated     = next_index;
        duplicate_next = 1;
        arm_trigger(number_of(duplicated), DAMAGE_MARK);
        arm_trigger(number_of(duplicated), DAMAGE_LOSE_TRUSTED);
        mark_cycle = -1;
        send_new(1);
        new_limit = next_index + 100000;
        start = cycle;
        while (mark_cycle < 0 && cycle - start < 20000) begin
            wait_cycles(1);
        end
        while (cycle < mark_cycle + 3450) begin
            wait_cycles(1);
        end
        egress_hold = 1;
        start = cycle;
        $display("NOTE number %0d: header passed the channel at cycle %0d, egress held from %0d", number_of(duplicated), mark_cycle, start);
        while (!has_cause(duplicated, CAUSE_ABORT) && cycle - start < 600) begin
            wait_cycles(1);
        end
        egress_hold = 0;
        wait_cycles(1000);
        new_limit = next_index;
        if (has_cause(duplicated, CAUSE_ABORT) && last_bad_copy_cycle.exists(duplicated)) begin
            $display("NOTE number %0d: first copy aborted and second forwarded with bad CRC", number_of(duplicated));
        end else begin
            $display("NOTE number %0d: aborted beside forwarded copy not reached (aborted %0b, bad copy %0b)",
                     number_of(duplicated), has_cause(duplicated, CAUSE_ABORT), last_bad_copy_cycle.exists(duplicated));
        end

        // Light random back-pressure
        egress_ready_percent = 97;
        send_new(40);
        egress_ready_percent = 100;

        // Configuration packets between segments, and malformed packets
        config_traffic();
        drain();
        if (responses_seen != config_sent) begin
            report_error($sformatf("%0d configuration responses for %0d packets", responses_seen, config_sent));
        end
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Lanes: lock under erasures, valid gaps, untrusted header, lock loss
    // inside a segment, a correctable burst and a fade
    // ------------------------------------------------------------------------

    task automatic run_lanes();
        longint start;
        int untrusted;
        int lock_lost;
        int aborts_before;
        int fired_before;
        crc_breaks_exact = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            erasure_rate[lane] = 32;
        end
        start_loopback(5000);
        set_rescan(128);
        for (int lane = 0; lane < LANES; lane++) begin
            erasure_rate[lane] = 8;
        end
        new_interval = 0;
        send_new(20);

        // Untrusted header with its number intact, overtaken during a valid gap
        untrusted = next_index + 5;
        arm_trigger(number_of(untrusted), DAMAGE_UNTRUSTED_GAP);
        new_limit = next_index + 100000;
        start = cycle;
        while (gap_total[0] + gap_total[1] + gap_total[2] + gap_total[3] == 0 && cycle - start < 20000) begin
            wait_cycles(10);
        end
        wait_cycles(400);
        equalize_gaps();

        // Long valid gap on a clean lane
        gap_cycles[1] = 150;
        wait_cycles(600);
        equalize_gaps();
        new_limit = next_index;
        send_new(20);

        // Burst that the decoder corrects
        fade_start[3] = cycle;
        fade_end[3]   = cycle + 200;
        send_new(20);

        // Lock loss on lane 2 inside a segment whose header was forwarded.
        // One of four numbers in a row is dealt to lane 2.
        aborts_before = aborted_copies;
        fired_before  = triggers_fired;
        lock_lost     = next_index + 5;
        for (int offset = 0; offset < 4; offset++) begin
            arm_trigger(number_of(lock_lost + offset), DAMAGE_LOCK_LOSS, 2);
        end
        send_new(10);
        start = cycle;
        while (triggers_fired == fired_before && cycle - start < 2000) begin
            wait_cycles(10);
        end
        for (int position = triggers.size() - 1; position >= 0; position--) begin
            if (int'(triggers[position].mode) == DAMAGE_LOCK_LOSS) begin
                triggers.delete(position);
            end
        end
        new_limit = next_index + 100000;
        start     = cycle;
        while (aborted_copies == aborts_before && cycle - start < 8000) begin
            wait_cycles(10);
        end
        new_limit = next_index;
        send_new(20);
        if (aborted_copies == aborts_before) begin
            report_error($sformatf("lock loss on lane 2 from number %0d closed no egress copy with abort", number_of(lock_lost)));
        end

        // Fade past the interleaver's reach
        fade_start[2] = cycle;
        fade_end[2]   = cycle + 1500;
        send_new(50);
        drain();
        if (!has_cause(untrusted, CAUSE_CRC)) begin
            report_error($sformatf("untrusted bad copy of %0d, overtaken by a higher number, was not requested",
                                   number_of(untrusted)));
        end
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Configuration packets between segments and malformed ingress packets
    // ------------------------------------------------------------------------

    task automatic config_traffic();
        int unsigned control;
        int unsigned value;
        new_interval      = 0;
        host_gap_max      = 60;
        pause_after_first = 1;
        new_limit         = next_index + 100000;

        // Identifier, partitions, unknown commands and targets
        access(1, 0, 0, 0, 1, TOP_ID, 32'hFFFF_FFFF, value);
        for (int target = 1; target < 6; target++) begin
            queue_config(1, target, 0, 8'h01 + target, 0);
        end
        queue_config(8'h00, 0, 0, 8'h10, 0);
        queue_config(8'h03, 1, 2, 8'h11, 0);
        queue_config(1, 6, 0, 8'h12, 0);
        queue_config(2, 15, 3, 8'h13, 32'h1234_5678);

        // A packet too long is dropped and counted
        access(2, 0, TOP_MALFORMED, 0, 1, 0, 32'hFFFF_FFFF, value);
        queue_config(1, 0, 0, 8'h77, 0, 3);
        access(1, 0, TOP_MALFORMED, 0, 1, 1, 32'hFFFF_FFFF, value);

        // Read, write back and read again the control register
        access(1, 0, TOP_CONTROL, 0, 1, 32'h0001_0800, 32'hFFFF_FFFF, control);
        access(2, 0, TOP_CONTROL, control, 1, control, 32'hFFFF_FFFF, value);
        access(1, 0, TOP_CONTROL, 0, 1, control, 32'hFFFF_FFFF, value);

        // Unlisted addresses read as zero, a write returns the new value,
        // and a counter write returns zero
        access(1, 0, 6'h3F, 0, 1, 0, 32'hFFFF_FFFF, value);
        access(1, 2, 6'h3F, 0, 1, 0, 32'hFFFF_FFFF, value);
        access(1, 5, 6'h3F, 0, 1, 0, 32'hFFFF_FFFF, value);
        access(2, 3, DECODER_CONTROL, 32'h0000_0804, 1, 32'h0000_0804, 32'hFFFF_FFFF, value);
        access(2, 5, TX_IDLES, 32'hFFFF_FFFF, 1, 0, 32'hFFFF_FFFF, value);
        new_limit = next_index;

        // Short, long and underrun segments
        next_shape = SHAPE_SHORT;
        send_new(8);
        next_shape = SHAPE_LONG;
        send_new(8);
        next_shape = SHAPE_UNDERRUN;
        send_new(8);

        // Beats taken up to three cycles after the last cycle that keeps them
        for (int count = 0; count < 8; count++) begin
            next_shape = SHAPE_LATE;
            send_new(1);
            while (next_shape != SHAPE_NORMAL) begin
                wait_cycles(10);
            end
        end
        host_gap_max      = 0;
        pause_after_first = 0;
        send_new(30);
    endtask

    // ------------------------------------------------------------------------
    // Resets of one end alone, and of both from a random state
    // ------------------------------------------------------------------------

    // The first access after reset is a read of STATUS, whose H valid bit must be clear
    task automatic check_first_access();
        wait_cycles(300);
        if (first_access_cycle != release_edge + 131) begin
            report_error($sformatf("first access after reset taken at edge %0d after release, not 131 (ing_tready first high at %0d)",
                                   first_access_cycle - release_edge, first_ready_cycle - release_edge));
        end
    endtask

    // Receiving end reset in mid-traffic, then the sending end restarted
    task automatic run_reset_far();
        longint start;
        int     highest;
        crc_breaks_exact = 0;
        start_far(39900);
        set_rescan(128);
        new_interval = 0;
        new_limit    = next_index + 1000000;
        while (next_index < required_from + 20) begin
            wait_cycles(10);
        end

        // Lock again under about 8 erasures per codeword
        for (int lane = 0; lane < LANES; lane++) begin
            erasure_rate[lane] = 32;
        end
        wait_cycles(random_below(240));
        apply_reset(8, 1, 1);
        check_first_access();
        set_rescan(128);
        wait_locked(lock_timeout(), 0);
        for (int lane = 0; lane < LANES; lane++) begin
            erasure_rate[lane] = 8;
        end
        while (next_index < required_from + 20) begin
            wait_cycles(10);
        end

        // Sending end restarts and sends idles without number, then probes.
        // The far end fades out for one deinterleaver delay before it stops,
        // and the fade lasts one more delay after the restart. The dut then
        // sees only erased codewords until the new stream fills its
        // deinterleaver, judges them neutral and keeps its phases. The stop
        // falls on the first word of a codeword, the one stop point at which
        // the dut relocks without a hunt (7,600 cycles against 68,800 one word
        // earlier). An unflagged restart leaves codewords mixed from both
        // streams, which move the phases, and the dut then hunts for up to
        // 70,000 words.
        new_limit = next_index;
        for (int lane = 0; lane < LANES; lane++) begin
            fade_start[lane] = cycle;
            fade_end[lane]   = cycle + 1000000;
        end
        wait_cycles(3600);
        while ((cycle - far_start) % 60 != 0) begin
            wait_cycles(1);
        end
        far_enable <= 1'b0;
        wait_cycles(8 + random_below(200));
        far_enable <= 1'b1;
        wait_cycles(1);
        for (int lane = 0; lane < LANES; lane++) begin
            fade_end[lane] = cycle + 60 * lane + 3600;
        end
        wait_cycles(2000);
        highest = -1;
        foreach (delivered_good[index]) begin
            highest = index > highest ? index : highest;
        end
        expect_high(number_of(highest));
        for (int lane = 0; lane < LANES; lane++) begin
            lane_good[lane] = 0;
        end
        new_interval = 300;
        new_limit    = next_index + 1000000;
        start        = cycle;
        while (!all_lanes_good() && cycle - start < 600000) begin
            wait_cycles(50);
        end
        if (!all_lanes_good()) begin
            report_error("lanes not delivering after the far end restarted");
        end
        $display("NOTE cycle %0d: every lane delivering %0d cycles after the far end restarted", cycle, cycle - start);
        new_interval = 0;
        send_new(30);
        drain();
        final_checks();
    endtask

    // The dut runs without reset from time zero before its first reset
    task automatic run_reset_min();
        rst_n <= 1'b1;
        wait_cycles(20 + random_below(300));
        start_loopback(2222);
        new_interval = 0;
        send_new(60);

        // Both ends in a random early cycle of an ingress segment that waits
        // for its slot. With a segment every 100 cycles some slots are idle,
        // and the next first beat is then taken ahead of its decision edge,
        // 18 edges before the slot's first word at the DSP pins.
        new_interval = 100;
        new_limit    = next_index + 1000;
        forever begin
            longint seen;
            int     phase;
            seen = first_beat_cycle;
            while (first_beat_cycle == seen) begin
                wait_cycles(1);
            end
            phase = int'((first_beat_cycle - tx_first_valid[0] + TX_DECISION_TO_PIN) % 60);
            if (phase >= 4 && phase <= 36) begin
                break;
            end
        end
        wait_cycles(2 + random_below(8));
        new_limit = next_index;
        $display("NOTE cycle %0d: reset %0d cycles after a first beat taken %0d cycles after a decision edge",
                 cycle, cycle - first_beat_cycle, (first_beat_cycle - tx_first_valid[0] + TX_DECISION_TO_PIN) % 60);
        apply_reset(8, 1);
        check_first_access();
        wait_locked(lock_timeout(), 1);
        new_interval = 0;
        send_new(30);
        drain();
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Re-request scan: pointer placement, window and a quiet link
    // ------------------------------------------------------------------------

    // A loss is asked for again within this many cycles of the last move of
    // H, or of the request list taking requests again
    localparam int QUIET_BOUND = 16384;

    task automatic write_control(int unsigned control);
        int unsigned value;
        access(2, 0, TOP_CONTROL, control, 1, control, 32'hFFFF_FFFF, value);
    endtask

    task automatic read_high(output int high);
        int unsigned value;
        read_register(0, TOP_STATUS, value);
        high = value & 32'hFFFF;
    endtask

    // One number in every step of the next step * count is lost with its
    // header, from the first, so each loss is closed by a good number
    task automatic lose_every(int step, int count, ref int lost [$]);
        int first;
        first = next_index;
        for (int loss = 0; loss < count; loss++) begin
            arm_trigger(number_of(first + step * loss), DAMAGE_LOSE_HEADER);
            lost.push_back(first + step * loss);
        end
        send_new(step * count);
    endtask

    // Every lost number from a given one up must have a scan request
    task automatic expect_scanned(ref int lost [$], input int lowest, input string what);
        int missed;
        missed = 0;
        foreach (lost[position]) begin
            if (((number_of(lost[position]) - lowest) & 32'hFFFF) < 32768 && !has_cause(lost[position], CAUSE_RESCAN)) begin
                missed++;
                if (missed <= 4) begin
                    report_error($sformatf("%s: lost number %0d has no scan request", what, number_of(lost[position])));
                end
            end
        end
        if (missed > 0) begin
            report_error($sformatf("%s: %0d lost numbers not asked for by the scan", what, missed));
        end
    endtask

    // Lost numbers that the scan has not asked for yet
    function automatic int unscanned(ref int lost [$]);
        int count;
        count = 0;
        foreach (lost[position]) begin
            count += !has_cause(lost[position], CAUSE_RESCAN);
        end
        return count;
    endfunction

    // A scan request must name lost numbers whose word trails the highest
    // number sent at that cycle by the distance
    task automatic expect_scan_trailing(ref int lost [$], input int distance, input string what);
        bit is_lost [int];
        foreach (lost[position]) begin
            is_lost[lost[position]] = 1;
        end
        foreach (scan_first[position]) begin
            int last;
            int trailed;
            last    = (scan_first[position] | 31) & 32'hFFFF;
            trailed = index_of(last) + distance;
            for (int offset = 0; offset < scan_count[position]; offset++) begin
                if (!is_lost.exists(index_of(scan_first[position] + offset))) begin
                    report_error($sformatf("%s: scan asked for %0d (first %0d count %0d), which was not lost", what,
                                           (scan_first[position] + offset) & 32'hFFFF, scan_first[position],
                                           scan_count[position]));
                    return;
                end
            end
            if (!created_cycle.exists(trailed) || created_cycle[trailed] >= scan_cycle[position]) begin
                report_error($sformatf("%s: scan asked for %0d at cycle %0d, before its word trailed H by %0d", what,
                                       scan_first[position], scan_cycle[position], distance));
                return;
            end
        end
    endtask

    // Cycle of the first scan request for an index since a cycle, or -1
    function automatic longint scan_asked(int index, longint since);
        foreach (scan_first[position]) begin
            if (scan_cycle[position] >= since
                && ((number_of(index) - scan_first[position]) & 32'hFFFF) < scan_count[position]) begin
                return scan_cycle[position];
            end
        end
        return -1;
    endfunction

    // Each index must have a scan request within the quiet bound of a cycle
    task automatic expect_quiet_bound(ref int indices [$], input longint since, input string what);
        longint latest;
        latest = 0;
        foreach (indices[position]) begin
            longint asked;
            asked = scan_asked(indices[position], since);
            if (asked < 0 || asked - since > QUIET_BOUND) begin
                report_error($sformatf("%s: number %0d asked for by the scan at cycle %0d, more than %0d cycles after cycle %0d",
                                       what, number_of(indices[position]), asked, QUIET_BOUND, since));
                return;
            end
            latest = asked - since > latest ? asked - since : latest;
        end
        $display("FIGURE %s_scan_cycles %0d", what, latest);
    endtask

    // Every required number that the scan left and that is not delivered is
    // sent again
    task automatic resend_missing();
        for (int index = required_from; index < next_index; index++) begin
            if (!index_skipped(index) && !given_up.exists(index) && !delivered_good.exists(index)
                && !has_cause(index, CAUSE_RESCAN)) begin
                queue_retransmission(index);
            end
        end
    endtask

    // H is first set in the upper half of the sequence space, and the scan
    // then asks for each loss once it trails H by a distance of 64
    task automatic run_rescan_start();
        int lost [$];
        start_loopback(57600);
        set_rescan(64);
        resend_causes = 1 << CAUSE_RESCAN;
        new_interval  = 0;
        send_new(10);
        lose_every(2, 100, lost);
        send_new(100);
        wait_cycles(4000);
        expect_scanned(lost, number_of(lost[0]), "H first set at 57,6xx");
        expect_scan_trailing(lost, 64, "H first set at 57,6xx");
        resend_causes = 32'hF;
        drain();
        final_checks();
    endtask

    // H is first set at 30,752 to 30,830 with the default distance, and
    // 30,784, the first copy that a lane delivers, is lost before that with
    // a trusted header. No scan request may come before a loss trails H by
    // 2,048. The distance is then cut to 64, and each request must name the
    // lost number itself.
    task automatic run_rescan_wrap();
        int lost [$];
        int first_high;
        resend_causes = 1 << CAUSE_RESCAN;
        arm_trigger(30784, DAMAGE_LOSE_TRUSTED);
        start_loopback(30779);
        lost.push_back(index_of(30784));
        void'(delivered_good.first(first_high));
        first_high = number_of(first_high);
        $display("NOTE H first set to %0d", first_high);
        if (first_high < 30752 || first_high > 30830 || !has_cause(index_of(30784), CAUSE_CRC)) begin
            report_error($sformatf("H first set to %0d, outside 30,752 to 30,830, or 30,784 not lost before", first_high));
        end
        new_interval  = 0;
        lose_every(3, 20, lost);
        send_new(100);
        wait_cycles(4000);
        if (scan_first.size() != 0) begin
            report_error($sformatf("%0d scan requests, the first for %0d, before any loss trailed H by 2,048",
                                   scan_first.size(), scan_first[0]));
        end
        scan_first.delete();
        scan_count.delete();
        scan_cycle.delete();
        set_rescan(64);
        send_new(100);
        wait_cycles(4000);
        expect_scanned(lost, number_of(lost[0]), "H first set near 30,720");
        expect_scan_trailing(lost, 64, "H first set near 30,720");
        resend_causes = 32'hF;
        drain();
        final_checks();
    endtask

    // The scan is turned on with H standing, first with the distance kept and
    // then with a longer one
    task automatic run_rescan_enable();
        int     lost [$];
        int     high;
        int     jumped;
        longint start;
        start_loopback(21800);
        new_interval = 0;
        send_new(10);

        // Distance 64 kept. The word that holds H - 64 is read once it all
        // trails H by 64.
        write_control(32'h0000_0040);
        resend_causes = 1 << CAUSE_RESCAN;
        lose_every(2, 50, lost);
        send_new(1);
        wait_cycles(4000);
        read_high(high);
        $display("NOTE scan on at H %0d, distance 64", high);
        write_control(32'h0001_0040);
        send_new(130);
        wait_cycles(2000);
        expect_scanned(lost, (high - 64) & 32'hFFE0, "scan on at distance 64");
        expect_scan_trailing(lost, 64, "scan on at distance 64");
        resend_missing();

        // Distance raised from 64 to 2,048 by the write that turns the scan
        // on. Then H jumps by 2,300, past every loss by more than 2,048. The
        // resends of the first losses still go out meanwhile, below H.
        lost.delete();
        scan_first.delete();
        scan_count.delete();
        scan_cycle.delete();
        write_control(32'h0000_0040);
        lose_every(2, 40, lost);
        send_new(1);
        wait_cycles(4000);
        read_high(high);
        $display("NOTE scan on at H %0d, distance 2,048", high);
        write_control(32'h0001_0800);
        skip_from  = next_index;
        skip_to    = next_index + 2300;
        next_index = skip_to;
        jumped     = next_index;
        send_new(41);
        start = cycle;
        while ((unscanned(lost) > 0 || !delivered_good.exists(next_index - 1)) && cycle - start < 6000) begin
            wait_cycles(20);
        end
        expect_scanned(lost, number_of(lost[0]), "scan on with the distance raised");
        resend_causes = 32'hF;
        resend_missing();
        drain();
        final_checks();
    endtask

    // H jumps by 3,001 and, while the scan works through the loss, by
    // 32,251. The scan must go on from the first whole word of the new
    // window and ask for nothing outside it.
    task automatic run_rescan_jump();
        int  first_jump;
        int  second_jump;
        int  high;
        int  lowest;
        int  highest;
        int  missed;
        bit  covered [int];
        start_loopback(7950);
        new_interval = 0;
        send_new(20);

        skip_from  = next_index;
        skip_to    = next_index + 3000;
        next_index = skip_to;
        first_jump = next_index;
        send_new(1);
        wait_cycles(300);
        skip_more[next_index] = next_index + 32250;
        next_index  = next_index + 32250;
        second_jump = next_index;
        given_up[first_jump] = 1;
        send_new(1);
        while (!has_cause(second_jump, CAUSE_GAP) && cycle - last_new_cycle < 20000) begin
            wait_cycles(10);
        end
        high     = number_of(second_jump);
        expect_high(high);
        scan_first.delete();
        scan_count.delete();
        scan_cycle.delete();
        send_new(60);
        wait_cycles(3000);

        // Whole words from the first of the window to the last that trails
        // the jump by 2,048
        lowest  = ((high >> 5) - 125) << 5;
        highest = ((high - 2048 + 1) & 32'hFFE0) - 1;
        foreach (scan_first[position]) begin
            int first_offset;
            int last_offset;
            first_offset = (scan_first[position] - (high - 4031)) & 32'hFFFF;
            last_offset  = (scan_first[position] + scan_count[position] - 1 - (high - 4031)) & 32'hFFFF;
            if (first_offset > last_offset || last_offset > 4031 - 2048 + 60) begin
                report_error($sformatf("scan asked for %0d (count %0d) outside the window of H %0d", scan_first[position],
                                       scan_count[position], high));
            end
            for (int offset = 0; offset < scan_count[position]; offset++) begin
                covered[(scan_first[position] + offset) & 32'hFFFF] = 1;
            end
        end
        missed = 0;
        for (int number = lowest; number <= highest; number++) begin
            if (!covered.exists(number & 32'hFFFF)) begin
                missed++;
            end
        end
        $display("NOTE %0d scan requests after the jump to %0d, %0d numbers of %0d to %0d not asked for",
                 scan_first.size(), high, missed, lowest, highest);
        if (missed > 0) begin
            report_error($sformatf("scan left %0d lost numbers of %0d to %0d unasked after the jump to %0d",
                                   missed, lowest, highest, high));
        end

        drain();
        expected_expired += 3001 + ((number_of(next_index - 1) - high) & 32'hFFFF);
        final_checks();
    endtask

    // H stands. A resend lost with its header, and gap requests dropped on a
    // full list, must still be asked for again. Both sets of losses are in
    // place before H stands, so one quiet pass serves both.
    task automatic run_rescan_quiet();
        int          resent [$];
        int          lost [$];
        int          dropped [$];
        int          missed;
        int          resent_missed;
        int unsigned refused;
        longint      start;
        longint      resent_done;
        start_loopback(20000);
        new_interval = 0;
        send_new(20);

        // Six numbers lost with a trusted header, and again on their resend
        // with the number bytes changed. The host sends one copy for the
        // request of the bad verdict and none for the gap.
        resend_causes = (1 << CAUSE_CRC) | (1 << CAUSE_RESCAN);
        for (int loss = 0; loss < 6; loss++) begin
            resent.push_back(next_index + 5 + 8 * loss);
            arm_trigger(number_of(resent[loss]), DAMAGE_LOSE_TRUSTED);
            arm_trigger(number_of(resent[loss]), DAMAGE_LOSE_HEADER);
        end
        send_new(5 + 8 * 6);

        // Gap requests of 300 losses follow without a break. The request port
        // is held once the six requests of the bad verdicts have been taken,
        // which is before the first gap request. The host then answers only
        // the scan, so that no resend holds a word INFLIGHT ahead of the
        // quiet pass.
        for (int loss = 0; loss < 300; loss++) begin
            arm_trigger(number_of(next_index + 2 * loss), DAMAGE_LOSE_HEADER);
            lost.push_back(next_index + 2 * loss);
        end
        new_limit = next_index + 600;
        start     = cycle;
        do begin
            wait_cycles(1);
            resent_missed = 0;
            foreach (resent[position]) begin
                resent_missed += !has_cause(resent[position], CAUSE_CRC);
            end
        end while (resent_missed > 0 && cycle - start < 20000);
        resend_causes = 1 << CAUSE_RESCAN;
        request_hold  = 1;
        while (next_index < new_limit) begin
            wait_cycles(10);
        end
        send_new(1);
        while (!delivered_good.exists(next_index - 1) && cycle - last_new_cycle < 20000) begin
            wait_cycles(20);
        end
        wait_cycles(100);
        read_register(0, TOP_LIST_FULL, refused);
        $display("NOTE %0d gap requests refused on the full list", refused);
        if (refused == 0) begin
            report_error("no gap request met a full list");
        end
        request_hold = 0;
        start = cycle;
        wait_cycles(1000);
        foreach (lost[position]) begin
            if (!requested_causes.exists(lost[position])) begin
                dropped.push_back(lost[position]);
            end
        end

        // One quiet pass for both sets
        resent_done = -1;
        while (cycle - start < 45000) begin
            missed = 0;
            foreach (lost[position]) begin
                missed += !delivered_good.exists(lost[position]);
            end
            resent_missed = 0;
            foreach (resent[position]) begin
                resent_missed += !delivered_good.exists(resent[position]);
            end
            if (resent_missed == 0 && resent_done < 0) begin
                resent_done = cycle;
            end
            if (missed == 0 && resent_missed == 0) begin
                break;
            end
            wait_cycles(100);
        end
        foreach (resent[position]) begin
            if (!has_cause(resent[position], CAUSE_RESCAN) || !delivered_good.exists(resent[position])) begin
                report_error($sformatf("number %0d, whose resend was lost, not asked for again in %0d quiet cycles (causes %0x)",
                                       number_of(resent[position]), cycle - start, requested_causes[resent[position]]));
            end
        end
        if (resent_done < 0) begin
            resent_done = cycle;
        end
        $display("NOTE lost resends delivered %0d cycles after req_ready rose", resent_done - start);
        expect_quiet_bound(resent, start, "lost_resend");
        if (missed > 0) begin
            report_error($sformatf("%0d lost numbers not delivered %0d cycles after the list had room", missed, cycle - start));
        end
        $display("NOTE every loss of the full list delivered %0d cycles after req_ready rose", cycle - start);
        if (dropped.size() != refused) begin
            report_error($sformatf("%0d losses without a request, %0d refused", dropped.size(), refused));
        end
        expect_quiet_bound(dropped, start, "dropped_gap");
        resend_causes = 32'hF;
        drain();
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Phases: four lanes in step, in order and with one loss per round
    // ------------------------------------------------------------------------

    // Valid gaps that move the lanes from their present offsets to new ones
    task automatic shift_lanes(input int offsets [LANES], ref int current [LANES]);
        int lead;
        lead = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            lead = current[lane] - offsets[lane] > lead ? current[lane] - offsets[lane] : lead;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            gap_cycles[lane] = offsets[lane] - current[lane] + lead;
            current[lane]    = offsets[lane];
        end
    endtask

    // Each delay cancels its lane's 60-cycle dealing offset, so the decoders
    // give out the segments of one round in the same cycle. Valid gaps then
    // put lane k's outputs 0 to 2 cycles after lane k - 1's, which keeps the
    // verdicts in number order, and each of the 30 rounds of a pattern brings
    // four verdicts and four headers within a few cycles. The same patterns
    // then run with one segment of every round lost. An advance of H over a
    // lost number sweeps several scoreboard words, and the headers behind it
    // wait meanwhile with their beats in the lane FIFOs, but no copy may be
    // cut while egr_tready is high.
    task automatic run_phases();
        int offsets [4][LANES] = '{'{0, 1, 2, 3}, '{0, 0, 0, 0}, '{0, 2, 4, 6}, '{0, 1, 1, 2}};
        int current [LANES]    = '{0, 0, 0, 0};
        int requests_at_lock;
        int aborted_at_lock;
        int bad_at_lock;
        int places [16]        = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3};
        int lost [$];
        int untrusted;
        int aborted_before;
        int cut_before;
        int missed;
        int marked;
        int lane_offset;
        int round_start;
        int walk;
        int place;
        int previous;
        bit [LANES-1:0] marked_lanes;
        longint start;
        for (int lane = 0; lane < LANES; lane++) begin
            channel_delay[lane] = 203 - 60 * lane;
        end
        start_loopback(26000);
        requests_at_lock = request_count;
        aborted_at_lock  = aborted_copies;
        bad_at_lock      = bad_copies;
        new_interval     = 0;

        foreach (offsets[pattern]) begin
            shift_lanes(offsets[pattern], current);
            send_new(120);
            $display("NOTE cycle %0d: 120 numbers sent with lane offsets %0d %0d %0d %0d, %0d requests and %0d aborted copies so far",
                     cycle, offsets[pattern][0], offsets[pattern][1], offsets[pattern][2], offsets[pattern][3],
                     request_count - requests_at_lock, aborted_copies - aborted_at_lock);
        end
        drain();

        if (request_count != requests_at_lock || aborted_copies != aborted_at_lock || bad_copies != bad_at_lock) begin
            report_error($sformatf("lanes in step: %0d requests, %0d aborted and %0d bad copies",
                                   request_count - requests_at_lock, aborted_copies - aborted_at_lock,
                                   bad_copies - bad_at_lock));
        end
        expect_counter(0, TOP_ABORTS, 0, "ABORTS with lanes in step");

        // Lane of each number, from a mark on the header of one. Every slot
        // from there on carries the next new number, so the losses below
        // are armed on their lanes and a missed slot shows as a loss that
        // never met its segment.
        aborted_before = aborted_copies;
        cut_before     = requests_by_cause[CAUSE_ABORT];
        resend_causes  = 0;
        marked         = next_index;
        for (int lane = 0; lane < LANES; lane++) begin
            arm_trigger(number_of(marked), DAMAGE_MARK, lane);
        end
        mark_cycle = -1;
        new_limit  = next_index + 100000;
        start      = cycle;
        while (mark_cycle < 0 && cycle - start < 20000) begin
            wait_cycles(1);
        end
        marked_lanes = '0;
        for (int position = triggers.size() - 1; position >= 0; position--) begin
            if (int'(triggers[position].mode) == DAMAGE_MARK) begin
                marked_lanes[triggers[position].lane] = 1'b1;
                triggers.delete(position);
            end
        end
        if (mark_cycle < 0 || $countones(marked_lanes) != LANES - 1) begin
            report_error($sformatf("mark on number %0d not met on exactly one lane (lanes left %04b)",
                                   number_of(marked), marked_lanes));
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (!marked_lanes[lane]) begin
                lane_offset = (lane + LANES - marked % LANES) % LANES;
            end
        end
        round_start = next_index + (LANES - (next_index + lane_offset) % LANES) % LANES;
        new_limit   = next_index;

        // One loss per round, either a number that the host takes after
        // slot p and holds back, or the first codeword of slot p erased
        // beyond correction, so that its verdict is bad and untrusted. Either
        // way the verdict of the next slot moves H over a gap. The places p
        // follow a de Bruijn sequence, so every pair of places meets in
        // consecutive rounds of each pattern. The loss after one in slot 3 is
        // always held back, so that the next round's four verdicts all move
        // H and two of them over a gap. Lost numbers are sent only after the
        // rounds.
        walk      = random_below(16);
        previous  = 0;
        untrusted = 0;
        send_new(round_start - next_index);
        foreach (offsets[pattern]) begin
            shift_lanes(offsets[pattern], current);
            for (int round = 0; round < 30; round++) begin
                place = places[walk % 16];
                if (previous == LANES - 1 || random_below(2) == 0) begin
                    send_new(place + 1);
                    lost.push_back(create_segment());
                    created_cycle[lost[$]] = cycle;
                    sent_cycle[lost[$]]    = cycle;
                    copies_sent[lost[$]]   = 0;
                    send_new(LANES - 1 - place);
                end else begin
                    lost.push_back(next_index + place);
                    arm_trigger(number_of(lost[$]), DAMAGE_UNTRUSTED, place);
                    untrusted++;
                    send_new(LANES);
                end
                previous = place;
                walk++;
            end
            $display("NOTE cycle %0d: 30 lossy rounds sent with lane offsets %0d %0d %0d %0d, %0d aborted copies so far",
                     cycle, offsets[pattern][0], offsets[pattern][1], offsets[pattern][2], offsets[pattern][3],
                     aborted_copies - aborted_before);
        end

        // One clean round moves H past the last loss
        send_new(LANES);
        start = cycle;
        while (!delivered_good.exists(next_index - 1) && cycle - start < 20000) begin
            wait_cycles(10);
        end
        wait_cycles(100);

        $display("NOTE %0d numbers lost, %0d held back and %0d with an untrusted header",
                 lost.size(), lost.size() - untrusted, untrusted);
        missed = 0;
        foreach (lost[position]) begin
            if (!has_cause(lost[position], CAUSE_GAP)) begin
                missed++;
                if (missed <= 4) begin
                    report_error($sformatf("lost number %0d has no gap request", number_of(lost[position])));
                end
            end
        end
        if (missed > 4) begin
            report_error($sformatf("%0d lost numbers in all have no gap request", missed));
        end
        resend_missing();
        resend_causes = 32'hF;
        drain();
        if (aborted_copies != aborted_before || requests_by_cause[CAUSE_ABORT] != cut_before) begin
            report_error($sformatf("one loss per round: %0d aborted copies and %0d requests of cause 3",
                                   aborted_copies - aborted_before, requests_by_cause[CAUSE_ABORT] - cut_before));
        end
        expect_counter(0, TOP_ABORTS, 0, "ABORTS with one loss per round");
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Reset ports: handshake outputs in the low phase of a reset in traffic
    // ------------------------------------------------------------------------

    // The reset starts while a segment goes in, a request waits and a copy
    // goes out, held by egress until edge 1 and then taken again. Every
    // handshake output must be sampled low from edge 3.
    bit ports_watch = 0;
    int ports_edge  = 0;
    int ports_seen [1:8];

    always @(posedge clk) begin
        if (ports_watch && !rst_n && ports_edge < 8) begin
            ports_edge++;
            ports_seen[ports_edge] = {ing_tvalid, ing_tready, egr_tvalid, req_valid};
            egress_hold = 0;
        end
    end

    task automatic run_reset_ports();
        int     lost;
        longint start;
        start_loopback(4444);
        new_interval = 0;
        send_new(20);

        lost = next_index + 4;
        arm_trigger(number_of(lost), DAMAGE_LOSE_TRUSTED);
        request_hold = 1;
        new_limit    = next_index + 100000;
        start        = cycle;
        while (!(req_valid && egr_tvalid && ing_tvalid && ing_tready) && cycle - start < 20000) begin
            wait_cycles(1);
        end
        egress_hold = 1;
        while (!(req_valid && egr_tvalid && !egr_tready && ing_tvalid && ing_tready) && cycle - start < 20000) begin
            wait_cycles(1);
        end
        ports_watch = 1;
        apply_reset(8, 1);
        request_hold = 0;
        ports_watch  = 0;
        new_limit    = next_index;

        $display("NOTE reset edges 1 to 8, ing_tvalid ing_tready egr_tvalid req_valid: %04b %04b %04b %04b %04b %04b %04b %04b",
                 ports_seen[1], ports_seen[2], ports_seen[3], ports_seen[4], ports_seen[5], ports_seen[6],
                 ports_seen[7], ports_seen[8]);
        if (ports_seen[1] != 4'b1111) begin
            report_error($sformatf("reset not met in traffic: ing_tvalid ing_tready egr_tvalid req_valid %04b at edge 1",
                                   ports_seen[1]));
        end
        for (int edge_number = 3; edge_number <= 8; edge_number++) begin
            if (ports_seen[edge_number][2:0] != 3'b000) begin
                report_error($sformatf("ing_tready %0b egr_tvalid %0b req_valid %0b sampled at edge %0d of the low phase",
                                       ports_seen[edge_number][2], ports_seen[edge_number][1],
                                       ports_seen[edge_number][0], edge_number));
            end
        end

        check_first_access();
        wait_locked(lock_timeout(), 1);
        new_interval = 0;
        send_new(30);
        drain();
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------

    initial begin
        string name;
        init_tables();
        if ($value$plusargs("test=%s", name)) begin
            test_name = name;
        end
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
        end
        if (random_state == 0) begin
            random_state = 1;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            erasure_rate[lane] = 0;
            fade_start[lane]   = -1;
            fade_end[lane]     = -1;
            gap_cycles[lane]   = 0;
            gap_total[lane]    = 0;
            lane_good[lane]    = 0;
            gap_line_word[lane]   = -1;
            watch_line_word[lane] = -1;
        end
        for (int cause = 0; cause < 4; cause++) begin
            requests_by_cause[cause] = 0;
        end
        $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
        case (test_name)
            "workload":  run_workload();
            "requests":  run_requests();
            "headers":   run_headers();
            "egress":    run_egress();
            "lanes":     run_lanes();
            "reset_far": run_reset_far();
            "reset_min": run_reset_min();
            "rescan_start":  run_rescan_start();
            "rescan_wrap":   run_rescan_wrap();
            "rescan_enable": run_rescan_enable();
            "rescan_jump":   run_rescan_jump();
            "rescan_quiet":  run_rescan_quiet();
            "phases":    run_phases();
            "reset_ports": run_reset_ports();
            default:     report_error($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
