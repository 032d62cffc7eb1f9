// ============================================================================
// tx_dealer.sv
// Ingress register and slot dealing in ingress order
// ============================================================================

module tx_dealer
    import tx_engine_pkg::*;
(
    input  logic         clk,
    input  logic         reset,

    input  logic [127:0] seg_data,
    input  logic         seg_valid,
    input  logic         seg_last,
    output logic         seg_ready,

    output logic         beat_valid,
    output logic [1:0]   beat_lane,
    output logic [5:0]   beat_index,
    output logic [3:0]   beat_member,
    output logic         beat_first,
    output logic         beat_last,
    output logic [127:0] beat_data,

    output logic [3:0]   slot_decision,
    output logic         slot_data,

    output logic [15:0]  sequence_number,
    output logic         number_valid,

    output logic         segment_event,
    output logic         retransmission_event,
    output logic         malformed_event,
    output logic         idle_event
);

    logic       accept;
    logic       first;
    logic       closing;
    logic       decision_now;
    logic       decision_next;
    logic [5:0] deal_count;
    logic [5:0] deal_count_next;
    logic [1:0] deal_lane;
    logic       in_segment;
    logic       in_segment_next;
    logic       pending;
    logic       pending_next;
    logic       armed;
    logic       armed_next;
    logic       crowded;
    logic       held;
    logic       held_next;
    logic [1:0] segment_lane;
    logic [5:0] beat_count;
    logic [3:0] member_count;

    // ------------------------------------------------------------------------
    // Dealer reset register
    // ------------------------------------------------------------------------

    // Every unit of the partition has its own copy of this register, and the
    // keep attribute stops synthesis from merging the copies into one.
    logic dealer_reset;

    (* keep *) always_ff @(posedge clk) begin
        dealer_reset <= reset;
    end

    assign accept  = seg_valid && seg_ready;
    assign first   = accept && !in_segment;
    assign closing = accept && seg_last;

    // ------------------------------------------------------------------------
    // Decision cycles, one every 60 cycles, lanes in turn
    // ------------------------------------------------------------------------

    assign decision_now    = deal_count == 6'd0;
    assign deal_count_next = decision_now ? 6'd59 : deal_count - 6'd1;
    assign decision_next   = deal_count_next == 6'd0;

    // A first beat goes to the slot of the next decision cycle. seg_ready is
    // armed only at a decision cycle whose slot is still free, so a segment
    // that ends early leaves ready low until the following slot's decision.
    assign in_segment_next = (in_segment || first) && !closing;
    assign pending_next    = decision_now ? 1'b0 : (pending || first);
    assign armed_next      = !in_segment_next && !pending_next
                          && ((armed && !first) || (decision_next && !held && !crowded));

    // The next first beat goes to pool lane 0, so a last beat on pool lane q
    // below 3 must come 4 - q edges ahead of it to keep every pool lane's
    // beats four cycles apart. A decision edge sooner than that is skipped.
    // A segment of one beat transfers by its own decision and needs no check.
    assign crowded   = in_segment && deal_count != 6'd0 && deal_count < 6'd4
                    && 3'(deal_count[1:0]) + 3'(beat_count[1:0]) < 3'd4;
    assign held_next = !decision_now && (held || (closing && crowded));

    always_ff @(posedge clk) begin
        if (dealer_reset) begin
            deal_count <= 6'd1;
            deal_lane  <= 2'd0;
            in_segment <= 1'b0;
            pending    <= 1'b0;
            armed      <= 1'b0;
            held       <= 1'b0;
            seg_ready  <= 1'b0;
        end else begin
            deal_count <= deal_count_next;
            in_segment <= in_segment_next;
            pending    <= pending_next;
            armed      <= armed_next;
            held       <= held_next;
            seg_ready  <= in_segment_next || armed_next;
            if (decision_now) begin
                deal_lane <= deal_lane + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (dealer_reset) begin
            slot_decision <= 4'd0;
            slot_data     <= 1'b0;
        end else begin
            slot_decision <= decision_now ? (4'b0001 << deal_lane) : 4'b0000;
            slot_data     <= pending || first;
        end
    end

    // ------------------------------------------------------------------------
    // Ingress register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (dealer_reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    // Segment lane and beat counts carry no reset. Every first beat loads
    // them, and only the later beats of a segment read them, which follow a
    // first beat after reset because in_segment is reset.
    always_ff @(posedge clk) begin
        if (first) begin
            segment_lane <= deal_lane;
        end
        if (accept) begin
            // Past the 64th beat the count runs 60 to 63 again, so that
            // the beats keep the pool lanes' order 0, 1, 2, 3; beats
            // from the 53rd on are dropped.
            beat_count <= first ? 6'd1 : (beat_count == 6'd63 ? 6'd60 : beat_count + 6'd1);
            if (first || member_count == 4'd12) begin
                member_count <= first ? 4'd1 : 4'd0;
            end else begin
                member_count <= member_count + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            beat_lane   <= first ? deal_lane : segment_lane;
            beat_index  <= first ? 6'd0 : beat_count;
            beat_member <= first ? 4'd0 : member_count;
            beat_first  <= first;
            beat_last   <= seg_last;
            beat_data   <= seg_data;
        end
    end

    // ------------------------------------------------------------------------
    // Highest new number and events
    // ------------------------------------------------------------------------

    // The number is compared in four stages after the ingress register, the
    // difference a byte at a time. First beats are at least 60 cycles apart,
    // so N is settled before the next one.
    logic        header_valid;
    logic        number_valid_in;
    logic        low_valid;
    logic        step_valid;
    logic [15:0] header_number;
    logic [15:0] low_number;
    logic [8:0]  low_step;
    logic [15:0] step_number;
    logic [15:0] number_step;
    logic        number_new;
    logic [5:0]  closing_index;

    assign header_valid  = beat_valid && beat_first;
    assign number_new    = !number_valid || (number_step != 16'd0 && !number_step[15]);
    assign closing_index = first ? 6'd0 : beat_count;

    always_ff @(posedge clk) begin
        if (dealer_reset) begin
            number_valid_in <= 1'b0;
            low_valid       <= 1'b0;
            step_valid      <= 1'b0;
        end else begin
            number_valid_in <= header_valid;
            low_valid       <= number_valid_in;
            step_valid      <= low_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (header_valid) begin
            header_number <= beat_data[15:0];
        end
        if (number_valid_in) begin
            low_number <= header_number;
            low_step   <= {1'b0, header_number[7:0]} - {1'b0, sequence_number[7:0]};
        end
        if (low_valid) begin
            step_number <= low_number;
            number_step <= {low_number[15:8] - sequence_number[15:8] - 8'(low_step[8]), low_step[7:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (dealer_reset) begin
            sequence_number <= 16'd0;
            number_valid    <= 1'b0;
        end else if (step_valid && number_new) begin
            sequence_number <= step_number;
            number_valid    <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (dealer_reset) begin
            segment_event        <= 1'b0;
            retransmission_event <= 1'b0;
            malformed_event      <= 1'b0;
            idle_event           <= 1'b0;
        end else begin
            segment_event        <= step_valid;
            retransmission_event <= step_valid && !number_new;
            malformed_event      <= closing && closing_index != 6'(SEGMENT_BEATS - 1);
            idle_event           <= decision_now && !pending && !first;
        end
    end

endmodule
