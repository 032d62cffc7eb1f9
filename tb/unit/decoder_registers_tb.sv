// ============================================================================
// decoder_registers_tb.sv
// Unit testbench of the lane decoder register bank
// ============================================================================

`timescale 1ns/1ps

module decoder_registers_tb;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        cfg_valid = 1'b0;
    logic        cfg_write = 1'b0;
    logic [5:0]  cfg_address = '0;
    logic [31:0] cfg_wdata = '0;
    logic [31:0] cfg_rdata;
    logic        event_codeword = 1'b0;
    logic        event_corrected = 1'b0;
    logic [5:0]  event_erasures = '0;
    logic [7:0]  lock_good;
    logic [7:0]  lock_loss;
    logic        relock;
    int          errors;
    int          relocks;
    logic [31:0] value;

    always #0.5 clk = !clk;

    decoder_registers dut (
        .clk                 (clk),
        .reset               (reset),
        .cfg_valid           (cfg_valid),
        .cfg_write           (cfg_write),
        .cfg_address         (cfg_address),
        .cfg_wdata           (cfg_wdata),
        .cfg_rdata           (cfg_rdata),
        .locked              (1'b1),
        .aligned             (1'b1),
        .filled              (1'b0),
        .commutator_phase    (4'd9),
        .codeword_phase      (2'd2),
        .segment_phase       (2'd1),
        .event_codeword      (event_codeword),
        .event_corrected     (event_corrected),
        .event_uncorrectable (1'b0),
        .event_erasures      (event_erasures),
        .event_segment       (1'b0),
        .event_crc_error     (1'b0),
        .event_lock_loss     (1'b0),
        .lock_good           (lock_good),
        .lock_loss           (lock_loss),
        .relock              (relock)
    );

    always @(posedge clk) begin
        if (relock) begin
            relocks++;
        end
    end

    task automatic access(input bit write, input int address, input logic [31:0] data);
        cfg_valid   = 1'b1;
        cfg_write   = write;
        cfg_address = 6'(address);
        cfg_wdata   = data;
        @(negedge clk);
        cfg_valid = 1'b0;
        @(negedge clk);
        value = cfg_rdata;
        @(negedge clk);
    endtask

    task automatic expect_value(input string name, input logic [31:0] expected);
        if (value !== expected) begin
            $display("%s read %h, expected %h", name, value, expected);
            errors++;
        end
    endtask

    initial begin
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // Reset values and status
        access(1'b0, 0, 0);
        expect_value("STATUS", 32'h0001_2903);
        access(1'b0, 1, 0);
        expect_value("CONTROL", 32'h0000_0804);

        // Control write returns the new value and pulses relock once
        access(1'b1, 1, 32'h0001_1005);
        expect_value("CONTROL write", 32'h0000_1005);
        if (lock_good != 8'h05 || lock_loss != 8'h10 || relocks != 1) begin
            $display("CONTROL fields %h %h relocks %0d", lock_good, lock_loss, relocks);
            errors++;
        end

        // Counters past the 16-bit carry, read while counting
        event_codeword  = 1'b1;
        event_corrected = 1'b1;
        event_erasures  = 6'd33;
        repeat (70000) @(negedge clk);
        event_codeword  = 1'b0;
        event_corrected = 1'b0;
        repeat (3) @(negedge clk);
        access(1'b0, 2, 0);
        expect_value("CODEWORDS", 32'd70000);
        access(1'b0, 3, 0);
        expect_value("CORRECTED", 32'd70000);
        access(1'b0, 5, 0);
        expect_value("ERASURES", 32'd2310000);

        // A write clears a counter and returns zero
        access(1'b1, 5, 32'hFFFF_FFFF);
        expect_value("ERASURES write", 32'd0);
        access(1'b0, 5, 0);
        expect_value("ERASURES after clear", 32'd0);
        access(1'b0, 2, 0);
        expect_value("CODEWORDS kept", 32'd70000);
        access(1'b0, 40, 0);
        expect_value("unmapped", 32'd0);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #(200_000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
