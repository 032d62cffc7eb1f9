// ============================================================================
// tx_pool_bank.sv
// Pool entries of one bank: tags, free entry, search
// ============================================================================

module tx_pool_bank
    import tx_engine_pkg::*;
(
    input  logic       clk,
    input  logic       reset,
    input  logic       scan_en,

    input  logic       tag_write,
    input  logic       mark_used,
    input  logic [3:0] tag_entry,
    input  logic [7:0] tag_value,
    output logic       has_free,
    output logic [3:0] first_free,

    input  logic       search,
    input  logic [6:0] search_window,
    input  logic       bypass_hit,
    input  logic       bypass_upper,
    input  logic       release_window,
    output logic       look_hit,
    output logic [3:0] look_entry,
    output logic       look_upper
);

    logic [ENTRIES-1:0]      used;
    logic [ENTRIES-1:0]      freed;
    logic [8*ENTRIES-1:0]    tags;
    logic                    found_hit;
    logic [3:0]              found_entry;
    logic                    found_upper;

    // Tags, one clock gate per entry. A tag may be written for a dropped
    // word, whose entry then stays free.
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        logic       tag_clk;
        logic [7:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (tag_write && tag_entry == 4'(index)),
            .test_enable (scan_en),
            .gated_clk   (tag_clk)
        );

        always_ff @(posedge tag_clk) begin
            value <= tag_value;
        end

        assign tags[8 * index +: 8] = value;
    end

    // Entry of the window's word, freed in the window's first write-phase
    // cycle even when a write moves the read two cycles on. The pool lane
    // places no beat before the moved read, because its beats come at least
    // four cycles apart.
    always_comb begin
        for (int index = 0; index < ENTRIES; index++) begin
            freed[index] = release_window && look_hit && look_entry == 4'(index);
        end
    end

    // First free entry, registered a cycle ahead. It counts the entry freed
    // in this cycle, so a beat placed in the next cycle can take it.
    always_ff @(posedge clk) begin
        logic       found;
        logic [3:0] entry;
        found = 1'b0;
        entry = 4'd0;
        for (int index = ENTRIES - 1; index >= 0; index--) begin
            if (!used[index] || freed[index]) begin
                found = 1'b1;
                entry = 4'(index);
            end
        end
        has_free   <= found;
        first_free <= entry;
    end

    // Search for the word due in a window. A word placed in the cycle before
    // is not entered yet and comes from the bypass.
    always_comb begin
        found_hit   = 1'b0;
        found_entry = 4'd0;
        found_upper = 1'b0;
        for (int index = 0; index < ENTRIES; index++) begin
            if (used[index] && tags[8 * index +: 7] == search_window) begin
                found_hit   = 1'b1;
                found_entry = found_entry | 4'(index);
                found_upper = found_upper | tags[8 * index + 7];
            end
        end
        if (bypass_hit) begin
            found_hit   = 1'b1;
            found_entry = tag_entry;
            found_upper = bypass_upper;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            look_hit <= 1'b0;
        end else if (search) begin
            look_hit <= found_hit;
        end
    end

    always_ff @(posedge clk) begin
        if (search) begin
            look_entry <= found_entry;
            look_upper <= found_upper;
        end
    end

    // Entry state
    always_ff @(posedge clk) begin
        if (reset) begin
            used <= '0;
        end else begin
            for (int index = 0; index < ENTRIES; index++) begin
                if (freed[index]) begin
                    used[index] <= 1'b0;
                end
                if (mark_used && tag_entry == 4'(index)) begin
                    used[index] <= 1'b1;
                end
            end
        end
    end

endmodule
