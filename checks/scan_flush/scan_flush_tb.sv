`timescale 1ns/1ps

module scan_flush_tb;

    // chain table from the driver: CHAINS, PORTS, MAX_LENGTH, chain_port(), chain_length(), chain_label()
    `include "flush_chains.vh"

    localparam integer CYCLES = 2 * MAX_LENGTH + 64;
    localparam integer SNAPSHOTS = 16;
    localparam integer GATE_CLOCKS = 64;

    reg clock = 1'b0;
    reg scan_enable = 1'b1;
    reg [PORTS-1:0] scan_in = {PORTS{1'b0}};
    wire [PORTS-1:0] scan_out;

    `include "flush_dut.vh"

    always #5 clock = ~clock;

    reg sent [0:CHAINS-1][1:CYCLES+1];
    integer cycle;
    integer seed;
    integer first_seed;

    integer checked [0:CHAINS-1];
    integer wrong [0:CHAINS-1];
    integer unknown [0:CHAINS-1];
    integer first_cycle [0:CHAINS-1];
    reg first_got [0:CHAINS-1];
    reg first_expected [0:CHAINS-1];
    integer gate_open [0:CHAINS-1];
    integer gate_tested [0:CHAINS-1];
    integer flops_wrong [0:CHAINS-1];
    integer first_position [0:CHAINS-1];
    string first_flop [0:CHAINS-1];

    // flop at position p shows QN = scan_in of p clocks ago, inverted p + 1 times
    task automatic check_flop(input integer chain, input integer position, input value, input string name);
        reg expected;
        begin
            expected = sent[chain][cycle - position] ^ ~position[0];
            if (value !== expected) begin
                if (flops_wrong[chain] == 0 || position < first_position[chain]) begin
                    first_position[chain] = position;
                    first_flop[chain] = name;
                end
                flops_wrong[chain] = flops_wrong[chain] + 1;
            end
        end
    endtask

    // check_flops(), one check_flop() call per flop of the chain files
    `include "flush_flops.vh"

    task automatic check_outputs;
        integer chain;
        integer length;
        reg got;
        reg expected;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_length(chain);
                if (cycle >= length) begin
                    got = scan_out[chain_port(chain)];
                    expected = sent[chain][cycle - length + 1] ^ length[0];
                    checked[chain] = checked[chain] + 1;
                    if (got !== expected) begin
                        if (wrong[chain] == 0) begin
                            first_cycle[chain] = cycle;
                            first_got[chain] = got;
                            first_expected[chain] = expected;
                        end
                        wrong[chain] = wrong[chain] + 1;
                        if (got !== 1'b0 && got !== 1'b1) begin
                            unknown[chain] = unknown[chain] + 1;
                        end
                    end
                end
            end
        end
    endtask

    // scan_en is dropped for 1 ns while the clock is low, so no flop or clock gate sees it, and every
    // scan_out must be low meanwhile. Only clocks in which the last flop holds a 1 test the gate, and
    // the check runs in the last clocks alone because every scan_en edge reaches all the flops.
    task automatic check_gates;
        integer chain;
        integer length;
        begin
            scan_enable = 1'b0;
            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_length(chain);
                if (scan_out[chain_port(chain)] !== 1'b0) begin
                    gate_open[chain] = gate_open[chain] + 1;
                end
                if (cycle >= length && (sent[chain][cycle - length + 1] ^ length[0]) == 1'b1) begin
                    gate_tested[chain] = gate_tested[chain] + 1;
                end
            end
            scan_enable = 1'b1;
            #1;
        end
    endtask

    task automatic drive_inputs;
        integer chain;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                sent[chain][cycle + 1] = $random(seed) >>> 7;
                scan_in[chain_port(chain)] = sent[chain][cycle + 1];
            end
        end
    endtask

    initial begin
        integer chain;
        integer failed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        first_seed = seed;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            checked[chain] = 0;
            wrong[chain] = 0;
            unknown[chain] = 0;
            flops_wrong[chain] = 0;
            gate_open[chain] = 0;
            gate_tested[chain] = 0;
            first_flop[chain] = "";
        end

        // scan_out is strobed at the falling edge, and scan_in changes after the gate check
        cycle = 0;
        drive_inputs();
        for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
            @(negedge clock);
            check_outputs();
            if (cycle > CYCLES - SNAPSHOTS) begin
                check_flops();
            end
            if (cycle > CYCLES - GATE_CLOCKS) begin
                check_gates();
            end
            drive_inputs();
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (wrong[chain] == 0 && flops_wrong[chain] == 0 && checked[chain] > chain_length(chain) &&
                gate_open[chain] == 0 && gate_tested[chain] > 0) begin
                $display("chain %0d length %0d PASS (%s, %0d bits, low in %0d gated clocks)", chain_port(chain),
                    chain_length(chain), chain_label(chain), checked[chain], gate_tested[chain]);
            end else begin
                failed = failed + 1;
                if (wrong[chain] != 0) begin
                    $display("chain %0d length %0d FAIL (%s): %0d of %0d bits wrong, %0d unknown, first at clock %0d (got %b, expected %b)",
                        chain_port(chain), chain_length(chain), chain_label(chain), wrong[chain], checked[chain],
                        unknown[chain], first_cycle[chain], first_got[chain], first_expected[chain]);
                end else if (flops_wrong[chain] == 0 && gate_open[chain] != 0) begin
                    $display("chain %0d length %0d FAIL (%s): scan_out not low with scan_en low in %0d of %0d clocks",
                        chain_port(chain), chain_length(chain), chain_label(chain), gate_open[chain], GATE_CLOCKS);
                end else if (flops_wrong[chain] == 0 && checked[chain] <= chain_length(chain)) begin
                    $display("chain %0d length %0d FAIL (%s): only %0d bits checked", chain_port(chain),
                        chain_length(chain), chain_label(chain), checked[chain]);
                end else if (flops_wrong[chain] == 0) begin
                    $display("chain %0d length %0d FAIL (%s): scan_en never dropped with the last flop high",
                        chain_port(chain), chain_length(chain), chain_label(chain));
                end else begin
                    $display("chain %0d length %0d FAIL (%s): scan_out right but flops out of order",
                        chain_port(chain), chain_length(chain), chain_label(chain));
                end
                if (flops_wrong[chain] != 0) begin
                    $display("chain %0d flops: %0d wrong values, first at position %0d (%s)", chain_port(chain),
                        flops_wrong[chain], first_position[chain], first_flop[chain]);
                end
            end
        end
        if (failed == 0) begin
            $display("scan flush: PASS, %0d chains, %0d clocks, seed %0d", CHAINS, CYCLES, first_seed);
        end else begin
            $display("scan flush: FAIL, %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

endmodule
