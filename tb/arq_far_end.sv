// ============================================================================
// arq_far_end.sv
// Behavioural far-end transmitter of four lanes
// ============================================================================

module arq_far_end (
    input  logic             clk,
    input  logic             enable,
    output logic [3:0][31:0] tx_data,
    output logic [3:0]       tx_valid
);

    import arq_bench_pkg::*;

    link_ref_pkg::conv_interleaver interleavers [LANES];
    slot_t       current [LANES];
    bit          running    = 0;
    longint      start      = 0;
    bit          n_valid    = 0;
    logic [15:0] n_highest  = '0;
    int          data_slots = 0;
    int          idle_slots = 0;

    initial begin
        tx_data  = '0;
        tx_valid = '0;
    end

    // Slot dealing: a retransmission or new segment if one is ready, else an idle
    function automatic void deal(int lane);
        int                              index;
        slot_t                           bytes;
        segment_t                        idle;
        index = next_to_send();
        if (index >= 0) begin
            bytes = sent_slot[index];
            if (!n_valid || link_ref_pkg::sequence_is_new(16'(number_of(index)), n_highest)) begin
                n_highest = 16'(number_of(index));
                n_valid   = 1;
            end
            data_slots++;
        end else begin
            build_segment(int'(n_highest), n_valid ? KIND_IDLE : KIND_IDLE_NONE, 0, idle);
            encode_slot(idle, bytes);
            idle_slots++;
        end
        current[lane] = bytes;
    endfunction

    // A restart gives fresh interleavers, so unwritten branches send zeros
    always @(posedge clk) begin
        longint      lane_cycle;
        int          position;
        logic [31:0] stream_word;
        logic [31:0] word;
        logic [3:0]  flags;
        logic [3:0]  written;

        if (!enable) begin
            running  = 0;
            tx_valid <= '0;
            tx_data  <= '0;
        end else begin
            if (!running) begin
                running   = 1;
                start     = cycle;
                far_start = cycle;
                n_valid = 0;
                for (int lane = 0; lane < LANES; lane++) begin
                    interleavers[lane] = new(1'b0);
                end
            end
            for (int lane = 0; lane < LANES; lane++) begin
                lane_cycle = cycle - start - 60 * lane;
                if (lane_cycle < 0) begin
                    tx_valid[lane] <= 1'b0;
                    tx_data[lane]  <= '0;
                end else begin
                    if (lane_cycle % SLOT_CYCLES == 0) begin
                        deal(lane);
                    end
                    position = 4 * int'(lane_cycle % SLOT_CYCLES);
                    stream_word = {current[lane][position + 3], current[lane][position + 2],
                                   current[lane][position + 1], current[lane][position]};
                    interleavers[lane].push_word(stream_word, 4'h0, word, flags, written);
                    tx_valid[lane] <= 1'b1;
                    tx_data[lane]  <= word;
                end
            end
        end
    end

endmodule
