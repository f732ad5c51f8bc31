module register_file #(
    parameter STATES = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_n_early,
    input  wire        scan_en,
    output reg         core_ready,

    input  wire        reg_toggle,
    input  wire        reg_write,
    input  wire [9:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] reg_rdata,

    output reg  [3:0]  mu,
    output reg         freeze,
    output wire [2:0]  tap_write,
    output wire [11:0] tap_wdata,
    input  wire [11:0] tap0,
    input  wire [11:0] tap1,
    input  wire [11:0] tap2,
    output wire        overlap_clear,
    input  wire [31:0] overlap_errors,
    input  wire [31:0] blocks,
    output wire        bist_start,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire [10:0] bist_fail
);

    localparam [9:0] ID = 10'h000;
    localparam [9:0] CONTROL = 10'h001;
    localparam [9:0] BIST_CONTROL = 10'h004;
    localparam [9:0] BIST_STATUS = 10'h005;
    localparam [9:0] TAP0 = 10'h008;
    localparam [9:0] TAP1 = 10'h009;
    localparam [9:0] TAP2 = 10'h00a;
    localparam [9:0] OVERLAP_ERRORS = 10'h00c;
    localparam [9:0] BLOCKS = 10'h00d;

    localparam [7:0] STATE_COUNT = STATES;

    // the control slave may only take requests while the whole core reset pipeline is released
    always @(posedge clk) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= rst_n_early;
        end
    end

    // A request shows as a toggle at the clk edge between two ctrl_clk edges, so the read value
    // is registered one clk period before the slave samples it.
    reg  toggle_seen;
    wire request = reg_toggle != toggle_seen;
    wire write = request && reg_write;

    assign tap_write[0] = write && (reg_addr == TAP0);
    assign tap_write[1] = write && (reg_addr == TAP1);
    assign tap_write[2] = write && (reg_addr == TAP2);
    assign tap_wdata = reg_wdata[11:0];
    assign overlap_clear = write && (reg_addr == OVERLAP_ERRORS);
    assign bist_start = write && (reg_addr == BIST_CONTROL) && reg_wdata[0] && !bist_busy;

    reg [31:0] read_value;

    always @(*) begin
        case (reg_addr)
            ID: read_value = {16'h4D4C, 8'h01, STATE_COUNT};
            CONTROL: read_value = {20'd0, mu, 7'd0, freeze};
            BIST_STATUS: read_value = {5'd0, bist_fail, 14'd0, bist_done, bist_busy};
            TAP0: read_value = {{20{tap0[11]}}, tap0};
            TAP1: read_value = {{20{tap1[11]}}, tap1};
            TAP2: read_value = {{20{tap2[11]}}, tap2};
            OVERLAP_ERRORS: read_value = overlap_errors;
            BLOCKS: read_value = blocks;
            default: read_value = 32'd0;
        endcase
    end

    // clock gate
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(!rst_n || request),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // The toggle copy follows the slave during reset, so that no request is seen when the reset
    // ends.
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            toggle_seen <= reg_toggle;
            reg_rdata <= 32'd0;
            mu <= 4'd8;
            freeze <= 1'b0;
        end else if (request) begin
            toggle_seen <= reg_toggle;
            reg_rdata <= read_value;
            if (write && (reg_addr == CONTROL)) begin
                mu <= reg_wdata[11:8];
                freeze <= reg_wdata[0];
            end
        end
    end

endmodule
