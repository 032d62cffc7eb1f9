// ============================================================================
// arq_egress_monitor.sv
// Egress stream consumer and copy checker
// ============================================================================

module arq_egress_monitor (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] egr_tdata,
    input  logic         egr_tvalid,
    output logic         egr_tready,
    input  logic         egr_tlast,
    input  logic [2:0]   egr_tid,
    input  logic [17:0]  egr_tuser
);

    import arq_bench_pkg::*;

    byte unsigned copy_bytes [LANES][SEGMENT_BYTES];
    bit           copy_active [LANES];
    int           copy_beats [LANES];
    int           copy_number [LANES];
    bit           previous_stalled = 0;
    logic [150:0] previous_beat    = '0;

    initial begin
        egr_tready = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            copy_active[lane] = 0;
            copy_beats[lane]  = 0;
            copy_number[lane] = 0;
        end
    end

    function automatic void good_copy(int lane, int number);
        int       index;
        segment_t sent;
        index = index_of(number);
        if (!index_sent(index)) begin
            report_error($sformatf("lane %0d delivered %0d with good status, a number never sent", lane, number));
            return;
        end
        sent = sent_segment[index];
        for (int position = 0; position < SEGMENT_BYTES; position++) begin
            if (copy_bytes[lane][position] != sent[position]) begin
                report_error($sformatf("lane %0d delivered %0d with good status but byte %0d is %02x, sent %02x",
                                       lane, number, position, copy_bytes[lane][position], sent[position]));
                return;
            end
        end
        if (delivered_good.exists(index)) begin
            report_error($sformatf("lane %0d delivered %0d with good status a second time", lane, number));
        end
        delivered_good[index] = 1;
        lane_good[lane]++;
        good_copies++;
        // The lanes' last beats repeat in a pattern of four gaps, so the window
        // closes after a whole number of rounds
        if (payload_measuring && payload_copies < payload_target) begin
            if (payload_copies < 0) begin
                payload_start_ns = $realtime;
            end
            payload_copies++;
            payload_end_ns = $realtime;
        end
    endfunction

    function automatic void copy_end(int lane, bit crc_good, bit abort);
        int number;
        number = copy_number[lane];
        copy_active[lane] = 0;
        if (abort) begin
            if (egr_tdata != '0) begin
                report_error($sformatf("lane %0d copy of %0d closes with abort and data %032x", lane, number, egr_tdata));
            end
            if (crc_good) begin
                report_error($sformatf("lane %0d copy of %0d closes with abort and crc_good set", lane, number));
            end
            aborted_copies++;
            aborted_number[index_of(number)] = aborted_number.exists(index_of(number))
                                             ? aborted_number[index_of(number)] + 1 : 1;
            return;
        end
        if (copy_beats[lane] != SEGMENT_BEATS) begin
            report_error($sformatf("lane %0d copy of %0d ended after %0d beats without abort", lane, number, copy_beats[lane]));
            return;
        end
        if (crc_good) begin
            good_copy(lane, number);
        end else begin
            bad_copies++;
            last_bad_copy_cycle[index_of(number)] = cycle;
            if (number == latency_number && latency_bad_cycle < 0) begin
                latency_bad_cycle = cycle;
            end
        end
    endfunction

    function automatic void response_beat();
        config_packet_t expected;
        if (!egr_tlast || egr_tuser != 0) begin
            report_error($sformatf("configuration response with egr_tlast %0b and egr_tuser %05x", egr_tlast, egr_tuser));
        end
        if (expected_responses.size() == 0) begin
            report_error($sformatf("configuration response %032x with no request outstanding", egr_tdata));
            return;
        end
        expected = expected_responses.pop_front();
        if ((egr_tdata & expected.mask) != (expected.response & expected.mask)) begin
            report_error($sformatf("configuration response %032x, expected %032x under mask %032x",
                                   egr_tdata, expected.response, expected.mask));
        end
        config_outstanding--;
        config_left_cycle = cycle;
        last_response     = egr_tdata;
        responses_seen++;
    endfunction

    always @(posedge clk) begin
        logic [150:0] current_beat;
        int           lane;

        current_beat = {egr_tdata, egr_tlast, egr_tid, egr_tuser, 1'b1};
        if (!rst_n || !judged) begin
            for (int index = 0; index < LANES; index++) begin
                copy_active[index] = 0;
            end
            previous_stalled = 0;
        end else begin
            if (previous_stalled && (!egr_tvalid || current_beat != previous_beat)) begin
                report_error("egress beat changed while egr_tready was low");
            end
            if (egr_tvalid && egr_tready && cycle >= trace_from && cycle <= trace_to) begin
                $display("TRACE cycle %0d egress tid %0d tuser %05x tlast %0b data %032x", cycle, egr_tid, egr_tuser, egr_tlast, egr_tdata);
            end
            if (egr_tvalid && egr_tready) begin
                if (egr_tid == 3'd4) begin
                    response_beat();
                end else if (egr_tid > 3'd4) begin
                    report_error($sformatf("egress beat with tid %0d", egr_tid));
                end else begin
                    lane = int'(egr_tid);
                    if (!copy_active[lane]) begin
                        copy_active[lane] = 1;
                        copy_beats[lane]  = 0;
                        copy_number[lane] = int'(egr_tuser[15:0]);
                        if (copy_number[lane] == watch_copy_number) begin
                            watch_copy_cycle = cycle;
                        end
                    end else if (int'(egr_tuser[15:0]) != copy_number[lane]) begin
                        report_error($sformatf("lane %0d copy of %0d changed its sequence to %0d at beat %0d",
                                               lane, copy_number[lane], egr_tuser[15:0], copy_beats[lane]));
                    end
                    if (copy_beats[lane] < SEGMENT_BEATS) begin
                        for (int lane_byte = 0; lane_byte < 16; lane_byte++) begin
                            copy_bytes[lane][16 * copy_beats[lane] + lane_byte] = egr_tdata[8 * lane_byte +: 8];
                        end
                    end
                    copy_beats[lane]++;
                    if (egr_tlast) begin
                        copy_end(lane, egr_tuser[16], egr_tuser[17]);
                    end else if (copy_beats[lane] == SEGMENT_BEATS) begin
                        report_error($sformatf("lane %0d copy of %0d has no egr_tlast on beat 52", lane, copy_number[lane]));
                        copy_active[lane] = 0;
                    end
                end
            end
            previous_stalled = egr_tvalid && !egr_tready;
            previous_beat    = current_beat;
        end
        if (!judged) begin
            egr_tready <= 1'(random_next());
        end else begin
            egr_tready <= !egress_hold && (egress_ready_percent >= 100 || random_below(100) < egress_ready_percent);
        end
    end

endmodule
