// ============================================================================
// arq_rescan_tb.sv
// Unit testbench of the rescan's run records
// ============================================================================

module arq_rescan_tb;
    import arq_pkg::*;

    // ------------------------------------------------------------------------
    // Clock and device
    // ------------------------------------------------------------------------

    localparam int WORDS = 3000;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic [15:0] high_sequence = 16'd200;
    logic        scan_valid;
    logic [10:0] scan_word;
    logic        scan_grant = 1'b0;
    logic        result_valid = 1'b0;
    logic [31:0] result_lost = '0;
    logic        push_valid;
    logic [30:0] push_record;
    logic        push_accepted;
    int          errors = 0;
    int          records = 0;

    always #0.5 clk = ~clk;

    arq_rescan u_rescan (
        .clk           (clk),
        .reset         (reset),
        .high_sequence (high_sequence),
        .high_valid    (1'b1),
        .distance      (12'd100),
        .enable        (1'b1),
        .scan_valid    (scan_valid),
        .scan_word     (scan_word),
        .scan_grant    (scan_grant),
        .result_valid  (result_valid),
        .result_retry  (1'b0),
        .result_lost   (result_lost),
        .pull_valid    (1'b0),
        .pull_first    (16'd0),
        .push_valid    (push_valid),
        .push_record   (push_record),
        .push_accepted (push_accepted)
    );

    // The list takes a record in two cycles of three
    assign push_accepted = push_valid && $urandom_range(0, 2) != 0;

    // ------------------------------------------------------------------------
    // Expected runs
    // ------------------------------------------------------------------------

    int expected_first[$];
    int expected_count[$];

    always @(posedge clk) begin
        if (push_accepted) begin
            records++;
            if (expected_first.size() == 0) begin
                $display("ERROR record %0d +%0d with no run left", push_record[15:0], push_record[28:16]);
                errors++;
            end else begin
                int first;
                int count;
                first = expected_first.pop_front();
                count = expected_count.pop_front();
                if (push_record[15:0] != 16'(first) || push_record[28:16] != 13'(count)
                    || push_record[30:29] != CAUSE_RESCAN) begin
                    $display("ERROR record %0d +%0d cause %0d, expected %0d +%0d", push_record[15:0],
                             push_record[28:16], push_record[30:29], first, count);
                    errors++;
                end
            end
        end
    end

    // Runs at byte and half-word boundaries, whole words and single bits
    function automatic logic [31:0] pattern(input int index);
        logic [31:0] mask;
        case (index % 6)
            0: mask = $urandom;
            1: mask = $urandom & $urandom;
            2: mask = $urandom | $urandom;
            3: mask = (32'hFFFF_FFFF >> $urandom_range(0, 31)) << $urandom_range(0, 31);
            4: mask = {$urandom_range(0, 1) ? 8'hFF : 8'h00, $urandom_range(0, 1) ? 8'hFF : 8'h7F,
                       $urandom_range(0, 1) ? 8'hFE : 8'hFF, 8'($urandom)};
            default: mask = index[0] ? 32'hFFFF_FFFF : 32'hAAAA_AAAA;
        endcase
        return mask == '0 ? 32'h8000_0000 : mask;
    endfunction

    // ------------------------------------------------------------------------
    // Words
    // ------------------------------------------------------------------------

    initial begin
        repeat (5) @(posedge clk);
        reset <= 1'b0;

        for (int index = 0; index < WORDS; index++) begin
            logic [31:0] mask;
            int          start;

            mask = pattern(index);
            while (!scan_valid) begin
                @(posedge clk);
            end

            start = -1;
            for (int position = 0; position <= 32; position++) begin
                if (position < 32 && mask[position]) begin
                    if (start < 0) begin
                        start = position;
                    end
                end else if (start >= 0) begin
                    expected_first.push_back(32 * int'(scan_word) + start);
                    expected_count.push_back(position - start);
                    start = -1;
                end
            end

            scan_grant <= 1'b1;
            @(posedge clk);
            scan_grant <= 1'b0;
            repeat (3) @(posedge clk);
            result_valid <= 1'b1;
            result_lost  <= mask;
            @(posedge clk);
            result_valid <= 1'b0;

            while (expected_first.size() != 0) begin
                @(posedge clk);
            end
            repeat (3) @(posedge clk);
            high_sequence <= {scan_word, 5'd0} + 16'd200;
        end

        repeat (20) @(posedge clk);
        $display("FIGURE rescan_words %0d", WORDS);
        $display("FIGURE rescan_records %0d", records);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(200_000);
        $display("ERROR watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
