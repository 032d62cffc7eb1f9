// ============================================================================
// arq_request_list.sv
// Retransmission request FIFO with bypass when empty
// ============================================================================

module arq_request_list (
    input  logic        clk,
    input  logic        reset,
    input  logic        port_reset,

    input  logic        push_valid,
    input  logic [30:0] push_record,
    output logic        push_accepted,
    output logic        push_dropped,
    output logic        full,

    output logic [63:0] req_data,
    output logic        req_valid,
    input  logic        req_ready,

    output logic        sram_enable,
    output logic        sram_write,
    output logic [7:0]  sram_address,
    output logic [31:0] sram_write_data,
    input  logic [31:0] sram_read_data
);

    localparam int CAPACITY = 256;

    logic [8:0]  count;
    logic [7:0]  write_address;
    logic [7:0]  read_address;
    logic        held;
    logic [30:0] output_record;
    logic [31:0] read_data;

    // ------------------------------------------------------------------------
    // Port schedule
    // ------------------------------------------------------------------------

    // The macro output holds the last word read, so it serves as the stage
    // between the array and the output register. A push takes the port
    // ahead of a read.
    logic bypass;
    logic write;
    logic read;
    logic output_free;
    logic move;

    // Full and empty are registered with the count, and the count takes one
    // of its two neighbours, so the push decides nothing through a sum.
    logic       empty;
    logic [8:0] count_next;

    assign bypass      = push_valid && empty && !held && !req_valid;
    assign write       = push_valid && !bypass && !full;
    assign read        = !write && !empty && !held;
    assign output_free = !req_valid || req_ready;
    assign move        = held && output_free;

    assign push_accepted = bypass || write;
    assign push_dropped  = push_valid && !bypass && full;

    assign sram_enable     = write || read;
    assign sram_write      = write;
    assign sram_address    = write ? write_address : read_address;
    assign sram_write_data = {1'b0, push_record};
    assign read_data       = sram_read_data;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    always_comb begin
        count_next = count;
        if (write) begin
            count_next = count + 9'd1;
        end else if (read) begin
            count_next = count - 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            count         <= '0;
            full          <= 1'b0;
            empty         <= 1'b1;
            write_address <= '0;
            read_address  <= '0;
            held          <= 1'b0;
        end else begin
            if (write) begin
                write_address <= write_address + 8'd1;
            end
            if (read) begin
                read_address <= read_address + 8'd1;
            end
            count <= count_next;
            full  <= count_next == 9'(CAPACITY);
            empty <= count_next == '0;
            if (read) begin
                held <= 1'b1;
            end else if (move) begin
                held <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset || port_reset) begin
            req_valid <= 1'b0;
        end else if (move || bypass) begin
            req_valid <= 1'b1;
        end else if (req_ready) begin
            req_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (move) begin
            output_record <= read_data[30:0];
        end else if (bypass) begin
            output_record <= push_record;
        end
    end

    assign req_data = {33'd0, output_record};

endmodule
