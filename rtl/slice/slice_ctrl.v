module slice_ctrl (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       bist_flush,
    input  wire       step,
    input  wire       step_first,
    output reg        datapath_reset_n,
    output reg        last_step,
    output wire       block_end,
    output reg        block_memory,
    output reg        write_enable,
    output reg        write_memory,
    output reg  [7:0] write_address
);

    // datapath reset
    // Starting BIST resets the whole datapath for one cycle, which abandons every block in flight.
    always @(posedge clk) begin
        datapath_reset_n <= reset_n && !bist_flush;
    end

    // trellis step count and survivor writes
    reg [7:0] step_count;

    always @(posedge clk) begin
        if (!datapath_reset_n) begin
            step_count <= 8'd0;
            last_step <= 1'b0;
            block_memory <= 1'b0;
            write_enable <= 1'b0;
            write_memory <= 1'b0;
            write_address <= 8'd0;
        end else begin
            write_enable <= step;
            if (step) begin
                step_count <= step_count + 8'd1;
                last_step <= (step_count == 8'd254);
                block_memory <= block_memory ^ last_step;
                write_memory <= block_memory;
                write_address <= step_count;
            end
        end
    end

    assign block_end = step && last_step;

`ifndef SYNTHESIS
    // The checks start once the reset has been held for eight cycles. Every flop starts unknown, and the
    // reset pipelines ahead of this module hold fewer than eight stray values.
    reg [3:0] reset_cycles;

    initial reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (reset_cycles != 4'd8) begin
            reset_cycles <= datapath_reset_n ? 4'd0 : reset_cycles + 4'd1;
        end
    end

    wire checking = reset_cycles == 4'd8;

    // a block is exactly 256 samples
    always @(posedge clk) begin
        if (checking && datapath_reset_n && step) begin
            assert (step_first == (step_count == 8'd0));
        end
    end
`endif

endmodule
