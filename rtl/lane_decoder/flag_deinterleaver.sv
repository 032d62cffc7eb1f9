// ============================================================================
// flag_deinterleaver.sv
// Erasure flag deinterleaver over one 256x34 bank
// ============================================================================

module flag_deinterleaver (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        step,
    input  logic [3:0]  step_erase,
    input  logic [3:0]  step_cycle,
    input  logic [14:0] step_cycle_hot,
    input  logic [2:0]  step_round,
    input  logic [7:0]  step_round_hot,
    output logic [3:0]  out_erase,
    output logic        flag_enable,
    output logic        flag_write,
    output logic [7:0]  flag_address,
    output logic [33:0] flag_write_data,
    input  logic [33:0] flag_read_data
);

    // Quad g holds branches 4g to 4g+3. A word holds 8 visits of the quad,
    // flag of visit t and branch k in bit 4t+k. Quads 0 to 13 use rings of
    // 29 - 2g words (224 in all); quad 14 is short enough for flops.
    localparam int QUADS = 14;

    function automatic int quad_base(input int quad);
        int base;
        base = 0;
        for (int other = 0; other < quad; other++) begin
            base = base + 29 - 2 * other;
        end
        return base;
    endfunction

    logic [3:0]  quad_out [QUADS + 1];
    logic [7:0]  quad_address [QUADS];
    logic [27:0] quad_written [QUADS];
    logic [QUADS-1:0] quad_land;

    // Access slot, one cycle after the visit that opens it
    logic        slot_valid;
    logic        slot_write;
    logic [3:0]  slot_quad;
    logic [1:0]  slot_branch;
    logic [7:0]  slot_address;
    logic [31:0] slot_data;

    logic        return_valid_1;
    logic [3:0]  return_quad_1;
    logic [1:0]  return_branch_1;
    logic        return_valid_2;
    logic [3:0]  return_quad_2;
    logic [1:0]  return_branch_2;
    logic [31:0] captured;
    logic [7:0]  land_flags;

    always_comb begin
        for (int visit = 0; visit < 8; visit++) begin
            land_flags[visit] = captured[4 * visit + return_branch_2];
        end
    end

    // ------------------------------------------------------------------------
    // Quads in the bank
    // ------------------------------------------------------------------------

    for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
        localparam int SIZE = 29 - 2 * quad;
        localparam int BASE = quad_base(quad);

        logic        visit;
        logic [2:0]  phase;
        logic [4:0]  pointer;
        logic [4:0]  pointer_next;
        logic [4:0]  pointer_after;
        wire  [27:0] written;
        wire  [3:0][7:0] held;
        logic        extra_1;
        logic        extra_2;
        logic [1:0]  extra_3;

        assign visit   = step && step_cycle_hot[quad];
        assign phase   = step_round;
        assign quad_land[quad] = return_valid_2 && (return_quad_2 == 4'(quad));

        assign pointer_next  = (pointer == 5'(SIZE - 1)) ? 5'd0 : pointer + 5'd1;
        assign pointer_after = (pointer_next == 5'(SIZE - 1)) ? 5'd0 : pointer_next + 5'd1;

        always_ff @(posedge clk) begin
            if (reset) begin
                pointer <= 5'd0;
            end else if (visit && (phase == 3'd7)) begin
                pointer <= pointer_next;
            end
        end

        // Slot of each visit: 7 write, 3 branch 0, 2 branch 2, 6 branch 1,
        // 5 branch 3
        always_comb begin
            case (phase)
                3'd3:    quad_address[quad] = 8'(BASE) + {3'd0, pointer};
                3'd2:    quad_address[quad] = 8'(BASE) + {3'd0, pointer_next};
                3'd6:    quad_address[quad] = 8'(BASE) + {3'd0, pointer_next};
                3'd5:    quad_address[quad] = 8'(BASE) + {3'd0, pointer_after};
                default: quad_address[quad] = 8'(BASE) + {3'd0, pointer};
            endcase
        end

        assign quad_written[quad] = written;

        // Write side, one clock gate per visit
        for (genvar visit_slot = 0; visit_slot < 7; visit_slot++) begin : g_write
            logic write_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (visit && (phase == 3'(visit_slot))),
                .test_enable (scan_en),
                .gated_clk   (write_clk)
            );

            logic [3:0] visit_flags;

            always_ff @(posedge write_clk) begin
                visit_flags <= step_erase;
            end

            assign written[4 * visit_slot +: 4] = visit_flags;
        end

        // Read side, one clock gate per branch. Branches 1, 2 and 3 are
        // loaded before their last flag is used, which is kept aside.
        for (genvar branch = 0; branch < 4; branch++) begin : g_read
            logic read_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (quad_land[quad] && (return_branch_2 == 2'(branch))),
                .test_enable (scan_en),
                .gated_clk   (read_clk)
            );

            logic [7:0] branch_flags;

            always_ff @(posedge read_clk) begin
                branch_flags <= land_flags;
            end

            assign held[branch] = branch_flags;

            if (branch == 1) begin : g_keep_one
                always_ff @(posedge read_clk) begin
                    extra_1 <= branch_flags[7];
                end
            end else if (branch == 2) begin : g_keep_two
                always_ff @(posedge read_clk) begin
                    extra_2 <= branch_flags[7];
                end
            end else if (branch == 3) begin : g_keep_three
                always_ff @(posedge read_clk) begin
                    extra_3 <= branch_flags[7:6];
                end
            end
        end

        // Flags of the visit, selected by the one-hot round
        logic [3:0] visit_out;

        always_comb begin
            visit_out = 4'd0;
            for (int round = 0; round < 8; round++) begin
                visit_out = visit_out | ({4{step_round_hot[round]}}
                                         & {(round == 6) ? extra_3[0] : (round == 7) ? extra_3[1] : held[3][round],
                                            (round == 3) ? extra_2 : held[2][round ^ 4],
                                            (round == 7) ? extra_1 : held[1][round],
                                            held[0][round ^ 4]});
            end
        end

        assign quad_out[quad] = visit_out;
    end

    // ------------------------------------------------------------------------
    // Quad 14 in flops (delays of 12, 8, 4 and 0 visits)
    // ------------------------------------------------------------------------

    logic [11:0] delay_56;
    logic [7:0]  delay_57;
    logic [3:0]  delay_58;
    logic        last_visit;

    assign last_visit = step && step_cycle_hot[14];

    always_ff @(posedge clk) begin
        if (last_visit) begin
            delay_56 <= {delay_56[10:0], step_erase[0]};
            delay_57 <= {delay_57[6:0], step_erase[1]};
            delay_58 <= {delay_58[2:0], step_erase[2]};
        end
    end

    assign quad_out[QUADS] = {step_erase[3], delay_58[3], delay_57[7], delay_56[11]};

    // ------------------------------------------------------------------------
    // Output flags
    // ------------------------------------------------------------------------

    logic [3:0]  cycle_out;
    logic [7:0]  cycle_address;
    logic [27:0] cycle_written;

    always_comb begin
        cycle_out     = 4'd0;
        cycle_address = 8'd0;
        cycle_written = 28'd0;
        for (int quad = 0; quad <= QUADS; quad++) begin
            cycle_out = cycle_out | ({4{step_cycle_hot[quad]}} & quad_out[quad]);
        end
        for (int quad = 0; quad < QUADS; quad++) begin
            cycle_address = cycle_address | ({8{step_cycle_hot[quad]}} & quad_address[quad]);
            cycle_written = cycle_written | ({28{step_cycle_hot[quad]}} & quad_written[quad]);
        end
    end

    always_ff @(posedge clk) begin
        if (step) begin
            out_erase <= cycle_out;
        end
    end

    // ------------------------------------------------------------------------
    // Bank schedule
    // ------------------------------------------------------------------------

    logic open_slot;

    always_comb begin
        case (step_round)
            3'd2, 3'd3, 3'd5, 3'd6, 3'd7: open_slot = step && !step_cycle_hot[QUADS];
            default:                      open_slot = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= open_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (open_slot) begin
            slot_write   <= (step_round == 3'd7);
            slot_quad    <= step_cycle;
            slot_address <= cycle_address;
            slot_data    <= {step_erase, cycle_written};
            case (step_round)
                3'd3:    slot_branch <= 2'd0;
                3'd6:    slot_branch <= 2'd1;
                3'd2:    slot_branch <= 2'd2;
                default: slot_branch <= 2'd3;
            endcase
        end
    end

    assign flag_enable     = slot_valid;
    assign flag_write      = slot_valid && slot_write;
    assign flag_address    = slot_address;
    assign flag_write_data = {2'b00, slot_data};

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            return_valid_1 <= 1'b0;
            return_valid_2 <= 1'b0;
        end else begin
            return_valid_1 <= slot_valid && !slot_write;
            return_valid_2 <= return_valid_1;
        end
    end

    always_ff @(posedge clk) begin
        return_quad_1   <= slot_quad;
        return_branch_1 <= slot_branch;
        return_quad_2   <= return_quad_1;
        return_branch_2 <= return_branch_1;
        if (return_valid_1) begin
            captured <= flag_read_data[31:0];
        end
    end

endmodule
