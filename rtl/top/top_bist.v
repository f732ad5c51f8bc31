module top_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    output wire        flush,
    output reg         busy,
    output reg         done,
    output reg  [10:0] fail,
    output wire [3:0]  slice_bist_start,
    input  wire [3:0]  slice_bist_done,
    input  wire [7:0]  slice_bist_fail,

    output wire        sample_even_mem_ce,
    output wire        sample_even_mem_we,
    output wire [7:0]  sample_even_mem_addr,
    output wire [63:0] sample_even_mem_wdata,
    input  wire [63:0] sample_even_mem_rdata,

    output wire        sample_odd_mem_ce,
    output wire        sample_odd_mem_we,
    output wire [7:0]  sample_odd_mem_addr,
    output wire [63:0] sample_odd_mem_wdata,
    input  wire [63:0] sample_odd_mem_rdata,

    output wire        decision_mem_ce,
    output wire        decision_mem_we,
    output wire [6:0]  decision_mem_addr,
    output wire [63:0] decision_mem_wdata,
    input  wire [63:0] decision_mem_rdata
);

    reg       launched;
    reg       engine_start;
    reg [3:0] cycles;

    wire [2:0] engine_done;
    wire [2:0] engine_fail;

    // engines
    /* verilator lint_off PINCONNECTEMPTY */
    march_c #(
        .ADDR_BITS(8),
        .DATA_BITS(64)
    ) u_sample_even (
        .clk(clk),
        .rst_n(rst_n),
        .start(engine_start),
        .busy(),
        .done(engine_done[0]),
        .fail(engine_fail[0]),
        .mem_ce(sample_even_mem_ce),
        .mem_we(sample_even_mem_we),
        .mem_addr(sample_even_mem_addr),
        .mem_wdata(sample_even_mem_wdata),
        .mem_rdata(sample_even_mem_rdata)
    );

    march_c #(
        .ADDR_BITS(8),
        .DATA_BITS(64)
    ) u_sample_odd (
        .clk(clk),
        .rst_n(rst_n),
        .start(engine_start),
        .busy(),
        .done(engine_done[1]),
        .fail(engine_fail[1]),
        .mem_ce(sample_odd_mem_ce),
        .mem_we(sample_odd_mem_we),
        .mem_addr(sample_odd_mem_addr),
        .mem_wdata(sample_odd_mem_wdata),
        .mem_rdata(sample_odd_mem_rdata)
    );

    march_c #(
        .ADDR_BITS(7),
        .DATA_BITS(64)
    ) u_decision (
        .clk(clk),
        .rst_n(rst_n),
        .start(engine_start),
        .busy(),
        .done(engine_done[2]),
        .fail(engine_fail[2]),
        .mem_ce(decision_mem_ce),
        .mem_we(decision_mem_we),
        .mem_addr(decision_mem_addr),
        .mem_wdata(decision_mem_wdata),
        .mem_rdata(decision_mem_rdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // sequence
    // The slices' done from an earlier run still stands in their port registers for a few cycles
    // after the start pulse, so it is only believed once cycles reaches 8.
    wire settled = cycles[3];
    wire finished = launched && settled && (&engine_done) && (&slice_bist_done);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            launched <= 1'b0;
            engine_start <= 1'b0;
            cycles <= 4'd0;
        end else if (start && !busy) begin
            busy <= 1'b1;
            launched <= 1'b0;
            engine_start <= 1'b0;
            cycles <= 4'd0;
        end else begin
            engine_start <= 1'b0;
            if (busy && !launched) begin
                cycles <= cycles + 4'd1;
                if (cycles == 4'd1) begin
                    launched <= 1'b1;
                    engine_start <= 1'b1;
                    cycles <= 4'd0;
                end
            end else if (launched) begin
                if (!settled) begin
                    cycles <= cycles + 4'd1;
                end
                if (finished) begin
                    busy <= 1'b0;
                    launched <= 1'b0;
                end
            end
        end
    end

    // status
    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            fail <= 11'd0;
        end else if (start && !busy) begin
            done <= 1'b0;
            fail <= 11'd0;
        end else if (finished) begin
            done <= 1'b1;
            fail <= {engine_fail[2], engine_fail[1], engine_fail[0], slice_bist_fail};
        end
    end

    assign flush = busy;
    assign slice_bist_start = {4{engine_start}};

endmodule
