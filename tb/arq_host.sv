// ============================================================================
// arq_host.sv
// Host model of the ingress and request streams
// ============================================================================

module arq_host (
    input  logic         clk,
    input  logic         rst_n,
    output logic [127:0] ing_tdata,
    output logic         ing_tvalid,
    input  logic         ing_tready,
    output logic         ing_tlast,
    output logic         ing_tuser,
    input  logic [63:0]  req_data,
    input  logic         req_valid,
    output logic         req_ready
);

    import arq_bench_pkg::*;

    localparam int MAX_BEATS = 72;

    // A long segment runs past the dealer's 6-bit beat count (64 beats)
    int long_beats = 70;

    initial begin
        void'($value$plusargs("long_beats=%d", long_beats));
    end

    logic [127:0]   beats [MAX_BEATS];
    int             total_beats  = 0;
    int             beat         = 0;
    bit             active       = 0;
    bit             is_config    = 0;
    config_packet_t packet;
    int             index        = 0;
    int             shape        = SHAPE_NORMAL;
    int             pause_left   = 0;
    int             pause_at     = -1;
    int             gap_left     = 0;
    beat_times_t    beat_times;
    longint         beat_due [SEGMENT_BEATS];

    bit             opened           = 0;
    bit             previous_stalled = 0;
    logic [63:0]    previous_data    = '0;
    bit             previous_handshake = 1;
    longint         valid_since      = -1;

    initial begin
        ing_tdata  = '0;
        ing_tvalid = 1'b0;
        ing_tlast  = 1'b0;
        ing_tuser  = 1'b0;
        req_ready  = 1'b0;
        packet     = '0;
    end

    function automatic void start_config(input config_packet_t next);
        packet      = next;
        is_config   = 1;
        active      = 1;
        beat        = 0;
        total_beats = next.beats;
        pause_at    = -1;
        for (int position = 0; position < total_beats; position++) begin
            beats[position] = next.beat;
            beats[position][127:120] = 8'(position);
        end
    endfunction

    function automatic void start_segment(int next_index_to_send);
        segment_t segment;
        index       = next_index_to_send;
        segment     = sent_segment[index];
        shape       = next_shape;
        next_shape  = SHAPE_NORMAL;
        is_config   = 0;
        active      = 1;
        beat        = 0;
        pause_at    = -1;
        total_beats = SEGMENT_BEATS;
        for (int position = 0; position < SEGMENT_BEATS; position++) begin
            beat_times[position] = -1;
            beat_due[position]   = -1;
            for (int lane_byte = 0; lane_byte < 16; lane_byte++) begin
                beats[position][8 * lane_byte +: 8] = segment[16 * position + lane_byte];
            end
        end
        case (shape)
            SHAPE_SHORT: begin
                total_beats = 30;
                malformed_sent++;
            end
            SHAPE_LONG: begin
                total_beats = long_beats;
                malformed_sent++;
                for (int position = SEGMENT_BEATS; position < long_beats; position++) begin
                    beats[position] = {4{random_next()}};
                end
            end
            SHAPE_UNDERRUN: begin
                pause_at = 20;
                underruns_sent++;
            end
            SHAPE_LATE: begin
                underruns_sent++;
            end
            default: begin
            end
        endcase
    endfunction

    // Beat 13c + x of a late segment is taken e cycles after the last cycle
    // that keeps its low word (decision + 60c + 4x). Beats of pool lane 0
    // come at e = 3, which drops both words in the cycle in which the pool
    // lane compares their window, and the others at 0, 1 or 2.
    function automatic void schedule_late(longint first_cycle);
        longint decision;
        int     lateness;
        decision = next_decision(first_cycle + 1);
        for (int position = 1; position < SEGMENT_BEATS; position++) begin
            lateness = (position % 4 == 0) ? 3 : (position + late_segments) % 3;
            beat_due[position] = decision + 60 * (position / 13) + 4 * (position % 13) + lateness;
        end
        late_segments++;
    endfunction

    // Record of a finished segment packet, as the line must carry it
    function automatic void segment_done();
        segment_t expected;
        expected = sent_segment[index];
        case (shape)
            SHAPE_SHORT: begin
                for (int position = 16 * total_beats; position < SEGMENT_BYTES; position++) begin
                    expected[position] = 8'h00;
                end
                ingress_push(expected, index, VARIANT_MODIFIED, beat_times);
            end
            SHAPE_UNDERRUN, SHAPE_LATE: begin
                ingress_push(expected, index, VARIANT_TIMED, beat_times);
            end
            default: begin
                ingress_push(expected, index, VARIANT_EXACT, beat_times);
            end
        endcase
    endfunction

    // Ingress
    always @(posedge clk) begin
        int next_index_to_send;

        if (!rst_n) begin
            if (active && !is_config) begin
                active = 0;
            end
            if (active && is_config && beat > 0) begin
                active = 0;
            end
            if (!active && first_access_armed && config_queue.size() > 0) begin
                start_config(config_queue.pop_front());
                first_access_armed = 0;
                first_access_cycle = -2;
            end
            gap_left   = 0;
            pause_left = 0;
            opened     = 0;
        end else if (judged && ing_tvalid && !ing_tready) begin
            // The two-beat buffer is empty when a segment starts, so only
            // the third beat can meet a stall
            if (active && !is_config && beat < 2 && opened && config_outstanding == 0
                && cycle > config_left_cycle + 2) begin
                report_error($sformatf("ingress stalled at beat %0d of a segment with no response outstanding", beat));
            end
        end else if (judged && ing_tvalid && ing_tready) begin
            if (first_access_cycle == -2) begin
                first_access_cycle = cycle;
            end
            if (config_outstanding > 0) begin
                report_error("ingress beat accepted while a configuration response was outstanding");
            end
            if (!is_config && beat == 0) begin
                first_beat_cycle = cycle;
                if (shape == SHAPE_LATE) begin
                    schedule_late(cycle);
                end
            end
            if (!is_config && beat < SEGMENT_BEATS) begin
                beat_times[beat] = cycle;
            end
            if (is_config && beat == 0 && total_beats == 1) begin
                if (config_outstanding > 0) begin
                    report_error("configuration packet accepted while a response was outstanding");
                end
                config_outstanding++;
                config_sent++;
                expected_responses.push_back(packet);
            end
            beat++;
            if (beat == pause_at) begin
                pause_left = 200;
            end
            if (beat == 1 && !is_config && pause_after_first) begin
                pause_left = 1;
            end
            if (beat == total_beats) begin
                active = 0;
                if (!is_config) begin
                    segment_done();
                end
                gap_left = host_gap_max > 0 ? random_below(host_gap_max + 1) : 0;
            end
        end

        if (rst_n && judged && !active && gap_left == 0) begin
            if (config_queue.size() > 0 && config_outstanding == 0) begin
                start_config(config_queue.pop_front());
            end else if (segments_to_ingress) begin
                next_index_to_send = next_to_send();
                if (next_index_to_send >= 0) begin
                    start_segment(next_index_to_send);
                end
            end
        end
        if (gap_left > 0) begin
            gap_left--;
        end
        if (rst_n && ing_tready) begin
            opened = 1;
        end

        if (!judged && rst_n) begin
            ing_tvalid <= 1'(random_next());
            ing_tdata  <= {4{random_next()}};
            ing_tlast  <= 1'(random_next());
            ing_tuser  <= 1'(random_next());
        end else if (active && pause_left == 0 && (is_config || beat >= SEGMENT_BEATS || cycle + 1 >= beat_due[beat])) begin
            ing_tvalid <= 1'b1;
            ing_tdata  <= beats[beat];
            ing_tlast  <= beat == total_beats - 1;
            ing_tuser  <= is_config;
        end else begin
            ing_tvalid <= 1'b0;
            ing_tdata  <= {4{random_next()}};
            ing_tlast  <= 1'(random_next());
            ing_tuser  <= 1'(random_next());
        end
        if (pause_left > 0) begin
            pause_left--;
        end
    end

    // Requests
    always @(posedge clk) begin
        int first;
        int count;
        int cause;

        if (rst_n && judged) begin
            if (previous_stalled && (!req_valid || req_data != previous_data)) begin
                report_error($sformatf("req_data changed from %016x to %016x while req_ready was low", previous_data, req_data));
            end
            if (req_valid && (previous_handshake || valid_since < 0)) begin
                valid_since = cycle;
            end
            if (req_valid && req_ready && cycle >= trace_from && cycle <= trace_to) begin
                $display("TRACE cycle %0d request %016x", cycle, req_data);
            end
            if (req_valid && req_ready) begin
                first = int'(req_data[15:0]);
                count = int'(req_data[28:16]);
                cause = int'(req_data[30:29]);
                if (req_data[63:31] != 0) begin
                    report_error($sformatf("request %016x has reserved bits set", req_data));
                end
                if (count < 1 || count > WINDOW) begin
                    report_error($sformatf("request for %0d has count %0d", first, count));
                end else begin
                    if (cause == CAUSE_CRC && first == latency_number && latency_request_cycle < 0) begin
                        latency_request_cycle = valid_since;
                    end
                    request_seen(first, count, cause);
                end
            end
            previous_stalled   = req_valid && !req_ready;
            previous_data      = req_data;
            previous_handshake = req_valid && req_ready;
            if (!req_valid) begin
                valid_since = -1;
            end
        end else begin
            previous_stalled   = 0;
            previous_handshake = 1;
            valid_since        = -1;
        end
        // One request is taken at the edge after a configuration packet
        if (judged && pulse_on_config && ing_tvalid && ing_tready && ing_tuser) begin
            pulse_on_config = 0;
            req_ready <= 1'b1;
        end else begin
            req_ready <= judged ? !request_hold : 1'(random_next());
        end
    end

endmodule
