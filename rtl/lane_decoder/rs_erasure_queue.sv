// ============================================================================
// rs_erasure_queue.sv
// Two erasure position queues, one per codeword in turn
// ============================================================================

module rs_erasure_queue
    import rs_decoder_pkg::*;
(
    input  logic       clk,
    input  logic       reset,
    input  logic       word_accepted,
    input  logic       word_first,
    input  logic       word_last,
    input  logic [5:0] word_index,
    input  logic [3:0] in_erase,
    input  logic       fill_slot,
    input  logic       read_enable,
    input  logic       read_slot,
    input  logic [4:0] read_index,
    output logic [5:0] closed_count,
    output logic       position_valid,
    output logic [7:0] position
);

    logic [7:0] entry [2][QUEUE_DEPTH];

    // Compact the flagged lanes ahead of the input register, which takes
    // the compaction off the entry write path.
    logic [2:0]      port_flagged;
    logic [3:0][1:0] port_lane;
    logic [2:0]      flagged;
    logic [3:0][1:0] lane;
    logic [3:0]      rank_valid;

    always_comb begin
        port_flagged = 3'd0;
        port_lane    = '0;
        for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
            if (in_erase[byte_lane]) begin
                port_lane[port_flagged[1:0]] = 2'(byte_lane);
                port_flagged                 = port_flagged + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        flagged <= port_flagged;
        lane    <= port_lane;
        for (int rank = 0; rank < 4; rank++) begin
            rank_valid[rank] <= port_flagged > 3'(rank);
        end
    end

    // Fill count, binary and one-hot. The one-hot copy keeps the entry
    // write enables two gates deep behind word_first.
    logic [5:0]           fill_count;
    logic [QUEUE_DEPTH:0] fill_onehot;
    logic [5:0]           base_count;
    logic [QUEUE_DEPTH:0] base_onehot;
    logic [6:0]           total;
    logic [5:0]           next_count;
    logic [QUEUE_DEPTH:0] next_onehot;

    assign base_count  = word_first ? 6'd0 : fill_count;
    assign base_onehot = word_first ? {{QUEUE_DEPTH{1'b0}}, 1'b1} : fill_onehot;
    assign total       = {1'b0, base_count} + {4'd0, flagged};
    assign next_count  = (total > 7'(OVERFLOW_COUNT)) ? 6'(OVERFLOW_COUNT) : total[5:0];

    always_comb begin
        next_onehot = '0;
        for (int value = 0; value <= QUEUE_DEPTH; value++) begin
            for (int step = 0; step <= 4; step++) begin
                if (base_onehot[value] && (flagged == 3'(step))) begin
                    next_onehot[(value + step > QUEUE_DEPTH) ? QUEUE_DEPTH : value + step] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_count   <= 6'd0;
            fill_onehot  <= {{QUEUE_DEPTH{1'b0}}, 1'b1};
            closed_count <= 6'd0;
        end else if (word_accepted) begin
            fill_count  <= next_count;
            fill_onehot <= next_onehot;
            if (word_last) begin
                closed_count <= next_count;
            end
        end
    end

    // Fill
    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
        logic       write;
        logic [1:0] selected_lane;

        always_comb begin
            write         = 1'b0;
            selected_lane = 2'd0;
            for (int rank = 0; rank < 4; rank++) begin
                if (rank <= index) begin
                    if (base_onehot[index - rank] && rank_valid[rank]) begin
                        write         = 1'b1;
                        selected_lane = selected_lane | lane[rank];
                    end
                end
            end
        end

        for (genvar slot = 0; slot < 2; slot++) begin : g_slot
            always_ff @(posedge clk) begin
                if (word_accepted && write && (fill_slot == 1'(slot))) begin
                    entry[slot][index] <= {word_index, selected_lane};
                end
            end
        end
    end

    // Read
    always_ff @(posedge clk) begin
        if (reset) begin
            position_valid <= 1'b0;
        end else begin
            position_valid <= read_enable && ({1'b0, read_index} < closed_count);
        end
    end

    always_ff @(posedge clk) begin
        position <= entry[read_slot][read_index];
    end

endmodule
