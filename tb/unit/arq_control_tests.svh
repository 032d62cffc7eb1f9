// ============================================================================
// arq_control_tests.svh
// Directed tests of the top level's own logic
// ============================================================================

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------

localparam logic [5:0] REG_ID         = 6'h00;
localparam logic [5:0] REG_CONTROL    = 6'h01;
localparam logic [5:0] REG_STATUS     = 6'h02;
localparam logic [5:0] REG_REQUESTS   = 6'h03;
localparam logic [5:0] REG_EXPIRED    = 6'h04;
localparam logic [5:0] REG_ABORTS     = 6'h05;
localparam logic [5:0] REG_MALFORMED  = 6'h06;
localparam logic [5:0] REG_SUPPRESSED = 6'h07;
localparam logic [5:0] REG_DELIVERED  = 6'h08;
localparam logic [5:0] REG_LIST_FULL  = 6'h09;

localparam int CAUSE_BAD = 0;
localparam int CAUSE_GAP = 1;
localparam int CAUSE_SCAN = 2;
localparam int CAUSE_ABORT = 3;

// ----------------------------------------------------------------------------
// Helpers
// ----------------------------------------------------------------------------

task automatic expect_request(input logic [15:0] first, input int count, input int cause, input string what);
    int waited;
    waited = 0;
    while (requests.size() == 0 && waited < 400) begin
        @(posedge clk);
        waited++;
    end
    if (requests.size() == 0) begin
        $display("ERROR %s: no request (expected %0d +%0d cause %0d)", what, first, count, cause);
        errors++;
        return;
    end
    begin
        request_t request;
        request = requests.pop_front();
        if (request.first != first || request.count != count || request.cause != cause) begin
            $display("ERROR %s: request %0d +%0d cause %0d, expected %0d +%0d cause %0d", what,
                     request.first, request.count, request.cause, first, count, cause);
            errors++;
        end
    end
endtask

task automatic expect_no_request(input string what);
    if (requests.size() != 0) begin
        $display("ERROR %s: unexpected request %0d +%0d cause %0d", what, requests[0].first,
                 requests[0].count, requests[0].cause);
        errors++;
        requests.delete();
    end
endtask

task automatic expect_copy(input logic [15:0] number, input bit crc_good, input bit aborted, input int beats,
                           input string what);
    int waited;
    waited = 0;
    while (copies.size() == 0 && waited < 400) begin
        @(posedge clk);
        waited++;
    end
    if (copies.size() == 0) begin
        $display("ERROR %s: copy %0d did not leave", what, number);
        errors++;
        return;
    end
    begin
        copy_t copy;
        copy = copies.pop_front();
        if (copy.sequence_number != number || copy.crc_good != crc_good || copy.aborted != aborted
            || (beats > 0 && copy.beats != beats)) begin
            $display("ERROR %s: copy %0d good %0d abort %0d beats %0d, expected %0d good %0d abort %0d beats %0d",
                     what, copy.sequence_number, copy.crc_good, copy.aborted, copy.beats,
                     number, crc_good, aborted, beats);
            errors++;
        end
    end
endtask

task automatic expect_no_copy(input string what);
    if (copies.size() != 0) begin
        $display("ERROR %s: unexpected copy %0d", what, copies[0].sequence_number);
        errors++;
        copies.delete();
    end
endtask

int active_sends = 0;

// Sends a copy in the background and counts it until it has left
task automatic spawn_copy(input int lane, input logic [15:0] number, input int words, input bit crc_good);
    active_sends++;
    fork
        begin
            send_copy(lane, number, KIND_DATA, words, crc_good, 1'b1, 1'b0);
            active_sends--;
        end
    join_none
endtask

task automatic good_copy(input int lane, input logic [15:0] number);
    send_copy(lane, number, KIND_DATA, 52, 1'b1, 1'b1, 1'b0);
endtask

// A full segment of four codewords, sent in two calls. The first codeword
// carries the header, and the time between the calls is a valid gap.
localparam int CODEWORD_WORDS = 52;

task automatic open_copy(input int lane, input logic [15:0] number);
    for (int word = 0; word < CODEWORD_WORDS; word++) begin
        @(negedge clk);
        seg_valid[lane] = 1'b1;
        seg_first[lane] = word == 0;
        seg_last[lane]  = 1'b0;
        seg_abort[lane] = 1'b0;
        seg_data[lane]  = word == 0 ? {8'h00, KIND_DATA, number} : {number, 16'(word)};
        if (trace && word == 0) begin
            $display("EVENT %0d %0d header %0d", cycle, lane, number);
        end
    end
    @(negedge clk);
    seg_valid[lane] = 1'b0;
    seg_first[lane] = 1'b0;
endtask

// Codewords 1 to 3, with the decoder's 8 cycles without valid between them
task automatic close_copy(input int lane, input logic [15:0] number, input bit crc_good, input bit trusted);
    for (int word = CODEWORD_WORDS; word < 4 * CODEWORD_WORDS; word++) begin
        if (word % CODEWORD_WORDS == 0 && word != CODEWORD_WORDS) begin
            @(negedge clk);
            seg_valid[lane] = 1'b0;
            idle_cycles(7);
        end
        @(negedge clk);
        seg_valid[lane] = 1'b1;
        seg_last[lane]  = word == 4 * CODEWORD_WORDS - 1;
        seg_data[lane]  = {number, 16'(word)};
        if (word == 4 * CODEWORD_WORDS - 1) begin
            if (trace) begin
                $display("EVENT %0d %0d verdict %0d %0d %0d %0d", cycle, lane, KIND_DATA, crc_good, trusted, number);
            end
            vrd_valid[lane]     = 1'b1;
            vrd_seq[lane]       = number;
            vrd_kind[lane]      = KIND_DATA[1:0];
            vrd_trusted[lane]   = trusted;
            vrd_crc_good[lane]  = crc_good;
            verdict_cycle[lane] = cycle;
        end
    end
    @(negedge clk);
    seg_valid[lane] = 1'b0;
    seg_last[lane]  = 1'b0;
    vrd_valid[lane] = 1'b0;
endtask

// Good copies on lanes 1 to 3, each lane starting one every 54 cycles
task automatic run_beside_lane_zero(input logic [15:0] first_number, input int numbers);
    for (int index = 0; index < numbers; index++) begin
        spawn_copy(1 + index % 3, first_number + 16'(index), 52, 1'b1);
        idle_cycles(18);
    end
    wait (active_sends == 0);
endtask

// The list holds 256 records besides its head and output registers
localparam int LIST_HOLDS = 258;

// Requests first, first + step and so on, each of count one. The check stops
// at the first miss.
task automatic expect_request_series(input logic [15:0] first, input int step, input int total, input int cause,
                                     input string what);
    int errors_before;
    errors_before = errors;
    for (int index = 0; index < total && errors == errors_before; index++) begin
        expect_request(first + 16'(step * index), 1, cause, $sformatf("%s, request %0d of %0d", what, index + 1, total));
    end
endtask

// ----------------------------------------------------------------------------
// Configuration
// ----------------------------------------------------------------------------

task automatic test_config();
    logic [31:0] value;
    bit          error;
    int          response_cycle;
    int          second_accepted;

    expect_register(REG_ID, 32'h4152_5101, "identifier");
    expect_register(REG_CONTROL, 32'h0001_0800, "control after reset");
    expect_register(REG_STATUS, 32'h0000_0000, "status after reset");

    config_access(8'h02, 4'd0, REG_CONTROL, 32'h0000_0400, value, error);
    check(!error && value == 32'h0000_0400, "control write returns the new value");
    expect_register(REG_CONTROL, 32'h0000_0400, "control read back");
    config_access(8'h02, 4'd0, REG_CONTROL, 32'h0001_0800, value, error);

    for (int target = 1; target <= 5; target++) begin
        config_access(8'h01, 4'(target), 6'd7, '0, value, error);
        check(!error && value == 32'h1000_0000 * target + 7, $sformatf("partition %0d read", target));
        config_access(8'h02, 4'(target), 6'd9, 32'hCAFE_0000 + target, value, error);
        check(!error && value == 32'hCAFE_0000 + target, $sformatf("partition %0d write", target));
        config_access(8'h01, 4'(target), 6'd9, '0, value, error);
        check(!error && value == 32'hCAFE_0000 + target, $sformatf("partition %0d read back", target));
    end

    config_access(8'h07, 4'd0, REG_ID, '0, value, error);
    check(error && value == '0, "unknown command flagged");
    config_access(8'h01, 4'd6, REG_ID, '0, value, error);
    check(error && value == '0, "unknown target flagged");

    // Two-beat configuration packet
    ingress_beat(128'h0000_0000_0000_0000_0000_0000_0000_0001, 1'b0, 1'b1);
    ingress_beat(128'h0000_0000_0000_0000_0000_0000_0000_0001, 1'b1, 1'b1);
    idle_cycles(40);
    check(responses.size() == 0, "malformed packet answered");
    expect_register(REG_MALFORMED, 32'd1, "malformed count");
    config_access(8'h02, 4'd0, REG_MALFORMED, 32'hFFFF_FFFF, value, error);
    check(value == 32'd0, "counter write clears");

    // One request outstanding: the next packet waits for the response to leave
    egr_tready = 1'b0;
    ingress_beat(128'h0000_0000_0000_0000_0000_0000_0000_0001, 1'b1, 1'b1);
    fork
        begin
            ingress_beat(128'h0000_0000_0000_0000_0000_0000_0000_0001, 1'b1, 1'b1);
            second_accepted = cycle;
        end
        begin
            idle_cycles(30);
            egr_tready = 1'b1;
            response_cycle = cycle;
        end
    join
    check(second_accepted > response_cycle, "second packet accepted before the first response left");
    idle_cycles(20);
    check(responses.size() == 2, "both responses left");
    responses.delete();
endtask

// ----------------------------------------------------------------------------
// Ingress segments
// ----------------------------------------------------------------------------

task automatic test_ingress();
    logic [127:0] expected[$];
    int           received;
    int           lasts;
    bit           done;
    logic [31:0]  value;

    fork
        begin
            for (int segment = 0; segment < 3; segment++) begin
                for (int beat = 0; beat < 52; beat++) begin
                    logic [127:0] data;
                    data = {32'(segment), 32'(beat), 64'hA5A5_0000_0000_0000 + 64'(segment * 52 + beat)};
                    expected.push_back(data);
                    ingress_beat(data, beat == 51, 1'b0);
                end
                if (segment == 1) begin
                    read_register(REG_ID, value);
                    check(value == 32'h4152_5101, "register read between segments");
                end
            end
            done = 1;
        end
        begin
            received = 0;
            lasts = 0;
            done = 0;
            while (!done || received < 156) begin
                @(negedge clk);
                tx_seg_ready = ($urandom_range(0, 3) != 0);
                @(posedge clk);
                if (tx_seg_valid && tx_seg_ready) begin
                    if (expected.size() == 0 || tx_seg_data != expected[0]) begin
                        $display("ERROR segment beat %0d out of order", received);
                        errors++;
                    end else begin
                        void'(expected.pop_front());
                    end
                    if (tx_seg_last) begin
                        lasts++;
                    end
                    received++;
                end
                if (cycle > 100000) begin
                    break;
                end
            end
        end
    join
    tx_seg_ready = 1'b1;
    check(received == 156 && lasts == 3, "segment beats reach the transmit partition");
endtask

// ----------------------------------------------------------------------------
// Egress overflow
// ----------------------------------------------------------------------------

task automatic test_overflow();
    int held_words[6] = '{128, 142, 400, 400, 400, 400};
    int held_delay[6] = '{0, 0, 4, 8, 12, 16};
    int lost_rounds;

    good_copy(0, 16'd999);
    expect_copy(16'd999, 1'b1, 1'b0, 13, "copy before overflow");
    expect_no_request("copy before overflow");

    egr_tready = 1'b0;
    fork
        send_copy(0, 16'd1000, KIND_DATA, 208, 1'b1, 1'b1, 1'b0);
        begin
            idle_cycles(120);
            egr_tready = 1'b1;
        end
    join
    expect_copy(16'd1000, 1'b0, 1'b1, 0, "aborted copy");
    expect_request(16'd1000, 1, CAUSE_ABORT, "abort request");
    expect_register(REG_ABORTS, 32'd1, "abort count");

    good_copy(1, 16'd1000);
    expect_copy(16'd1000, 1'b1, 1'b0, 13, "retransmission after abort");
    expect_no_request("retransmission after abort");
    expect_register(REG_DELIVERED, 32'd2, "delivered count");

    // Header held back by a long sweep
    // Each jump sweeps all 128 words, so the header of the next number is
    // decided about 260 cycles later, long after its FIFO has filled. The
    // first two copies end before the decision, with a short last run of
    // beats. The others are still running when it comes, at four different
    // phases of their beats.
    for (int round = 0; round < 6; round++) begin
        logic [15:0] jump;
        int          words;
        int          aborts;
        jump = 16'd6000 + 16'(5000 * round);
        words = held_words[round];
        fork
            send_copy(1, jump, KIND_IDLE, 52, 1'b1, 1'b1, 1'b0);
            begin
                idle_cycles(52 + held_delay[round]);
                send_copy(3, jump + 16'd1, KIND_DATA, words, 1'b1, 1'b1, 1'b0);
            end
        join
        idle_cycles(400);
        good_copy(3, jump + 16'd2);
        idle_cycles(100);
        expect_copy(jump + 16'd2, 1'b1, 1'b0, 13, $sformatf("copy after a held header of %0d words", words));
        expect_no_copy($sformatf("held header of %0d words", words));
        check(lane_beats[3] == 0, $sformatf("beats of lane 3 left open after a held header of %0d words", words));
        lane_beats[3] = 0;

        aborts = 0;
        foreach (requests[index]) begin
            if (requests[index].cause == CAUSE_ABORT) begin
                aborts++;
                check(requests[index].first == jump + 16'd1 && requests[index].count == 1,
                      $sformatf("abort request %0d +%0d after a held header", requests[index].first,
                                requests[index].count));
            end
        end
        check(aborts == 1, $sformatf("%0d abort requests after a held header of %0d words", aborts, words));
        requests.delete();
    end
    expect_register(REG_ABORTS, 32'd7, "aborts after held headers");

    // Room for the closing beat in the first cycle of the next copy
    // The next copy starts while the FIFO is still full and the aborted
    // copy's closing beat waits. Egress resumes one cycle later in each
    // round. The next copy is forwarded in the early rounds and lost in the
    // late ones, and the first round that loses it frees the entry just as
    // its first word arrives.
    lost_rounds = 0;
    for (int round = 0; round < 12; round++) begin
        logic [15:0] number;
        int          aborts;
        bit          second_lost;
        number = 16'd31003 + 16'(3 * round);
        egr_tready = 1'b0;
        fork
            begin
                send_copy(0, number, KIND_DATA, 208, 1'b1, 1'b1, 1'b0);
                send_copy(0, number + 16'd1, KIND_DATA, 52, 1'b1, 1'b1, 1'b0);
            end
            begin
                idle_cycles(203 + round);
                egr_tready = 1'b1;
            end
        join
        idle_cycles(100);
        good_copy(0, number + 16'd2);
        idle_cycles(100);

        expect_copy(number, 1'b0, 1'b1, 0, $sformatf("aborted copy in round %0d", round));
        second_lost = copies.size() == 0 || copies[0].sequence_number != number + 16'd1;
        if (!second_lost) begin
            expect_copy(number + 16'd1, 1'b1, 1'b0, 13, $sformatf("copy behind the abort in round %0d", round));
        end
        expect_copy(number + 16'd2, 1'b1, 1'b0, 13, $sformatf("copy after the abort in round %0d", round));
        expect_no_copy($sformatf("closing beat in round %0d", round));
        check(lane_beats[0] == 0, $sformatf("beats of lane 0 left open in round %0d", round));
        lane_beats[0] = 0;

        aborts = 0;
        foreach (requests[index]) begin
            if (requests[index].cause == CAUSE_ABORT) begin
                check(requests[index].first == number + 16'(aborts) && requests[index].count == 1,
                      $sformatf("abort request %0d +%0d in round %0d", requests[index].first,
                                requests[index].count, round));
                aborts++;
            end
        end
        check(aborts == (second_lost ? 2 : 1), $sformatf("%0d abort requests in round %0d", aborts, round));
        requests.delete();
        lost_rounds += int'(second_lost);
    end
    check(lost_rounds > 0 && lost_rounds < 12, $sformatf("copy behind the abort lost in %0d of 12 rounds", lost_rounds));
endtask

// ----------------------------------------------------------------------------
// Long run across the table size and the number wrap
// ----------------------------------------------------------------------------

// Slots start every 14 cycles, lane by lane, as the far end deals them. A
// requested number is sent again in the next free slot.
localparam int SLOT_CYCLES = 14;

task automatic run_slots(input logic [15:0] first_number, input int numbers, input int words,
                         input bit make_losses, input bit answer_requests, output int sent_new);
    logic [15:0] resend[$];
    bit          resent[int];
    int          next_new;
    int          slot;
    int          handled;
    next_new = 0;
    slot = 0;
    handled = 0;
    while (next_new < numbers || resend.size() != 0) begin
        logic [15:0] number;
        bit          fresh;
        while (answer_requests && handled < requests.size()) begin
            for (int offset = 0; offset < requests[handled].count; offset++) begin
                logic [15:0] wanted;
                wanted = requests[handled].first + 16'(offset);
                if (!resent.exists(int'(wanted))) begin
                    resent[int'(wanted)] = 1;
                    resend.push_back(wanted);
                end
            end
            handled++;
        end
        fresh = resend.size() == 0;
        if (fresh) begin
            number = first_number + 16'(next_new);
            next_new++;
        end else begin
            number = resend.pop_front();
        end
        begin
            int lane;
            lane = slot % 4;
            if (make_losses && fresh && number % 211 == 5) begin
                // nothing on the line in this slot
            end else if (make_losses && fresh && number % 97 == 13) begin
                spawn_copy(lane, number, words, 1'b0);
            end else begin
                spawn_copy(lane, number, words, 1'b1);
            end
        end
        slot++;
        idle_cycles(SLOT_CYCLES);
        if (next_new >= numbers && resend.size() == 0) begin
            idle_cycles(words + 60);
            while (answer_requests && handled < requests.size()) begin
                for (int offset = 0; offset < requests[handled].count; offset++) begin
                    logic [15:0] wanted;
                    wanted = requests[handled].first + 16'(offset);
                    if (!resent.exists(int'(wanted))) begin
                        resent[int'(wanted)] = 1;
                        resend.push_back(wanted);
                    end
                end
                handled++;
            end
        end
    end
    wait (active_sends == 0);
    sent_new = next_new;
endtask

task automatic test_sequence();
    localparam logic [15:0] START = 16'd63000;
    localparam int NUMBERS = 5000;
    int          sent;
    int          good_count[int];
    int          expected_requests;
    int          bad_copies;
    int          expected_bad;

    run_slots(START, NUMBERS, 52, 1'b1, 1'b1, sent);
    idle_cycles(200);

    bad_copies = 0;
    foreach (copies[index]) begin
        if (copies[index].aborted) begin
            $display("ERROR copy %0d aborted", copies[index].sequence_number);
            errors++;
        end
        if (copies[index].crc_good) begin
            int key;
            key = int'(copies[index].sequence_number);
            good_count[key] = good_count.exists(key) ? good_count[key] + 1 : 1;
        end else begin
            bad_copies++;
        end
        if (copies[index].beats != 13) begin
            $display("ERROR copy %0d left with %0d beats", copies[index].sequence_number, copies[index].beats);
            errors++;
        end
    end

    expected_requests = 0;
    expected_bad = 0;
    for (int offset = 0; offset < NUMBERS; offset++) begin
        logic [15:0] number;
        int          key;
        number = START + 16'(offset);
        key = int'(number);
        if (!good_count.exists(key) || good_count[key] != 1) begin
            $display("ERROR number %0d delivered %0d times", number, good_count.exists(key) ? good_count[key] : 0);
            errors++;
        end
        if (number % 211 == 5) begin
            expected_requests++;
        end else if (number % 97 == 13) begin
            expected_requests += 2;
            expected_bad++;
        end
    end

    // A missing copy is asked for by the gap. A bad copy is asked for by its
    // own verdict and again by the gap that the next good verdict closes.
    check(requests.size() == expected_requests,
          $sformatf("%0d requests, expected %0d", requests.size(), expected_requests));
    foreach (requests[index]) begin
        logic [15:0] number;
        bit          fits;
        number = requests[index].first;
        if (number % 211 == 5) begin
            fits = requests[index].cause == CAUSE_GAP;
        end else begin
            fits = number % 97 == 13 && (requests[index].cause == CAUSE_BAD || requests[index].cause == CAUSE_GAP);
        end
        if (requests[index].count != 1 || !fits) begin
            $display("ERROR request %0d +%0d cause %0d", number, requests[index].count, requests[index].cause);
            errors++;
        end
    end
    check(bad_copies == expected_bad, $sformatf("%0d bad copies forwarded, expected %0d", bad_copies, expected_bad));
    expect_register(REG_DELIVERED, 32'(NUMBERS), "delivered count");
    expect_register(REG_SUPPRESSED, 32'd0, "suppressed count");
    expect_register(REG_EXPIRED, 32'd0, "expired count");
    expect_register(REG_STATUS, {14'd0, 1'b0, 1'b1, START + 16'(NUMBERS - 1)}, "highest number");
    $display("FIGURE sequence_numbers %0d", NUMBERS);
    requests.delete();
    copies.delete();
endtask

// ----------------------------------------------------------------------------
// Idle rule, ahead of the window and reset of the far end
// ----------------------------------------------------------------------------

task automatic test_idle();
    int latency;

    good_copy(0, 16'd499);
    expect_copy(16'd499, 1'b1, 1'b0, 13, "first copy");
    expect_no_request("first good verdict sets H");

    // The last segment of a burst is lost; the idles name it
    send_copy(1, 16'd500, KIND_IDLE, 52, 1'b1, 1'b1, 1'b0);
    expect_request(16'd500, 1, CAUSE_GAP, "idle after a lost last segment");
    send_copy(2, 16'd500, KIND_IDLE, 52, 1'b1, 1'b1, 1'b0);
    send_copy(3, 16'd0, KIND_NONE, 52, 1'b1, 1'b1, 1'b0);
    send_copy(0, 16'd510, KIND_IDLE, 52, 1'b0, 1'b1, 1'b0);
    idle_cycles(30);
    expect_no_request("repeated idle, idle without number, bad idle");
    expect_no_copy("idles are not forwarded");
    send_copy(0, 16'd510, KIND_IDLE, 52, 1'b1, 1'b1, 1'b0);
    expect_request(16'd501, 10, CAUSE_GAP, "idle ahead of H");

    good_copy(1, 16'd500);
    expect_copy(16'd500, 1'b1, 1'b0, 13, "resent last segment");
    good_copy(2, 16'd511);
    expect_copy(16'd511, 1'b1, 1'b0, 13, "next segment");
    expect_no_request("next segment");

    // Idle verdict to request with everything idle
    send_copy(3, 16'd512, KIND_DATA, 52, 1'b0, 1'b1, 1'b0);
    latency = -1;
    for (int waited = 0; waited < 40 && latency < 0; waited++) begin
        @(posedge clk);
        if (req_valid) begin
            latency = cycle - verdict_cycle[3];
        end
    end
    $display("FIGURE request_latency_cycles %0d", latency);
    check(latency > 0 && latency <= 9, $sformatf("verdict to request in %0d cycles", latency));
    expect_copy(16'd512, 1'b0, 1'b0, 13, "bad copy");
    expect_request(16'd512, 1, CAUSE_BAD, "bad copy");

    // A copy ahead of the window is suppressed, and its good verdict moves H
    good_copy(0, 16'd600);
    expect_request(16'd512, 89, CAUSE_GAP, "good verdict ahead of the window");
    expect_no_copy("copy ahead of the window");
    expect_register(REG_SUPPRESSED, 32'd1, "suppressed count");
    good_copy(1, 16'd600);
    expect_copy(16'd600, 1'b1, 1'b0, 13, "resent copy ahead of the window");
    expect_register(REG_STATUS, {14'd0, 1'b0, 1'b1, 16'd600}, "highest number after the jump");

    // A jump longer than the window: the request is clipped to it, and every
    // LOST entry of the old window (501 to 510, 512 to 599) expires. The scan
    // then asks again at once for the gap's words that trail H by the
    // distance, 1600 to 3551.
    send_copy(2, 16'd5600, KIND_IDLE, 52, 1'b1, 1'b1, 1'b0);
    expect_request(16'd1569, 4032, CAUSE_GAP, "gap clipped to the window");
    idle_cycles(1200);
    expect_register(REG_EXPIRED, 32'd98, "entries expired by a jump");
    check(requests.size() == 61, $sformatf("%0d scan requests after a jump", requests.size()));
    foreach (requests[index]) begin
        if (requests[index].cause != CAUSE_SCAN || requests[index].count != 32
            || requests[index].first != 16'd1600 + 16'(32 * index)) begin
            $display("ERROR scan request %0d +%0d cause %0d after a jump", requests[index].first,
                     requests[index].count, requests[index].cause);
            errors++;
            break;
        end
    end
    requests.delete();
    good_copy(3, 16'd5601);
    expect_copy(16'd5601, 1'b1, 1'b0, 13, "copy after a jump");
    good_copy(0, 16'd1600);
    expect_copy(16'd1600, 1'b1, 1'b0, 13, "resent number of the clipped gap");
    idle_cycles(20);
    expect_no_request("copies after a jump");

    // Far end at 40,000 after a reset of this end
    apply_reset(8);
    requests.delete();
    expect_register(REG_STATUS, 32'd0, "H unset after reset");
    send_copy(2, 16'd123, KIND_DATA, 52, 1'b0, 1'b1, 1'b0);
    expect_copy(16'd123, 1'b0, 1'b0, 13, "bad copy while H is unset");
    expect_request(16'd123, 1, CAUSE_BAD, "bad copy while H is unset");
    good_copy(0, 16'd40000);
    expect_copy(16'd40000, 1'b1, 1'b0, 13, "first copy after reset");
    good_copy(1, 16'd40001);
    expect_copy(16'd40001, 1'b1, 1'b0, 13, "second copy after reset");
    expect_no_request("resynchronised after reset");

    // A numbered idle sets H after reset as well
    apply_reset(8);
    send_copy(3, 16'd7, KIND_IDLE, 52, 1'b1, 1'b1, 1'b0);
    good_copy(0, 16'd8);
    expect_copy(16'd8, 1'b1, 1'b0, 13, "copy after an idle set H");
    expect_no_request("idle sets H after reset");
    expect_register(REG_STATUS, {14'd0, 1'b0, 1'b1, 16'd8}, "H after idle and copy");
endtask

// ----------------------------------------------------------------------------
// Untrusted headers
// ----------------------------------------------------------------------------

task automatic test_untrusted();
    good_copy(0, 16'd100);
    expect_copy(16'd100, 1'b1, 1'b0, 13, "first copy");

    // 101 is held up on lane 0 while 102 overtakes it on lane 1
    fork
        send_copy(0, 16'd101, KIND_DATA, 208, 1'b0, 1'b0, 1'b0);
        begin
            idle_cycles(20);
            good_copy(1, 16'd102);
        end
    join
    idle_cycles(20);
    expect_request(16'd101, 1, CAUSE_GAP, "gap over an entry in flight");
    expect_request(16'd101, 1, CAUSE_BAD, "untrusted release at or below H");
    copies.delete();

    // Above H an untrusted copy gives its entry back
    send_copy(2, 16'd103, KIND_DATA, 52, 1'b0, 1'b0, 1'b0);
    idle_cycles(20);
    expect_no_request("untrusted release above H");
    good_copy(3, 16'd104);
    expect_request(16'd103, 1, CAUSE_GAP, "released entry found by the gap");

    // A lost entry stays lost through an untrusted copy below H
    send_copy(0, 16'd103, KIND_DATA, 52, 1'b0, 1'b0, 1'b0);
    expect_request(16'd103, 1, CAUSE_BAD, "untrusted retransmission below H");
    good_copy(1, 16'd103);
    idle_cycles(20);
    expect_no_request("retransmission delivered");
    copies.delete();
    expect_register(REG_DELIVERED, 32'd4, "delivered count");
endtask

// ----------------------------------------------------------------------------
// Request list full and bypass
// ----------------------------------------------------------------------------

task automatic test_list();
    localparam int LOSSES = 300;
    logic [31:0] value;
    bit          error;
    int          dropped;

    good_copy(0, 16'd1000);
    req_ready = 1'b0;
    for (int index = 1; index <= LOSSES; index++) begin
        spawn_copy(index % 4, 16'd1000 + 16'(2 * index), 52, 1'b1);
        idle_cycles(15);
    end
    wait (active_sends == 0);
    idle_cycles(50);
    check(requests.size() == 0, "request left while req_ready was low");
    read_register(REG_LIST_FULL, value);
    dropped = int'(value);
    $display("FIGURE list_dropped_requests %0d", dropped);
    check(dropped == LOSSES - 258, $sformatf("%0d requests dropped on a full list", dropped));
    expect_register(REG_REQUESTS, 32'd258, "requests taken by the list");

    req_ready = 1'b1;
    idle_cycles(700);
    check(requests.size() == 258, $sformatf("%0d requests drained", requests.size()));
    foreach (requests[index]) begin
        if (requests[index].first != 16'd1001 + 16'(2 * index) || requests[index].count != 1
            || requests[index].cause != CAUSE_GAP) begin
            $display("ERROR drained request %0d is %0d +%0d", index, requests[index].first, requests[index].count);
            errors++;
            break;
        end
    end
    requests.delete();

    // The rescan raises every entry still lost once the distance is short
    // H is 1600, so words up to 1504 to 1535 trail it by the distance of 64
    config_access(8'h02, 4'd0, REG_CONTROL, 32'h0001_0040, value, error);
    idle_cycles(1500);
    check(requests.size() == LOSSES - 32,
          $sformatf("rescan raised %0d entries, expected %0d", requests.size(), LOSSES - 32));
    foreach (requests[index]) begin
        if (requests[index].cause != CAUSE_SCAN || requests[index].count != 1
            || requests[index].first != 16'd1001 + 16'(2 * index)) begin
            $display("ERROR rescan request %0d is %0d +%0d cause %0d", index, requests[index].first,
                     requests[index].count, requests[index].cause);
            errors++;
            break;
        end
    end
    requests.delete();
    copies.delete();
endtask

// ----------------------------------------------------------------------------
// Rescan and expiry
// ----------------------------------------------------------------------------

task automatic test_rescan();
    int sent;

    good_copy(0, 16'd5000);
    send_copy(1, 16'd5001, KIND_DATA, 52, 1'b0, 1'b1, 1'b0);
    expect_request(16'd5001, 1, CAUSE_BAD, "bad copy");
    // Word 4992 to 5023 is scanned once H reaches 5023 + 2048
    run_slots(16'd5002, 2069, 52, 1'b0, 1'b0, sent);
    idle_cycles(100);
    expect_request(16'd5001, 1, CAUSE_GAP, "gap over the bad copy");
    check(requests.size() == 0, "rescan before the distance");
    requests.delete();
    run_slots(16'd7071, 1970, 52, 1'b0, 1'b0, sent);
    idle_cycles(100);
    expect_request(16'd5001, 1, CAUSE_SCAN, "rescan at the distance");
    expect_no_request("one rescan per lost entry");
    expect_register(REG_EXPIRED, 32'd1, "lost entry expired by the window");
    copies.delete();
endtask

// ----------------------------------------------------------------------------
// Loss of lock inside a segment
// ----------------------------------------------------------------------------

task automatic test_lockloss();
    good_copy(0, 16'd200);
    expect_copy(16'd200, 1'b1, 1'b0, 13, "first copy");

    // Trusted header: the copy ends with abort status and is asked for again
    send_copy(1, 16'd201, KIND_DATA, 61, 1'b0, 1'b1, 1'b1);
    expect_copy(16'd201, 1'b0, 1'b1, 16, "copy closed on lock loss");
    expect_request(16'd201, 1, CAUSE_BAD, "lock loss with a trusted header");

    // Untrusted header above H: the entry is given back and the gap finds it
    send_copy(2, 16'd202, KIND_DATA, 61, 1'b0, 1'b0, 1'b1);
    expect_copy(16'd202, 1'b0, 1'b1, 16, "untrusted copy closed on lock loss");
    idle_cycles(20);
    expect_no_request("lock loss with an untrusted header above H");
    good_copy(3, 16'd203);
    expect_copy(16'd203, 1'b1, 1'b0, 13, "copy after lock loss");
    expect_request(16'd201, 2, CAUSE_GAP, "gap after lock loss");

    good_copy(0, 16'd201);
    good_copy(1, 16'd202);
    expect_copy(16'd201, 1'b1, 1'b0, 13, "resent 201");
    expect_copy(16'd202, 1'b1, 1'b0, 13, "resent 202");
    expect_no_request("resent copies");
    expect_register(REG_ABORTS, 32'd0, "lock loss is not an egress abort");
endtask

// ----------------------------------------------------------------------------
// Reset in mid-traffic
// ----------------------------------------------------------------------------

task automatic test_reset();
    logic [31:0]  value;
    bit           error;
    logic [127:0] beat;
    int           accepted;
    int           released;

    config_access(8'h02, 4'd0, REG_CONTROL, 32'h0000_0123, value, error);
    good_copy(0, 16'd3000);
    expect_copy(16'd3000, 1'b1, 1'b0, 13, "copy before reset");

    // Traffic on every interface when the reset arrives
    req_ready = 1'b0;
    egr_tready = 1'b0;
    fork
        send_copy(1, 16'd3001, KIND_DATA, 208, 1'b0, 1'b1, 1'b0);
        send_copy(2, 16'd3002, KIND_DATA, 208, 1'b1, 1'b1, 1'b0);
        begin
            for (int index = 0; index < 20; index++) begin
                ingress_beat({96'd0, 32'(index)}, index == 19, 1'b0);
            end
        end
    join_none
    idle_cycles(100);
    check(req_valid || egr_tvalid, "traffic waiting at the ports when the reset arrives");
    @(negedge clk);
    rst_n = 1'b0;
    // The two-stage reset pipeline reaches the registers at the third edge
    for (int index = 0; index < 8; index++) begin
        @(negedge clk);
        if (index >= 2) begin
            check(!ing_tready && !egr_tvalid && !req_valid, "port active in reset");
        end
    end
    rst_n = 1'b1;
    released = cycle;
    egr_tready = 1'b1;
    req_ready = 1'b1;
    disable fork;
    lane_beats = '{default: 0};
    ing_tvalid = 1'b0;
    seg_valid = '0;
    vrd_valid = '0;
    seg_first = '0;
    seg_last = '0;

    // A configuration beat waits on the port for the first cycle of ready
    beat = '0;
    beat[7:0] = 8'h01;
    beat[21:16] = REG_CONTROL;
    @(negedge clk);
    ing_tdata = beat;
    ing_tlast = 1'b1;
    ing_tuser = 1'b1;
    ing_tvalid = 1'b1;
    accepted = -1;
    while (accepted < 0) begin
        @(posedge clk);
        if (ing_tready) begin
            accepted = cycle;
        end else begin
            check(!egr_tvalid && !req_valid, "port active while clearing");
        end
    end
    @(negedge clk);
    ing_tvalid = 1'b0;
    $display("FIGURE first_accept_after_reset_cycles %0d", accepted - released);

    // A copy whose first word meets the first open cycle is forwarded
    good_copy(3, 16'd3500);
    idle_cycles(40);
    check(responses.size() == 1 && responses[0][63:32] == 32'h0001_0800, "control reset to its default");
    responses.delete();
    foreach (copies[index]) begin
        if (copies[index].finished > released && copies[index].sequence_number != 16'd3500) begin
            $display("ERROR copy %0d left after reset", copies[index].sequence_number);
            errors++;
        end
    end
    while (copies.size() != 0 && copies[0].sequence_number != 16'd3500) begin
        void'(copies.pop_front());
    end
    expect_copy(16'd3500, 1'b1, 1'b0, 13, "first copy after reset");
    expect_no_request("first copy after reset");
    requests.delete();
    expect_register(REG_STATUS, {14'd0, 1'b0, 1'b1, 16'd3500}, "H set by the first copy");
    expect_register(REG_DELIVERED, 32'd1, "counters cleared by reset");
endtask

// ----------------------------------------------------------------------------
// Pipeline model cases
// ----------------------------------------------------------------------------

task automatic test_pipeline();
    // single_port: two headers of one word, then both verdicts, back to back
    fork
        good_copy(0, 16'd40);
        begin
            idle_cycles(1);
            good_copy(1, 16'd41);
        end
    join
    idle_cycles(20);
    expect_no_request("headers and verdicts of one word back to back");
    expect_register(REG_STATUS, {14'd0, 1'b0, 1'b1, 16'd41}, "H after two verdicts of one word");
    copies.delete();
    good_copy(2, 16'd40);
    good_copy(3, 16'd41);
    idle_cycles(20);
    expect_no_copy("later copies of 40 and 41");
    expect_register(REG_SUPPRESSED, 32'd2, "later copies suppressed");

    // jump_own_word: a copy forwarded while H is unset lands ahead of the window
    apply_reset(8);
    requests.delete();
    copies.delete();
    fork
        send_copy(0, 16'd100, KIND_DATA, 208, 1'b1, 1'b1, 1'b0);
        begin
            idle_cycles(10);
            send_copy(1, 16'd1, KIND_IDLE, 52, 1'b1, 1'b1, 1'b0);
        end
    join
    expect_request(16'd61540, 1, CAUSE_BAD, "entry of 100 released to its window number");
    expect_request(16'd2, 98, CAUSE_GAP, "gap below the jump");
    idle_cycles(50);
    expect_register(REG_STATUS, {14'd0, 1'b0, 1'b1, 16'd100}, "H after the jump");
    copies.delete();
    good_copy(2, 16'd100);
    idle_cycles(20);
    expect_no_copy("later copy of 100");
    expect_no_request("later copy of 100");
endtask

task automatic test_scan_spin();
    localparam int LOSSES = 300;
    logic [31:0] value;
    bit          error;
    int          latency;

    // List filled by gap requests for 1001 to 1599
    good_copy(0, 16'd1000);
    req_ready = 1'b0;
    for (int index = 1; index <= LOSSES; index++) begin
        spawn_copy(index % 4, 16'd1000 + 16'(2 * index), 52, 1'b1);
        idle_cycles(15);
    end
    wait (active_sends == 0);
    idle_cycles(50);
    expect_register(REG_LIST_FULL, 32'(LOSSES - LIST_HOLDS), "gap requests dropped");

    // Rescan distance of 64
    // Words 31 to 47 now trail H by the distance. 1505 stays INFLIGHT, so the
    // scan must read word 47 again until its copy ends.
    open_copy(0, 16'd1505);
    config_access(8'h02, 4'd0, REG_CONTROL, 32'h0001_0040, value, error);
    idle_cycles(1500);

    // 1001 is received while the list is still full, so the scan, which waits
    // for room before it reads, must not ask for it.
    good_copy(1, 16'd1001);
    idle_cycles(20);
    check(requests.size() == 0, "request left while req_ready was low");

    req_ready = 1'b1;
    expect_request_series(16'd1001, 2, LIST_HOLDS, CAUSE_GAP, "gap requests");
    expect_request_series(16'd1003, 2, 251, CAUSE_SCAN, "scan of words 31 to 46");
    idle_cycles(100);
    expect_no_request("scan of word 47 while 1505 is in flight");

    // Bad verdict while the scan reads word 47 again
    send_copy(2, 16'd1601, KIND_DATA, 52, 1'b0, 1'b1, 1'b0);
    latency = -1;
    for (int waited = 0; waited < 40 && requests.size() == 0; waited++) begin
        @(posedge clk);
    end
    if (requests.size() != 0) begin
        latency = requests[0].seen - verdict_cycle[2];
    end
    $display("FIGURE request_latency_scan_busy_cycles %0d", latency);
    check(latency > 0 && latency <= 9, $sformatf("verdict to request in %0d cycles with the scan busy", latency));
    expect_request(16'd1601, 1, CAUSE_BAD, "bad verdict ahead of the scan");

    close_copy(0, 16'd1505, 1'b1, 1'b1);
    expect_request_series(16'd1507, 2, 15, CAUSE_SCAN, "scan of word 47 after 1505");
    idle_cycles(100);
    expect_no_request("scan after word 47");
    expect_register(REG_LIST_FULL, 32'(LOSSES - LIST_HOLDS), "no scan request dropped");
    copies.delete();
endtask

// ----------------------------------------------------------------------------
// Message model cases
// ----------------------------------------------------------------------------

task automatic test_reset_duplicate();
    good_copy(0, 16'd9);

    // 10 waits out a valid gap of two codewords while 11 overtakes it
    fork
        begin
            open_copy(1, 16'd10);
            idle_cycles(120);
            close_copy(1, 16'd10, 1'b1, 1'b1);
        end
        begin
            idle_cycles(14);
            good_copy(2, 16'd11);
        end
    join
    expect_request(16'd10, 1, CAUSE_GAP, "gap over 10 in flight");
    expect_copy(16'd9, 1'b1, 1'b0, 13, "copy of 9");
    expect_copy(16'd11, 1'b1, 1'b0, 13, "copy of 11");
    expect_copy(16'd10, 1'b1, 1'b0, 52, "copy of 10 before reset");
    expect_no_request("copies before reset");

    // The decoders are not part of this bench, so there is no lock to regain.
    // The resend is sent once the clearing after reset has ended.
    apply_reset(8);
    good_copy(0, 16'd10);
    expect_copy(16'd10, 1'b1, 1'b0, 13, "resend of 10 after reset");
    idle_cycles(20);
    expect_no_copy("resend of 10 after reset");
    expect_no_request("resend of 10 after reset");
    expect_register(REG_DELIVERED, 32'd1, "deliveries counted from reset");
    expect_register(REG_STATUS, {14'd0, 1'b0, 1'b1, 16'd10}, "H set by the resend");
endtask

task automatic test_unset_claim_release();
    int sent;

    apply_reset(8);
    requests.delete();
    copies.delete();

    // The header of 1 reads 4097 and its verdict comes last
    open_copy(1, 16'd4097);
    good_copy(0, 16'd0);
    good_copy(2, 16'd2);
    expect_request(16'd1, 1, CAUSE_GAP, "gap over the entry taken by 4097");
    close_copy(1, 16'd4097, 1'b0, 1'b0);
    expect_request(16'd1, 1, CAUSE_BAD, "entry of 4097 released as 1");
    expect_copy(16'd0, 1'b1, 1'b0, 13, "copy of 0");
    expect_copy(16'd2, 1'b1, 1'b0, 13, "copy of 2");
    expect_copy(16'd4097, 1'b0, 1'b0, 52, "copy of 4097");

    // Every resend of 1 is lost on the line. Word 0 is scanned once its last
    // number, 31, trails H by the distance of 2,048.
    run_slots(16'd3, 2076, 52, 1'b0, 1'b0, sent);
    idle_cycles(200);
    expect_register(REG_STATUS, {14'd0, 1'b0, 1'b1, 16'd2078}, "H short of the scan of word 0");
    expect_no_request("scan before word 0 trails H by the distance");
    run_slots(16'd2079, 21, 52, 1'b0, 1'b0, sent);
    idle_cycles(200);
    expect_request(16'd1, 1, CAUSE_SCAN, "scan of the released entry");
    expect_no_request("scan after the released entry");
    expect_register(REG_EXPIRED, 32'd0, "entries expired");
    copies.delete();
endtask

task automatic test_claim_on_lost();
    // List filled while H is unset
    // Bad copies of 200 to 457 leave LOST entries, which the advance of H
    // clears before the scan can reach them.
    req_ready = 1'b0;
    for (int index = 0; index < LIST_HOLDS; index++) begin
        spawn_copy(index % 4, 16'd200 + 16'(index), 52, 1'b0);
        idle_cycles(14);
    end
    wait (active_sends == 0);
    idle_cycles(50);
    expect_register(REG_REQUESTS, 32'(LIST_HOLDS), "requests waiting");
    expect_register(REG_LIST_FULL, 32'd0, "requests dropped while filling");

    // Range request for 101 and 102 dropped
    good_copy(0, 16'd100);
    idle_cycles(2 * SLOT_CYCLES);
    good_copy(3, 16'd103);
    idle_cycles(20);
    expect_register(REG_LIST_FULL, 32'd1, "range request for 101 and 102 dropped");

    // Garbled header holds 101
    // At H = 2,175 word 3 comes within the scan's reach, but the full list
    // keeps the scan waiting.
    open_copy(0, 16'd101);
    run_beside_lane_zero(16'd104, 2097);
    close_copy(0, 16'd101, 1'b0, 1'b0);
    idle_cycles(20);
    expect_register(REG_LIST_FULL, 32'd2, "release request for 101 dropped");
    expect_register(REG_STATUS, {14'd0, 1'b0, 1'b1, 16'd2200}, "H after the run");
    check(requests.size() == 0, "request left while req_ready was low");

    req_ready = 1'b1;
    expect_request_series(16'd200, 1, LIST_HOLDS, CAUSE_BAD, "requests of the bad copies");
    expect_request(16'd101, 2, CAUSE_SCAN, "scan of 101 and 102");
    idle_cycles(200);
    expect_no_request("scan after 101 and 102");
    expect_register(REG_EXPIRED, 32'(LIST_HOLDS), "entries of the bad copies expired");

    // Pull-back of the scan
    // The scan has passed 101 now. Another copy with a garbled header takes
    // 101 and gives it back LOST, and its request meets a full list again.
    req_ready = 1'b0;
    for (int index = 0; index < LIST_HOLDS; index++) begin
        spawn_copy(index % 4, 16'd2202 + 16'(2 * index), 52, 1'b1);
        idle_cycles(14);
    end
    wait (active_sends == 0);
    idle_cycles(50);
    send_copy(1, 16'd101, KIND_DATA, 52, 1'b0, 1'b0, 1'b0);
    idle_cycles(20);
    expect_register(REG_LIST_FULL, 32'd3, "second release request for 101 dropped");
    check(requests.size() == 0, "request left while req_ready was low");

    req_ready = 1'b1;
    expect_request_series(16'd2201, 2, LIST_HOLDS, CAUSE_GAP, "gap requests");
    expect_request(16'd101, 2, CAUSE_SCAN, "scan of 101 and 102 after the pull-back");
    idle_cycles(300);
    expect_no_request("scan after the pull-back");
    expect_register(REG_STATUS, {14'd0, 1'b0, 1'b1, 16'd2716}, "H below 4,133");
    copies.delete();
endtask

// ----------------------------------------------------------------------------
// Four lanes in step
// ----------------------------------------------------------------------------

// One segment at the decoder's pace: four codewords of 52 words with 8
// cycles without valid between them and after the last
task automatic send_segment(input int lane, input logic [15:0] number);
    for (int word = 0; word < 4 * CODEWORD_WORDS; word++) begin
        @(negedge clk);
        seg_valid[lane] = 1'b1;
        seg_first[lane] = word == 0;
        seg_last[lane]  = word == 4 * CODEWORD_WORDS - 1;
        seg_data[lane]  = word == 0 ? {8'h00, KIND_DATA, number} : {number, 16'(word)};
        vrd_valid[lane] = 1'b0;
        if (word == 4 * CODEWORD_WORDS - 1) begin
            vrd_valid[lane]    = 1'b1;
            vrd_seq[lane]      = number;
            vrd_kind[lane]     = KIND_DATA[1:0];
            vrd_trusted[lane]  = 1'b1;
            vrd_crc_good[lane] = 1'b1;
        end
        if (word % CODEWORD_WORDS == CODEWORD_WORDS - 1) begin
            @(negedge clk);
            seg_valid[lane] = 1'b0;
            seg_first[lane] = 1'b0;
            seg_last[lane]  = 1'b0;
            vrd_valid[lane] = 1'b0;
            idle_cycles(7);
        end
    end
endtask

// Every slot holds a good data segment in order, lane k carrying n + k in
// each round and starting delay[k] cycles after lane 0. With egress and
// requests always ready, every copy must leave whole and nothing be asked for.
task automatic run_rounds(input logic [15:0] first_number, input int rounds, input int delay[4]);
    for (int lane = 0; lane < 4; lane++) begin
        active_sends++;
        fork
            automatic int this_lane = lane;
            begin
                idle_cycles(delay[this_lane]);
                for (int round = 0; round < rounds; round++) begin
                    send_segment(this_lane, first_number + 16'(4 * round + this_lane));
                end
                active_sends--;
            end
        join_none
    end
    wait (active_sends == 0);
    idle_cycles(100);
endtask

task automatic test_phases();
    int          delays[6][4] = '{'{0, 0, 0, 0}, '{0, 1, 2, 3}, '{0, 2, 4, 6}, '{0, 1, 1, 2},
                                  '{0, 0, 2, 2}, '{0, 2, 3, 5}};
    logic [15:0] number;
    int          whole;

    good_copy(0, 16'd19999);
    expect_copy(16'd19999, 1'b1, 1'b0, 13, "copy before the rounds");
    number = 16'd20000;
    for (int pattern = 0; pattern < 6; pattern++) begin
        run_rounds(number, 30, delays[pattern]);
        whole = 0;
        foreach (copies[index]) begin
            if (copies[index].crc_good && !copies[index].aborted && copies[index].beats == 52
                && copies[index].second_word == {copies[index].sequence_number, 16'd1}) begin
                whole++;
            end
        end
        check(whole == 120, $sformatf("lanes %0d %0d %0d %0d cycles apart: %0d of 120 copies whole",
                                      delays[pattern][0], delays[pattern][1], delays[pattern][2],
                                      delays[pattern][3], whole));
        check(requests.size() == 0, $sformatf("lanes %0d %0d %0d %0d cycles apart: %0d requests",
                                              delays[pattern][0], delays[pattern][1], delays[pattern][2],
                                              delays[pattern][3], requests.size()));
        copies.delete();
        requests.delete();
        number += 16'd120;
    end
    expect_register(REG_ABORTS, 32'd0, "aborts with four lanes in step");
    expect_register(REG_DELIVERED, 32'd721, "copies delivered with four lanes in step");
endtask

// ----------------------------------------------------------------------------
// Host handshake outputs at the start of a reset
// ----------------------------------------------------------------------------

// A reset meets an ingress segment, a held request and a held copy. Egress
// turns ready with the reset, so a copy's beat still valid at edge 3 would
// leave there.
task automatic test_reset_edge();
    good_copy(0, 16'd3000);
    expect_copy(16'd3000, 1'b1, 1'b0, 13, "copy before reset");

    req_ready = 1'b0;
    egr_tready = 1'b0;
    fork
        send_copy(1, 16'd3001, KIND_DATA, 52, 1'b0, 1'b1, 1'b0);
        send_copy(2, 16'd3002, KIND_DATA, 208, 1'b1, 1'b1, 1'b0);
        begin
            int index;
            index = 0;
            @(negedge clk);
            ing_tdata  = '0;
            ing_tlast  = 1'b0;
            ing_tuser  = 1'b0;
            ing_tvalid = 1'b1;
            forever begin
                @(posedge clk);
                if (ing_tready) begin
                    index++;
                    @(negedge clk);
                    ing_tdata = {96'd0, 32'(index)};
                    ing_tlast = index % 52 == 51;
                end
            end
        end
    join_none
    idle_cycles(100);
    @(negedge clk);
    check(ing_tvalid && ing_tready && egr_tvalid && req_valid, "traffic at every host port when the reset arrives");
    rst_n = 1'b0;
    egr_tready = 1'b1;

    // After edge e of the low phase, the outputs are those that edge e + 1 samples
    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
        @(negedge clk);
        if (edge_number >= 2) begin
            check(!ing_tready && !egr_tvalid && !req_valid,
                  $sformatf("ing_tready %0b egr_tvalid %0b req_valid %0b sampled at edge %0d of the low phase",
                            ing_tready, egr_tvalid, req_valid, edge_number + 1));
        end
    end
    rst_n = 1'b1;
    req_ready = 1'b1;
    disable fork;
    lane_beats = '{default: 0};
    ing_tvalid = 1'b0;
    seg_valid = '0;
    vrd_valid = '0;
    seg_first = '0;
    seg_last = '0;
    copies.delete();
    requests.delete();

    while (!ing_tready) begin
        @(negedge clk);
        check(!egr_tvalid && !req_valid, "port active while clearing");
    end
    good_copy(2, 16'd3500);
    expect_copy(16'd3500, 1'b1, 1'b0, 13, "first copy after reset");
    expect_no_request("first copy after reset");
endtask

// ----------------------------------------------------------------------------
// Selection
// ----------------------------------------------------------------------------

task automatic run_test(input string name);
    case (name)
        "config":   test_config();
        "ingress":  test_ingress();
        "overflow": test_overflow();
        "sequence": test_sequence();
        "idle":     test_idle();
        "untrusted": test_untrusted();
        "list":     test_list();
        "rescan":   test_rescan();
        "lockloss": test_lockloss();
        "reset":    test_reset();
        "pipeline": test_pipeline();
        "reset_duplicate":     test_reset_duplicate();
        "unset_claim_release": test_unset_claim_release();
        "claim_on_lost":       test_claim_on_lost();
        "scan_spin":           test_scan_spin();
        "phases":              test_phases();
        "reset_edge":          test_reset_edge();
        default: begin
            $display("ERROR unknown test %s", name);
            errors++;
        end
    endcase
endtask
