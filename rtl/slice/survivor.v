module survivor (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        write_enable,
    input  wire        write_memory,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire        read_memory,
    input  wire [7:0]  read_address,
    output wire [31:0] read_data,
    input  wire        bist_select,
    input  wire [1:0]  bist_ce,
    input  wire [1:0]  bist_we,
    input  wire [15:0] bist_address,
    input  wire [63:0] bist_wdata,
    output wire [63:0] bist_rdata
);

    reg read_memory_data;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_memory_data <= 1'b0;
        end else if (read_enable) begin
            read_memory_data <= read_memory;
        end
    end

    wire [63:0] memory_data;

    genvar memory;
    generate
        for (memory = 0; memory < 2; memory = memory + 1) begin : bank
            wire writing = write_enable && (write_memory == memory);
            wire reading = read_enable && (read_memory == memory);

            wire        ce = bist_select ? bist_ce[memory] : (writing || reading);
            wire        we = bist_select ? bist_we[memory] : writing;
            wire [7:0]  addr = bist_select ? bist_address[memory*8 +: 8] : (writing ? write_address : read_address);
            wire [31:0] wdata = bist_select ? bist_wdata[memory*32 +: 32] : write_data;

            sram_256x32 u_memory (
                .clk(clk),
                .ce(ce),
                .we(we),
                .addr(addr),
                .wdata(wdata),
                .rdata(memory_data[memory*32 +: 32])
            );
        end
    endgenerate

    assign read_data = read_memory_data ? memory_data[63:32] : memory_data[31:0];
    assign bist_rdata = memory_data;

`ifndef SYNTHESIS
    // The checks start once the reset has been held for eight cycles. Every flop starts unknown, and the
    // reset pipelines ahead of this module hold fewer than eight stray values.
    reg [3:0] reset_cycles;

    initial reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (reset_cycles != 4'd8) begin
            reset_cycles <= reset_n ? 4'd0 : reset_cycles + 4'd1;
        end
    end

    wire checking = reset_cycles == 4'd8;

    // the traceback never reads the memory that the trellis is writing
    always @(posedge clk) begin
        if (checking && reset_n && !bist_select && write_enable && read_enable) begin
            assert (write_memory != read_memory);
        end
    end
`endif

endmodule
