`timescale 1ns/1ps

module mlse_slice_tb #(
    parameter int STATES = 16
);

    localparam int MAX_BLOCKS = 64;
    localparam int BLOCK_LINES = 257;
    localparam int DECISIONS = 240;
    localparam int BIST_CYCLES = 10 * 256;

    // slice vectors
    logic [35:0] vectors [0:MAX_BLOCKS*BLOCK_LINES-1];
    logic [3:0]  expected [0:MAX_BLOCKS*DECISIONS-1];
    logic [31:0] meta [0:0];
    int          blocks;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [7:0]  smp_data = 8'd0;
    logic        smp_first = 1'b0;
    logic [11:0] tap_h0 = 12'd0;
    logic [11:0] tap_h1 = 12'd0;
    logic [11:0] tap_h2 = 12'd0;
    logic        bist_start = 1'b0;
    logic        dec_valid;
    logic [1:0]  dec_data;
    logic        dec_first;
    logic        dec_tail;
    logic        bist_done;
    logic [1:0]  bist_fail;
    logic [3:0]  scan_out;

    mlse_slice #(
        .STATES(STATES)
    ) dut (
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
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(4'd0),
        .scan_out(scan_out)
    );

    always #0.625 clk = !clk;

    // scoreboard
    typedef enum {CHECK, IGNORE, SILENT} monitor_mode_t;

    monitor_mode_t mode = IGNORE;
    bit            checking_outputs = 1'b0;
    int            pending [$];
    bit            in_block = 1'b0;
    int            block = 0;
    int            position = 0;
    int            errors = 0;
    int            checked_decisions = 0;
    int            checked_blocks = 0;
    longint        cycle = 0;
    longint        sent_cycle [0:MAX_BLOCKS-1];
    longint        latency_min = 1000000;
    longint        latency_max = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (scan_out !== 4'd0) begin
            fail("scan_out is not tied low");
        end
        if (checking_outputs && ((^{dec_valid, dec_first, dec_tail, bist_done, bist_fail}) === 1'bx)) begin
            fail($sformatf("unknown control output %b %b %b %b %b", dec_valid, dec_first, dec_tail, bist_done, bist_fail));
        end
        case (mode)
            SILENT: begin
                if (dec_valid) begin
                    fail("decision while the slice must be silent");
                end
            end
            IGNORE: begin
            end
            default: begin
                if (dec_valid) begin
                    if (!in_block) begin
                        if (pending.size() == 0) begin
                            fail("decision with no block pending");
                        end else begin
                            block = pending.pop_front();
                            in_block = 1'b1;
                            position = 0;
                            latency_min = (cycle - sent_cycle[block] < latency_min) ? cycle - sent_cycle[block] : latency_min;
                            latency_max = (cycle - sent_cycle[block] > latency_max) ? cycle - sent_cycle[block] : latency_max;
                        end
                    end
                    if (in_block) begin
                        if (dec_data !== expected[block*DECISIONS + position][1:0]) begin
                            fail($sformatf("block %0d symbol %0d: decision %0d, expected %0d",
                                           block, position + 16, dec_data, expected[block*DECISIONS + position]));
                        end
                        if (dec_first != (position == 0)) begin
                            fail($sformatf("block %0d symbol %0d: dec_first %0b", block, position + 16, dec_first));
                        end
                        if (dec_tail != (position >= 224)) begin
                            fail($sformatf("block %0d symbol %0d: dec_tail %0b", block, position + 16, dec_tail));
                        end
                        checked_decisions++;
                        position++;
                        if (position == DECISIONS) begin
                            in_block = 1'b0;
                            checked_blocks++;
                        end
                    end
                end else if (in_block) begin
                    fail($sformatf("block %0d: gap in the decisions at symbol %0d", block, position + 16));
                end
            end
        endcase
    end

    // stimulus, driven on the falling edge
    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            smp_valid = 1'b0;
            smp_first = 1'b0;
            smp_data = 8'($urandom);
            tap_h0 = 12'($urandom);
            tap_h1 = 12'($urandom);
            tap_h2 = 12'($urandom);
        end
    endtask

    // Taps are driven only with the first sample and random otherwise, because the slice must
    // latch them then.
    task automatic send_block(input int index, input int gap_percent, input int stop_after);
        for (int k = 0; k < 256 && k < stop_after; k++) begin
            while (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) begin
                idle(1);
            end
            @(negedge clk);
            smp_valid = 1'b1;
            smp_first = (k == 0);
            smp_data = vectors[index*BLOCK_LINES + 1 + k][7:0];
            if (k == 0) begin
                tap_h0 = vectors[index*BLOCK_LINES][11:0];
                tap_h1 = vectors[index*BLOCK_LINES][23:12];
                tap_h2 = vectors[index*BLOCK_LINES][35:24];
            end else begin
                tap_h0 = 12'($urandom);
                tap_h1 = 12'($urandom);
                tap_h2 = 12'($urandom);
            end
        end
        if (stop_after >= 256) begin
            pending.push_back(index);
            sent_cycle[index] = cycle;
        end
    endtask

    task automatic wait_drained(input string phase);
        int limit = 4000;
        while ((pending.size() != 0 || in_block) && limit > 0) begin
            idle(1);
            limit--;
        end
        if (limit == 0) begin
            fail($sformatf("%s: %0d blocks never came out", phase, pending.size() + int'(in_block)));
        end
        idle(600);
    endtask

    task automatic apply_reset(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        idle(cycles);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    // A second start in the middle of the test must be ignored, so the test still takes 10 N cycles.
    task automatic run_bist(input logic [1:0] expect_fail, input bit second_start, input string phase);
        int waited = 0;
        @(negedge clk);
        smp_valid = 1'b0;
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        mode = IGNORE;
        pending.delete();
        in_block = 1'b0;
        idle(3);
        mode = SILENT;
        while (!bist_done && waited < 2 * BIST_CYCLES) begin
            idle(1);
            waited++;
            bist_start = second_start && (waited == 1000);
        end
        if (!bist_done) begin
            fail($sformatf("%s: bist_done never rose", phase));
        end else if (bist_fail != expect_fail) begin
            fail($sformatf("%s: bist_fail %b, expected %b", phase, bist_fail, expect_fail));
        end else begin
            $display("%s: BIST done after %0d cycles, fail %b", phase, waited + 3, bist_fail);
        end
        if (waited < BIST_CYCLES || waited > BIST_CYCLES + 10) begin
            fail($sformatf("%s: BIST took %0d cycles", phase, waited));
        end
        idle(20);
        if (dec_valid || !bist_done) begin
            fail($sformatf("%s: slice not idle after BIST", phase));
        end
        mode = CHECK;
    endtask

    task automatic send_all(input int gap_percent, input int block_gap_limit);
        for (int b = 0; b < blocks; b++) begin
            if (block_gap_limit > 0) begin
                idle($urandom_range(block_gap_limit));
            end
            send_block(b, gap_percent, 256);
        end
    endtask

    task automatic report(input string phase, input int first_block);
        $display("%s: %0d blocks checked, %0d errors so far", phase, checked_blocks - first_block, errors);
    endtask

    initial begin
        string cases;
        string prefix;
        int    first_block;
        int    seed;

        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        prefix = $sformatf("%s/slice_s%0d", cases, STATES);
        $readmemh({prefix, ".meta.hex"}, meta);
        blocks = int'(meta[0]);
        if (blocks < 1 || blocks > MAX_BLOCKS) begin
            $fatal(1, "bad block count %0d in %s.meta.hex", blocks, prefix);
        end
        $readmemh({prefix, ".in.hex"}, vectors, 0, blocks*BLOCK_LINES - 1);
        $readmemh({prefix, ".out.hex"}, expected, 0, blocks*DECISIONS - 1);
        $display("STATES=%0d: %0d blocks from %s", STATES, blocks, prefix);

        idle(4);
        apply_reset(8);
        idle(3);
        mode = CHECK;
        checking_outputs = 1'b1;

        first_block = checked_blocks;
        send_all(0, 0);
        wait_drained("back to back");
        report("back to back", first_block);
        $display("first decision %0d cycles after the last sample", latency_max);
        if (checked_blocks - first_block != blocks) begin
            fail("back to back: not every block came out");
        end

        first_block = checked_blocks;
        send_all(20, 600);
        wait_drained("random gaps");
        report("random gaps", first_block);
        if (checked_blocks - first_block != blocks) begin
            fail("random gaps: not every block came out");
        end

        // BIST on idle slice, then traffic again
        run_bist(2'b00, 1'b1, "idle BIST");
        first_block = checked_blocks;
        for (int b = 0; b < 4; b++) begin
            send_block(b, 0, 256);
        end
        wait_drained("after idle BIST");
        report("after idle BIST", first_block);
        if (checked_blocks - first_block != 4) begin
            fail("after idle BIST: not every block came out");
        end

        // BIST in mid-traffic: blocks 0 and 1 still in traceback or readout, block 2 half sent
        for (int b = 0; b < 2; b++) begin
            send_block(b, 0, 256);
        end
        send_block(2, 0, 128);
        run_bist(2'b00, 1'b0, "mid-traffic BIST");
        first_block = checked_blocks;
        send_all(5, 0);
        wait_drained("after mid-traffic BIST");
        report("after mid-traffic BIST", first_block);
        if (checked_blocks - first_block != blocks) begin
            fail("after mid-traffic BIST: not every block came out");
        end

        // a stuck read bit in each memory in turn
        force dut.u_survivor.bank[1].u_memory.u_macro.rd_out[7] = 1'b1;
        run_bist(2'b10, 1'b0, "stuck bit in memory 1");
        release dut.u_survivor.bank[1].u_memory.u_macro.rd_out[7];
        force dut.u_survivor.bank[0].u_memory.u_macro.rd_out[30] = 1'b0;
        run_bist(2'b01, 1'b0, "stuck bit in memory 0");
        release dut.u_survivor.bank[0].u_memory.u_macro.rd_out[30];

        // reset in mid-traffic
        for (int b = 0; b < 3; b++) begin
            send_block(b, 0, 256);
        end
        send_block(3, 0, 200);
        mode = IGNORE;
        apply_reset(8);
        pending.delete();
        in_block = 1'b0;
        mode = SILENT;
        idle(600);
        mode = CHECK;
        first_block = checked_blocks;
        send_all(0, 0);
        wait_drained("after reset");
        report("after reset", first_block);
        if (checked_blocks - first_block != blocks) begin
            fail("after reset: not every block came out");
        end

        if (latency_min != latency_max) begin
            fail($sformatf("first decision %0d to %0d cycles after the last sample", latency_min, latency_max));
        end
        $display("STATES=%0d: %0d blocks and %0d decisions checked, %0d errors",
                 STATES, checked_blocks, checked_decisions, errors);
        if (errors != 0) begin
            $fatal(1, "mlse_slice STATES=%0d FAILED", STATES);
        end
        $display("mlse_slice STATES=%0d PASSED", STATES);
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "timeout");
    end

endmodule
