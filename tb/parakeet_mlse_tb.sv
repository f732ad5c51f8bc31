`timescale 1ns/1ps
`include "mlse_config.vh"

module parakeet_mlse_tb;

  localparam int STATES = `MLSE_STATES;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTRL_RESET_CYCLES = 4;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_BEATS = 2048;
  localparam int WATCHDOG_CYCLES = 100000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h014;
  localparam logic [11:0] ADDR_TAP0 = 12'h020;
  localparam logic [11:0] ADDR_TAP1 = 12'h024;
  localparam logic [11:0] ADDR_TAP2 = 12'h028;
  localparam logic [11:0] ADDR_OVERLAP_ERRORS = 12'h030;
  localparam logic [11:0] ADDR_BLOCKS = 12'h034;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = {16'h4D4C, 8'h01, 8'(STATES)};
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0800;
  localparam logic [31:0] TAP0_RESET = 32'h0000_0180;

  localparam logic [63:0] ROW_MARK = 64'hBAD0_0BAD_F00D_D00F;
  localparam logic [31:0] BEAT_MARK = 32'hBAD0_F00D;
  localparam logic [31:0] META_MARK = 32'hDEAD_BEEF;

  typedef enum int {SOURCE_OFF, SOURCE_CASE, SOURCE_RANDOM, SOURCE_PROBE} source_mode_t;
  typedef enum int {PACE_FULL, PACE_RANDOM, PACE_TOGGLE, PACE_STALLS, PACE_RARE, PACE_HALT} pace_t;
  typedef enum int {CHANNEL_IDLE, CHANNEL_PRESENT, CHANNEL_WAIT, CHANNEL_DONE, CHANNEL_DROPPED} channel_t;
  typedef enum int {PROBE_NONE, PROBE_HELD, PROBE_FIRST_CYCLE} probe_t;

  // ports
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [21:0] scan_in = '0;
  wire [21:0] scan_out;

  parakeet_mlse dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 1.25;
  real drive_delay_ns = 0.3125;
  string test_name = "workload";
  string case_dir = "tests/cases";
  int seed = 1;
  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("mismatch at %0t ps, clk cycle %0d: %s", $time, cycle, message);
    if (error_count == 1) $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // clocks
  // ctrl_clk toggles in the same statement group as the rising clk so that both
  // domains see one shared edge, as the clock generator of the chip delivers it
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      ctrl_clk = ~ctrl_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // reset bookkeeping
  // a reset counts as in effect from the last pin-low edge of its minimum length
  // until one edge after the pin rises, which leaves the synchronizers their latency
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ctrl_low_edges = 0;
  int ctrl_high_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges <= (core_high_edges != 0) ? 1 : core_low_edges + 1;
      core_high_edges <= 0;
    end else if (core_high_edges < 1000) begin
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      ctrl_low_edges <= (ctrl_high_edges != 0) ? 1 : ctrl_low_edges + 1;
      ctrl_high_edges <= 0;
    end else if (ctrl_high_edges < 1000) begin
      ctrl_high_edges <= ctrl_high_edges + 1;
    end
  end

  wire core_in_reset = core_low_edges >= CORE_RESET_CYCLES && core_high_edges <= 1;
  wire ctrl_in_reset = ctrl_low_edges >= CTRL_RESET_CYCLES && ctrl_high_edges <= 1;

  // time steps
  // the bench drives inputs a quarter period after a rising clk edge and samples
  // outputs at the falling edge, away from every active edge
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #(drive_delay_ns);
  endtask

  task automatic ctrl_step(input int count = 1);
    repeat (count) @(posedge ctrl_clk);
    #(drive_delay_ns);
  endtask

  task automatic ctrl_sample_point();
    do @(negedge clk); while (ctrl_clk);
  endtask

  // case files
  logic [63:0] case_in [MAX_ROWS];
  logic [31:0] case_out [MAX_BEATS];
  logic [31:0] case_meta [16];
  string case_name = "";
  int case_rows = 0;
  int case_beats = 0;
  int case_blocks = 0;

  task automatic load_case(input string name);
    string base;
    base = $sformatf("%s/%s_s%0d", case_dir, name, STATES);
    foreach (case_in[i]) case_in[i] = ROW_MARK;
    foreach (case_out[i]) case_out[i] = BEAT_MARK;
    foreach (case_meta[i]) case_meta[i] = META_MARK;
    $readmemh({base, ".meta.hex"}, case_meta);
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);
    case_name = name;
    case_rows = case_meta[0];
    case_beats = case_meta[1];
    case_blocks = case_meta[12];

    if (case_meta[13] == META_MARK || case_meta[14] != META_MARK) begin
      fail($sformatf("%s.meta.hex does not hold 14 words", base));
      return;
    end
    if (case_meta[2] != STATES) fail($sformatf("%s was made for %0d states", base, case_meta[2]));
    if (case_blocks < 1 || case_rows != 28 * case_blocks + 4 || case_rows > MAX_ROWS - 1)
      fail($sformatf("%s: %0d rows do not make %0d blocks", base, case_rows, case_blocks));
    if (case_beats != 14 * case_blocks || case_beats > MAX_BEATS - 1)
      fail($sformatf("%s: %0d beats do not match %0d blocks", base, case_beats, case_blocks));
    if (case_meta[13] != 56) fail($sformatf("%s: %0d beats per round", base, case_meta[13]));
    if (case_rows > 0 && case_rows < MAX_ROWS && (case_in[case_rows - 1] == ROW_MARK || case_in[case_rows] != ROW_MARK))
      fail($sformatf("%s.in.hex does not hold %0d rows", base, case_rows));
    if (case_beats > 0 && case_beats < MAX_BEATS && (case_out[case_beats - 1] == BEAT_MARK || case_out[case_beats] != BEAT_MARK))
      fail($sformatf("%s.out.hex does not hold %0d beats", base, case_beats));
  endtask

  function automatic logic [31:0] tap_word(input logic [31:0] value);
    return {{20{value[11]}}, value[11:0]};
  endfunction

  // sample stream source
  source_mode_t source_mode = SOURCE_OFF;
  pace_t source_pace = PACE_FULL;
  int source_percent = 50;
  int source_period = 16;
  int source_end = 0;
  int source_restart_row = 0;
  int source_command = 0;
  int source_row = 0;
  longint source_first_cycle = 0;

  function automatic int source_gap(input pace_t pace, input int percent, input int period);
    int gap;
    case (pace)
      PACE_TOGGLE: return 1;
      PACE_RARE: return period - 1;
      PACE_STALLS: return ($urandom % 24 == 0) ? 200 + $urandom % 1300 : $urandom % 3;
      PACE_RANDOM: begin
        gap = 0;
        while ($urandom % 100 >= percent && gap < 2000) gap++;
        return gap;
      end
      default: return 0;
    endcase
  endfunction

  initial begin : stream_source
    source_mode_t mode;
    pace_t pace;
    int percent;
    int period;
    int end_row;
    int command_seen;
    bit presenting;
    int gap;
    logic [63:0] data;
    mode = SOURCE_OFF;
    pace = PACE_FULL;
    percent = 50;
    period = 16;
    end_row = 0;
    command_seen = 0;
    presenting = 1'b0;
    gap = 0;
    data = '0;
    forever begin
      @(negedge clk);
      if (s_axis_tvalid && s_axis_tready) begin
        if (presenting && (mode == SOURCE_CASE || mode == SOURCE_RANDOM)) begin
          if (source_row == 0) source_first_cycle = cycle + 1;
          source_row++;
          gap = source_gap(pace, percent, period);
        end
        presenting = 1'b0;
      end
      if (source_command != command_seen) begin
        command_seen = source_command;
        source_row = source_restart_row;
        presenting = 1'b0;
        gap = 0;
      end
      if (source_mode != mode) begin
        if (source_mode == SOURCE_OFF || source_mode == SOURCE_PROBE) presenting = 1'b0;
        if (source_mode == SOURCE_PROBE) data = {$urandom, $urandom};
        mode = source_mode;
      end
      pace = source_pace;
      percent = source_percent;
      period = source_period;
      end_row = source_end;

      @(posedge clk);
      #(drive_delay_ns);
      case (mode)
        SOURCE_PROBE: begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = data;
        end
        SOURCE_OFF: begin
          s_axis_tvalid = 1'b0;
          s_axis_tdata = {$urandom, $urandom};
        end
        default: begin
          if (!presenting && source_row < end_row) begin
            if (gap > 0) begin
              gap--;
            end else begin
              presenting = 1'b1;
              data = (mode == SOURCE_CASE) ? case_in[source_row] : {$urandom, $urandom};
            end
          end
          s_axis_tvalid = presenting;
          s_axis_tdata = presenting ? data : {$urandom, $urandom};
        end
      endcase
    end
  end

  task automatic start_stream(input int first_row, input int end_row);
    source_restart_row = first_row;
    source_end = end_row;
    source_command++;
    source_mode = SOURCE_CASE;
  endtask

  // decision stream sink
  pace_t sink_pace = PACE_HALT;
  int sink_percent = 50;
  int sink_period = 4;
  bit quiet_decisions = 1'b0;
  int quiet_after_beat = 0;
  bit sink_check = 1'b0;
  int sink_beats = 0;
  longint beat_cycle [MAX_BEATS];

  function automatic string beat_difference(input int beat, input logic [31:0] expected, input logic [31:0] actual);
    for (int j = 0; j < 16; j++) begin
      if (expected[2*j +: 2] != actual[2*j +: 2])
        return $sformatf("first differing stream symbol %0d: expected %0d, got %0d", 16 * beat + 16 + j,
                         expected[2*j +: 2], actual[2*j +: 2]);
    end
    return "";
  endfunction

  function automatic void take_beat();
    if (sink_beats < MAX_BEATS) beat_cycle[sink_beats] = cycle + 1;
    if (sink_check) begin
      if (sink_beats >= case_beats)
        fail($sformatf("decision beat %0d (%08h) beyond the %0d beats of case %s", sink_beats, m_axis_tdata,
                       case_beats, case_name));
      else if (m_axis_tdata != case_out[sink_beats])
        fail($sformatf("decision beat %0d of case %s: expected %08h, got %08h, %s", sink_beats, case_name,
                       case_out[sink_beats], m_axis_tdata,
                       beat_difference(sink_beats, case_out[sink_beats], m_axis_tdata)));
    end
    sink_beats++;
  endfunction

  initial begin : stream_sink
    pace_t pace;
    int percent;
    int period;
    int run;
    bit level;
    pace = PACE_HALT;
    percent = 50;
    period = 4;
    run = 0;
    level = 1'b0;
    forever begin
      @(negedge clk);
      if (quiet_decisions && sink_beats >= quiet_after_beat && m_axis_tvalid)
        fail($sformatf("decision beat %08h presented after beat %0d, where none may leave", m_axis_tdata,
                       sink_beats - 1));
      if (m_axis_tvalid && m_axis_tready) take_beat();
      pace = sink_pace;
      percent = sink_percent;
      period = sink_period;

      @(posedge clk);
      #(drive_delay_ns);
      case (pace)
        PACE_FULL: level = 1'b1;
        PACE_RANDOM: level = $urandom % 100 < percent;
        PACE_TOGGLE: level = !level;
        PACE_RARE: level = $urandom % period == 0;
        PACE_STALLS: begin
          if (run == 0) begin
            level = !level;
            if (level) run = 1 + $urandom % 300;
            else run = ($urandom % 3 == 0) ? 200 + $urandom % 1300 : 1 + $urandom % 20;
          end
          run--;
        end
        default: level = 1'b0;
      endcase
      m_axis_tready = level;
    end
  end

  // axi4-lite master
  // requests are posted at drive points and taken up at the next control sample point
  int write_requests = 0;
  int write_taken = 0;
  logic [11:0] write_request_address = '0;
  logic [31:0] write_request_data = '0;
  logic [3:0] write_request_strobe = 4'hF;
  longint write_request_address_cycle = 0;
  longint write_request_data_cycle = 0;
  channel_t write_state = CHANNEL_IDLE;
  logic [1:0] write_response = '0;
  longint write_accept_edge = 0;

  int read_requests = 0;
  int read_taken = 0;
  logic [11:0] read_request_address = '0;
  longint read_request_cycle = 0;
  channel_t read_state = CHANNEL_IDLE;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  longint read_accept_edge = 0;

  bit hold_bready = 1'b0;
  bit hold_rready = 1'b0;

  initial begin : axil_master
    bit address_done;
    bit data_done;
    logic [11:0] write_address;
    logic [31:0] write_value;
    logic [3:0] write_strobe;
    longint address_cycle;
    longint data_cycle;
    logic [11:0] read_address;
    longint read_cycle;
    bit bready_level;
    bit rready_level;
    address_done = 1'b0;
    data_done = 1'b0;
    write_address = '0;
    write_value = '0;
    write_strobe = '0;
    address_cycle = 0;
    data_cycle = 0;
    read_address = '0;
    read_cycle = 0;
    forever begin
      ctrl_sample_point();
      case (write_state)
        CHANNEL_PRESENT: begin
          if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
          if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
          if (address_done && data_done) begin
            write_state = CHANNEL_WAIT;
            write_accept_edge = cycle + 1;
          end
        end
        CHANNEL_WAIT: begin
          if (s_axil_bvalid && s_axil_bready) begin
            write_response = s_axil_bresp;
            write_state = CHANNEL_DONE;
          end else if (ctrl_in_reset) begin
            write_state = CHANNEL_DROPPED;
          end
        end
        default: ;
      endcase
      case (read_state)
        CHANNEL_PRESENT: begin
          if (s_axil_arvalid && s_axil_arready) begin
            read_state = CHANNEL_WAIT;
            read_accept_edge = cycle + 1;
          end
        end
        CHANNEL_WAIT: begin
          if (s_axil_rvalid && s_axil_rready) begin
            read_data = s_axil_rdata;
            read_response = s_axil_rresp;
            read_state = CHANNEL_DONE;
          end else if (ctrl_in_reset) begin
            read_state = CHANNEL_DROPPED;
          end
        end
        default: ;
      endcase

      if (write_state != CHANNEL_PRESENT && write_state != CHANNEL_WAIT && write_requests != write_taken) begin
        write_taken = write_requests;
        write_address = write_request_address;
        write_value = write_request_data;
        write_strobe = write_request_strobe;
        address_cycle = write_request_address_cycle;
        data_cycle = write_request_data_cycle;
        address_done = 1'b0;
        data_done = 1'b0;
        write_state = CHANNEL_PRESENT;
      end
      if (read_state != CHANNEL_PRESENT && read_state != CHANNEL_WAIT && read_requests != read_taken) begin
        read_taken = read_requests;
        read_address = read_request_address;
        read_cycle = read_request_cycle;
        read_state = CHANNEL_PRESENT;
      end
      bready_level = !hold_bready;
      rready_level = !hold_rready;

      ctrl_step();
      s_axil_awvalid = write_state == CHANNEL_PRESENT && !address_done && cycle >= address_cycle;
      s_axil_awaddr = s_axil_awvalid ? write_address : 12'($urandom);
      s_axil_awprot = 3'($urandom);
      s_axil_wvalid = write_state == CHANNEL_PRESENT && !data_done && cycle >= data_cycle;
      s_axil_wdata = s_axil_wvalid ? write_value : $urandom;
      s_axil_wstrb = s_axil_wvalid ? write_strobe : 4'($urandom);
      s_axil_arvalid = read_state == CHANNEL_PRESENT && cycle >= read_cycle;
      s_axil_araddr = s_axil_arvalid ? read_address : 12'($urandom);
      s_axil_arprot = 3'($urandom);
      s_axil_bready = bready_level;
      s_axil_rready = rready_level;
    end
  end

  task automatic post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input longint address_cycle = 0, input longint data_cycle = 0);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_address_cycle = address_cycle;
    write_request_data_cycle = data_cycle;
    write_requests++;
  endtask

  task automatic post_read(input logic [11:0] address, input longint not_before = 0);
    read_request_address = address;
    read_request_cycle = not_before;
    read_requests++;
  endtask

  function automatic bit write_finished();
    return write_taken == write_requests && (write_state == CHANNEL_DONE || write_state == CHANNEL_DROPPED);
  endfunction

  function automatic bit read_finished();
    return read_taken == read_requests && (read_state == CHANNEL_DONE || read_state == CHANNEL_DROPPED);
  endfunction

  task automatic wait_write(input int limit = 4000);
    longint start;
    start = cycle;
    while (!write_finished()) begin
      step();
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("write to %03h not answered within %0d cycles", write_request_address, limit));
        return;
      end
    end
  endtask

  task automatic wait_read(input int limit = 4000);
    longint start;
    start = cycle;
    while (!read_finished()) begin
      step();
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("read of %03h not answered within %0d cycles", read_request_address, limit));
        return;
      end
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                            input logic [3:0] strobe = 4'hF);
    post_write(address, data, strobe);
    wait_write();
    response = write_response;
    if (write_state != CHANNEL_DONE) fail($sformatf("write to %03h dropped", address));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    post_read(address);
    wait_read();
    data = read_data;
    response = read_response;
    if (read_state != CHANNEL_DONE) fail($sformatf("read of %03h dropped", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response != OKAY) fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != OKAY) fail($sformatf("read of %03h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // protocol and reset checks
  bit armed = 1'b0;
  bit watch_sample_ready = 1'b0;
  longint sample_ready_first_high = -1;
  int writes_open = 0;
  int reads_open = 0;
  bit response_held = 1'b0;
  logic [1:0] response_held_value = '0;
  bit read_response_held = 1'b0;
  logic [33:0] read_response_held_value = '0;

  task automatic axil_monitor();
    bit address_handshake;
    bit data_handshake;
    bit read_handshake;
    address_handshake = s_axil_awvalid && s_axil_awready;
    data_handshake = s_axil_wvalid && s_axil_wready;
    read_handshake = s_axil_arvalid && s_axil_arready;
    if ((core_in_reset || ctrl_in_reset) && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail($sformatf("AXI4-Lite ready high while a reset is in effect (awready %0d wready %0d arready %0d)",
                     s_axil_awready, s_axil_wready, s_axil_arready));
    if (ctrl_in_reset && (s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite response valid while the control reset is in effect");
    if (!armed) return;

    if (address_handshake != data_handshake) fail("write address and write data accepted in different cycles");
    if ((address_handshake || read_handshake) && writes_open + reads_open != 0)
      fail("AXI4-Lite request accepted before the previous response was accepted");
    if (address_handshake && read_handshake) fail("AXI4-Lite write and read accepted in the same cycle");
    if (s_axil_bvalid && writes_open == 0) fail("write response without an accepted write");
    if (s_axil_rvalid && reads_open == 0) fail("read response without an accepted read");
    if (response_held && ctrl_rst_n && !(s_axil_bvalid && s_axil_bresp == response_held_value))
      fail("write response withdrawn or changed before it was accepted");
    if (read_response_held && ctrl_rst_n &&
        !(s_axil_rvalid && {s_axil_rresp, s_axil_rdata} == read_response_held_value))
      fail("read response withdrawn or changed before it was accepted");

    response_held = s_axil_bvalid && !s_axil_bready;
    response_held_value = s_axil_bresp;
    read_response_held = s_axil_rvalid && !s_axil_rready;
    read_response_held_value = {s_axil_rresp, s_axil_rdata};
    if (s_axil_bvalid && s_axil_bready && writes_open > 0) writes_open--;
    if (s_axil_rvalid && s_axil_rready && reads_open > 0) reads_open--;
    if (address_handshake) writes_open++;
    if (read_handshake) reads_open++;
    if (ctrl_in_reset) begin
      writes_open = 0;
      reads_open = 0;
      response_held = 1'b0;
      read_response_held = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    if (core_in_reset && s_axis_tready) fail("s_axis_tready high while the core reset is in effect");
    if (core_in_reset && m_axis_tvalid) fail("m_axis_tvalid high while the core reset is in effect");
    if (watch_sample_ready && s_axis_tready && sample_ready_first_high < 0) sample_ready_first_high = cycle;
    if (!ctrl_clk) axil_monitor();
  end

  property decision_beat_held;
    @(negedge clk) disable iff (!rst_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata);
  endproperty

  assert property (decision_beat_held)
    else fail("m_axis beat withdrawn or changed before it was accepted");

  // resets
  task automatic power_up();
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    ctrl_step(12);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    armed = 1'b1;
    expect_register(ADDR_ID, ID_VALUE, "ID after power-up");
  endtask

  // the caller aligns a control reset to a ctrl_clk drive point; the probe requests
  // are posted as the resets fall, presented at once or from the cycle the later reset ends
  task automatic pulse_resets(input bit core, input bit control, input int core_cycles, input int control_cycles,
                              input probe_t probe, input logic [11:0] probe_write_address,
                              input logic [31:0] probe_write_data, input logic [11:0] probe_read_address,
                              output longint fall_cycle, output longint rise_cycle);
    int core_left;
    int control_left;
    longint not_before;
    core_left = core ? core_cycles : 0;
    control_left = control ? 2 * control_cycles : 0;
    fall_cycle = cycle;
    rise_cycle = cycle + longint'(core_left);
    if (control_left > core_left) rise_cycle = cycle + longint'(control_left);
    if (core) begin
      rst_n = 1'b0;
      source_mode = SOURCE_PROBE;
    end
    if (control) ctrl_rst_n = 1'b0;
    if (probe != PROBE_NONE) begin
      not_before = (probe == PROBE_FIRST_CYCLE) ? rise_cycle : 0;
      post_write(probe_write_address, probe_write_data, 4'hF, not_before, not_before);
      post_read(probe_read_address, not_before);
    end
    while (core_left > 0 || control_left > 0) begin
      step();
      if (core_left > 0) begin
        core_left--;
        if (core_left == 0) begin
          rst_n = 1'b1;
          source_mode = SOURCE_OFF;
        end
      end
      if (control_left > 0) begin
        control_left--;
        if (control_left == 0) ctrl_rst_n = 1'b1;
      end
    end
  endtask

  // the probe write goes first; a request accepted before the control reset
  // took effect may lose its response, any other must be answered in time
  task automatic check_probe(input bit control, input longint rise_cycle, input logic [31:0] expected_read,
                             input string what);
    longint first_edge;
    wait_write();
    wait_read();
    first_edge = -1;
    if (write_state == CHANNEL_DROPPED) begin
      if (!control || write_accept_edge > rise_cycle)
        fail($sformatf("%s: write accepted at edge %0d lost its response", what, write_accept_edge));
    end else if (write_response != OKAY) begin
      fail($sformatf("%s: probe write answered %0d", what, write_response));
    end
    if (read_state == CHANNEL_DROPPED) begin
      if (!control || read_accept_edge > rise_cycle)
        fail($sformatf("%s: read accepted at edge %0d lost its response", what, read_accept_edge));
    end else if (read_response != OKAY || read_data != expected_read) begin
      fail($sformatf("%s: probe read of %03h gave %08h (response %0d), expected %08h", what, read_request_address,
                     read_data, read_response, expected_read));
    end
    if (write_accept_edge > rise_cycle) first_edge = write_accept_edge;
    else if (read_accept_edge > rise_cycle) first_edge = read_accept_edge;
    $display("%s: write accepted at %0d, read at %0d, clk cycles from the end of the reset", what,
             write_accept_edge - rise_cycle, read_accept_edge - rise_cycle);
    if (first_edge > rise_cycle + 18)
      fail($sformatf("%s: first request accepted %0d clk cycles after the reset ended", what, first_edge - rise_cycle));
  endtask

  task automatic core_reset(input int length = CORE_RESET_CYCLES);
    longint fall_cycle;
    longint rise_cycle;
    pulse_resets(1'b1, 1'b0, length, 0, PROBE_NONE, 0, 0, 0, fall_cycle, rise_cycle);
    step(4);
    sink_beats = 0;
  endtask

  // case set-up and checks
  task automatic setup_case(input string name, input bit write_taps = 1'b1);
    load_case(name);
    if (write_taps) begin
      write_register(ADDR_TAP0, case_meta[3]);
      write_register(ADDR_TAP1, case_meta[4]);
      write_register(ADDR_TAP2, case_meta[5]);
    end
    write_register(ADDR_CONTROL, case_meta[6]);
    expect_register(ADDR_TAP0, tap_word(case_meta[3]), {name, " TAP0 before traffic"});
    expect_register(ADDR_TAP1, tap_word(case_meta[4]), {name, " TAP1 before traffic"});
    expect_register(ADDR_TAP2, tap_word(case_meta[5]), {name, " TAP2 before traffic"});
    expect_register(ADDR_CONTROL, case_meta[6], {name, " CONTROL before traffic"});
    sink_beats = 0;
    sink_check = 1'b1;
  endtask

  task automatic wait_beats(input int beats, input int limit, input string what);
    longint start;
    start = cycle;
    while (sink_beats < beats) begin
      step();
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: %0d of %0d decision beats after %0d cycles", what, sink_beats, beats, limit));
        return;
      end
    end
  endtask

  task automatic expect_no_more_beats(input int cycles);
    quiet_after_beat = sink_beats;
    quiet_decisions = 1'b1;
    step(cycles);
    quiet_decisions = 1'b0;
  endtask

  task automatic check_case_end(input logic [31:0] blocks_before = 0);
    expect_register(ADDR_OVERLAP_ERRORS, case_meta[7], {case_name, " OVERLAP_ERRORS after the case"});
    expect_register(ADDR_BLOCKS, blocks_before + case_meta[8], {case_name, " BLOCKS after the case"});
    expect_register(ADDR_TAP0, tap_word(case_meta[9]), {case_name, " TAP0 after the case"});
    expect_register(ADDR_TAP1, tap_word(case_meta[10]), {case_name, " TAP1 after the case"});
    expect_register(ADDR_TAP2, tap_word(case_meta[11]), {case_name, " TAP2 after the case"});
  endtask

  task automatic run_case(input pace_t input_pace, input pace_t output_pace, input int limit);
    source_pace = input_pace;
    sink_pace = output_pace;
    start_stream(0, case_rows);
    wait_beats(case_beats, limit, case_name);
    expect_no_more_beats(1000);
    check_case_end();
  endtask

  // workload
  task automatic test_workload();
    int round_beats;
    int rounds;
    int first;
    longint span;
    real symbols_per_cycle;
    power_up();
    setup_case("workload");
    run_case(PACE_FULL, PACE_FULL, 40000);

    round_beats = case_meta[13];
    rounds = case_beats / round_beats - 3;
    first = 2 * round_beats;
    if (rounds < 4) begin
      fail("workload too short for the throughput figure");
      return;
    end
    span = beat_cycle[first + rounds * round_beats] - beat_cycle[first];
    symbols_per_cycle = real'(rounds * round_beats * 16) / real'(span);
    $display("workload: %0d rounds of %0d beats in %0d cycles", rounds, round_beats, span);
    $display("FIGURE symbols_per_cycle %.3f", symbols_per_cycle);
    $display("FIGURE cycles %0d", beat_cycle[case_beats - 1] - source_first_cycle);
  endtask

  // backpressure and starvation
  task automatic test_backpressure();
    pace_t paces [5] = '{PACE_FULL, PACE_TOGGLE, PACE_STALLS, PACE_RANDOM, PACE_RARE};
    string pace_names [6] = '{"full", "random", "toggle", "stalls", "rare", "halt"};
    int phase;
    int length;
    longint start;
    power_up();
    setup_case("workload");
    start_stream(0, case_rows);
    phase = 0;
    start = cycle;
    while (sink_beats < case_beats) begin
      length = 150 + $urandom % 550;
      source_percent = 5 + $urandom % 90;
      sink_percent = 5 + $urandom % 90;
      sink_period = 2 + $urandom % 8;
      source_period = 8 + $urandom % 40;
      case (phase)
        0: begin source_pace = PACE_FULL; sink_pace = PACE_TOGGLE; length = 1500; end
        1: begin source_pace = PACE_TOGGLE; sink_pace = PACE_FULL; end
        2: begin source_pace = PACE_TOGGLE; sink_pace = PACE_TOGGLE; end
        3: begin source_pace = PACE_STALLS; sink_pace = PACE_STALLS; length = 2500; end
        4: begin source_pace = PACE_FULL; sink_pace = PACE_HALT; length = 1200; end
        5: begin source_pace = PACE_RARE; sink_pace = PACE_FULL; end
        6: begin source_pace = PACE_RANDOM; sink_pace = PACE_RANDOM; end
        default: begin
          source_pace = paces[$urandom % 5];
          sink_pace = paces[$urandom % 5];
        end
      endcase
      $display("backpressure: cycle %0d, beat %0d, input %s, output %s", cycle - start, sink_beats,
               pace_names[source_pace], pace_names[sink_pace]);
      phase++;
      step(length);
      if (cycle - start > 200000) begin
        fail($sformatf("backpressure: %0d of %0d beats after %0d cycles", sink_beats, case_beats, cycle - start));
        return;
      end
    end
    $display("backpressure: %0d phases, %0d cycles", phase, cycle - start);
    expect_no_more_beats(1000);
    check_case_end();
  endtask

  // overlap count on a clean stream at full and low rate
  task automatic test_overlap();
    power_up();
    setup_case("clean");
    if (case_meta[7] != 0) fail("clean case expects overlap errors");
    run_case(PACE_FULL, PACE_FULL, 20000);
    core_reset();
    setup_case("clean");
    source_period = 24;
    run_case(PACE_RARE, PACE_FULL, 40000);
  endtask

  // lms convergence, tracking and freeze
  task automatic test_lms();
    int channel [3] = '{352, 160, -32};
    logic [31:0] tap;
    power_up();
    load_case("lms");
    if (case_meta[3] != TAP0_RESET || case_meta[4] != 0 || case_meta[5] != 0)
      fail("lms case expects preloaded taps");
    setup_case("lms", 1'b0);
    run_case(PACE_FULL, PACE_FULL, 60000);
    for (int i = 0; i < 3; i++) begin
      read_register(ADDR_TAP0 + 12'(4 * i), tap);
      $display("lms: TAP%0d %0d, channel x 16 %0d", i, $signed(tap), channel[i]);
      if ($signed(tap) > channel[i] + 16 || $signed(tap) < channel[i] - 16)
        fail($sformatf("lms: TAP%0d %0d is more than 16 from %0d", i, $signed(tap), channel[i]));
    end

    core_reset();
    setup_case("frozen");
    for (int i = 0; i < 3; i++) begin
      if (case_meta[9 + i] != case_meta[3 + i]) fail("frozen case expects final taps other than the written ones");
    end
    run_case(PACE_FULL, PACE_RANDOM, 30000);
  endtask

  // drain after the input stops
  task automatic test_drain();
    int stops [3] = '{1, 3, 6};
    int first_row;
    int end_row;
    power_up();
    setup_case("short");
    sink_pace = PACE_FULL;
    first_row = 0;
    foreach (stops[i]) begin
      end_row = 28 * stops[i] + 32;
      start_stream(first_row, end_row);
      while (source_row < end_row) step();
      wait_beats(14 * (stops[i] + 1), 2000, $sformatf("drain after block %0d", stops[i]));
      expect_no_more_beats(2000);
      $display("drain: stopped after block %0d, %0d beats", stops[i], sink_beats);
      first_row = end_row;
    end
    start_stream(first_row, case_rows);
    wait_beats(case_beats, 10000, "drain to the end");
    expect_no_more_beats(2000);
    check_case_end();
  endtask

  // registers
  task automatic expect_response(input logic [1:0] response, input logic [1:0] expected, input string what);
    if (response != expected) fail($sformatf("%s: response %0d, expected %0d", what, response, expected));
  endtask

  task automatic expect_all_registers(input logic [31:0] control, input logic [31:0] tap0, input logic [31:0] tap1,
                                      input logic [31:0] tap2, input logic [31:0] overlap, input logic [31:0] blocks,
                                      input string what);
    expect_register(ADDR_ID, ID_VALUE, {what, " ID"});
    expect_register(ADDR_CONTROL, control, {what, " CONTROL"});
    expect_register(ADDR_BIST_CONTROL, 0, {what, " BIST_CONTROL"});
    expect_register(ADDR_BIST_STATUS, 0, {what, " BIST_STATUS"});
    expect_register(ADDR_TAP0, tap0, {what, " TAP0"});
    expect_register(ADDR_TAP1, tap1, {what, " TAP1"});
    expect_register(ADDR_TAP2, tap2, {what, " TAP2"});
    expect_register(ADDR_OVERLAP_ERRORS, overlap, {what, " OVERLAP_ERRORS"});
    expect_register(ADDR_BLOCKS, blocks, {what, " BLOCKS"});
  endtask

  function automatic logic [31:0] random_control();
    return {20'b0, 4'($urandom), 7'b0, 1'($urandom)};
  endfunction

  function automatic bit mapped(input logic [11:0] address);
    case (address[11:2])
      10'h000, 10'h001, 10'h004, 10'h005, 10'h008, 10'h009, 10'h00A, 10'h00C, 10'h00D: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic test_registers();
    logic [11:0] unmapped [12] = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h02C, 12'h038, 12'h03C, 12'h040,
                                   12'h100, 12'h7FC, 12'h800, 12'hFFC};
    logic [3:0] strobes [10] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC, 4'h7, 4'hE, 4'hB};
    logic [31:0] tap_values [6] = '{32'h0000_07FF, 32'h0000_0800, 32'h0000_0ABC, 32'h1234_5678, 32'hFFFF_F001, 32'h0};
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] address;
    logic [31:0] value;
    longint start;
    power_up();

    $display("registers: reset values");
    expect_all_registers(CONTROL_RESET, TAP0_RESET, 0, 0, 0, 0, "reset value of");
    for (int low = 1; low < 4; low++) expect_register(12'(low), ID_VALUE, "ID with address bits [1:0] set");

    $display("registers: read and write");
    foreach (tap_values[i]) begin
      for (int t = 0; t < 3; t++) begin
        value = (i == 5) ? $urandom : tap_values[i];
        write_register(ADDR_TAP0 + 12'(4 * t), value);
        expect_register(ADDR_TAP0 + 12'(4 * t), tap_word(value), $sformatf("TAP%0d write", t));
      end
    end
    write_register(ADDR_CONTROL, 32'h0000_0F01);
    expect_register(ADDR_CONTROL, 32'h0000_0F01, "CONTROL write");
    write_register(ADDR_CONTROL, 32'h0000_0000);
    expect_register(ADDR_CONTROL, 32'h0000_0000, "CONTROL write");
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, 32'h0000_0F01, "CONTROL written with every bit set");
    write_register(ADDR_OVERLAP_ERRORS, 32'h1234_5678);
    expect_register(ADDR_OVERLAP_ERRORS, 0, "OVERLAP_ERRORS after a write");
    write_register(ADDR_CONTROL, 32'h0000_0501);
    write_register(ADDR_TAP0, 32'h0000_00A5);
    write_register(ADDR_TAP1 | 12'h3, 32'h0000_0123);
    write_register(ADDR_TAP2 | 12'h1, 32'h0000_0F5A);
    expect_all_registers(32'h501, 32'hA5, 32'h123, 32'hFFFF_FF5A, 0, 0, "after writes,");

    $display("registers: read-only and write-only");
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_BLOCKS, 32'h5555_5555);
    write_register(ADDR_BIST_CONTROL, 32'hFFFF_FFFE);
    expect_all_registers(32'h501, 32'hA5, 32'h123, 32'hFFFF_FF5A, 0, 0, "after writes to read-only registers,");

    $display("registers: unmapped addresses and partial strobes");
    for (int i = 0; i < 20; i++) begin
      if (i < 12) begin
        address = unmapped[i];
      end else begin
        do address = 12'($urandom); while (mapped(address));
      end
      axil_read(address, data, response);
      expect_response(response, SLVERR, $sformatf("read of unmapped %03h", address));
      if (data != 0) fail($sformatf("read of unmapped %03h returned %08h", address, data));
      axil_write(address, 32'hFFFF_FFFF, response);
      expect_response(response, SLVERR, $sformatf("write to unmapped %03h", address));
      axil_write(address, 32'h0000_0001, response, 4'h3);
      expect_response(response, SLVERR, $sformatf("partial write to unmapped %03h", address));
    end
    foreach (strobes[i]) begin
      axil_write(ADDR_TAP0, 32'h0000_05A5, response, strobes[i]);
      expect_response(response, SLVERR, $sformatf("TAP0 write with strobes %04b", strobes[i]));
      axil_write(ADDR_CONTROL, 32'h0000_0F00, response, strobes[i]);
      expect_response(response, SLVERR, $sformatf("CONTROL write with strobes %04b", strobes[i]));
      axil_write(ADDR_BIST_CONTROL, 32'h0000_0001, response, strobes[i]);
      expect_response(response, SLVERR, $sformatf("BIST_CONTROL write with strobes %04b", strobes[i]));
    end
    expect_all_registers(32'h501, 32'hA5, 32'h123, 32'hFFFF_FF5A, 0, 0, "after refused writes,");

    $display("registers: handshakes");
    ctrl_step();
    post_write(ADDR_TAP2, 32'h0000_0321, 4'hF, cycle + 2, cycle + 14);
    wait_write();
    if (write_state != CHANNEL_DONE || write_response != OKAY) fail("write with late data not answered OKAY");
    expect_register(ADDR_TAP2, 32'h0000_0321, "TAP2 written with late data");
    ctrl_step();
    post_write(ADDR_TAP2, 32'h0000_0456, 4'hF, cycle + 14, cycle + 2);
    wait_write();
    if (write_state != CHANNEL_DONE || write_response != OKAY) fail("write with late address not answered OKAY");
    expect_register(ADDR_TAP2, 32'h0000_0456, "TAP2 written with late address");

    hold_bready = 1'b1;
    post_write(ADDR_TAP1, 32'h0000_0111);
    step(20);
    post_read(ADDR_TAP1);
    step(40);
    if (read_state != CHANNEL_PRESENT) fail("read accepted while a write response waited");
    hold_bready = 1'b0;
    wait_write();
    wait_read();
    if (write_response != OKAY || read_data != 32'h111) fail("write then read of TAP1 with a held write response");

    hold_rready = 1'b1;
    post_read(ADDR_TAP1);
    step(20);
    post_write(ADDR_TAP1, 32'h0000_0222);
    step(40);
    if (write_state != CHANNEL_PRESENT) fail("write accepted while a read response waited");
    hold_rready = 1'b0;
    wait_read();
    wait_write();
    if (read_data != 32'h111 || write_response != OKAY) fail("read then write of TAP1 with a held read response");
    expect_register(ADDR_TAP1, 32'h0000_0222, "TAP1 after a write behind a held read response");

    $display("registers: write and read in the same cycle");
    for (int i = 0; i < 4; i++) begin
      address = (i % 2 == 1) ? ADDR_CONTROL : ADDR_TAP1;
      value = (i % 2 == 1) ? random_control() : $urandom;
      ctrl_step();
      start = cycle + 4;
      post_write(address, value, 4'hF, start, start);
      post_read(address, start);
      wait_write();
      wait_read();
      if (!(write_accept_edge < read_accept_edge))
        fail($sformatf("read of %03h accepted at edge %0d, before the write at edge %0d", address, read_accept_edge,
                       write_accept_edge));
      if (read_data != ((i % 2 == 1) ? value : tap_word(value)))
        fail($sformatf("read of %03h in the cycle of its write returned %08h, written %08h", address, read_data, value));
    end

    $display("registers: counters with traffic");
    core_reset();
    expect_all_registers(CONTROL_RESET, TAP0_RESET, 0, 0, 0, 0, "after the core reset,");
    setup_case("workload");
    run_case(PACE_FULL, PACE_FULL, 40000);
    if (case_meta[7] == 0) $display("registers: note, the case counts no overlap error, so clearing is weakly tested");
    axil_write(ADDR_OVERLAP_ERRORS, 32'h0, response, 4'h1);
    expect_response(response, SLVERR, "OVERLAP_ERRORS write with partial strobes");
    expect_register(ADDR_OVERLAP_ERRORS, case_meta[7], "OVERLAP_ERRORS after a refused write");
    write_register(ADDR_BLOCKS, 32'h0);
    expect_register(ADDR_BLOCKS, case_meta[8], "BLOCKS after a write");
    write_register(ADDR_OVERLAP_ERRORS, $urandom | 32'h1);
    expect_register(ADDR_OVERLAP_ERRORS, 0, "OVERLAP_ERRORS after it was cleared");
  endtask

  // resets
  task automatic random_start_reset(input bit core, input bit control);
    logic [31:0] control_value;
    logic [31:0] probe_value;
    logic [31:0] taps [3];
    probe_t probe;
    longint fall_cycle;
    longint rise_cycle;
    int rows;
    int blocks;
    pace_t paces [5] = '{PACE_FULL, PACE_TOGGLE, PACE_STALLS, PACE_RANDOM, PACE_RARE};
    string what;
    if (!core) what = "minimum control reset from a random start";
    else if (!control) what = "minimum core reset from a random start";
    else what = "minimum core and control reset from a random start";
    $display("resets: %s", what);

    core_reset();
    sink_check = 1'b0;
    control_value = random_control();
    write_register(ADDR_CONTROL, control_value);
    for (int t = 0; t < 3; t++) begin
      taps[t] = tap_word($urandom);
      write_register(ADDR_TAP0 + 12'(4 * t), taps[t]);
    end
    source_pace = paces[$urandom % 5];
    source_percent = 10 + $urandom % 90;
    source_period = 4 + $urandom % 20;
    sink_pace = paces[$urandom % 5];
    sink_percent = 10 + $urandom % 90;
    sink_period = 2 + $urandom % 6;
    source_restart_row = 0;
    source_end = 1 << 30;
    source_command++;
    source_mode = SOURCE_RANDOM;
    step(100 + $urandom % 3000);
    if ($urandom % 3 == 0) write_register(ADDR_OVERLAP_ERRORS, 0);
    step(1 + $urandom % 64);

    probe = ($urandom % 2 == 1) ? PROBE_HELD : PROBE_FIRST_CYCLE;
    probe_value = {20'b0, 4'($urandom), 7'b0, control_value[0]};
    if (control) ctrl_step();
    if (probe == PROBE_HELD)
      pulse_resets(core, control, CORE_RESET_CYCLES, CTRL_RESET_CYCLES, probe, ADDR_ID, $urandom, ADDR_ID,
                   fall_cycle, rise_cycle);
    else
      pulse_resets(core, control, CORE_RESET_CYCLES, CTRL_RESET_CYCLES, probe, ADDR_CONTROL, probe_value,
                   ADDR_CONTROL, fall_cycle, rise_cycle);
    check_probe(control, rise_cycle, (probe == PROBE_HELD) ? ID_VALUE : probe_value, what);
    if (probe == PROBE_HELD) probe_value = core ? CONTROL_RESET : control_value;

    if (core) begin
      step(4);
      sink_beats = 0;
      expect_all_registers(probe_value, TAP0_RESET, 0, 0, 0, 0, {"after the ", what, ","});
      setup_case("short");
      run_case(PACE_RANDOM, PACE_RANDOM, 20000);
    end else begin
      expect_register(ADDR_CONTROL, probe_value, {"CONTROL after the ", what});
      if (probe_value[0]) begin
        for (int t = 0; t < 3; t++)
          expect_register(ADDR_TAP0 + 12'(4 * t), taps[t], {"frozen tap after the ", what});
      end
      source_end = source_row + 1 + $urandom % 100;
      while (source_row < source_end) step();
      rows = source_row;
      blocks = (rows >= 32) ? (rows - 4) / 28 : 0;
      sink_pace = PACE_FULL;
      wait_beats(14 * blocks, 20000, {"stream after the ", what});
      expect_no_more_beats(2000);
      if (sink_beats != 14 * blocks)
        fail($sformatf("%s: %0d beats for %0d rows, expected %0d", what, sink_beats, rows, 14 * blocks));
      expect_register(ADDR_BLOCKS, blocks, {"BLOCKS after the ", what});
    end
  endtask

  // a core reset at each clk position and a control reset at each ctrl_clk
  // position around one register write or read
  task automatic sweep_register_resets();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    longint start;
    longint fall_cycle;
    longint rise_cycle;
    bit control;
    bit write;
    int trials;
    string what;
    int accepted_before;
    int accepted_during;
    int accepted_after;
    int responses_dropped;
    longint accept_edge;
    string reset_name [2] = '{"core", "control"};
    string transfer_name [2] = '{"read", "write"};
    trials = 0;
    accepted_before = 0;
    accepted_during = 0;
    accepted_after = 0;
    responses_dropped = 0;
    for (int kind = 0; kind < 4; kind++) begin
      control = kind >= 2;
      write = kind % 2 == 0;
      for (int offset = -6; offset <= 14; offset += control ? 2 : 1) begin
        what = $sformatf("%s reset at offset %0d of a %s", reset_name[control], offset, transfer_name[write]);
        old_value = tap_word($urandom);
        new_value = tap_word(~old_value ^ 32'h0000_0400);
        write_register(ADDR_TAP1, old_value);
        ctrl_step();
        start = cycle + 16;
        if (write) post_write(ADDR_TAP1, new_value, 4'hF, start, start);
        else post_read(ADDR_TAP1, start);
        while (cycle < start + longint'(offset)) step();
        pulse_resets(!control, control, CORE_RESET_CYCLES, CTRL_RESET_CYCLES, PROBE_NONE, 0, 0, 0,
                     fall_cycle, rise_cycle);
        if (write) begin
          wait_write();
          if (write_state == CHANNEL_DROPPED && (!control || write_accept_edge > rise_cycle))
            fail($sformatf("%s: write accepted at edge %0d lost its response", what, write_accept_edge));
          if (write_state == CHANNEL_DONE && write_response != OKAY)
            fail($sformatf("%s: write answered %0d", what, write_response));
          expected = (!control && write_accept_edge <= rise_cycle) ? 32'h0 : new_value;
        end else begin
          wait_read();
          if (read_state == CHANNEL_DROPPED && (!control || read_accept_edge > rise_cycle))
            fail($sformatf("%s: read accepted at edge %0d lost its response", what, read_accept_edge));
          if (read_state == CHANNEL_DONE) begin
            if (read_response != OKAY) fail($sformatf("%s: read answered %0d", what, read_response));
            if (control || read_accept_edge <= fall_cycle) begin
              if (read_data != old_value) fail($sformatf("%s: read %08h, expected %08h", what, read_data, old_value));
            end else if (read_accept_edge > rise_cycle) begin
              if (read_data != 0) fail($sformatf("%s: read %08h after the reset, expected 0", what, read_data));
            end else if (read_data != old_value && read_data != 0) begin
              fail($sformatf("%s: read %08h, expected %08h or 0", what, read_data, old_value));
            end
          end
          expected = control ? old_value : 32'h0;
        end
        accept_edge = write ? write_accept_edge : read_accept_edge;
        if (accept_edge <= fall_cycle) accepted_before++;
        else if (accept_edge <= rise_cycle) accepted_during++;
        else accepted_after++;
        if ((write ? write_state : read_state) == CHANNEL_DROPPED) responses_dropped++;
        ctrl_step(4);
        expect_register(ADDR_TAP1, expected, what);
        trials++;
      end
    end
    $display("resets: %0d resets across register transfers, accepted %0d before, %0d during, %0d after the reset, %0d responses dropped",
             trials, accepted_before, accepted_during, accepted_after, responses_dropped);
  endtask

  task automatic test_resets();
    longint fall_cycle;
    longint rise_cycle;
    power_up();

    $display("resets: control reset in mid-traffic");
    setup_case("short");
    source_pace = PACE_RANDOM;
    source_percent = 40;
    sink_pace = PACE_RANDOM;
    sink_percent = 70;
    start_stream(0, case_rows);
    wait_beats(20 + $urandom % 20, 5000, "before the control reset");
    ctrl_step();
    pulse_resets(1'b0, 1'b1, 0, CTRL_RESET_CYCLES + $urandom % 4, PROBE_HELD, ADDR_ID, $urandom, ADDR_ID,
                 fall_cycle, rise_cycle);
    check_probe(1'b1, rise_cycle, ID_VALUE, "control reset in mid-traffic");
    expect_register(ADDR_CONTROL, case_meta[6], "CONTROL after the control reset");
    wait_beats(60 + $urandom % 20, 5000, "before the second control reset");
    ctrl_step();
    pulse_resets(1'b0, 1'b1, 0, CTRL_RESET_CYCLES, PROBE_FIRST_CYCLE, ADDR_CONTROL, case_meta[6], ADDR_CONTROL,
                 fall_cycle, rise_cycle);
    check_probe(1'b1, rise_cycle, case_meta[6], "access in the first cycle after a control reset");
    wait_beats(case_beats, 20000, "short case through control resets");
    expect_no_more_beats(1000);
    check_case_end();

    $display("resets: core reset in mid-traffic");
    core_reset();
    setup_case("short");
    source_pace = PACE_RANDOM;
    source_percent = 40;
    sink_pace = PACE_RANDOM;
    sink_percent = 70;
    start_stream(0, case_rows);
    wait_beats(30 + $urandom % 40, 5000, "before the core reset");
    pulse_resets(1'b1, 1'b0, CORE_RESET_CYCLES + $urandom % 12, 0, PROBE_HELD, ADDR_ID, $urandom, ADDR_ID,
                 fall_cycle, rise_cycle);
    check_probe(1'b0, rise_cycle, ID_VALUE, "core reset in mid-traffic");
    expect_all_registers(CONTROL_RESET, TAP0_RESET, 0, 0, 0, 0, "after the core reset,");
    setup_case("short");
    run_case(PACE_RANDOM, PACE_RANDOM, 20000);

    $display("resets: access in the first cycle after a core reset");
    step(1 + $urandom % 3);
    pulse_resets(1'b1, 1'b0, CORE_RESET_CYCLES, 0, PROBE_FIRST_CYCLE, ADDR_TAP1, 32'h0000_0345, ADDR_CONTROL,
                 fall_cycle, rise_cycle);
    check_probe(1'b0, rise_cycle, CONTROL_RESET, "access in the first cycle after a core reset");
    expect_register(ADDR_TAP1, 32'h0000_0345, "TAP1 written in the first cycle after a core reset");

    random_start_reset(1'b1, 1'b0);
    random_start_reset(1'b0, 1'b1);
    random_start_reset(1'b1, 1'b1);
    core_reset();
    sweep_register_resets();
  endtask

  // core reset released before the control reset
  // Ordering 0 resets the control domain only after the core reset has ended, so the core leaves its
  // reset while the AXI4-Lite slave still holds its power-up state. Ordering 1 drops both pins together
  // and ordering 2 drops the control pin in the last cycles of the core reset.
  task automatic release_core_first(input int ordering);
    longint rise_cycle;
    int core_cycles;
    int control_cycles;
    int lead;
    logic [31:0] probe_data;
    core_cycles = CORE_RESET_CYCLES + $urandom % 8;
    control_cycles = CTRL_RESET_CYCLES + $urandom % 4;
    lead = $urandom % 7;
    probe_data = tap_word($urandom);
    if (ordering != 1) ctrl_rst_n = 1'b1;
    ctrl_step();
    rst_n = 1'b0;
    if (ordering == 1) ctrl_rst_n = 1'b0;
    fork
      begin
        step(core_cycles);
        rst_n = 1'b1;
      end
      begin
        case (ordering)
          0: begin
            step(core_cycles + 1 + $urandom % 40);
            ctrl_step();
            ctrl_rst_n = 1'b0;
            ctrl_step(control_cycles);
          end
          1: begin
            step(core_cycles);
            ctrl_step(1 + $urandom % 8);
          end
          default: begin
            step(core_cycles - lead);
            ctrl_step();
            ctrl_rst_n = 1'b0;
            ctrl_step(control_cycles);
          end
        endcase
        rise_cycle = cycle;
        post_write(ADDR_TAP2, probe_data, 4'hF, rise_cycle, rise_cycle);
        post_read(ADDR_CONTROL, rise_cycle);
        ctrl_rst_n = 1'b1;
      end
    join
    armed = 1'b1;
    $display("reset order %0d: core reset %0d clk cycles, control pin rose at cycle %0d", ordering, core_cycles,
             rise_cycle);
    check_probe(1'b1, rise_cycle, CONTROL_RESET, $sformatf("access after reset order %0d", ordering));
    expect_all_registers(CONTROL_RESET, TAP0_RESET, 0, probe_data, 0, 0,
                         $sformatf("after reset order %0d,", ordering));
  endtask

  // a write held twice or issued without a request would show as an old value or a started BIST
  task automatic check_single_writes(input string what);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] control;
    logic [31:0] tap0;
    logic [31:0] tap2;
    first = tap_word($urandom);
    second = tap_word(~first);
    control = random_control();
    tap0 = tap_word($urandom);
    read_register(ADDR_TAP2, tap2);
    write_register(ADDR_TAP1, first);
    write_register(ADDR_TAP1, second);
    write_register(ADDR_CONTROL, control);
    write_register(ADDR_TAP0, tap0);
    expect_all_registers(control, tap0, second, tap2, 0, 0, what);
  endtask

  // from the flops' power-up state, then with a write held in the slave across each ordering
  task automatic test_reset_order();
    int first_ordering;
    first_ordering = seed % 3;
    $display("reset order: ordering %0d from the start state", first_ordering);
    release_core_first(first_ordering);
    check_single_writes($sformatf("writes after reset order %0d from the start state,", first_ordering));

    for (int ordering = 0; ordering < 3; ordering++) begin
      $display("reset order: ordering %0d with a TAP1 write held in the slave", ordering);
      write_register(ADDR_CONTROL, 32'h0000_0C01);
      write_register(ADDR_TAP1, 32'h0000_0ACE);
      release_core_first(ordering);
      check_single_writes($sformatf("writes after reset order %0d with a held write,", ordering));
    end

    setup_case("short");
    run_case(PACE_RANDOM, PACE_RANDOM, 20000);
  endtask

  // memory bist
  task automatic run_idle_bist(output longint duration, input longint restart_after, input string what);
    logic [31:0] status;
    longint start_edge;
    longint start;
    bit restarted;
    write_register(ADDR_BIST_CONTROL, 32'h1);
    start_edge = write_accept_edge;
    restarted = 1'b0;
    start = cycle;
    forever begin
      read_register(ADDR_BIST_STATUS, status);
      if (status[1]) break;
      if (status != 32'h1) fail($sformatf("%s: BIST_STATUS %08h while running", what, status));
      if (restart_after > 0 && !restarted && cycle - start_edge > restart_after) begin
        write_register(ADDR_BIST_CONTROL, 32'h1);
        restarted = 1'b1;
      end
      if (cycle - start > 40000) begin
        fail($sformatf("%s: not done after %0d cycles", what, cycle - start));
        return;
      end
    end
    if (status != 32'h2) fail($sformatf("%s: BIST_STATUS %08h at the end", what, status));
    duration = read_accept_edge - start_edge;
    $display("bist: %s took %0d cycles", what, duration);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] taps [3];
    logic [31:0] overlap;
    logic [31:0] blocks;
    longint reference;
    longint duration;
    longint start_edge;
    longint last_busy_edge;
    longint start;
    int presented_beat;
    power_up();

    $display("bist: from idle");
    run_idle_bist(reference, 0, "BIST from idle");
    run_idle_bist(duration, reference / 3, "BIST with a second START while running");
    if (duration > reference + reference / 8 || duration < reference - reference / 8)
      fail($sformatf("BIST with a second START took %0d cycles, alone %0d", duration, reference));

    $display("bist: in mid-traffic");
    setup_case("workload");
    source_pace = PACE_FULL;
    sink_pace = PACE_FULL;
    start_stream(0, case_rows);
    wait_beats(20 + $urandom % 40, 5000, "before BIST");
    sink_pace = PACE_HALT;
    while (!m_axis_tvalid) step();
    step(1 + $urandom % 40);
    source_end = source_row + 1;
    start = cycle;
    while (s_axis_tvalid || source_row < source_end) begin
      step();
      if (cycle - start > 5000) begin
        fail("sample stream did not take the last beat before BIST");
        break;
      end
    end
    presented_beat = sink_beats;
    $display("bist: started with beat %0d presented, %0d rows sent", presented_beat, source_row);

    write_register(ADDR_BIST_CONTROL, 32'h1);
    start_edge = write_accept_edge;
    $display("bist: START accepted at cycle %0d", start_edge);
    sample_ready_first_high = -1;
    watch_sample_ready = 1'b1;
    read_register(ADDR_BIST_STATUS, status);
    if (status != 32'h1) fail($sformatf("BIST_STATUS %08h after START in mid-traffic", status));
    last_busy_edge = read_accept_edge;
    for (int t = 0; t < 3; t++) read_register(ADDR_TAP0 + 12'(4 * t), taps[t]);
    read_register(ADDR_OVERLAP_ERRORS, overlap);
    if (taps[1] == 0 && taps[2] == 0) fail("taps at their reset values during BIST");

    step(300 + $urandom % 300);
    quiet_after_beat = presented_beat + 1;
    quiet_decisions = 1'b1;
    sink_pace = PACE_FULL;
    $display("bist: m_axis_tready raised at cycle %0d", cycle);
    start = cycle;
    forever begin
      read_register(ADDR_BIST_STATUS, status);
      if (status[1]) break;
      if (status != 32'h1) fail($sformatf("BIST_STATUS %08h while running", status));
      last_busy_edge = read_accept_edge;
      if (cycle - start > 40000) begin
        fail("BIST in mid-traffic not done");
        break;
      end
    end
    if (status != 32'h2) fail($sformatf("BIST_STATUS %08h at the end of BIST in mid-traffic", status));
    $display("bist: in mid-traffic took about %0d cycles", read_accept_edge - start_edge);
    if (sink_beats != presented_beat + 1)
      fail($sformatf("%0d beats left during BIST, expected the presented one alone", sink_beats - presented_beat));
    if (sample_ready_first_high >= 0 && sample_ready_first_high < last_busy_edge)
      fail($sformatf("s_axis_tready high at cycle %0d while BIST ran (START at %0d)", sample_ready_first_high,
                     start_edge));
    watch_sample_ready = 1'b0;
    for (int t = 0; t < 3; t++) expect_register(ADDR_TAP0 + 12'(4 * t), taps[t], "tap kept through BIST");
    expect_register(ADDR_OVERLAP_ERRORS, overlap, "OVERLAP_ERRORS kept through BIST");
    expect_register(ADDR_CONTROL, case_meta[6], "CONTROL kept through BIST");
    step(300);
    quiet_decisions = 1'b0;

    $display("bist: restart after BIST");
    setup_case("short");
    write_register(ADDR_OVERLAP_ERRORS, 0);
    read_register(ADDR_BLOCKS, blocks);
    $display("bist: BLOCKS reads %0d after BIST", blocks);
    start_stream(0, case_rows);
    wait_beats(case_beats, 20000, "short case after BIST");
    expect_no_more_beats(1000);
    check_case_end(blocks);
  endtask

  // large taps, clipped samples and low SNR, at full rate and then with random pacing
  task automatic test_stress();
    power_up();
    setup_case("stress");
    run_case(PACE_FULL, PACE_FULL, 40000);
    core_reset();
    setup_case("stress");
    run_case(PACE_RANDOM, PACE_RANDOM, 200000);
  endtask

  // test mode
  // The pins drive the internal resets directly, so the pulses here are shorter than the
  // functional minimum and the bench's own reset bookkeeping never counts them.
  localparam int TEST_MODE_CORE_PULSE = 4;
  localparam int TEST_MODE_CONTROL_PULSE = 2;

  task automatic follow_core_pin(output int fall_delay, output int rise_delay);
    fall_delay = -1;
    rise_delay = -1;

    // in mid-traffic the sample buffer may be full, so wait for a cycle with s_axis_tready high
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      if (s_axis_tready) break;
    end
    if (!s_axis_tready) fail("test mode: s_axis_tready low for 2000 cycles before the core reset");
    step();
    rst_n = 1'b0;
    for (int i = 1; i <= TEST_MODE_CORE_PULSE; i++) begin
      @(negedge clk);
      if (!s_axis_tready && fall_delay < 0) fall_delay = i;
      if (s_axis_tready && fall_delay >= 0) fail("test mode: s_axis_tready rose while rst_n was low");
      step();
    end
    rst_n = 1'b1;
    for (int i = 1; i <= 20 && rise_delay < 0; i++) begin
      @(negedge clk);
      if (s_axis_tready) rise_delay = i;
      step();
    end
  endtask

  task automatic test_testmode();
    int fall_delay;
    int rise_delay;
    longint rise;
    logic [31:0] data;
    power_up();

    // both pins are high, so entering test mode moves no internal reset
    scan_en = 1'b0;
    test_mode = 1'b1;
    step(20);

    $display("testmode: core reset pin");
    follow_core_pin(fall_delay, rise_delay);
    $display("testmode: s_axis_tready fell %0d and rose %0d clk cycles after the rst_n edges", fall_delay, rise_delay);
    if (fall_delay < 0 || fall_delay > 2)
      fail($sformatf("test mode: s_axis_tready fell %0d cycles after rst_n, expected 1 or 2", fall_delay));
    if (rise_delay < 0 || rise_delay > 2)
      fail($sformatf("test mode: s_axis_tready rose %0d cycles after rst_n, expected 1 or 2", rise_delay));
    expect_register(ADDR_BLOCKS, 0, "BLOCKS after a test mode core reset");

    $display("testmode: control reset pin");
    ctrl_step();
    ctrl_rst_n = 1'b0;
    post_read(ADDR_ID);
    ctrl_step(TEST_MODE_CONTROL_PULSE);
    ctrl_rst_n = 1'b1;
    rise = cycle;
    wait_read();
    $display("testmode: read accepted %0d clk cycles after ctrl_rst_n rose", read_accept_edge - rise);
    if (read_state != CHANNEL_DONE || read_data != ID_VALUE)
      fail($sformatf("test mode: ID read across a control reset gave %08h", read_data));
    if (read_accept_edge <= rise) fail("test mode: read accepted while ctrl_rst_n was low");
    if (read_accept_edge > rise + 4)
      fail($sformatf("test mode: read accepted %0d clk cycles after ctrl_rst_n rose, expected at most 4",
                     read_accept_edge - rise));

    $display("testmode: register access across a core reset pin");
    write_register(ADDR_TAP1, 32'h0000_0155);
    step();
    rst_n = 1'b0;
    post_read(ADDR_TAP1);
    step(TEST_MODE_CORE_PULSE);
    rst_n = 1'b1;
    rise = cycle;
    wait_read();
    $display("testmode: read accepted %0d clk cycles after rst_n rose", read_accept_edge - rise);
    if (read_accept_edge <= rise) fail("test mode: read accepted while rst_n was low");
    if (read_accept_edge > rise + 6)
      fail($sformatf("test mode: read accepted %0d clk cycles after rst_n rose, expected at most 6",
                     read_accept_edge - rise));
    if (read_data != 0) fail($sformatf("test mode: TAP1 reads %08h after a core reset, expected 0", read_data));

    $display("testmode: traffic");
    sink_beats = 0;
    setup_case("short");
    run_case(PACE_RANDOM, PACE_RANDOM, 20000);

    $display("testmode: core reset in mid-traffic");
    follow_core_pin(fall_delay, rise_delay);
    setup_case("short");
    source_pace = PACE_FULL;
    sink_pace = PACE_FULL;
    start_stream(0, case_rows);
    wait_beats(30 + $urandom % 40, 5000, "before the test mode core reset");
    source_mode = SOURCE_OFF;
    follow_core_pin(fall_delay, rise_delay);
    if (fall_delay < 0 || fall_delay > 2 || rise_delay < 0 || rise_delay > 2)
      fail($sformatf("test mode: s_axis_tready followed rst_n after %0d and %0d cycles in mid-traffic", fall_delay,
                     rise_delay));
    step(2);
    expect_no_more_beats(500);
    read_register(ADDR_BLOCKS, data);
    if (data != 0) fail($sformatf("test mode: BLOCKS %0d after a core reset in mid-traffic", data));
    setup_case("short");
    run_case(PACE_FULL, PACE_RANDOM, 20000);
  endtask

  // main
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    void'($urandom(seed));
    $display("test %s, seed %0d, %0d states, clk period %.3f ns", test_name, seed, STATES, period_ns);
    fork
      begin
        #(WATCHDOG_CYCLES * period_ns);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "overlap": test_overlap();
      "lms": test_lms();
      "drain": test_drain();
      "registers": test_registers();
      "resets": test_resets();
      "reset_order": test_reset_order();
      "bist": test_bist();
      "stress": test_stress();
      "testmode": test_testmode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
