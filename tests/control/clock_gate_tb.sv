`timescale 1ps/1ps

module clock_gate_tb;

    localparam int PERIOD = 1000;

    logic clk = 1'b0;
    logic enable = 1'b0;
    logic test_enable = 1'b0;
    wire  gated_clk;

    clock_gate dut (
        .clk(clk),
        .enable(enable),
        .test_enable(test_enable),
        .gated_clk(gated_clk)
    );

    always #(PERIOD / 2) clk = !clk;

    int   errors = 0;
    int   pulses = 0;
    int   expected_pulses = 0;
    int   rises_this_cycle = 0;
    logic open_at_edge = 1'b0;

    // the gate opens for a cycle when enable or test_enable is high at the rising edge
    always @(posedge clk) begin
        open_at_edge = enable || test_enable;
        expected_pulses += int'(open_at_edge);
        rises_this_cycle = 0;
    end

    always @(posedge gated_clk) begin
        pulses++;
        rises_this_cycle++;
        if (rises_this_cycle > 1) begin
            $display("  error at %0t: second rise within one clk cycle", $time);
            errors++;
        end
    end

    // level check every 10 ps, away from the clk edges
    initial begin
        #5;
        forever begin
            #10;
            if (!clk && gated_clk !== 1'b0) begin
                $display("  error at %0t: gated_clk high while clk is low", $time);
                errors++;
            end
            if (clk && gated_clk !== open_at_edge) begin
                $display("  error at %0t: gated_clk %b, gate %s at the edge", $time, gated_clk,
                         open_at_edge ? "open" : "closed");
                errors++;
            end
        end
    end

    // enables move at random points, at least 20 ps from a rising edge
    initial begin
        repeat (2000) begin
            automatic int offset = $urandom_range(20, PERIOD - 20);
            @(posedge clk);
            #(offset);
            if ($urandom_range(3) == 0) begin
                test_enable = $urandom_range(3) == 0;
            end else begin
                enable = $urandom_range(1) == 1;
            end
        end
        @(posedge clk);
        #1;
        if (errors != 0 || pulses != expected_pulses || pulses == 0 || pulses == 2000) begin
            $fatal(1, "FAIL clock_gate: %0d errors, %0d pulses, %0d expected", errors, pulses, expected_pulses);
        end
        $display("PASS clock_gate: %0d gated pulses in 2000 cycles, each only after an enable at the edge, none while clk is low",
                 pulses);
        $finish;
    end

endmodule
