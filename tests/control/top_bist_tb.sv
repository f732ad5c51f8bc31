`timescale 1ps/1ps

module top_bist_tb;

    import memory_fault_pkg::*;

    localparam int PORT_DELAY = 3;
    localparam int SAMPLE_RUN = 10 * 256 + 1;
    localparam int DECISION_RUN = 10 * 128 + 1;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    wire         flush;
    wire         busy;
    wire         done;
    wire  [10:0] fail;
    wire  [3:0]  slice_bist_start;
    logic [3:0]  slice_bist_done;
    logic [7:0]  slice_bist_fail;

    wire         even_ce;
    wire         even_we;
    wire  [7:0]  even_addr;
    wire  [63:0] even_wdata;
    wire  [63:0] even_rdata;
    wire         odd_ce;
    wire         odd_we;
    wire  [7:0]  odd_addr;
    wire  [63:0] odd_wdata;
    wire  [63:0] odd_rdata;
    wire         decision_ce;
    wire         decision_we;
    wire  [6:0]  decision_addr;
    wire  [63:0] decision_wdata;
    wire  [63:0] decision_rdata;

    top_bist dut (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .flush(flush),
        .busy(busy),
        .done(done),
        .fail(fail),
        .slice_bist_start(slice_bist_start),
        .slice_bist_done(slice_bist_done),
        .slice_bist_fail(slice_bist_fail),
        .sample_even_mem_ce(even_ce),
        .sample_even_mem_we(even_we),
        .sample_even_mem_addr(even_addr),
        .sample_even_mem_wdata(even_wdata),
        .sample_even_mem_rdata(even_rdata),
        .sample_odd_mem_ce(odd_ce),
        .sample_odd_mem_we(odd_we),
        .sample_odd_mem_addr(odd_addr),
        .sample_odd_mem_wdata(odd_wdata),
        .sample_odd_mem_rdata(odd_rdata),
        .decision_mem_ce(decision_ce),
        .decision_mem_we(decision_we),
        .decision_mem_addr(decision_addr),
        .decision_mem_wdata(decision_wdata),
        .decision_mem_rdata(decision_rdata)
    );

    memory_model #(.ADDR_BITS(8), .DATA_BITS(64)) even_memory (
        .clk(clk), .ce(even_ce), .we(even_we), .addr(even_addr), .wdata(even_wdata), .rdata(even_rdata)
    );

    memory_model #(.ADDR_BITS(8), .DATA_BITS(64)) odd_memory (
        .clk(clk), .ce(odd_ce), .we(odd_we), .addr(odd_addr), .wdata(odd_wdata), .rdata(odd_rdata)
    );

    memory_model #(.ADDR_BITS(7), .DATA_BITS(64)) decision_memory (
        .clk(clk), .ce(decision_ce), .we(decision_we), .addr(decision_addr), .wdata(decision_wdata),
        .rdata(decision_rdata)
    );

    always #500 clk = !clk;

    // slice engines behind port registers in both directions; done stays up from the last run
    int         slice_run [4] = '{2000, 2000, 2000, 2000};
    logic [1:0] slice_result [4] = '{2'b00, 2'b00, 2'b00, 2'b00};
    logic [3:0] start_pipe [PORT_DELAY];
    logic [3:0] done_pipe [PORT_DELAY];
    logic [7:0] fail_pipe [PORT_DELAY];
    logic [3:0] slice_done_inner = 4'hf;
    logic [7:0] slice_fail_inner = 8'h00;
    int         slice_count [4] = '{0, 0, 0, 0};
    int         slice_starts [4] = '{0, 0, 0, 0};

    initial begin
        for (int stage = 0; stage < PORT_DELAY; stage++) begin
            start_pipe[stage] = 4'h0;
            done_pipe[stage] = 4'hf;
            fail_pipe[stage] = 8'h00;
        end
    end

    always @(posedge clk) begin
        start_pipe[0] <= slice_bist_start;
        done_pipe[0] <= slice_done_inner;
        fail_pipe[0] <= slice_fail_inner;
        for (int stage = 1; stage < PORT_DELAY; stage++) begin
            start_pipe[stage] <= start_pipe[stage - 1];
            done_pipe[stage] <= done_pipe[stage - 1];
            fail_pipe[stage] <= fail_pipe[stage - 1];
        end
        for (int slice = 0; slice < 4; slice++) begin
            if (start_pipe[PORT_DELAY - 1][slice]) begin
                slice_done_inner[slice] <= 1'b0;
                slice_fail_inner[2 * slice +: 2] <= 2'b00;
                slice_count[slice] <= slice_run[slice];
                slice_starts[slice]++;
            end else if (slice_count[slice] > 1) begin
                slice_count[slice] <= slice_count[slice] - 1;
            end else if (slice_count[slice] == 1) begin
                slice_count[slice] <= 0;
                slice_done_inner[slice] <= 1'b1;
                slice_fail_inner[2 * slice +: 2] <= slice_result[slice];
            end
        end
    end

    assign slice_bist_done = done_pipe[PORT_DELAY - 1];
    assign slice_bist_fail = fail_pipe[PORT_DELAY - 1];

    int errors = 0;
    int case_errors = 0;

    task automatic error(string message);
        $display("  error at %0t: %s", $time, message);
        errors++;
        case_errors++;
    endtask

    task automatic report(string name);
        if (case_errors == 0) begin
            $display("PASS %s", name);
        end else begin
            $display("FAIL %s", name);
        end
        case_errors = 0;
    endtask

    // cycle-by-cycle record of one run, counted from the start edge
    int start_pulses;
    int first_pulse_cycle;
    int first_access_cycle;
    int done_cycle;

    task automatic clear_counts();
        even_memory.reads = 0;
        even_memory.writes = 0;
        odd_memory.reads = 0;
        odd_memory.writes = 0;
        decision_memory.reads = 0;
        decision_memory.writes = 0;
    endtask

    task automatic run_bist(string name, logic [10:0] expected_fail, int expected_cycles,
                            int interfering_start = -1);
        int cycle = 0;
        clear_counts();
        start_pulses = 0;
        first_pulse_cycle = -1;
        first_access_cycle = -1;
        done_cycle = -1;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        if (!busy || !flush || done || fail != 11'd0) begin
            error($sformatf("after start busy=%b flush=%b done=%b fail=%h", busy, flush, done, fail));
        end
        while (done_cycle < 0 && cycle < 4000) begin
            // values of cycle c after the start edge
            if (slice_bist_start != 4'h0) begin
                if (slice_bist_start != 4'hf) begin
                    error($sformatf("slice starts %b", slice_bist_start));
                end
                start_pulses++;
                if (first_pulse_cycle < 0) begin
                    first_pulse_cycle = cycle;
                end
            end
            if (first_access_cycle < 0 && (even_ce || odd_ce || decision_ce)) begin
                first_access_cycle = cycle;
                if (!(even_ce && odd_ce && decision_ce)) begin
                    error("engines did not start together");
                end
            end
            if (flush !== busy) begin
                error("flush and busy differ");
            end
            if (!done && !busy) begin
                error("busy fell before done");
            end
            if (done) begin
                done_cycle = cycle;
                if (busy || flush) begin
                    error("busy or flush still high with done");
                end
            end
            if (cycle == interfering_start) begin
                start = 1'b1;
            end
            @(negedge clk);
            start = 1'b0;
            cycle++;
        end
        if (start_pulses != 1 || first_pulse_cycle != 2) begin
            error($sformatf("%0d slice start pulses, first in cycle %0d after start", start_pulses,
                            first_pulse_cycle));
        end
        if (first_access_cycle != 3) begin
            error($sformatf("first memory access in cycle %0d after start", first_access_cycle));
        end
        if (done_cycle != expected_cycles) begin
            error($sformatf("done in cycle %0d after start, expected %0d", done_cycle, expected_cycles));
        end
        if (fail !== expected_fail) begin
            error($sformatf("fail %b, expected %b", fail, expected_fail));
        end
        if (even_memory.reads != 5 * 256 || even_memory.writes != 5 * 256
                || odd_memory.reads != 5 * 256 || odd_memory.writes != 5 * 256
                || decision_memory.reads != 5 * 128 || decision_memory.writes != 5 * 128) begin
            error("wrong number of memory operations");
        end
        repeat (30) @(negedge clk);
        if (!done || busy || flush || fail !== expected_fail || even_ce || odd_ce || decision_ce) begin
            error("status not held after the run");
        end
        report($sformatf("%s: fail %03h, done %0d cycles after start", name, fail, done_cycle));
    endtask

    task automatic clear_faults();
        even_memory.inject(NONE, 0, 0, 0);
        odd_memory.inject(NONE, 0, 0, 0);
        decision_memory.inject(NONE, 0, 0, 0);
        for (int slice = 0; slice < 4; slice++) begin
            slice_result[slice] = 2'b00;
            slice_run[slice] = 2000;
        end
    endtask

    initial begin
        // the sample engines finish last: their start edge, 10 x 256 cycles and the check pipeline
        localparam int ENGINES_DONE = 3 + SAMPLE_RUN + 1;

        repeat (4) @(negedge clk);
        if (busy || done || flush || fail != 11'd0 || slice_bist_start != 4'h0 || even_ce || odd_ce || decision_ce) begin
            error("outputs not clear in reset");
        end
        rst_n = 1'b1;
        even_memory.fill_random();
        odd_memory.fill_random();
        decision_memory.fill_random();
        report("reset values");

        clear_faults();
        run_bist("clean memories, slice done stale for 9 cycles after start", 11'h000, ENGINES_DONE);
        run_bist("second run right after the first", 11'h000, ENGINES_DONE);

        // a slice that takes longer decides the end: pulse in cycle 2, PORT_DELAY + 1 edges into
        // the slice engine, its run, PORT_DELAY edges back and one edge in top_bist
        slice_run[2] = 3000;
        run_bist("slowest slice finishes last", 11'h000, 2 + PORT_DELAY + 1 + 3000 + PORT_DELAY + 1);
        clear_faults();

        even_memory.inject(STUCK_AT_1, 17, 40, 0);
        run_bist("stuck-at-1 in the even sample memory", 11'h100, ENGINES_DONE);
        clear_faults();
        odd_memory.inject(COUPLING_INVERT, 100, 3, 30);
        run_bist("coupling fault in the odd sample memory", 11'h200, ENGINES_DONE);
        clear_faults();
        decision_memory.inject(ADDRESS_ALIAS, 5, 0, 77);
        run_bist("address fault in the decision memory", 11'h400, ENGINES_DONE);
        clear_faults();
        for (int slice = 0; slice < 4; slice++) begin
            for (int memory = 0; memory < 2; memory++) begin
                clear_faults();
                slice_result[slice][memory] = 1'b1;
                run_bist($sformatf("slice %0d survivor memory %0d fails", slice, memory),
                         11'(1 << (2 * slice + memory)), ENGINES_DONE);
            end
        end
        clear_faults();
        even_memory.inject(STUCK_AT_0, 0, 0, 0);
        decision_memory.inject(TRANSITION_UP, 127, 63, 0);
        slice_result[3] = 2'b10;
        run_bist("several failing memories", 11'h580, ENGINES_DONE);

        // a start while busy changes nothing
        clear_faults();
        run_bist("start while busy is ignored", 11'h000, ENGINES_DONE, 500);

        // reset in the middle of a run
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (700) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        if (busy || flush || done || fail != 11'd0 || even_ce || odd_ce || decision_ce) begin
            error("reset in mid-run did not clear the outputs");
        end
        repeat (3000) @(negedge clk);
        if (busy || done || even_ce) begin
            error("engines active after reset");
        end
        report("reset in mid-run");
        run_bist("clean run after reset", 11'h000, ENGINES_DONE);

        if (errors != 0) begin
            $fatal(1, "FAIL top_bist: %0d errors", errors);
        end
        $display("PASS top_bist: all cases");
        $finish;
    end

endmodule
