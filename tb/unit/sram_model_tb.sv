// ============================================================================
// sram_model_tb.sv
// Unit testbench of the SRAM models
// ============================================================================

module sram_model_tb;

    logic        clk = 1'b0;
    logic        ce_in;
    logic        we_in;
    logic [7:0]  addr_in;
    logic [63:0] wd_in;
    logic [63:0] rd_out;
    int          errors = 0;
    logic [63:0] expected [256];

    always #0.5 clk = !clk;

    fakeram_256x64 dut (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

    task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [63:0] data);
        @(negedge clk);
        ce_in   = enable;
        we_in   = write;
        addr_in = address;
        wd_in   = data;
        @(posedge clk);
        #0.1;
    endtask

    task automatic check(input logic [63:0] value, input string what);
        if (rd_out !== value) begin
            errors++;
            $display("ERROR %s: read %h, expected %h", what, rd_out, value);
        end
    endtask

    initial begin
        ce_in = 1'b0;
        we_in = 1'b0;
        addr_in = '0;
        wd_in = '0;

        // Every word written twice, so an OR of old and new would show
        for (int address = 0; address < 256; address++) begin
            access(1'b1, 1'b1, 8'(address), {32'hFFFF_FFFF, 24'h0, 8'(address)});
            expected[address] = {32'h0, $urandom()};
            access(1'b1, 1'b1, 8'(address), expected[address]);
        end

        // Read back, then hold through idle and write cycles
        for (int address = 0; address < 256; address++) begin
            access(1'b1, 1'b0, 8'(address), 64'h0);
            check(expected[address], $sformatf("read of word %0d", address));
            access(1'b0, 1'b0, 8'(255 - address), 64'h0);
            check(expected[address], $sformatf("hold after word %0d while idle", address));
            access(1'b1, 1'b1, 8'(address), expected[address]);
            check(expected[address], $sformatf("hold after word %0d during a write", address));
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
