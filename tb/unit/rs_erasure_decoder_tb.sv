// ============================================================================
// rs_erasure_decoder_tb.sv
// Unit testbench of the RS erasure decoder core
// ============================================================================

`timescale 1ns/1ps

module rs_erasure_decoder_tb;

    import rs_decoder_pkg::CORE_LATENCY;

    parameter int CHIEN_PARALLELISM = 4;

    localparam int CODEWORD_BYTES = 240;
    localparam int DATA_BYTES     = 208;
    localparam int WORDS          = 60;
    localparam int MASK_WORDS     = 52;

    // ------------------------------------------------------------------------
    // Clock, reset and dut
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        reset;
    logic        in_valid;
    logic        in_first;
    logic [31:0] in_data;
    logic [3:0]  in_erase;
    logic        corr_valid;
    logic        corr_first;
    logic [31:0] corr_mask;
    logic [5:0]  status_erasures;
    logic        status_uncorrectable;
    logic        status_clean;
    logic        status_checked;

    always #0.5 clk = ~clk;

    rs_erasure_decoder #(
        .CHIEN_PARALLELISM (CHIEN_PARALLELISM)
    ) dut (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (1'b0),
        .in_valid             (in_valid),
        .in_first             (in_first),
        .in_data              (in_data),
        .in_erase             (in_erase),
        .corr_valid           (corr_valid),
        .corr_first           (corr_first),
        .corr_mask            (corr_mask),
        .status_erasures      (status_erasures),
        .status_uncorrectable (status_uncorrectable),
        .status_clean         (status_clean),
        .status_checked       (status_checked)
    );

    int cycle = 0;
    int errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Field arithmetic and encoder
    // ------------------------------------------------------------------------

    int exp_table [512];
    int log_table [256];
    int generator [33];

    function automatic int multiply(input int a, input int b);
        if (a == 0 || b == 0) begin
            return 0;
        end
        return exp_table[log_table[a] + log_table[b]];
    endfunction

    task automatic build_field();
        int value;
        value = 1;
        for (int exponent = 0; exponent < 255; exponent++) begin
            exp_table[exponent]       = value;
            exp_table[exponent + 255] = value;
            log_table[value]          = exponent;
            value = value << 1;
            if (value & 'h100) begin
                value = value ^ 'h11D;
            end
        end
        exp_table[510] = exp_table[0];
        exp_table[511] = exp_table[1];
        log_table[0]   = 0;

        // g(x) = (x - 1)(x - alpha)...(x - alpha^31), generator[k] of x^k
        for (int degree = 0; degree <= 32; degree++) begin
            generator[degree] = 0;
        end
        generator[0] = 1;
        for (int root = 0; root < 32; root++) begin
            for (int degree = 32; degree > 0; degree--) begin
                generator[degree] = generator[degree - 1] ^ multiply(generator[degree], exp_table[root]);
            end
            generator[0] = multiply(generator[0], exp_table[root]);
        end
    endtask

    typedef logic [CODEWORD_BYTES-1:0][7:0] codeword_bytes_t;

    function automatic codeword_bytes_t encode(input codeword_bytes_t message);
        codeword_bytes_t codeword;
        int remainder [32];
        int feedback;
        codeword = message;
        for (int degree = 0; degree < 32; degree++) begin
            remainder[degree] = 0;
        end
        for (int index = 0; index < DATA_BYTES; index++) begin
            feedback = int'(message[index]) ^ remainder[31];
            for (int degree = 31; degree > 0; degree--) begin
                remainder[degree] = remainder[degree - 1] ^ multiply(feedback, generator[degree]);
            end
            remainder[0] = multiply(feedback, generator[0]);
        end
        for (int parity = 0; parity < 32; parity++) begin
            codeword[DATA_BYTES + parity] = 8'(remainder[31 - parity]);
        end
        return codeword;
    endfunction

    function automatic bit syndromes_zero(input codeword_bytes_t codeword);
        int value;
        for (int root = 0; root < 32; root++) begin
            value = 0;
            for (int index = 0; index < CODEWORD_BYTES; index++) begin
                value = multiply(value, exp_table[root]) ^ int'(codeword[index]);
            end
            if (value != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Codeword records
    // ------------------------------------------------------------------------

    typedef struct packed {
        codeword_bytes_t               received;
        logic [CODEWORD_BYTES-1:0]     erase;
        logic [DATA_BYTES-1:0][7:0]    mask;
        int                            erasures;
        bit                            uncorrectable;
        bit                            clean;
        bit                            checked;
        int                            label;
        int                            start;
    } codeword_t;

    int labels = 0;

    // Erased bytes take random values and an unflagged error lands outside them
    function automatic codeword_t make_codeword(input logic [CODEWORD_BYTES-1:0] erase, input bit unflagged_error);
        codeword_t       record;
        codeword_bytes_t message;
        codeword_bytes_t sent;
        int              error_index;
        message = '0;
        for (int index = 0; index < DATA_BYTES; index++) begin
            message[index] = 8'($urandom);
        end
        sent            = encode(message);
        record.received = sent;
        record.erase    = erase;
        record.erasures = $countones(erase);
        for (int index = 0; index < CODEWORD_BYTES; index++) begin
            if (erase[index]) begin
                record.received[index] = 8'($urandom);
            end
        end
        if (unflagged_error) begin
            do begin
                error_index = int'($urandom % CODEWORD_BYTES);
            end while (erase[error_index]);
            record.received[error_index] = record.received[error_index] ^ 8'(($urandom % 255) + 1);
        end
        record.uncorrectable = (record.erasures > 32) || unflagged_error;
        record.clean         = (record.erasures == 0) && !unflagged_error;
        record.checked       = (record.erasures <= 31) && !unflagged_error;
        for (int index = 0; index < DATA_BYTES; index++) begin
            record.mask[index] = record.uncorrectable ? 8'h00 : (record.received[index] ^ sent[index]);
        end
        record.label = labels;
        labels++;
        return record;
    endfunction

    function automatic logic [CODEWORD_BYTES-1:0] random_erasures(input int count);
        logic [CODEWORD_BYTES-1:0] erase;
        int index;
        erase = '0;
        while ($countones(erase) < count) begin
            index = int'($urandom % CODEWORD_BYTES);
            erase[index] = 1'b1;
        end
        return erase;
    endfunction

    function automatic logic [CODEWORD_BYTES-1:0] burst_erasures(input int first_byte, input int count);
        logic [CODEWORD_BYTES-1:0] erase;
        erase = '0;
        for (int index = first_byte; index < first_byte + count; index++) begin
            erase[index] = 1'b1;
        end
        return erase;
    endfunction

    // ------------------------------------------------------------------------
    // Driver
    // ------------------------------------------------------------------------

    codeword_t expected [$];

    task automatic drive_idle();
        in_valid = 1'b0;
        in_first = 1'($urandom);
        in_data  = $urandom;
        in_erase = 4'($urandom);
        @(negedge clk);
    endtask

    // Sends the first word_total words of a codeword, with a gap of
    // gap_percent percent before each word
    task automatic send(input codeword_t record, input int word_total, input int gap_percent);
        codeword_t entry;
        for (int word = 0; word < word_total; word++) begin
            while (int'($urandom % 100) < gap_percent) begin
                drive_idle();
            end
            in_valid = 1'b1;
            in_first = (word == 0);
            for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
                in_data[8*byte_lane +: 8] = record.received[4*word + byte_lane];
                in_erase[byte_lane]       = record.erase[4*word + byte_lane];
            end
            @(negedge clk);
        end
        if (word_total == WORDS) begin
            entry       = record;
            entry.start = cycle + CORE_LATENCY;
            expected.push_back(entry);
        end
    endtask

    // Reset in mid-traffic drops every codeword in flight, and the outputs
    // must be low from the first cycle after reset is sampled
    task automatic apply_reset();
        reset    = 1'b1;
        in_valid = 1'b0;
        @(negedge clk);
        monitor_on = 1'b0;
        expected.delete();
        output_active = 1'b0;
        repeat (7) begin
            if (corr_valid || corr_first) begin
                report("corr_valid during reset");
            end
            @(negedge clk);
        end
        reset      = 1'b0;
        monitor_on = 1'b1;
    endtask

    task automatic send_gap(input int length);
        for (int index = 0; index < length; index++) begin
            drive_idle();
        end
    endtask

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    codeword_t current;
    bit        output_active = 1'b0;
    int        output_word   = 0;
    bit        monitor_on    = 1'b0;
    int        checked_codewords = 0;
    int        corrected_bytes   = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    always @(negedge clk) begin
        if (monitor_on) begin
            if (!output_active && expected.size() > 0 && cycle + 1 == expected[0].start) begin
                current       = expected.pop_front();
                output_active = 1'b1;
                output_word   = 0;
                if (status_erasures != 6'((current.erasures > 32) ? 33 : current.erasures)) begin
                    report($sformatf("codeword %0d status_erasures %0d, expected %0d", current.label, status_erasures, current.erasures));
                end
                if (status_uncorrectable != current.uncorrectable) begin
                    report($sformatf("codeword %0d status_uncorrectable %0b", current.label, status_uncorrectable));
                end
                if (status_clean != current.clean) begin
                    report($sformatf("codeword %0d status_clean %0b", current.label, status_clean));
                end
                if (status_checked != current.checked) begin
                    report($sformatf("codeword %0d status_checked %0b", current.label, status_checked));
                end
            end
            if (output_active) begin
                if (!corr_valid) begin
                    report($sformatf("codeword %0d word %0d corr_valid low", current.label, output_word));
                end
                if (corr_first != (output_word == 0)) begin
                    report($sformatf("codeword %0d word %0d corr_first %0b", current.label, output_word, corr_first));
                end
                if (corr_mask != {current.mask[4*output_word + 3], current.mask[4*output_word + 2],
                                  current.mask[4*output_word + 1], current.mask[4*output_word]}) begin
                    report($sformatf("codeword %0d word %0d corr_mask %08h", current.label, output_word, corr_mask));
                end
                for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
                    corrected_bytes += (corr_mask[8*byte_lane +: 8] != 8'h00) ? 1 : 0;
                end
                output_word++;
                if (output_word == MASK_WORDS) begin
                    output_active = 1'b0;
                    checked_codewords++;
                end
            end else if (corr_valid || corr_first) begin
                report("corr_valid without a codeword");
            end
            if (expected.size() > 0 && cycle + 1 > expected[0].start) begin
                report($sformatf("codeword %0d missed its output cycle", expected[0].label));
                void'(expected.pop_front());
            end
            if ($isunknown({corr_valid, corr_first, corr_mask, status_erasures, status_uncorrectable,
                            status_clean, status_checked})) begin
                report("unknown output after reset");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Vector file
    // ------------------------------------------------------------------------

    // One codeword a line, byte 0 first in every hex field:
    // received (480 digits), erase flags (60 digits), erasures, uncorrectable,
    // clean, checked, data mask (416 digits). Lines starting with # are skipped.
    int vector_codewords = 0;

    task automatic run_vectors(input string path);
        int                        file;
        int                        fields;
        string                     line;
        logic [CODEWORD_BYTES*8-1:0] received_bits;
        logic [CODEWORD_BYTES-1:0] erase_bits;
        logic [DATA_BYTES*8-1:0]   mask_bits;
        int                        erasures;
        int                        uncorrectable;
        int                        clean;
        int                        checked;
        codeword_t                 record;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("NOTE no vector file %s", path);
            return;
        end
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if (line.len() < 10 || line.substr(0, 0) == "#") begin
                continue;
            end
            fields = $sscanf(line, "%h %h %d %d %d %d %h", received_bits, erase_bits, erasures,
                             uncorrectable, clean, checked, mask_bits);
            if (fields != 7) begin
                report($sformatf("vector line with %0d fields", fields));
                continue;
            end
            for (int index = 0; index < CODEWORD_BYTES; index++) begin
                record.received[index] = received_bits[8*(CODEWORD_BYTES - 1 - index) +: 8];
                record.erase[index]    = erase_bits[CODEWORD_BYTES - 1 - index];
            end
            for (int index = 0; index < DATA_BYTES; index++) begin
                record.mask[index] = mask_bits[8*(DATA_BYTES - 1 - index) +: 8];
            end
            record.erasures      = erasures;
            record.uncorrectable = 1'(uncorrectable);
            record.clean         = 1'(clean);
            record.checked       = 1'(checked);
            record.label         = labels;
            labels++;
            send(record, WORDS, 0);
            vector_codewords++;
        end
        $fclose(file);
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    string vector_path;
    int    seed;

    initial begin
        codeword_t record;
        codeword_t cut;
        int        count;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            vector_path = "tests/cases/rs_erasure_vectors.txt";
        end
        build_field();

        // Encoder self-check
        record = make_codeword('0, 1'b0);
        if (!syndromes_zero(record.received)) begin
            report("bench encoder gives nonzero syndromes");
        end
        record.received[17] = record.received[17] ^ 8'h01;
        if (syndromes_zero(record.received)) begin
            report("bench syndrome check missed an error");
        end

        // Reset
        reset    = 1'b1;
        in_valid = 1'b0;
        in_first = 1'b0;
        in_data  = '0;
        in_erase = '0;
        repeat (8) @(negedge clk);
        reset      = 1'b0;
        monitor_on = 1'b1;

        // Clean codewords, back to back
        for (int index = 0; index < 4; index++) begin
            send(make_codeword('0, 1'b0), WORDS, 0);
        end

        // Random erasure counts 0 to 32, short random gaps
        for (int index = 0; index < 400; index++) begin
            count = int'($urandom % 33);
            send(make_codeword(random_erasures(count), 1'b0), WORDS, 0);
            if ($urandom % 4 == 0) begin
                send_gap(int'($urandom % 5));
            end
        end

        // Edge counts
        for (int index = 0; index < 12; index++) begin
            send(make_codeword(random_erasures(32), 1'b0), WORDS, 0);
            send(make_codeword(random_erasures(31), 1'b0), WORDS, 0);
            send(make_codeword(random_erasures(1), 1'b0), WORDS, 0);
        end
        send(make_codeword(burst_erasures(0, 32), 1'b0), WORDS, 0);
        send(make_codeword(burst_erasures(176, 32), 1'b0), WORDS, 0);
        send(make_codeword(burst_erasures(208, 32), 1'b0), WORDS, 0);

        // More than 32 erasures
        for (int index = 0; index < 6; index++) begin
            send(make_codeword(random_erasures(33), 1'b0), WORDS, 0);
        end
        send(make_codeword(random_erasures(34 + int'($urandom % 100)), 1'b0), WORDS, 0);
        send(make_codeword(burst_erasures(0, 240), 1'b0), WORDS, 0);

        // Erasures and one unflagged error
        for (int index = 0; index < 40; index++) begin
            count = int'($urandom % 32);
            send(make_codeword(random_erasures(count), 1'b1), WORDS, 0);
        end

        // Worst case, back to back
        for (int index = 0; index < 12; index++) begin
            send(make_codeword(burst_erasures(208, 32), 1'b0), WORDS, 0);
            send(make_codeword(burst_erasures(0, 32), 1'b0), WORDS, 0);
        end
        send(make_codeword(burst_erasures(208, 32), 1'b0), WORDS, 0);
        send(make_codeword('0, 1'b0), WORDS, 0);
        send(make_codeword(burst_erasures(0, 32), 1'b0), WORDS, 0);

        // Gaps inside and between codewords
        for (int index = 0; index < 20; index++) begin
            count = int'($urandom % 34);
            send(make_codeword(random_erasures(count), 1'b0), WORDS, 30);
            send_gap(int'($urandom % 70));
        end

        // Codewords cut short by in_first
        for (int index = 0; index < 10; index++) begin
            cut = make_codeword(random_erasures(int'($urandom % 40)), 1'b0);
            send(cut, 1 + int'($urandom % 59), 10);
            send(make_codeword(random_erasures(int'($urandom % 33)), 1'b0), WORDS, 0);
        end
        cut = make_codeword(burst_erasures(200, 40), 1'b0);
        send(cut, WORDS - 1, 0);
        send(make_codeword(burst_erasures(0, 32), 1'b0), WORDS, 0);

        // Reset inside a codeword and during corrections, then a codeword
        // in the first cycle after reset
        send(make_codeword(random_erasures(20), 1'b0), WORDS, 0);
        send(make_codeword(random_erasures(12), 1'b0), 30, 0);
        apply_reset();
        send(make_codeword(random_erasures(32), 1'b0), WORDS, 0);
        send(make_codeword(random_erasures(7), 1'b0), WORDS, 0);
        send_gap(CORE_LATENCY + 10);
        apply_reset();
        send(make_codeword(burst_erasures(0, 32), 1'b0), WORDS, 0);

        // Vectors from the reference model
        run_vectors(vector_path);

        // Drain
        send_gap(CORE_LATENCY + 2 * WORDS);
        if (expected.size() != 0 || output_active) begin
            report("outputs still pending at the end");
        end

        $display("FIGURE core_latency_cycles %0d", CORE_LATENCY);
        $display("NOTE P %0d, %0d codewords checked, %0d from vectors, %0d corrected bytes",
                 CHIEN_PARALLELISM, checked_codewords, vector_codewords, corrected_bytes);
        if (CORE_LATENCY > 60) begin
            report("CORE_LATENCY above 60");
        end
        if (errors != 0) begin
            $display("BENCH FAIL");
            $error("%0d errors", errors);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
