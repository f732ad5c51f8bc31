`include "mlse_config.vh"

module mlse_slice #(
    parameter STATES = `MLSE_STATES
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_valid,
    input  wire [7:0]  smp_data,
    input  wire        smp_first,
    input  wire [11:0] tap_h0,
    input  wire [11:0] tap_h1,
    input  wire [11:0] tap_h2,
    output wire        dec_valid,
    output wire [1:0]  dec_data,
    output wire        dec_first,
    output wire        dec_tail,
    input  wire        bist_start,
    output wire        bist_done,
    output wire [1:0]  bist_fail,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out
);

    // scan chains are stitched after synthesis
    assign scan_out = 4'b0;

    wire        reset_n;
    wire        sample_valid;
    wire        sample_first;
    wire [7:0]  sample;
    wire [35:0] taps;
    wire        bist_request;
    wire        bist_flush;
    wire        bist_running;

    slice_ingress u_ingress (
        .clk(clk),
        .rst_n(rst_n),
        .smp_valid(smp_valid),
        .smp_data(smp_data),
        .smp_first(smp_first),
        .tap_h0(tap_h0),
        .tap_h1(tap_h1),
        .tap_h2(tap_h2),
        .bist_start(bist_start),
        .bist_running(bist_running),
        .reset_n(reset_n),
        .sample_valid(sample_valid),
        .sample_first(sample_first),
        .sample(sample),
        .taps(taps),
        .bist_request(bist_request)
    );

    wire        datapath_reset_n;
    wire        step;
    wire        step_first;
    wire        last_step;
    wire        block_end;
    wire        block_memory;
    wire        write_enable;
    wire        write_memory;
    wire [7:0]  write_address;

    slice_ctrl u_ctrl (
        .clk(clk),
        .reset_n(reset_n),
        .bist_flush(bist_flush),
        .step(step),
        .step_first(step_first),
        .datapath_reset_n(datapath_reset_n),
        .last_step(last_step),
        .block_end(block_end),
        .block_memory(block_memory),
        .write_enable(write_enable),
        .write_memory(write_memory),
        .write_address(write_address)
    );

    wire [64*10-1:0] branch_metrics;

    branch_metric u_branch_metric (
        .clk(clk),
        .reset_n(datapath_reset_n),
        .test_enable(scan_en),
        .sample_valid(sample_valid),
        .sample_first(sample_first),
        .sample(sample),
        .taps(taps),
        .metrics_valid(step),
        .metrics_first(step_first),
        .metrics(branch_metrics)
    );

    wire [STATES*13-1:0] end_metrics;
    wire [31:0]          choices;

    acs #(
        .STATES(STATES)
    ) u_acs (
        .clk(clk),
        .reset_n(datapath_reset_n),
        .test_enable(scan_en),
        .step(step),
        .restart(last_step),
        .branch_metrics(branch_metrics),
        .step_metrics(end_metrics),
        .choices(choices)
    );

    wire        read_enable;
    wire        read_memory;
    wire [7:0]  read_address;
    wire [31:0] read_data;
    wire        decision_valid;
    wire        decision_last;
    wire [1:0]  decision;

    traceback #(
        .STATES(STATES)
    ) u_traceback (
        .clk(clk),
        .reset_n(datapath_reset_n),
        .test_enable(scan_en),
        .block_end(block_end),
        .block_memory(block_memory),
        .end_metrics(end_metrics),
        .read_enable(read_enable),
        .read_memory(read_memory),
        .read_address(read_address),
        .read_data(read_data),
        .decision_valid(decision_valid),
        .decision_last(decision_last),
        .decision(decision)
    );

    reversal_buffer u_reversal_buffer (
        .clk(clk),
        .reset_n(datapath_reset_n),
        .test_enable(scan_en),
        .push(decision_valid),
        .push_last(decision_last),
        .push_data(decision),
        .dec_valid(dec_valid),
        .dec_data(dec_data),
        .dec_first(dec_first),
        .dec_tail(dec_tail)
    );

    wire [1:0]  bist_ce;
    wire [1:0]  bist_we;
    wire [15:0] bist_address;
    wire [63:0] bist_wdata;
    wire [63:0] bist_rdata;

    survivor u_survivor (
        .clk(clk),
        .reset_n(datapath_reset_n),
        .write_enable(write_enable),
        .write_memory(write_memory),
        .write_address(write_address),
        .write_data(choices),
        .read_enable(read_enable),
        .read_memory(read_memory),
        .read_address(read_address),
        .read_data(read_data),
        .bist_select(bist_running),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_address(bist_address),
        .bist_wdata(bist_wdata),
        .bist_rdata(bist_rdata)
    );

    slice_bist u_bist (
        .clk(clk),
        .reset_n(reset_n),
        .test_enable(scan_en),
        .request(bist_request),
        .flush(bist_flush),
        .running(bist_running),
        .memory_ce(bist_ce),
        .memory_we(bist_we),
        .memory_address(bist_address),
        .memory_wdata(bist_wdata),
        .memory_rdata(bist_rdata),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

endmodule
