`timescale 1ps/1ps

module lms_tb;

    localparam int          CLK_HALF = 625;
    localparam int          FIRST_ROW = 3;
    localparam int          ROW_STRIDE = 28;
    localparam int          STEP_EDGES = 5;
    localparam int          UPDATE_EDGES = 8 * STEP_EDGES;
    localparam int          UPDATE_CYCLES = 42;
    localparam int          SETTLE_CYCLES = 6;
    localparam int          NO_EVENT = -1000;
    localparam int          REPORTED_ERRORS = 40;
    localparam logic [35:0] RESET_TAPS = {12'd0, 12'd0, 12'h180};

    // taps packed as {h2, h1, h0}, 12 bits each
    typedef logic [35:0] taps_t;

    typedef struct {
        int          lead;
        int          stall_percent;
        logic [3:0]  mu;
        bit          freeze;
        logic [3:0]  mu_later;
        bit          freeze_later;
        int          write_offset;
        int          write_tap;
        logic [11:0] write_value;
        int          flush_offset;
        int          flush_length;
    } plan_t;

    logic clk = 1'b0;

    always #(CLK_HALF) clk = !clk;

    logic        rst_n = 1'b0;
    logic        flush = 1'b0;
    logic [3:0]  mu = 4'd8;
    logic        freeze = 1'b0;
    logic [2:0]  tap_write = 3'b000;
    logic [11:0] tap_wdata = 12'd0;
    logic [10:0] rows_written = 11'd0;
    logic        grant_allowed = 1'b0;
    logic        read_valid = 1'b0;
    logic [63:0] even_data = 64'd0;
    logic [63:0] odd_data = 64'd0;
    logic        decisions_valid = 1'b0;
    logic [19:0] decisions = 20'd0;
    wire  [11:0] tap0;
    wire  [11:0] tap1;
    wire  [11:0] tap2;
    wire         request;
    wire  [10:0] row;
    wire         decisions_taken;
    wire  [35:0] next_taps;
    wire         taps_ready;

    // the sample buffer grants in the cycle of the request, never during a flush
    wire grant = request && grant_allowed && !flush;

    lms dut (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .scan_en(1'b0),
        .mu(mu),
        .freeze(freeze),
        .tap_write(tap_write),
        .tap_wdata(tap_wdata),
        .tap0(tap0),
        .tap1(tap1),
        .tap2(tap2),
        .rows_written(rows_written),
        .request(request),
        .row(row),
        .grant(grant),
        .read_valid(read_valid),
        .even_data(even_data),
        .odd_data(odd_data),
        .decisions_valid(decisions_valid),
        .decisions(decisions),
        .decisions_taken(decisions_taken),
        .block_start(1'b0),
        .next_taps(next_taps),
        .taps_ready(taps_ready)
    );

    wire [35:0] observed = {tap2, tap1, tap0};

    int errors = 0;
    int section_errors = 0;

    task automatic error(string message);
        if (errors < REPORTED_ERRORS) begin
            $display("  error at %0t: %s", $time, message);
        end
        errors++;
        section_errors++;
    endtask

    task automatic section(string name);
        if (section_errors == 0) begin
            $display("PASS %s", name);
        end else begin
            $display("FAIL %s (%0d errors)", name, section_errors);
        end
        section_errors = 0;
    endtask

    // model
    logic [63:0] block_samples;
    logic [19:0] block_symbols;
    int          saturations = 0;

    function automatic int tap_of(taps_t taps, int index);
        return int'($signed(taps[12 * index +: 12]));
    endfunction

    function automatic taps_t with_tap(taps_t taps, int index, int value);
        taps[12 * index +: 12] = 12'(value);
        return taps;
    endfunction

    function automatic string taps_text(taps_t taps);
        return $sformatf("(%0d, %0d, %0d)", tap_of(taps, 0), tap_of(taps, 1), tap_of(taps, 2));
    endfunction

    function automatic int level(int k);
        return 2 * int'(block_symbols[2 * (k - 22) +: 2]) - 3;
    endfunction

    function automatic int sample_value(int k);
        return int'($signed(block_samples[8 * (k - 24) +: 8]));
    endfunction

    function automatic int sat12(int value);
        if (value > 2047) begin
            saturations++;
            return 2047;
        end
        if (value < -2048) begin
            saturations++;
            return -2048;
        end
        return value;
    endfunction

    function automatic int correction(taps_t taps, int k, int index, logic [3:0] shift);
        int sum = 0;
        int estimate_error;
        int rounding;
        for (int i = 0; i < 3; i++) begin
            sum += tap_of(taps, i) * level(k - i);
        end
        estimate_error = 16 * sample_value(k) - sum;
        rounding = (shift == 0) ? 0 : 1 << (shift - 1);
        return (estimate_error * level(k - index) + rounding) >>> shift;
    endfunction

    function automatic taps_t model_steps(taps_t taps, int first, int last, logic [3:0] shift);
        taps_t previous;
        for (int k = first; k <= last; k++) begin
            previous = taps;
            for (int i = 0; i < 3; i++) begin
                taps = with_tap(taps, i, sat12(tap_of(previous, i) + correction(previous, k, i, shift)));
            end
        end
        return taps;
    endfunction

    // Step k takes the five edges from 5(k-24)+1 after the start edge. A write landing on the start
    // edge or earlier is in place for step 24, and one landing inside step k may count wholly before
    // or wholly after it, except on the step's last edge, where it meets the write-back and the
    // written value must stay.
    task automatic write_outcomes(taps_t base, logic [3:0] shift, int offset, int tap, logic [11:0] value,
                                  output taps_t accepted [$], output taps_t corrected, output bit inside_step);
        int    k;
        int    phase;
        taps_t prior;
        taps_t stepped;

        accepted.delete();
        inside_step = 1'b0;
        corrected = 36'd0;
        if (offset <= 0) begin
            accepted.push_back(model_steps(with_tap(base, tap, int'($signed(value))), 24, 31, shift));
        end else if (offset > UPDATE_EDGES) begin
            accepted.push_back(with_tap(model_steps(base, 24, 31, shift), tap, int'($signed(value))));
        end else begin
            k = 24 + (offset - 1) / STEP_EDGES;
            phase = (offset - 1) % STEP_EDGES;
            prior = model_steps(base, 24, k - 1, shift);
            stepped = model_steps(prior, k, k, shift);
            accepted.push_back(model_steps(with_tap(stepped, tap, int'($signed(value))), k + 1, 31, shift));
            if (phase != STEP_EDGES - 1) begin
                inside_step = 1'b1;
                accepted.push_back(model_steps(with_tap(prior, tap, int'($signed(value))), k, 31, shift));

                // written value plus step k's correction from the older taps, which is never right
                corrected = with_tap(stepped, tap, sat12(int'($signed(value)) + correction(prior, k, tap, shift)));
                corrected = model_steps(corrected, k + 1, 31, shift);
            end
        end
    endtask

    function automatic string old_correction(bit inside_step, taps_t corrected);
        return (inside_step && observed === corrected) ? ", the written value corrected from the old taps" : "";
    endfunction

    // stimulus scheduled by the clk edge that samples it
    int          edge_count = 0;
    int          stall_percent = 0;
    int          block_number = 0;
    logic [10:0] expected_row = 11'(FIRST_ROW);
    int          write_edge = NO_EVENT;
    int          write_tap = 0;
    logic [11:0] write_value = 12'd0;
    int          flush_first = NO_EVENT;
    int          flush_last = NO_EVENT;

    // observations
    int          grant_edge = NO_EVENT;
    logic [10:0] granted_row = 11'd0;
    int          taken_edge = NO_EVENT;
    int          flush_edge = NO_EVENT;
    int          last_change_edge = NO_EVENT;
    taps_t       previous_taps = 36'd0;
    bit          holding = 1'b0;
    taps_t       held = 36'd0;

    function automatic bit row_available();
        logic [10:0] ahead = rows_written - expected_row;
        return !ahead[10] && (ahead != 11'd0);
    endfunction

    // Inputs change on the falling edge and the outputs are read 1 ps later, so the bench sees
    // exactly what the next rising edge samples without racing the gated clock.
    task automatic cycle();
        int          coming = edge_count + 1;
        bit          writing = coming == write_edge;
        bit          taking;
        bit          granting;
        logic [10:0] request_row;

        tap_write = writing ? 3'(1 << write_tap) : 3'b000;
        tap_wdata = writing ? write_value : 12'($urandom);
        flush = (coming >= flush_first) && (coming <= flush_last);
        grant_allowed = rst_n && ($urandom_range(99) >= stall_percent);

        #1;
        taking = rst_n && decisions_taken;
        granting = rst_n && grant;
        request_row = row;
        if (taking && !decisions_valid) begin
            error("decisions_taken without decisions_valid");
        end
        if (rst_n && request && (row !== expected_row || !row_available())) begin
            error($sformatf("request for row %0d, expected row %0d with %0d rows written", row, expected_row,
                            rows_written));
        end

        @(negedge clk);
        edge_count++;

        // tap changes, and taps that must hold between updates
        if (observed !== previous_taps) begin
            last_change_edge = edge_count;
        end
        previous_taps = observed;
        if (holding) begin
            if (writing) begin
                held = with_tap(held, write_tap, int'($signed(write_value)));
            end
            if (observed !== held) begin
                error($sformatf("taps %s while they should hold %s", taps_text(observed), taps_text(held)));
                held = observed;
            end
        end

        if (taking) begin
            taken_edge = edge_count;
            decisions_valid = 1'b0;
        end

        // read data two edges after the grant, on the bus of the row's parity
        read_valid = 1'b0;
        even_data = {$urandom, $urandom};
        odd_data = {$urandom, $urandom};
        if (edge_count == grant_edge + 1) begin
            read_valid = 1'b1;
            if (granted_row[0]) begin
                odd_data = block_samples;
            end else begin
                even_data = block_samples;
            end
        end
        if (granting) begin
            grant_edge = edge_count;
            granted_row = request_row;
        end

        // a flush discards the rows, the read and the decisions in flight, and block numbering restarts
        if (flush) begin
            if (flush_edge == NO_EVENT) begin
                flush_edge = edge_count;
            end
            decisions_valid = 1'b0;
            rows_written = 11'd0;
            grant_edge = NO_EVENT;
            read_valid = 1'b0;
            block_number = 0;
            expected_row = 11'(FIRST_ROW);
        end
    endtask

    task automatic idle(int cycles);
        repeat (cycles) begin
            cycle();
        end
    endtask

    task automatic load_taps(taps_t taps);
        for (int i = 0; i < 3; i++) begin
            write_edge = edge_count + 1;
            write_tap = i;
            write_value = taps[12 * i +: 12];
            cycle();
        end
        write_edge = NO_EVENT;
        cycle();
    endtask

    task automatic offer(plan_t plan);
        mu = plan.mu;
        freeze = plan.freeze;
        decisions = block_symbols;
        decisions_valid = 1'b1;
    endtask

    function automatic plan_t plain_plan();
        plan_t plan;
        plan.lead = $urandom_range(2, 6);
        plan.stall_percent = 0;
        plan.mu = 4'($urandom);
        plan.freeze = 1'b0;
        plan.mu_later = 4'($urandom);
        plan.freeze_later = 1'($urandom);
        plan.write_offset = NO_EVENT;
        plan.write_tap = 0;
        plan.write_value = 12'd0;
        plan.flush_offset = NO_EVENT;
        plan.flush_length = 0;
        return plan;
    endfunction

    // One block: its row is written and read, and the decisions are offered so that the update
    // starts `lead` edges after the row data is taken (lead 0 offers them before the request).
    // Write and flush offsets count from that start edge.
    task automatic run_block(plan_t plan, output taps_t base, output int start_edge);
        int cycles;

        stall_percent = plan.stall_percent;
        taken_edge = NO_EVENT;
        flush_edge = NO_EVENT;
        grant_edge = NO_EVENT;
        expected_row = 11'(FIRST_ROW + ROW_STRIDE * block_number);
        holding = 1'b1;

        rows_written = expected_row;
        idle($urandom_range(1, 3));

        rows_written = expected_row + 11'($urandom_range(1, 24));
        if (plan.lead == 0) begin
            offer(plan);
        end
        cycles = 0;
        while (grant_edge == NO_EVENT && cycles < 100) begin
            cycle();
            cycles++;
        end
        if (grant_edge == NO_EVENT) begin
            error($sformatf("row %0d never requested", expected_row));
            base = held;
            start_edge = edge_count;
            return;
        end

        start_edge = grant_edge + 2 + ((plan.lead == 0) ? 1 : plan.lead);
        base = held;
        if (plan.write_offset != NO_EVENT) begin
            write_edge = start_edge + plan.write_offset;
            write_tap = plan.write_tap;
            write_value = plan.write_value;
        end
        if (plan.flush_offset != NO_EVENT) begin
            flush_first = start_edge + plan.flush_offset;
            flush_last = flush_first + plan.flush_length - 1;
        end
        if ((write_edge != NO_EVENT && write_edge <= edge_count)
                || (flush_first != NO_EVENT && flush_first <= edge_count)) begin
            $fatal(1, "FAIL lms: write or flush planned for an edge already past");
        end

        while (edge_count < start_edge - 1) begin
            cycle();
        end
        if (plan.lead != 0 && flush_edge == NO_EVENT) begin
            offer(plan);
        end
        cycle();
        if ((flush_edge == NO_EVENT || flush_edge >= start_edge) && taken_edge != start_edge) begin
            error($sformatf("update started at edge %0d, expected %0d", taken_edge, start_edge));
        end

        holding = 1'b0;
        mu = plan.mu_later;
        freeze = plan.freeze_later;
        while (edge_count < start_edge + UPDATE_CYCLES + SETTLE_CYCLES || edge_count <= flush_last + 1) begin
            cycle();
        end
        if (last_change_edge > start_edge + UPDATE_CYCLES && last_change_edge != write_edge) begin
            error($sformatf("taps changed %0d edges after the update started", last_change_edge - start_edge));
        end

        decisions_valid = 1'b0;
        write_edge = NO_EVENT;
        flush_first = NO_EVENT;
        flush_last = NO_EVENT;
        if (flush_edge == NO_EVENT) begin
            block_number++;
        end
    endtask

    task automatic check_taps(string what, taps_t accepted [$]);
        bit    matched = 1'b0;
        string expected = "";

        foreach (accepted[i]) begin
            matched |= observed === accepted[i];
            expected = {expected, (i == 0) ? "" : " or ", taps_text(accepted[i])};
        end
        if (!matched) begin
            error($sformatf("%s: taps %s, expected %s", what, taps_text(observed), expected));
        end
        held = observed;
        holding = 1'b1;
    endtask

    // stimulus
    function automatic int random_tap();
        case ($urandom_range(3))
            0: return $urandom_range(2032, 2047);
            1: return -int'($urandom_range(2032, 2048));
            2: return int'($urandom_range(4095)) - 2048;
            default: return int'($urandom_range(200)) - 100;
        endcase
    endfunction

    function automatic taps_t random_taps(int limit);
        taps_t taps = 36'd0;
        for (int i = 0; i < 3; i++) begin
            taps = with_tap(taps, i, (limit == 0) ? random_tap() : int'($urandom_range(2 * limit)) - limit);
        end
        return taps;
    endfunction

    task automatic random_block();
        block_samples = {$urandom, $urandom};
        block_symbols = 20'($urandom);
    endtask

    // random PAM4 through the channel (24, 8, -4) with noise of 9.08 LSB, rounded and clipped
    task automatic channel_block();
        real noisy;
        int  sample;
        int  first;
        int  second;

        block_symbols = 20'($urandom);
        for (int k = 24; k <= 31; k++) begin
            first = $urandom_range(1, 1000000);
            second = $urandom_range(0, 999999);
            noisy = 24.0 * level(k) + 8.0 * level(k - 1) - 4.0 * level(k - 2)
                  + 9.08 * $sqrt(-2.0 * $ln(first / 1000000.0)) * $cos(6.283185307179586 * second / 1000000.0);
            sample = $rtoi(noisy + ((noisy < 0.0) ? -0.5 : 0.5));
            sample = (sample > 127) ? 127 : ((sample < -128) ? -128 : sample);
            block_samples[8 * (k - 24) +: 8] = 8'(sample);
        end
    endtask

    initial begin
        #(CLK_HALF * 2 * 400000);
        $fatal(1, "FAIL lms: time-out");
    end

    initial begin
        plan_t       plan;
        taps_t       base;
        taps_t       accepted [$];
        taps_t       corrected;
        bit          inside_step;
        int          start_edge;
        int          told_apart [3];
        int          same_cycle;
        int          completed;
        int          tries;
        logic [3:0]  shift;

        @(negedge clk);
        idle(4);
        rst_n = 1'b1;
        held = RESET_TAPS;
        holding = 1'b1;
        idle(8);
        section("taps after reset");

        // updates without writes
        saturations = 0;
        for (int block = 0; block < 320; block++) begin
            plan = plain_plan();
            plan.lead = $urandom_range(0, 6);
            plan.stall_percent = 25 * $urandom_range(0, 3);
            plan.mu = (block < 32) ? 4'(block) : 4'($urandom);
            if (block % 3 == 0) begin
                load_taps(random_taps(0));
            end
            random_block();
            run_block(plan, base, start_edge);
            accepted = {model_steps(base, 24, 31, plan.mu)};
            check_taps($sformatf("block %0d, mu %0d, from %s", block, plan.mu, taps_text(base)), accepted);
            idle($urandom_range(0, 4));
        end
        $display("  320 blocks, %0d tap updates saturated in the model", saturations);
        if (saturations == 0) begin
            error("no update reached the saturation limits");
        end
        section("updates of random blocks, mu 0 to 15, against the model");

        // freeze read at the start of the update
        for (int block = 0; block < 24; block++) begin
            plan = plain_plan();
            plan.mu = 4'($urandom_range(0, 5));
            plan.freeze = block % 2 == 0;
            plan.freeze_later = !plan.freeze;
            load_taps(random_taps(600));
            random_block();
            run_block(plan, base, start_edge);
            accepted = {plan.freeze ? base : model_steps(base, 24, 31, plan.mu)};
            check_taps($sformatf("block %0d, freeze %0d then %0d", block, plan.freeze, plan.freeze_later), accepted);
        end
        section("LMS_FREEZE at the start of an update keeps the taps");

        // one tap write landing on every edge around an update
        told_apart = '{0, 0, 0};
        same_cycle = 0;
        for (int tap = 0; tap < 3; tap++) begin
            for (int offset = -3; offset <= UPDATE_EDGES + 4; offset++) begin
                plan = plain_plan();
                plan.mu = 4'($urandom_range(0, 4));
                plan.write_offset = offset;
                plan.write_tap = tap;
                plan.write_value = 12'(int'($urandom_range(3000)) - 1500);
                load_taps(random_taps(600));
                random_block();
                run_block(plan, base, start_edge);
                write_outcomes(base, plan.mu, offset, tap, plan.write_value, accepted, corrected, inside_step);
                check_taps($sformatf("TAP%0d write of %0d at edge %0d, mu %0d, from %s%s", tap,
                                     int'($signed(plan.write_value)), offset, plan.mu, taps_text(base),
                                     old_correction(inside_step, corrected)), accepted);
                told_apart[tap] += int'(inside_step && !(corrected inside {accepted}));
                same_cycle += int'(offset > 0 && offset <= UPDATE_EDGES && offset % STEP_EDGES == 0);
            end
        end
        $display("  %0d landings, %0d of them on a write-back edge", 3 * (UPDATE_EDGES + 8), same_cycle);
        $display("  old-tap correction apart from both outcomes: %0d, %0d and %0d landings for TAP0 to TAP2",
                 told_apart[0], told_apart[1], told_apart[2]);
        foreach (told_apart[tap]) begin
            if (told_apart[tap] == 0) begin
                error($sformatf("no TAP%0d landing tells the old-tap correction apart", tap));
            end
        end
        section("TAP write landing on every edge from 3 before to 4 after an update");

        // TAP0 written 354 during step 24, channel (24, 8, -4), taps preloaded to the channel
        shift = 4'd8;
        for (int offset = 1; offset <= STEP_EDGES; offset++) begin
            for (int trial = 0; trial < 4; trial++) begin
                base = {12'(-64), 12'd128, 12'd384};
                tries = 0;
                do begin
                    channel_block();
                    write_outcomes(base, shift, offset, 0, 12'd354, accepted, corrected, inside_step);
                    tries++;
                end while (inside_step && (corrected inside {accepted}) && tries < 50);
                if (inside_step && (corrected inside {accepted})) begin
                    error("no channel block tells the old-tap correction apart");
                end
                load_taps(base);
                plan = plain_plan();
                plan.mu = shift;
                plan.write_offset = offset;
                plan.write_tap = 0;
                plan.write_value = 12'd354;
                run_block(plan, base, start_edge);
                if (trial == 0) begin
                    $display("  edge %0d: taps %s, accepted %s%s", offset, taps_text(observed), taps_text(accepted[0]),
                             inside_step ? $sformatf(" or %s, old-tap correction %s", taps_text(accepted[1]),
                                                     taps_text(corrected)) : "");
                end
                check_taps($sformatf("TAP0 write of 354 at edge %0d%s", offset, old_correction(inside_step, corrected)),
                           accepted);
            end
        end
        section("TAP0 written 354 during step 24 with the taps at the channel");

        // flush on every edge around an update, then a block after the restart
        for (int offset = -2; offset <= UPDATE_EDGES + 3; offset++) begin
            plan = plain_plan();
            plan.mu = 4'($urandom_range(0, 4));
            plan.flush_offset = offset;
            plan.flush_length = $urandom_range(1, 6);
            load_taps(random_taps(600));
            random_block();
            run_block(plan, base, start_edge);
            completed = 0;
            for (int step = 0; step < 8; step++) begin
                completed += int'(STEP_EDGES * (step + 1) < offset);
            end
            accepted = {model_steps(base, 24, 23 + completed, plan.mu)};
            check_taps($sformatf("flush at edge %0d after %0d steps", offset, completed), accepted);
            if (last_change_edge >= flush_edge) begin
                error($sformatf("taps changed at edge %0d after a flush at edge %0d", last_change_edge - start_edge,
                                offset));
            end
            idle(20);

            plan = plain_plan();
            random_block();
            run_block(plan, base, start_edge);
            accepted = {model_steps(base, 24, 31, plan.mu)};
            check_taps($sformatf("first block after a flush at edge %0d", offset), accepted);
        end
        section("flush during an update keeps the written-back taps, and the next block runs from them");

        if (errors != 0) begin
            $fatal(1, "FAIL lms: %0d errors", errors);
        end
        $display("PASS lms: all cases");
        $finish;
    end

endmodule
