// ============================================================================
// arq_control_tb.sv
// Unit testbench of the top level's own logic
// ============================================================================

module arq_control_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and cycle count
    // ------------------------------------------------------------------------

    real  period_ns = 1.0;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;
    string test_name = "sequence";
    int   errors = 0;
    bit   verbose = 0;
    bit   trace = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("test=%s", test_name));
        verbose = $test$plusargs("verbose");
        trace = $test$plusargs("trace");
    end

    always #(period_ns / 2.0) clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic [3:0][31:0]  seg_data = '0;
    logic [3:0]        seg_valid = '0;
    logic [3:0]        seg_first = '0;
    logic [3:0]        seg_last = '0;
    logic [3:0]        seg_abort = '0;
    logic [3:0]        vrd_valid = '0;
    logic [3:0][15:0]  vrd_seq = '0;
    logic [3:0][1:0]   vrd_kind = '0;
    logic [3:0]        vrd_trusted = '0;
    logic [3:0]        vrd_crc_good = '0;

    logic [127:0]      tx_seg_data;
    logic              tx_seg_valid;
    logic              tx_seg_ready = 1'b1;
    logic              tx_seg_last;

    logic [4:0]        cfg_valid;
    logic              cfg_write;
    logic [5:0]        cfg_address;
    logic [31:0]       cfg_wdata;
    logic [4:0][31:0]  cfg_rdata;

    logic [127:0]      ing_tdata = '0;
    logic              ing_tvalid = 1'b0;
    logic              ing_tready;
    logic              ing_tlast = 1'b0;
    logic              ing_tuser = 1'b0;

    logic [127:0]      egr_tdata;
    logic              egr_tvalid;
    logic              egr_tready = 1'b1;
    logic              egr_tlast;
    logic [2:0]        egr_tid;
    logic [17:0]       egr_tuser;

    logic [63:0]       req_data;
    logic              req_valid;
    logic              req_ready = 1'b1;

    arq_control dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .seg_data     (seg_data),
        .seg_valid    (seg_valid),
        .seg_first    (seg_first),
        .seg_last     (seg_last),
        .seg_abort    (seg_abort),
        .vrd_valid    (vrd_valid),
        .vrd_seq      (vrd_seq),
        .vrd_kind     (vrd_kind),
        .vrd_trusted  (vrd_trusted),
        .vrd_crc_good (vrd_crc_good),
        .tx_seg_data  (tx_seg_data),
        .tx_seg_valid (tx_seg_valid),
        .tx_seg_ready (tx_seg_ready),
        .tx_seg_last  (tx_seg_last),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_address  (cfg_address),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata),
        .ing_tdata    (ing_tdata),
        .ing_tvalid   (ing_tvalid),
        .ing_tready   (ing_tready),
        .ing_tlast    (ing_tlast),
        .ing_tuser    (ing_tuser),
        .egr_tdata    (egr_tdata),
        .egr_tvalid   (egr_tvalid),
        .egr_tready   (egr_tready),
        .egr_tlast    (egr_tlast),
        .egr_tid      (egr_tid),
        .egr_tuser    (egr_tuser),
        .req_data     (req_data),
        .req_valid    (req_valid),
        .req_ready    (req_ready)
    );

    // ------------------------------------------------------------------------
    // Partition register files
    // ------------------------------------------------------------------------

    logic [4:0][63:0][31:0] partition_register;
    logic [4:0][1:0]        partition_pending;
    logic [4:0][1:0][5:0]   partition_address;
    logic [4:0][31:0]       partition_rdata;
    int                     bus_last_cycle = -10;
    bit                     ing_tready_seen = 0;

    always @(posedge clk) begin
        if (ing_tready) begin
            ing_tready_seen = 1;
        end
    end

    initial begin
        for (int target = 0; target < 5; target++) begin
            for (int address = 0; address < 64; address++) begin
                partition_register[target][address] = 32'h1000_0000 * (target + 1) + address;
            end
        end
        partition_pending = '0;
        partition_rdata = '0;
    end

    // Read data two cycles after the request, held until the next one
    always @(posedge clk) begin
        for (int target = 0; target < 5; target++) begin
            if (cfg_valid[target] && rst_n && ing_tready_seen) begin
                if (cycle - bus_last_cycle < 3) begin
                    $display("ERROR bus requests %0d cycles apart", cycle - bus_last_cycle);
                    errors++;
                end
                bus_last_cycle = cycle;
                if (cfg_write) begin
                    partition_register[target][cfg_address] = cfg_wdata;
                end
            end
            partition_pending[target] <= {partition_pending[target][0], cfg_valid[target]};
            partition_address[target] <= {partition_address[target][0], cfg_address};
            if (partition_pending[target][0]) begin
                partition_rdata[target] <= partition_register[target][partition_address[target][0]];
            end
        end
    end

    assign cfg_rdata = partition_rdata;

    // ------------------------------------------------------------------------
    // Egress and request monitors
    // ------------------------------------------------------------------------

    typedef struct {
        int          lane;
        logic [15:0] sequence_number;
        int          beats;
        bit          crc_good;
        bit          aborted;
        int          finished;
        logic [31:0] second_word;
    } copy_t;

    typedef struct {
        logic [15:0] first;
        int          count;
        int          cause;
        int          seen;
    } request_t;

    copy_t       copies[$];
    request_t    requests[$];
    logic [127:0] responses[$];
    int          lane_beats[4];
    logic [31:0] lane_second_word[4];
    bit          lane_open[4];
    logic [15:0] lane_sequence[4];

    initial begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_beats[lane] = 0;
            lane_open[lane] = 0;
        end
    end

    always @(posedge clk) begin
        if (rst_n && egr_tvalid && egr_tready) begin
            if (egr_tid == 3'd4) begin
                responses.push_back(egr_tdata);
                if (!egr_tlast) begin
                    $display("ERROR response without tlast");
                    errors++;
                end
            end else begin
                int lane;
                lane = int'(egr_tid);
                if (lane_beats[lane] == 0) begin
                    lane_sequence[lane] = egr_tuser[15:0];
                    lane_second_word[lane] = egr_tdata[63:32];
                end else if (egr_tuser[15:0] != lane_sequence[lane]) begin
                    $display("ERROR lane %0d sequence changed inside a copy", lane);
                    errors++;
                end
                lane_beats[lane]++;
                if (egr_tlast) begin
                    copy_t copy;
                    copy.lane = lane;
                    copy.sequence_number = lane_sequence[lane];
                    copy.beats = lane_beats[lane];
                    copy.crc_good = egr_tuser[16];
                    copy.aborted = egr_tuser[17];
                    copy.finished = cycle;
                    copy.second_word = lane_second_word[lane];
                    copies.push_back(copy);
                    lane_beats[lane] = 0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && req_valid && req_ready) begin
            request_t request;
            request.first = req_data[15:0];
            request.count = int'(req_data[28:16]);
            request.cause = int'(req_data[30:29]);
            request.seen = cycle;
            if (req_data[63:31] != '0) begin
                $display("ERROR reserved request bits set");
                errors++;
            end
            requests.push_back(request);
            if (verbose || trace) begin
                $display("request %0d +%0d cause %0d at %0d", request.first, request.count, request.cause, cycle);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decoder lane drivers
    // ------------------------------------------------------------------------

    localparam logic [7:0] KIND_DATA = 8'h00;
    localparam logic [7:0] KIND_IDLE = 8'h01;
    localparam logic [7:0] KIND_NONE = 8'h03;

    int verdict_cycle[4];

    // A copy of the given length; the verdict leaves with the last word
    task automatic send_copy(input int lane, input logic [15:0] number, input logic [7:0] kind,
                             input int words, input bit crc_good, input bit trusted,
                             input bit lock_drop);
        for (int word = 0; word < words; word++) begin
            @(negedge clk);
            seg_valid[lane] = 1'b1;
            seg_first[lane] = word == 0;
            seg_last[lane]  = word == words - 1;
            seg_abort[lane] = lock_drop && word == words - 1;
            seg_data[lane]  = word == 0 ? {8'h00, kind, number} : {number, 16'(word)};
            if (trace && word == 0 && !kind[0]) begin
                $display("EVENT %0d %0d header %0d", cycle, lane, number);
            end
            if (trace && word == words - 1) begin
                $display("EVENT %0d %0d verdict %0d %0d %0d %0d", cycle, lane, kind, crc_good, trusted, number);
            end
            if (word == words - 1) begin
                vrd_valid[lane]    = 1'b1;
                vrd_seq[lane]      = number;
                vrd_kind[lane]     = kind[1:0];
                vrd_trusted[lane]  = trusted;
                vrd_crc_good[lane] = crc_good;
                verdict_cycle[lane] = cycle;
            end
        end
        @(negedge clk);
        seg_valid[lane] = 1'b0;
        seg_first[lane] = 1'b0;
        seg_last[lane]  = 1'b0;
        seg_abort[lane] = 1'b0;
        vrd_valid[lane] = 1'b0;
    endtask

    task automatic idle_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Ingress driver and configuration access
    // ------------------------------------------------------------------------

    task automatic ingress_beat(input logic [127:0] data, input bit last, input bit user);
        @(negedge clk);
        ing_tdata  = data;
        ing_tlast  = last;
        ing_tuser  = user;
        ing_tvalid = 1'b1;
        @(posedge clk);
        while (!ing_tready) begin
            @(posedge clk);
        end
        @(negedge clk);
        ing_tvalid = 1'b0;
    endtask

    task automatic config_access(input logic [7:0] command, input logic [3:0] target,
                                 input logic [5:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output bit error);
        logic [127:0] beat;
        logic [127:0] response;
        int           waited;
        beat = '0;
        beat[7:0]   = command;
        beat[11:8]  = target;
        beat[21:16] = address;
        beat[31:24] = 8'(address) ^ 8'h5A;
        beat[63:32] = data;
        ingress_beat(beat, 1'b1, 1'b1);
        waited = 0;
        while (responses.size() == 0 && waited < 200) begin
            @(posedge clk);
            waited++;
        end
        if (responses.size() == 0) begin
            $display("ERROR no response to command %0h target %0d", command, target);
            errors++;
            value = '0;
            error = 1'b1;
            return;
        end
        response = responses.pop_front();
        if (response[31:24] != beat[31:24] || response[21:16] != address || response[11:8] != target
            || response[7:0] != command) begin
            $display("ERROR response fields do not echo the request");
            errors++;
        end
        value = response[63:32];
        error = response[64];
    endtask

    task automatic read_register(input logic [5:0] address, output logic [31:0] value);
        bit error;
        config_access(8'h01, 4'd0, address, '0, value, error);
        if (error) begin
            $display("ERROR read of register %0h flagged", address);
            errors++;
        end
    endtask

    task automatic expect_register(input logic [5:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        read_register(address, value);
        if (value != expected) begin
            $display("ERROR %s: register %0h reads %0h, expected %0h", what, address, value, expected);
            errors++;
        end
    endtask

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            $display("ERROR %s", what);
            errors++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    int open_cycle;

    task automatic apply_reset(input int length);
        int released;
        @(negedge clk);
        rst_n = 1'b0;
        if (trace) begin
            $display("EVENT %0d 0 reset", cycle);
        end
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        released = cycle;
        while (!ing_tready) begin
            @(negedge clk);
            check(!egr_tvalid && !req_valid, "port active while in reset or clearing");
        end
        open_cycle = cycle - released;
        lane_beats = '{default: 0};
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        #(2_000_000 * period_ns);
        $display("ERROR watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    `include "arq_control_tests.svh"

    initial begin
        apply_reset(8);
        $display("FIGURE open_after_reset_cycles %0d", open_cycle);
        $display("test %s", test_name);
        run_test(test_name);
        idle_cycles(20);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
