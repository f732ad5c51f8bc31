`timescale 1ns/1ps
`include "mlse_config.vh"

module mlse_slice_tb;

  localparam int STATES = `MLSE_STATES;
  localparam int BLOCK_SAMPLES = 256;
  localparam int BLOCK_DECISIONS = 240;
  localparam int TAIL_FIRST = 224;
  localparam int BLOCK_LINES = BLOCK_SAMPLES + 1;
  localparam int MAX_BLOCKS = 64;
  localparam int RESET_CYCLES = 8;
  localparam int BIST_CYCLES = 10 * 256;
  localparam int WATCHDOG_CYCLES = 400000;

  // A block's first decision leaves at least the 240 traceback reads after its last
  // sample. The upper bound adds the 16 cycles that the traceback may wait and 16 for
  // the port registers and the metric pipeline.
  localparam int LATENCY_MIN = BLOCK_DECISIONS;
  localparam int LATENCY_MAX = BLOCK_SAMPLES + 32;

  // outputs may still move for a few cycles after rst_n falls or bist_start is raised,
  // because every slice port is registered
  localparam int FLUSH_CYCLES = 4;
  localparam int BIST_OVERHEAD = 16;

  localparam logic [35:0] LINE_MARK = 36'hBAD_F00D_5;
  localparam logic [3:0] DECISION_MARK = 4'hF;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [7:0] smp_data = '0;
  logic smp_first = 1'b0;
  logic [11:0] tap_h0 = '0;
  logic [11:0] tap_h1 = '0;
  logic [11:0] tap_h2 = '0;
  wire dec_valid;
  wire [1:0] dec_data;
  wire dec_first;
  wire dec_tail;
  logic bist_start = 1'b0;
  wire bist_done;
  wire [1:0] bist_fail;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  mlse_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_first(smp_first),
    .tap_h0(tap_h0),
    .tap_h1(tap_h1),
    .tap_h2(tap_h2),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_tail(dec_tail),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 1.25;
  real drive_delay_ns = 0.3125;
  string test_name = "blocks";
  string case_dir = "tests/cases";
  int seed = 1;
  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("mismatch at %0t ps, cycle %0d: %s", $time, cycle, message);
    if (error_count == 1) $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // inputs change a quarter period after the rising edge, outputs are read at the falling edge
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #(drive_delay_ns);
  endtask

  // vectors
  logic [35:0] lines [MAX_BLOCKS * BLOCK_LINES];
  logic [3:0] expected [MAX_BLOCKS * BLOCK_DECISIONS];
  logic [31:0] meta [2];
  int blocks = 0;

  task automatic load_vectors();
    string base;
    base = $sformatf("%s/slice_s%0d", case_dir, STATES);
    foreach (lines[i]) lines[i] = LINE_MARK;
    foreach (expected[i]) expected[i] = DECISION_MARK;
    meta[0] = 0;
    meta[1] = 32'hDEAD_BEEF;
    $readmemh({base, ".meta.hex"}, meta);
    $readmemh({base, ".in.hex"}, lines);
    $readmemh({base, ".out.hex"}, expected);
    blocks = meta[0];
    if (meta[1] != 32'hDEAD_BEEF) fail($sformatf("%s.meta.hex holds more than one word", base));
    if (blocks < 2 || blocks > MAX_BLOCKS - 1) begin
      fail($sformatf("%s.meta.hex gives %0d blocks", base, blocks));
      blocks = 0;
      return;
    end
    if (lines[blocks * BLOCK_LINES - 1] === LINE_MARK || lines[blocks * BLOCK_LINES] !== LINE_MARK)
      fail($sformatf("%s.in.hex does not hold %0d blocks", base, blocks));
    if (expected[blocks * BLOCK_DECISIONS - 1] == DECISION_MARK || expected[blocks * BLOCK_DECISIONS] != DECISION_MARK)
      fail($sformatf("%s.out.hex does not hold %0d blocks", base, blocks));
    $display("%0d blocks from %s", blocks, base);
  endtask

  function automatic logic [35:0] block_taps(input int block);
    return lines[block * BLOCK_LINES];
  endfunction

  function automatic logic [7:0] block_sample(input int block, input int k);
    return lines[block * BLOCK_LINES + 1 + k][7:0];
  endfunction

  // decision checker
  // complete blocks wait in sent order until their first decision appears
  int waiting [$];
  longint waiting_last_sample [$];
  int current_block = -1;
  int position = 0;
  longint flush_end = -1;
  int blocks_checked = 0;
  int latency_low = 1 << 30;
  int latency_high = 0;
  bit armed = 1'b0;

  task automatic flush_checker();
    flush_end = cycle + longint'(FLUSH_CYCLES);
  endtask

  function automatic void take_decision();
    int latency;
    if (position == 0) begin
      if (waiting.size() == 0) begin
        fail($sformatf("decision %0d with no complete block waiting", dec_data));
        return;
      end
      current_block = waiting.pop_front();
      latency = int'(cycle - waiting_last_sample.pop_front());
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
      if (latency < LATENCY_MIN || latency > LATENCY_MAX)
        fail($sformatf("block %0d: first decision %0d cycles after its last sample, expected %0d to %0d",
                       current_block, latency, LATENCY_MIN, LATENCY_MAX));
    end
    if (dec_first != (position == 0))
      fail($sformatf("block %0d symbol %0d: dec_first %0d", current_block, position + 16, dec_first));
    if (dec_tail != (position >= TAIL_FIRST))
      fail($sformatf("block %0d symbol %0d: dec_tail %0d", current_block, position + 16, dec_tail));
    if ({2'b00, dec_data} != expected[current_block * BLOCK_DECISIONS + position])
      fail($sformatf("block %0d symbol %0d: decision %0d, expected %0d", current_block, position + 16, dec_data,
                     expected[current_block * BLOCK_DECISIONS + position]));
    position++;
    if (position == BLOCK_DECISIONS) begin
      position = 0;
      current_block = -1;
      blocks_checked++;
    end
  endfunction

  // blocks in flight are dropped once a reset or BIST start has had time to act
  always @(negedge clk) begin
    if (flush_end >= 0 && cycle > flush_end) begin
      waiting.delete();
      waiting_last_sample.delete();
      position = 0;
      current_block = -1;
      flush_end = -1;
    end
    if (!armed) begin
      position = 0;
    end else if (dec_valid) begin
      take_decision();
    end else if (position != 0 && flush_end < 0) begin
      fail($sformatf("block %0d: dec_valid low after %0d of 240 decisions", current_block, position));
      position = 0;
      current_block = -1;
    end
  end

  function automatic bit checker_idle();
    return waiting.size() == 0 && position == 0;
  endfunction

  task automatic wait_decisions(input int limit, input string what);
    longint start;
    start = cycle;
    while (!checker_idle()) begin
      step();
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: %0d blocks still expected after %0d cycles", what, waiting.size() + (position != 0), limit));
        return;
      end
    end
  endtask

  // sample source
  typedef enum int {PACE_FULL, PACE_SPARSE, PACE_BURSTS, PACE_MIXED} pace_t;
  pace_t pace = PACE_FULL;
  int gap_percent = 0;
  int samples_sent = 0;

  function automatic int sample_gap(input int k);
    case (pace)
      PACE_SPARSE: return ($urandom % 100 < gap_percent) ? 1 + $urandom % 3 : 0;
      PACE_BURSTS: return ($urandom % 64 == 0) ? 20 + $urandom % 400 : 0;
      PACE_MIXED: begin
        if (k == 0) return $urandom % 4 == 0 ? 0 : ($urandom % 3 == 0 ? 300 + $urandom % 1200 : $urandom % 3);
        return ($urandom % 100 < gap_percent) ? 1 + $urandom % 20 : 0;
      end
      default: return 0;
    endcase
  endfunction

  task automatic drive_idle();
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = 8'($urandom);
    {tap_h2, tap_h1, tap_h0} = 36'({$urandom, $urandom});
  endtask

  // sends the blocks in order and stops early once stop_after samples have gone
  task automatic send_blocks(input int order [$], input int stop_after = -1);
    int gap;
    foreach (order[n]) begin
      for (int k = 0; k < BLOCK_SAMPLES; k++) begin
        if (stop_after >= 0 && samples_sent >= stop_after) begin
          drive_idle();
          return;
        end
        gap = sample_gap(k);
        repeat (gap) begin
          drive_idle();
          step();
        end
        smp_valid = 1'b1;
        smp_first = k == 0;
        smp_data = block_sample(order[n], k);
        if (k == 0) {tap_h2, tap_h1, tap_h0} = block_taps(order[n]);
        else {tap_h2, tap_h1, tap_h0} = 36'({$urandom, $urandom});
        if (k == BLOCK_SAMPLES - 1) begin
          waiting.push_back(order[n]);
          waiting_last_sample.push_back(cycle);
        end
        samples_sent++;
        step();
      end
    end
    drive_idle();
  endtask

  function automatic void file_order(ref int order [$]);
    order.delete();
    for (int b = 0; b < blocks; b++) order.push_back(b);
  endfunction

  function automatic void random_order(ref int order [$], input int count);
    order.delete();
    for (int n = 0; n < count; n++) order.push_back($urandom % blocks);
  endfunction

  // reset and bist
  task automatic reset_slice(input int length = RESET_CYCLES);
    rst_n = 1'b0;
    bist_start = 1'b0;
    drive_idle();
    flush_checker();
    step(length);
    rst_n = 1'b1;
    if (bist_done) fail("bist_done high at the end of a reset");

    // rst_n is registered at the slice pin like every other input, so the first
    // sample may arrive one cycle after the pin rises
    step();
  endtask

  task automatic start_bist(output longint start, input string what);
    drive_idle();
    bist_start = 1'b1;
    start = cycle;
    flush_checker();
    step();
    bist_start = 1'b0;
    $display("bist: %s, started at cycle %0d", what, start);
  endtask

  // the memories have 256 rows, so March C- takes 2560 cycles
  task automatic finish_bist(input longint start, input string what);
    longint done_cycle;
    int duration;
    done_cycle = -1;
    while (done_cycle < 0) begin
      @(negedge clk);
      if (cycle > start + longint'(FLUSH_CYCLES) && bist_done) done_cycle = cycle;
      if (cycle - start > 2 * BIST_CYCLES) begin
        fail($sformatf("%s: bist_done not raised within %0d cycles", what, 2 * BIST_CYCLES));
        return;
      end
    end
    duration = int'(done_cycle - start);
    $display("bist: %s, bist_done after %0d cycles, bist_fail %b", what, duration, bist_fail);
    if (duration < BIST_CYCLES || duration > BIST_CYCLES + BIST_OVERHEAD)
      fail($sformatf("%s: bist_done after %0d cycles, expected %0d to %0d", what, duration, BIST_CYCLES,
                     BIST_CYCLES + BIST_OVERHEAD));
    if (bist_fail != 2'b00) fail($sformatf("%s: bist_fail %b on fault-free memories", what, bist_fail));
    step();
  endtask

  task automatic expect_bist_done(input bit level, input string what);
    @(negedge clk);
    if (bist_done != level) fail($sformatf("%s: bist_done %0d, expected %0d", what, bist_done, level));
    if (level && bist_fail != 2'b00) fail($sformatf("%s: bist_fail %b", what, bist_fail));
    step();
  endtask

  task automatic power_up();
    reset_slice(2 * RESET_CYCLES);
    armed = 1'b1;
    expect_bist_done(1'b0, "after power-up");
  endtask

  // tests
  task automatic run_order(input int order [$], input string what);
    int checked;
    checked = blocks_checked;
    send_blocks(order);
    wait_decisions(4 * BLOCK_SAMPLES, what);
    if (blocks_checked - checked != order.size())
      fail($sformatf("%s: %0d of %0d blocks checked", what, blocks_checked - checked, order.size()));
    $display("%s: %0d blocks, cycle %0d", what, order.size(), cycle);
  endtask

  task automatic test_blocks();
    int order [$];
    power_up();
    pace = PACE_FULL;
    file_order(order);
    run_order(order, "blocks in file order, back to back");
    step(1 + $urandom % 600);
    random_order(order, 2 * blocks);
    run_order(order, "blocks in random order, back to back");
  endtask

  task automatic test_gaps();
    int order [$];
    pace_t paces [4] = '{PACE_SPARSE, PACE_BURSTS, PACE_MIXED, PACE_FULL};
    power_up();
    foreach (paces[i]) begin
      pace = paces[i];
      gap_percent = 10 + $urandom % 80;
      random_order(order, blocks / 2);
      run_order(order, $sformatf("blocks with pace %0d, %0d%% gaps", pace, gap_percent));
      step($urandom % 3);
    end

    // a block on its own leaves without a successor
    pace = PACE_SPARSE;
    for (int n = 0; n < 3; n++) begin
      random_order(order, 1);
      send_blocks(order);
      step(2 * BLOCK_SAMPLES + $urandom % 200);
      if (!checker_idle()) fail($sformatf("block %0d alone did not leave within %0d cycles", order[0], 2 * BLOCK_SAMPLES));
    end
  endtask

  task automatic test_bist();
    int order [$];
    int stop;
    longint start;
    power_up();

    start_bist(start, "from idle after reset");
    finish_bist(start, "from idle after reset");
    expect_bist_done(1'b1, "after BIST from idle");

    pace = PACE_FULL;
    file_order(order);
    run_order(order, "blocks after BIST");
    expect_bist_done(1'b1, "after traffic");

    for (int n = 0; n < 3; n++) begin
      pace = (n == 1) ? PACE_SPARSE : PACE_FULL;
      gap_percent = 30;
      random_order(order, 6);
      stop = samples_sent + BLOCK_SAMPLES + $urandom % (4 * BLOCK_SAMPLES);
      send_blocks(order, stop);
      start_bist(start, $sformatf("in mid-traffic after %0d samples", stop));
      step(FLUSH_CYCLES);
      @(negedge clk);
      if (bist_done) fail("bist_done still high after a new start");
      finish_bist(start, "in mid-traffic");
      step(10 + $urandom % 100);
      expect_bist_done(1'b1, "before restart");
      if (!checker_idle()) fail("blocks from before BIST still expected");

      pace = PACE_FULL;
      random_order(order, 4);
      run_order(order, "blocks after BIST in mid-traffic");
    end
  endtask

  task automatic test_reset();
    int order [$];
    int stop;
    int length;
    longint start;
    power_up();

    for (int n = 0; n < 6; n++) begin
      pace = (n % 2 == 1) ? PACE_SPARSE : PACE_FULL;
      gap_percent = 25;
      random_order(order, 5);

      // a reset mid-block, one at a block boundary and the rest while decisions leave
      case (n)
        0: stop = samples_sent + 100 + $urandom % 100;
        1: stop = samples_sent + 2 * BLOCK_SAMPLES;
        default: stop = samples_sent + BLOCK_SAMPLES + $urandom % (4 * BLOCK_SAMPLES);
      endcase
      send_blocks(order, stop);
      if (n == 2) step(BLOCK_SAMPLES + $urandom % 200);
      length = RESET_CYCLES + $urandom % 16;
      $display("reset: %0d cycles after %0d samples, %0d blocks waiting, %0d decisions of one out", length, stop,
               waiting.size(), position);
      reset_slice(length);
      if (!checker_idle()) fail("blocks from before the reset still expected");

      pace = PACE_FULL;
      random_order(order, 3);
      run_order(order, "blocks after a reset in mid-traffic");
    end

    $display("reset: during BIST");
    start_bist(start, "before a reset");
    step(100 + $urandom % 2000);
    reset_slice();
    step(BIST_CYCLES + 100);
    expect_bist_done(1'b0, "after a reset during BIST");
    file_order(order);
    run_order(order, "blocks after a reset during BIST");

    $display("reset: after BIST");
    start_bist(start, "before a reset");
    finish_bist(start, "before a reset");
    expect_bist_done(1'b1, "before the reset");
    reset_slice();
    expect_bist_done(1'b0, "after a reset that followed BIST");
    random_order(order, 2);
    run_order(order, "blocks after the last reset");
  endtask

  // main
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "blocks";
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
    load_vectors();
    if (blocks > 0) begin
      case (test_name)
        "blocks": test_blocks();
        "gaps": test_gaps();
        "bist": test_bist();
        "reset": test_reset();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    step(2 * BLOCK_SAMPLES);
    if (!checker_idle()) fail("decisions still expected at the end");
    $display("%0d blocks checked, first decision %0d to %0d cycles after the last sample", blocks_checked,
             latency_low, latency_high);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
