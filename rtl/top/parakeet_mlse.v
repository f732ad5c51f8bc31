`include "mlse_config.vh"

module parakeet_mlse (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ctrl_clk,
    input  wire        ctrl_rst_n,

    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    input  wire [11:0] s_axil_awaddr,
    input  wire [2:0]  s_axil_awprot,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire [2:0]  s_axil_arprot,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [21:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [21:0] scan_out
);

    // resets
    wire core_rst_n_early;
    wire core_rst_n;
    wire ctrl_internal_rst_n;

    // the core's pipeline is four deep so that the AXI4-Lite readies, which
    // fall with the synchronizer's output, are low before the core resets
    reset_sync #(
        .DELAY(4)
    ) u_core_reset (
        .clk(clk),
        .rst_pin_n(rst_n),
        .test_mode(test_mode),
        .rst_n_early(core_rst_n_early),
        .rst_n(core_rst_n)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    reset_sync u_ctrl_reset (
        .clk(ctrl_clk),
        .rst_pin_n(ctrl_rst_n),
        .test_mode(test_mode),
        .rst_n_early(),
        .rst_n(ctrl_internal_rst_n)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // control slave and registers
    wire        core_ready;
    wire        reg_toggle;
    wire        reg_write;
    wire [9:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;

    csr u_csr (
        .ctrl_clk(ctrl_clk),
        .ctrl_rst_n(ctrl_internal_rst_n),
        .core_ready(core_ready),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awprot(s_axil_awprot),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arprot(s_axil_arprot),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .reg_toggle(reg_toggle),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata)
    );

    wire [3:0]  mu;
    wire        freeze;
    wire [2:0]  tap_write;
    wire [11:0] tap_wdata;
    wire [11:0] tap0;
    wire [11:0] tap1;
    wire [11:0] tap2;
    wire        overlap_clear;
    wire [31:0] overlap_errors;
    wire [31:0] blocks;
    wire        bist_start;
    wire        bist_busy;
    wire        bist_done;
    wire [10:0] bist_fail;

    register_file #(
        .STATES(`MLSE_STATES)
    ) u_register_file (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_n_early(core_rst_n_early),
        .scan_en(scan_en),
        .core_ready(core_ready),
        .reg_toggle(reg_toggle),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .mu(mu),
        .freeze(freeze),
        .tap_write(tap_write),
        .tap_wdata(tap_wdata),
        .tap0(tap0),
        .tap1(tap1),
        .tap2(tap2),
        .overlap_clear(overlap_clear),
        .overlap_errors(overlap_errors),
        .blocks(blocks),
        .bist_start(bist_start),
        .bist_busy(bist_busy),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    // memory test
    wire        flush;
    wire [3:0]  slice_bist_start;
    wire [3:0]  slice_bist_done;
    wire [7:0]  slice_bist_fail;

    wire        even_bist_ce;
    wire        even_bist_we;
    wire [7:0]  even_bist_addr;
    wire [63:0] even_bist_wdata;
    wire [63:0] even_bist_rdata;
    wire        odd_bist_ce;
    wire        odd_bist_we;
    wire [7:0]  odd_bist_addr;
    wire [63:0] odd_bist_wdata;
    wire [63:0] odd_bist_rdata;
    wire        decision_bist_ce;
    wire        decision_bist_we;
    wire [6:0]  decision_bist_addr;
    wire [63:0] decision_bist_wdata;
    wire [63:0] decision_bist_rdata;

    wire bist_clk;

    clock_gate u_bist_clock_gate (
        .clk(clk),
        .enable(!core_rst_n || bist_start || bist_busy),
        .test_enable(scan_en),
        .gated_clk(bist_clk)
    );

    top_bist u_top_bist (
        .clk(bist_clk),
        .rst_n(core_rst_n),
        .start(bist_start),
        .flush(flush),
        .busy(bist_busy),
        .done(bist_done),
        .fail(bist_fail),
        .slice_bist_start(slice_bist_start),
        .slice_bist_done(slice_bist_done),
        .slice_bist_fail(slice_bist_fail),
        .sample_even_mem_ce(even_bist_ce),
        .sample_even_mem_we(even_bist_we),
        .sample_even_mem_addr(even_bist_addr),
        .sample_even_mem_wdata(even_bist_wdata),
        .sample_even_mem_rdata(even_bist_rdata),
        .sample_odd_mem_ce(odd_bist_ce),
        .sample_odd_mem_we(odd_bist_we),
        .sample_odd_mem_addr(odd_bist_addr),
        .sample_odd_mem_wdata(odd_bist_wdata),
        .sample_odd_mem_rdata(odd_bist_rdata),
        .decision_mem_ce(decision_bist_ce),
        .decision_mem_we(decision_bist_we),
        .decision_mem_addr(decision_bist_addr),
        .decision_mem_wdata(decision_bist_wdata),
        .decision_mem_rdata(decision_bist_rdata)
    );

    // sample path
    wire        space;
    wire [10:0] accept_row;
    wire        beat_valid;
    wire [8:0]  beat_row;
    wire [63:0] beat_data;

    axis_ingress u_axis_ingress (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_n_early(core_rst_n_early),
        .flush(flush),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .space(space),
        .accept_row(accept_row),
        .beat_valid(beat_valid),
        .beat_row(beat_row),
        .beat_data(beat_data)
    );

    // readers 0 to 3 are the slice feeders, reader 4 the LMS
    wire [10:0] rows_written;
    wire [4:0]  read_request;
    wire [54:0] read_row;
    wire [4:0]  read_grant;
    wire [4:0]  read_valid;
    wire [63:0] even_data;
    wire [63:0] odd_data;

    sample_buffer u_sample_buffer (
        .clk(clk),
        .rst_n(core_rst_n),
        .flush(flush),
        .scan_en(scan_en),
        .accept_row(accept_row),
        .beat_valid(beat_valid),
        .beat_row(beat_row),
        .beat_data(beat_data),
        .space(space),
        .rows_written(rows_written),
        .read_request(read_request),
        .read_row(read_row),
        .read_grant(read_grant),
        .read_valid(read_valid),
        .even_data(even_data),
        .odd_data(odd_data),
        .even_bist_ce(even_bist_ce),
        .even_bist_we(even_bist_we),
        .even_bist_addr(even_bist_addr),
        .even_bist_wdata(even_bist_wdata),
        .even_bist_rdata(even_bist_rdata),
        .odd_bist_ce(odd_bist_ce),
        .odd_bist_we(odd_bist_we),
        .odd_bist_addr(odd_bist_addr),
        .odd_bist_wdata(odd_bist_wdata),
        .odd_bist_rdata(odd_bist_rdata)
    );

    wire        block_space;
    wire        taps_ready;
    wire [35:0] next_taps;
    wire        block_start;
    wire [3:0]  smp_valid;
    wire [31:0] smp_data;
    wire [3:0]  smp_first;
    wire [11:0] tap_h0;
    wire [11:0] tap_h1;
    wire [11:0] tap_h2;

    dealer u_dealer (
        .clk(clk),
        .rst_n(core_rst_n),
        .flush(flush),
        .rows_written(rows_written),
        .read_request(read_request[3:0]),
        .read_row(read_row[43:0]),
        .read_grant(read_grant[3:0]),
        .read_valid(read_valid[3:0]),
        .even_data(even_data),
        .odd_data(odd_data),
        .block_space(block_space),
        .taps_ready(taps_ready),
        .next_taps(next_taps),
        .block_start(block_start),
        .smp_valid(smp_valid),
        .smp_data(smp_data),
        .smp_first(smp_first),
        .tap_h0(tap_h0),
        .tap_h1(tap_h1),
        .tap_h2(tap_h2)
    );

    // slices
    wire [3:0] dec_valid;
    wire [7:0] dec_data;
    wire [3:0] dec_first;
    wire [3:0] dec_tail;

    mlse_slice u_slice0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .smp_valid(smp_valid[0]),
        .smp_data(smp_data[7:0]),
        .smp_first(smp_first[0]),
        .tap_h0(tap_h0),
        .tap_h1(tap_h1),
        .tap_h2(tap_h2),
        .dec_valid(dec_valid[0]),
        .dec_data(dec_data[1:0]),
        .dec_first(dec_first[0]),
        .dec_tail(dec_tail[0]),
        .bist_start(slice_bist_start[0]),
        .bist_done(slice_bist_done[0]),
        .bist_fail(slice_bist_fail[1:0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0])
    );

    mlse_slice u_slice1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .smp_valid(smp_valid[1]),
        .smp_data(smp_data[15:8]),
        .smp_first(smp_first[1]),
        .tap_h0(tap_h0),
        .tap_h1(tap_h1),
        .tap_h2(tap_h2),
        .dec_valid(dec_valid[1]),
        .dec_data(dec_data[3:2]),
        .dec_first(dec_first[1]),
        .dec_tail(dec_tail[1]),
        .bist_start(slice_bist_start[1]),
        .bist_done(slice_bist_done[1]),
        .bist_fail(slice_bist_fail[3:2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4])
    );

    mlse_slice u_slice2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .smp_valid(smp_valid[2]),
        .smp_data(smp_data[23:16]),
        .smp_first(smp_first[2]),
        .tap_h0(tap_h0),
        .tap_h1(tap_h1),
        .tap_h2(tap_h2),
        .dec_valid(dec_valid[2]),
        .dec_data(dec_data[5:4]),
        .dec_first(dec_first[2]),
        .dec_tail(dec_tail[2]),
        .bist_start(slice_bist_start[2]),
        .bist_done(slice_bist_done[2]),
        .bist_fail(slice_bist_fail[5:4]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8])
    );

    mlse_slice u_slice3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .smp_valid(smp_valid[3]),
        .smp_data(smp_data[31:24]),
        .smp_first(smp_first[3]),
        .tap_h0(tap_h0),
        .tap_h1(tap_h1),
        .tap_h2(tap_h2),
        .dec_valid(dec_valid[3]),
        .dec_data(dec_data[7:6]),
        .dec_first(dec_first[3]),
        .dec_tail(dec_tail[3]),
        .bist_start(slice_bist_start[3]),
        .bist_done(slice_bist_done[3]),
        .bist_fail(slice_bist_fail[7:6]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12])
    );

    // the top's own chains are stitched after synthesis
    assign scan_out[21:16] = 6'd0;

    // decisions
    wire        write_valid;
    wire [6:0]  write_row;
    wire [63:0] write_data;
    wire        write_last;
    wire        lms_valid;
    wire [19:0] lms_decisions;
    wire        lms_taken;

    splicer u_splicer (
        .clk(clk),
        .rst_n(core_rst_n),
        .flush(flush),
        .dec_valid(dec_valid),
        .dec_data(dec_data),
        .dec_first(dec_first),
        .dec_tail(dec_tail),
        .write_valid(write_valid),
        .write_row(write_row),
        .write_data(write_data),
        .write_last(write_last),
        .lms_valid(lms_valid),
        .lms_decisions(lms_decisions),
        .lms_taken(lms_taken),
        .overlap_clear(overlap_clear),
        .overlap_errors(overlap_errors)
    );

    decision_buffer u_decision_buffer (
        .clk(clk),
        .rst_n(core_rst_n),
        .rst_n_early(core_rst_n_early),
        .flush(flush),
        .scan_en(scan_en),
        .write_valid(write_valid),
        .write_row(write_row),
        .write_data(write_data),
        .write_last(write_last),
        .reserve(block_start),
        .block_space(block_space),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .blocks(blocks),
        .bist_ce(decision_bist_ce),
        .bist_we(decision_bist_we),
        .bist_addr(decision_bist_addr),
        .bist_wdata(decision_bist_wdata),
        .bist_rdata(decision_bist_rdata)
    );

    lms u_lms (
        .clk(clk),
        .rst_n(core_rst_n),
        .flush(flush),
        .scan_en(scan_en),
        .mu(mu),
        .freeze(freeze),
        .tap_write(tap_write),
        .tap_wdata(tap_wdata),
        .tap0(tap0),
        .tap1(tap1),
        .tap2(tap2),
        .rows_written(rows_written),
        .request(read_request[4]),
        .row(read_row[54:44]),
        .grant(read_grant[4]),
        .read_valid(read_valid[4]),
        .even_data(even_data),
        .odd_data(odd_data),
        .decisions_valid(lms_valid),
        .decisions(lms_decisions),
        .decisions_taken(lms_taken),
        .block_start(block_start),
        .next_taps(next_taps),
        .taps_ready(taps_ready)
    );

endmodule
