module slice_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_valid,
    input  wire [7:0]  smp_data,
    input  wire        smp_first,
    input  wire [11:0] tap_h0,
    input  wire [11:0] tap_h1,
    input  wire [11:0] tap_h2,
    input  wire        bist_start,
    input  wire        bist_running,
    output reg         reset_n,
    output reg         sample_valid,
    output reg         sample_first,
    output reg  [7:0]  sample,
    output reg  [35:0] taps,
    output reg         bist_request
);

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // A sample that arrives during BIST is dropped, so the trellis stays idle while the engines
    // own the survivor memories.
    always @(posedge clk) begin
        if (!reset_n) begin
            sample_valid <= 1'b0;
            sample_first <= 1'b0;
            sample <= 8'd0;
            taps <= 36'd0;
            bist_request <= 1'b0;
        end else begin
            sample_valid <= smp_valid && !bist_running;
            sample_first <= smp_first;
            sample <= smp_data;
            taps <= {tap_h2, tap_h1, tap_h0};
            bist_request <= bist_start;
        end
    end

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

    // no sample after a BIST start until the test has ended
    always @(posedge clk) begin
        if (checking && reset_n && smp_valid) begin
            assert (!bist_request && !bist_running);
        end
    end
`endif

endmodule
