// ============================================================================
// deinterleaver.sv
// Data deinterleaver over four single-port banks
// ============================================================================

module deinterleaver (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             step,
    input  logic [31:0]      step_data,
    input  logic [3:0]       step_cycle,
    input  logic [1:0]       step_round,
    output logic [31:0]      out_data,
    output logic [3:0]       bank_enable,
    output logic [3:0]       bank_write,
    output logic [3:0][7:0]  bank_address,
    output logic [3:0][63:0] bank_write_data,
    input  logic [3:0][63:0] bank_read_data
);

    localparam int PAIRS = 30;

    // Pair h holds branches 2h and 2h+1 in a ring of 30 - h words split over
    // two banks by word parity. Pairs of even cycles use banks 0 and 1, those
    // of odd cycles banks 2 and 3.
    function automatic int pair_base(input int pair);
        int base;
        base = 0;
        for (int other = 0; other < pair; other++) begin
            if (((other / 2) % 2) == ((pair / 2) % 2)) begin
                base = base + PAIRS - other;
            end
        end
        return base;
    endfunction

    logic [PAIRS-1:0]      pair_write;
    logic [1:0]            pair_bank [PAIRS];
    logic [7:0]            pair_write_address [PAIRS];
    logic [7:0]            pair_read_address_a [PAIRS];
    logic [7:0]            pair_read_address_b [PAIRS];
    logic [63:0]           pair_held [PAIRS];
    logic [PAIRS-1:0]      pair_land;

    // Read request, issued in the cycle after the pair's write
    logic                  request_valid;
    logic [4:0]            request_pair;
    logic [1:0]            request_bank_a;
    logic                  request_skip_b;
    logic [7:0]            request_address_a;
    logic [7:0]            request_address_b;

    // Read return, two cycles after the request
    logic                  return_valid_1;
    logic [4:0]            return_pair_1;
    logic [1:0]            return_bank_1;
    logic                  return_valid_2;
    logic [4:0]            return_pair_2;
    logic [1:0]            return_bank_2;
    logic [3:0]            read_issued;
    logic [3:0][63:0]      captured;
    logic [63:0]           land_word_a;
    logic [63:0]           land_word_b;
    logic [31:0]           land_a;
    logic [31:0]           land_b;

    assign land_word_a = captured[return_bank_2];
    assign land_word_b = captured[return_bank_2 ^ 2'd1];
    assign land_a      = land_word_a[31:0];
    assign land_b      = land_word_b[63:32];

    // ------------------------------------------------------------------------
    // Branch pairs
    // ------------------------------------------------------------------------

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        localparam int SIZE      = PAIRS - pair;
        localparam int BASE      = pair_base(pair);
        localparam int BANK_PAIR = (pair / 2) % 2;
        localparam int LANE      = 16 * (pair % 2);

        logic        visit;
        logic [1:0]  phase;
        logic        parity;
        logic [4:0]  slot;
        logic [4:0]  slot_next;
        logic [4:0]  slot_after;
        wire  [63:0] held;
        logic [7:0]  in_a;
        logic [7:0]  in_b;

        assign visit = step && (step_cycle == 4'(pair / 2));
        assign phase = (pair % 2 == 1) ? (step_round ^ 2'd2) : step_round;
        assign in_a  = step_data[LANE +: 8];
        assign in_b  = step_data[LANE + 8 +: 8];

        assign pair_write[pair] = visit && (phase == 2'd3);
        assign pair_land[pair]  = return_valid_2 && (return_pair_2 == 5'(pair));

        // Ring position
        always_ff @(posedge clk) begin
            if (reset) begin
                parity <= 1'b0;
                slot   <= 5'd0;
            end else if (pair_write[pair]) begin
                parity <= !parity;
                if (parity) begin
                    slot <= slot_next;
                end
            end
        end

        if (SIZE == 1) begin : g_single
            assign slot_next  = 5'd0;
            assign slot_after = 5'd0;
        end else begin : g_ring
            assign slot_next  = (slot == 5'(SIZE - 1)) ? 5'd0 : slot + 5'd1;
            assign slot_after = (slot_next == 5'(SIZE - 1)) ? 5'd0 : slot_next + 5'd1;
        end

        assign pair_bank[pair]           = {1'(BANK_PAIR), parity};
        assign pair_write_address[pair]  = 8'(BASE) + {3'd0, slot};
        assign pair_read_address_a[pair] = 8'(BASE) + {3'd0, slot_next};
        assign pair_read_address_b[pair] = 8'(BASE) + {3'd0, parity ? slot_after : slot_next};

        // Word register, one clock gate per visit slot. A slot loads either
        // the returning read or the visit's bytes, so its gate is its enable.
        for (genvar visit_slot = 0; visit_slot < 4; visit_slot++) begin : g_slot
            logic update;
            logic slot_clk;

            assign update = (visit && (phase == 2'(visit_slot)) && (visit_slot != 3)) || pair_land[pair];

            clock_gate u_gate (
                .clk         (clk),
                .enable      (update),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            logic [7:0] byte_a;
            logic [7:0] byte_b;

            always_ff @(posedge slot_clk) begin
                byte_a <= pair_land[pair] ? land_a[8 * visit_slot +: 8] : in_a;
                byte_b <= pair_land[pair] ? land_b[8 * visit_slot +: 8] : in_b;
            end

            assign held[8 * visit_slot +: 8]      = byte_a;
            assign held[32 + 8 * visit_slot +: 8] = byte_b;
        end

        assign pair_held[pair] = held;
    end

    // ------------------------------------------------------------------------
    // Output word and write data
    // ------------------------------------------------------------------------

    // The two pairs of a cycle are selected once, and both the output bytes
    // and the written word come from that selection.
    logic [63:0] even_held;
    logic [63:0] odd_held;
    logic [1:0]  even_phase;
    logic [1:0]  odd_phase;
    logic [7:0]  odd_out_b;
    logic [63:0] write_data;

    assign even_held  = pair_held[{step_cycle, 1'b0}];
    assign odd_held   = pair_held[{step_cycle, 1'b1}];
    assign even_phase = step_round;
    assign odd_phase  = step_round ^ 2'd2;

    // Branch 59 has no delay and passes straight through
    assign odd_out_b = (step_cycle == 4'd14) ? step_data[31:24] : odd_held[32 + 8 * odd_phase +: 8];

    always_ff @(posedge clk) begin
        if (step) begin
            out_data <= {odd_out_b, odd_held[8 * odd_phase +: 8],
                         even_held[32 + 8 * even_phase +: 8], even_held[8 * even_phase +: 8]};
        end
    end

    assign write_data = (step_round == 2'd3)
                      ? {step_data[15:8], even_held[55:32], step_data[7:0], even_held[23:0]}
                      : {step_data[31:24], odd_held[55:32], step_data[23:16], odd_held[23:0]};

    // ------------------------------------------------------------------------
    // Bank schedule
    // ------------------------------------------------------------------------

    logic        write_any;
    logic [4:0]  write_pair;
    logic [3:0]  write_request;
    logic [3:0]  read_a_request;
    logic [3:0]  read_b_request;

    // The even pair of a cycle writes in round 3 and the odd pair in round 1
    assign write_any  = step && (step_round[0] == 1'b1);
    assign write_pair = {step_cycle, (step_round != 2'd3)};

    always_ff @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= write_any;
        end
    end

    always_ff @(posedge clk) begin
        if (write_any) begin
            request_pair      <= write_pair;
            request_bank_a    <= pair_bank[write_pair];
            request_skip_b    <= (write_pair == 5'(PAIRS - 1));
            request_address_a <= pair_read_address_a[write_pair];
            request_address_b <= pair_read_address_b[write_pair];
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign write_request[bank]  = write_any && (pair_bank[write_pair] == 2'(bank));
        assign read_a_request[bank] = request_valid && (request_bank_a == 2'(bank));
        assign read_b_request[bank] = request_valid && !request_skip_b
                                   && ((request_bank_a ^ 2'd1) == 2'(bank));

        assign bank_enable[bank]     = write_request[bank] || read_a_request[bank] || read_b_request[bank];
        assign bank_write[bank]      = write_request[bank];
        assign bank_write_data[bank] = write_data;
        assign bank_address[bank]    = write_request[bank]  ? pair_write_address[write_pair]
                                     : read_a_request[bank] ? request_address_a
                                     : request_address_b;

        // One access per bank and cycle
        always_ff @(posedge clk) begin
            if (!reset) begin
                assert (!(write_request[bank] && read_a_request[bank])
                     && !(write_request[bank] && read_b_request[bank])
                     && !(read_a_request[bank] && read_b_request[bank]));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            return_valid_1 <= 1'b0;
            return_valid_2 <= 1'b0;
            read_issued    <= 4'd0;
        end else begin
            return_valid_1 <= request_valid;
            return_valid_2 <= return_valid_1;
            read_issued    <= read_a_request | read_b_request;
        end
    end

    always_ff @(posedge clk) begin
        return_pair_1 <= request_pair;
        return_bank_1 <= request_bank_a;
        return_pair_2 <= return_pair_1;
        return_bank_2 <= return_bank_1;
    end

    // SRAM outputs are registered before any selection
    for (genvar bank = 0; bank < 4; bank++) begin : g_capture
        always_ff @(posedge clk) begin
            if (read_issued[bank]) begin
                captured[bank] <= bank_read_data[bank];
            end
        end
    end

endmodule
