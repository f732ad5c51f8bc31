module slice_bist (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        request,
    output wire        flush,
    output reg         running,
    output wire [1:0]  memory_ce,
    output wire [1:0]  memory_we,
    output wire [15:0] memory_address,
    output wire [63:0] memory_wdata,
    input  wire [63:0] memory_rdata,
    output reg         bist_done,
    output reg  [1:0]  bist_fail
);

    // A start while the test runs is ignored.
    assign flush = request && !running;

    // The engines start a cycle after the flush, when the memories already listen to them.
    reg        engine_start;
    wire [1:0] engine_done;
    wire [1:0] engine_fail;
    wire       finished = running && !engine_start && (&engine_done);

    always @(posedge clk) begin
        if (!reset_n) begin
            running <= 1'b0;
            engine_start <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 2'b00;
        end else begin
            engine_start <= flush;
            if (flush) begin
                running <= 1'b1;
                bist_done <= 1'b0;
                bist_fail <= 2'b00;
            end else if (finished) begin
                running <= 1'b0;
                bist_done <= 1'b1;
                bist_fail <= engine_fail;
            end
        end
    end

    wire engine_clk;

    clock_gate u_gate (
        .clk(clk),
        .enable(running || !reset_n),
        .test_enable(test_enable),
        .gated_clk(engine_clk)
    );

    genvar memory;
    generate
        for (memory = 0; memory < 2; memory = memory + 1) begin : engine
            /* verilator lint_off UNUSEDSIGNAL */
            wire busy;
            /* verilator lint_on UNUSEDSIGNAL */

            march_c #(
                .ADDR_BITS(8),
                .DATA_BITS(32)
            ) u_march (
                .clk(engine_clk),
                .rst_n(reset_n),
                .start(engine_start),
                .busy(busy),
                .done(engine_done[memory]),
                .fail(engine_fail[memory]),
                .mem_ce(memory_ce[memory]),
                .mem_we(memory_we[memory]),
                .mem_addr(memory_address[memory*8 +: 8]),
                .mem_wdata(memory_wdata[memory*32 +: 32]),
                .mem_rdata(memory_rdata[memory*32 +: 32])
            );
        end
    endgenerate

endmodule
