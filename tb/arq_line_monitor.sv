// ============================================================================
// arq_line_monitor.sv
// Checker of one transmit lane against the ingress record
// ============================================================================

module arq_line_monitor (
    input  logic        clk,
    input  int          lane_index,
    input  logic        restart,
    input  logic [31:0] tx_data,
    input  logic        tx_valid
);

    import arq_bench_pkg::*;

    localparam int DEPTH = 32768;

    byte unsigned stream [DEPTH];
    int           filled [64];
    bit           started       = 0;
    bit           valid_dropped = 0;
    bit           unwritten_bad = 0;
    int           line_word     = 0;

    initial begin
        for (int slot = 0; slot < 64; slot++) begin
            filled[slot] = 0;
        end
        tx_first_valid[lane_index] = -1;
    end

    always @(posedge clk) begin
        int    line_byte;
        int    stream_byte;
        int    slot;
        slot_t received;

        if (restart) begin
            started       = 0;
            valid_dropped = 0;
            line_word     = 0;
            for (int index = 0; index < 64; index++) begin
                filled[index] = 0;
            end
            tx_first_valid[lane_index] = -1;
        end else if (tx_valid) begin
            if (!started) begin
                started = 1;
                tx_first_valid[lane_index] = cycle;
                if (lane_index > 0 && (tx_first_valid[0] < 0 || cycle - tx_first_valid[0] != 60 * lane_index)) begin
                    report_error($sformatf("lane %0d first slot at cycle %0d, lane 0 at %0d", lane_index, cycle, tx_first_valid[0]));
                end
            end
            for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
                line_byte   = 4 * line_word + lane_byte;
                stream_byte = line_byte - 240 * (line_byte % BRANCHES);
                if (stream_byte < 0) begin
                    if (tx_data[8 * lane_byte +: 8] != 0 && !unwritten_bad) begin
                        unwritten_bad = 1;
                        report_error($sformatf("lane %0d word %0d: unwritten branch byte %0d reads %02x",
                                               lane_index, line_word, lane_byte, tx_data[8 * lane_byte +: 8]));
                    end
                end else begin
                    stream[stream_byte % DEPTH] = tx_data[8 * lane_byte +: 8];
                    slot = stream_byte / SLOT_BYTES;
                    filled[slot % 64]++;
                    if (filled[slot % 64] == SLOT_BYTES) begin
                        filled[slot % 64] = 0;
                        for (int position = 0; position < SLOT_BYTES; position++) begin
                            received[position] = stream[(SLOT_BYTES * slot + position) % DEPTH];
                        end
                        arq_bench::check_line_slot(lane_index, slot, received);
                    end
                end
            end
            line_word++;
        end else if (started && !valid_dropped) begin
            valid_dropped = 1;
            report_error($sformatf("lane %0d valid dropped at word %0d after its first slot", lane_index, line_word));
        end
    end

endmodule
