// ============================================================================
// tx_interleaver.sv
// Convolutional interleaver of one lane, 15 branch quads
// ============================================================================

module tx_interleaver
    import tx_engine_pkg::*;
(
    input  logic                   clk,
    input  logic                   reset,

    input  logic                   form_valid,
    input  logic [3:0]             form_quad,
    input  logic                   form_read,
    input  logic [31:0]            stream_word,

    output logic [BANKS-1:0]       ring_valid,
    output logic                   ring_write,
    output logic [BANKS-1:0][7:0]  ring_address,
    output logic [63:0]            ring_data,
    input  logic [BANKS-1:0][63:0] bank_data,

    output logic                   lane_valid,
    output logic [31:0]            lane_word
);

    function automatic logic [7*QUADS-1:0] length_table();
        logic [7*QUADS-1:0] table_value;
        for (int quad = 0; quad < QUADS; quad++) begin
            table_value[7 * quad +: 7] = 7'(ring_length(quad));
        end
        return table_value;
    endfunction

    function automatic logic [8*QUADS-1:0] base_table();
        logic [8*QUADS-1:0] table_value;
        for (int quad = 0; quad < QUADS; quad++) begin
            table_value[8 * quad +: 8] = 8'(ring_base(quad));
        end
        return table_value;
    endfunction

    localparam logic [7*QUADS-1:0] LENGTH = length_table();
    localparam logic [8*QUADS-1:0] BASE   = base_table();

    // ------------------------------------------------------------------------
    // Ring pointers
    // ------------------------------------------------------------------------

    // The pointer of a quad is the ring position that its next word takes.
    // A ring position p lies in bank p[2:1] at base + 2 * (p / 8) + p[0].
    logic [QUADS-1:0][6:0] pointer;
    logic [6:0]            position;
    logic [6:0]            length;
    logic [7:0]            base;

    assign position = pointer[form_quad];
    assign length   = LENGTH[7 * form_quad +: 7];
    assign base     = BASE[8 * form_quad +: 8];

    always_ff @(posedge clk) begin
        if (reset) begin
            pointer <= '0;
        end else if (form_valid && !form_read) begin
            pointer[form_quad] <= (position == length - 7'd1) ? 7'd0 : position + 7'd1;
        end
    end

    function automatic logic [7:0] ring_offset(input logic [6:0] ring_position);
        return {3'b000, ring_position[6:3], ring_position[0]};
    endfunction

    // ------------------------------------------------------------------------
    // Ring accesses
    // ------------------------------------------------------------------------

    // At the first visit of a word the four branches read the words 8g + 2i
    // back, one from each bank. At the second visit the word is written.
    logic [3:0][6:0] read_position;

    for (genvar branch = 0; branch < 4; branch++) begin : g_read_position
        logic [7:0] back;
        logic [7:0] difference;
        assign back       = {form_quad, 3'b000} + 8'(2 * branch);
        assign difference = {1'b0, position} - back;
        assign read_position[branch] = difference[7] ? 7'(difference + {1'b0, length}) : difference[6:0];
    end

    assign ring_write = !form_read;

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            logic [1:0] branch;
            branch = position[2:1] - 2'(bank);
            if (form_read) begin
                ring_valid[bank]   = form_valid && !(form_quad == 4'd0 && branch == 2'd0);
                ring_address[bank] = base + ring_offset(read_position[branch]);
            end else begin
                ring_valid[bank]   = form_valid && position[2:1] == 2'(bank);
                ring_address[bank] = base + ring_offset(position);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write staging
    // ------------------------------------------------------------------------

    // The first visit of a word waits in a line of 15 words and leaves it
    // at the second visit, one round later.
    logic [QUADS-1:0][31:0] first_visit;

    always_ff @(posedge clk) begin
        first_visit <= {first_visit[QUADS-2:0], stream_word};
    end

    always_ff @(posedge clk) begin
        ring_data <= {stream_word, first_visit[QUADS-1]};
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // Output stage, two cycles behind formation, in the cycle in which the
    // macros return the words that formation asked for
    logic [1:0]      out_valid_pipe;
    logic [1:0][3:0] out_quad_pipe;
    logic [1:0]      out_read_pipe;
    logic [1:0][1:0] rotation_pipe;
    logic [1:0][7:0] branch_zero_pipe;
    logic            out_valid;
    logic [3:0]      out_quad;
    logic            out_read;
    logic [7:0]      out_visit;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid_pipe <= '0;
        end else begin
            out_valid_pipe <= {out_valid_pipe[0], form_valid};
        end
    end

    always_ff @(posedge clk) begin
        out_quad_pipe    <= {out_quad_pipe[0], form_quad};
        out_read_pipe    <= {out_read_pipe[0], form_read};
        rotation_pipe    <= {rotation_pipe[0], position[2:1]};
        branch_zero_pipe <= {branch_zero_pipe[0], stream_word[7:0]};
    end

    assign out_valid = out_valid_pipe[1];
    assign out_quad  = out_quad_pipe[1];
    assign out_read  = out_read_pipe[1];

    // Visits since the first codeword, for the unwritten-branch mask
    always_ff @(posedge clk) begin
        if (reset) begin
            out_visit <= 8'd0;
        end else if (out_valid && out_quad == 4'd14 && out_visit != 8'd255) begin
            out_visit <= out_visit + 8'd1;
        end
    end

    // Each branch keeps both of its bytes from the word it read
    logic [63:0]          read_bytes;
    logic [64*BANKS-1:0]  bank_words;

    assign bank_words = bank_data;

    always_comb begin
        for (int branch = 0; branch < 4; branch++) begin
            logic [1:0] bank;
            bank = rotation_pipe[1] - 2'(branch);
            read_bytes[16 * branch +: 8]     = bank_words[64 * bank + 8 * branch +: 8];
            read_bytes[16 * branch + 8 +: 8] = bank_words[64 * bank + 8 * (4 + branch) +: 8];
        end
    end

    // The bytes of the second visit wait one round in the same way
    logic [QUADS-1:0][31:0] second_visit;
    logic [31:0]            later_bytes;

    always_comb begin
        for (int branch = 0; branch < 4; branch++) begin
            later_bytes[8 * branch +: 8] = read_bytes[16 * branch + 8 +: 8];
        end
    end

    always_ff @(posedge clk) begin
        second_visit <= {second_visit[QUADS-2:0], later_bytes};
    end

    // ------------------------------------------------------------------------
    // Output word
    // ------------------------------------------------------------------------

    logic [31:0] selected;
    logic [31:0] visible;
    logic [31:0] held;

    assign held = second_visit[QUADS-1];

    always_comb begin
        for (int branch = 0; branch < 4; branch++) begin
            selected[8 * branch +: 8] = out_read ? read_bytes[16 * branch +: 8] : held[8 * branch +: 8];
        end
        if (out_quad == 4'd0) begin
            selected[7:0] = branch_zero_pipe[1];
        end
        for (int branch = 0; branch < 4; branch++) begin
            visible[8 * branch +: 8] = (out_visit >= {out_quad, 4'b0000} + 8'(4 * branch))
                                     ? selected[8 * branch +: 8] : 8'h00;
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
