// ============================================================================
// rs_erasure_queue.sv
// Two erasure position queues, one per codeword in turn
// ============================================================================

module rs_erasure_queue
    import rs_decoder_pkg::*;
(
    input  logic           clk,
    input  logic           reset,
    input  logic           word_accepted,
    input  logic           word_first,
    input  logic [5:0]     word_index,
    input  logic [3:0]     word_erase,
    input  logic           fill_slot,
    input  logic           read_enable,
    input  logic           read_slot,
    input  logic [4:0]     read_index,
    output logic [1:0][5:0] erasure_count,
    output logic           position_valid,
    output logic [7:0]     position
);

    logic [1:0][QUEUE_DEPTH-1:0][7:0] entry;
    logic [1:0][5:0]                  count;

    // Compact the flagged lanes
    logic [2:0]      flagged;
    logic [3:0][1:0] lane;

    always_comb begin
        flagged = 3'd0;
        lane    = '0;
        for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
            if (word_erase[byte_lane]) begin
                lane[flagged[1:0]] = 2'(byte_lane);
                flagged            = flagged + 3'd1;
            end
        end
    end

    // Fill
    logic [5:0] base;
    logic [6:0] total;

    assign base  = word_first ? 6'd0 : count[fill_slot];
    assign total = {1'b0, base} + {4'd0, flagged};

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
        logic [6:0] offset;
        logic       write;

        assign offset = 7'(index) - {1'b0, base};
        assign write  = word_accepted && (base <= 6'(index)) && (offset < {4'd0, flagged});

        for (genvar slot = 0; slot < 2; slot++) begin : g_slot
            always_ff @(posedge clk) begin
                if (write && (fill_slot == 1'(slot))) begin
                    entry[slot][index] <= {word_index, lane[offset[1:0]]};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            count <= '0;
        end else if (word_accepted) begin
            count[fill_slot] <= (total > 7'(OVERFLOW_COUNT)) ? 6'(OVERFLOW_COUNT) : total[5:0];
        end
    end

    assign erasure_count = count;

    // Read
    always_ff @(posedge clk) begin
        if (reset) begin
            position_valid <= 1'b0;
        end else begin
            position_valid <= read_enable && ({1'b0, read_index} < count[read_slot]);
        end
    end

    always_ff @(posedge clk) begin
        position <= entry[read_slot][read_index];
    end

endmodule
