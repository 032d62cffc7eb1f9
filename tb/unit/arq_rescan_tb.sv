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
    logic [15:0] high_sequence = 16'd131;
    logic        high_valid = 1'b1;
    logic [11:0] distance = 12'd100;
    logic        enable = 1'b1;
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
        .high_valid    (high_valid),
        .distance      (distance),
        .enable        (enable),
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
        check_pointer();
        $display("FIGURE rescan_words %0d", WORDS);
        $display("FIGURE rescan_records %0d", records);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // ------------------------------------------------------------------------
    // Pointer against H
    // ------------------------------------------------------------------------

    // Every word read lies in the window and trails H by the distance, and
    // after H is set or the scan is turned on the first word read is the one
    // that holds H less the distance. Reads return no lost entry.
    int first_expected = -1;
    int reads          = 0;
    int first_kind     = 0;

    task automatic serve(int cycles);
        repeat (cycles) begin
            @(posedge clk);
            if (scan_valid && !scan_grant) begin
                logic [15:0] base;
                logic [15:0] above;
                logic [15:0] trailing;
                base     = {scan_word, 5'd0};
                above    = high_sequence - base;
                trailing = high_sequence - {4'd0, distance} - (base + 16'd31);
                reads++;
                if (above > 16'd4031 || trailing[15]) begin
                    $display("ERROR word %0d read with H %0d and distance %0d", base, high_sequence, distance);
                    errors++;
                end
                if (first_expected >= 0 && int'(scan_word) != first_expected) begin
                    $display("ERROR first word read is %0d, expected %0d (H %0d, distance %0d, enable %0d)", base, 32 * first_expected, high_sequence, distance, first_kind);
                    errors++;
                end
                first_expected = -1;
                scan_grant <= 1'b1;
                @(posedge clk);
                scan_grant <= 1'b0;
                repeat (3) @(posedge clk);
                result_valid <= 1'b1;
                result_lost  <= '0;
                @(posedge clk);
                result_valid <= 1'b0;
            end
        end
    endtask

    task automatic check_pointer();
        for (int trial = 0; trial < 400; trial++) begin
            logic [15:0] origin;
            logic [11:0] new_distance;

            // H first set anywhere, then moved on by the distance
            reset      <= 1'b1;
            high_valid <= 1'b0;
            @(posedge clk);
            reset         <= 1'b0;
            distance      <= 12'($urandom_range(0, 2100));
            high_sequence <= 16'($urandom);
            serve(4);
            origin      = high_sequence;
            high_valid <= 1'b1;
            first_kind     = 0;
            first_expected = int'(16'(origin - {4'd0, distance}) >> 5);
            serve(6);
            high_sequence <= origin + 16'd40;
            serve(40);
            if (first_expected >= 0) begin
                $display("ERROR no word read after H was set to %0d with distance %0d", origin, distance);
                errors++;
                first_expected = -1;
            end

            // Jumps of any length
            for (int jump = 0; jump < 6; jump++) begin
                high_sequence <= high_sequence + 16'($urandom_range(1, jump[0] ? 32767 : 200));
                serve(60);
            end

            // Scan turned on with a new distance
            enable <= 1'b0;
            serve(3);
            high_sequence <= high_sequence + 16'($urandom_range(1, 3000));
            serve(3);
            origin          = high_sequence;
            new_distance    = 12'($urandom_range(0, 2100));
            enable         <= 1'b1;
            distance       <= new_distance;
            first_kind      = 1;
            first_expected  = int'(16'(origin - {4'd0, new_distance}) >> 5);
            serve(8);
            high_sequence <= origin + 16'd40;
            serve(40);
            if (first_expected >= 0) begin
                $display("ERROR no word read after the scan was turned on at H %0d with distance %0d", origin, distance);
                errors++;
                first_expected = -1;
            end
        end
        $display("FIGURE pointer_reads %0d", reads);
    endtask

    // Watchdog
    initial begin
        #(2_000_000);
        $display("ERROR watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
