// ============================================================================
// tx_interleaver.sv
// Convolutional interleaver of one lane, 60 branches
// ============================================================================

module tx_interleaver
    import tx_engine_pkg::*;
(
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   scan_en,

    input  logic                   form_valid,
    input  logic [3:0]             form_group,
    input  logic [1:0]             form_turn,
    input  logic [31:0]            stream_word,

    output logic                   ring_valid,
    output logic [2:0]             ring_bank,
    output logic                   ring_write,
    output logic [7:0]             ring_address,
    output logic [63:0]            ring_data,
    input  logic [BANKS-1:0][63:0] bank_data,

    output logic                   lane_valid,
    output logic [31:0]            lane_word
);

    function automatic logic [8*PAIRS-1:0] base_table();
        logic [8*PAIRS-1:0] table_value;
        for (int pair = 0; pair < PAIRS; pair++) begin
            table_value[8 * pair +: 8] = 8'(pair_base(pair));
        end
        return table_value;
    endfunction

    localparam logic [8*PAIRS-1:0] PAIR_BASE = base_table();

    // Write side, 48 bits a pair: three visits of each of its two branches
    logic [96*GROUPS-1:0] write_shift;

    // Read side heads, 24 bits a pair: early branch, late branch, next word
    logic [48*GROUPS-1:0] read_heads;

    logic [PAIRS-1:0][7:0]                 ring_pointer;
    logic [4:0]                            access_pair_index;
    logic                                  access_second;

    // Ring access of this formation cycle
    assign access_second     = form_turn == 2'd1 || form_turn == 2'd2;
    assign access_pair_index = 5'(2 * form_group) + 5'(access_second);
    assign ring_valid        = form_valid && access_pair_index != 5'd0;
    assign ring_write        = form_turn[0];
    assign ring_bank         = PAIR_BANK_TABLE[3 * access_pair_index +: 3];
    assign ring_address      = ring_pointer[access_pair_index];

    logic [47:0] stored;
    logic [15:0] current;

    assign stored  = write_shift[96 * form_group + 48 * access_second +: 48];
    assign current = access_second ? stream_word[31:16] : stream_word[15:0];

    // Word layout: byte 2v + b holds visit v of the pair's branch b
    assign ring_data = {current[15:8], current[7:0],
                        stored[31:24], stored[7:0],
                        stored[39:32], stored[15:8],
                        stored[47:40], stored[23:16]};

    // Ring pointers hold bank addresses and advance after each write of
    // their pair
    always_ff @(posedge clk) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
            if (reset) begin
                ring_pointer[pair] <= PAIR_BASE[8 * pair +: 8];
            end else if (form_valid && form_group == 4'(pair / 2) && form_turn == ((pair % 2 == 0) ? 2'd3 : 2'd1)
                         && pair != 0) begin
                if (ring_pointer[pair] == PAIR_BASE[8 * pair +: 8] + 8'(2 * pair - 1)) begin
                    ring_pointer[pair] <= PAIR_BASE[8 * pair +: 8];
                end else begin
                    ring_pointer[pair] <= ring_pointer[pair] + 8'd1;
                end
            end
        end
    end

    // Output stage timing, three cycles behind formation
    logic [2:0]       out_valid_pipe;
    logic [2:0][3:0]  out_group_pipe;
    logic [2:0][1:0]  out_turn_pipe;
    logic [2:0][2:0]  out_bank_pipe;
    logic [2:0][7:0]  branch_zero_pipe;
    logic             out_valid;
    logic [3:0]       out_group;
    logic [1:0]       out_turn;
    logic [7:0]       visit_count;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid_pipe <= '0;
        end else begin
            out_valid_pipe <= {out_valid_pipe[1:0], form_valid};
        end
    end

    always_ff @(posedge clk) begin
        out_group_pipe   <= {out_group_pipe[1:0], form_group};
        out_turn_pipe    <= {out_turn_pipe[1:0], form_turn};
        out_bank_pipe    <= {out_bank_pipe[1:0], ring_bank};
        branch_zero_pipe <= {branch_zero_pipe[1:0], stream_word[7:0]};
    end

    assign out_valid = out_valid_pipe[2];
    assign out_group = out_group_pipe[2];
    assign out_turn  = out_turn_pipe[2];

    // Visits since the first codeword, for the unwritten-branch mask
    always_ff @(posedge clk) begin
        if (reset) begin
            visit_count <= 8'd0;
        end else if (out_valid && out_group == 4'd14 && visit_count != 8'd255) begin
            visit_count <= visit_count + 8'd1;
        end
    end

    // Branch 1 delay line, five visits long because the output stage reads
    // it three cycles after the shift
    logic [4:0][7:0] branch_one_line;
    logic            group_zero_clk;

    clock_gate u_branch_one_gate (
        .clk         (clk),
        .enable      (form_valid && form_group == 4'd0),
        .test_enable (scan_en),
        .gated_clk   (group_zero_clk)
    );

    always_ff @(posedge group_zero_clk) begin
        branch_one_line <= {branch_one_line[3:0], stream_word[15:8]};
    end

    // Group registers
    logic [63:0] read_word;

    assign read_word = bank_data[out_bank_pipe[2][1:0]];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group

        logic write_clk;
        logic read_clk;

        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (form_valid && form_group == 4'(group)),
            .test_enable (scan_en),
            .gated_clk   (write_clk)
        );

        clock_gate u_read_gate (
            .clk         (clk),
            .enable      (out_valid && out_group == 4'(group)),
            .test_enable (scan_en),
            .gated_clk   (read_clk)
        );

        for (genvar member = 0; member < 2; member++) begin : g_member

            logic [23:0] early_shift;
            logic [23:0] late_shift;
            logic [23:0] write_first;
            logic [23:0] write_second;
            logic [31:0] next_word;

            // Visit shift registers, newest byte in bits 7:0
            always_ff @(posedge write_clk) begin
                write_first  <= {write_first[15:0], stream_word[16 * member +: 8]};
                write_second <= {write_second[15:0], stream_word[16 * member + 8 +: 8]};
            end

            // At the pair's word phase 0 the new ring word arrives
            always_ff @(posedge read_clk) begin
                if (out_turn == 2'(2 * member)) begin
                    early_shift <= {read_word[48 +: 8], read_word[32 +: 8], read_word[16 +: 8]};
                    late_shift  <= next_word[31:8];
                    next_word   <= {read_word[56 +: 8], read_word[40 +: 8], read_word[24 +: 8], read_word[8 +: 8]};
                end else begin
                    early_shift <= {8'h00, early_shift[23:8]};
                    late_shift  <= {8'h00, late_shift[23:8]};
                end
            end

            assign write_shift[96 * group + 48 * member +: 48] = {write_second, write_first};
            assign read_heads[48 * group + 24 * member +: 24]  = {next_word[7:0], late_shift[7:0], early_shift[7:0]};

        end

    end

    // Output word
    logic [31:0] selected;
    logic [31:0] visible;

    logic [47:0] heads;

    assign heads = read_heads[48 * out_group +: 48];

    always_comb begin
        selected[7:0]   = (out_turn == 2'd0) ? read_word[7:0] : heads[7:0];
        selected[15:8]  = (out_turn == 2'd0) ? heads[23:16]   : heads[15:8];
        selected[23:16] = (out_turn == 2'd2) ? read_word[7:0] : heads[31:24];
        selected[31:24] = (out_turn == 2'd2) ? heads[47:40]   : heads[39:32];
        if (out_group == 4'd0) begin
            selected[7:0]  = branch_zero_pipe[2];
            selected[15:8] = branch_one_line[4];
        end
        for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
            visible[8 * lane_byte +: 8] = (visit_count >= 8'(16 * out_group + 4 * lane_byte))
                                        ? selected[8 * lane_byte +: 8] : 8'h00;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lane_valid <= 1'b0;
            lane_word  <= '0;
        end else begin
            lane_valid <= out_valid;
            lane_word  <= out_valid ? visible : 32'h0;
        end
    end

endmodule
