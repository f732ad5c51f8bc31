`timescale 1ps/1ps

module reset_sync_tb;

    localparam int PERIOD = 1000;

    logic clk = 1'b0;
    logic rst_pin_n = 1'b0;
    logic test_mode = 1'b0;
    logic rst_n_early;
    logic rst_n;

    reset_sync dut (
        .clk(clk),
        .rst_pin_n(rst_pin_n),
        .test_mode(test_mode),
        .rst_n_early(rst_n_early),
        .rst_n(rst_n)
    );

    always #(PERIOD / 2) clk = !clk;

    int   errors = 0;
    int   edges = 0;
    logic sampled [$];

    task automatic error(string message);
        $display("  error at %0t: %s", $time, message);
        errors++;
    endtask

    // pin as seen by each rising edge
    always @(posedge clk) begin
        edges++;
        sampled.push_front(rst_pin_n);
        if (sampled.size() > 8) begin
            void'(sampled.pop_back());
        end
    end

    // after edge k, rst_n_early is the pin seen at edge k-1 and rst_n the pin seen at edge k-3
    always @(negedge clk) begin
        if (!test_mode && sampled.size() >= 4) begin
            if (rst_n_early !== sampled[1]) begin
                error($sformatf("rst_n_early=%b, pin two edges back was %b", rst_n_early, sampled[1]));
            end
            if (rst_n !== sampled[3]) begin
                error($sformatf("rst_n=%b, pin four edges back was %b", rst_n, sampled[3]));
            end
        end
    end

    // move the pin at an offset after a rising edge and count the edges until each output follows
    task automatic measure(logic level, int offset, output int early_edges, output int late_edges);
        int first_edge;
        @(posedge clk);
        #(offset);
        rst_pin_n = level;
        first_edge = edges;
        early_edges = -1;
        late_edges = -1;
        while (late_edges < 0 && edges < first_edge + 10) begin
            @(posedge clk);
            #1;
            if (early_edges < 0 && rst_n_early === level) begin
                early_edges = edges - first_edge;
            end
            if (late_edges < 0 && rst_n === level) begin
                late_edges = edges - first_edge;
            end
        end
    endtask

    task automatic check_latency(string name, logic level, int offset);
        int early_edges;
        int late_edges;
        measure(level, offset, early_edges, late_edges);
        if (early_edges != 2 || late_edges != 4) begin
            error($sformatf("%s at +%0d ps: rst_n_early after %0d edges, rst_n after %0d", name,
                            offset, early_edges, late_edges));
        end
    endtask

    initial begin
        int previous_errors;
        int low_edges;

        // power-up with the pin low
        repeat (4) @(posedge clk);
        #1;
        if (rst_n_early !== 1'b0 || rst_n !== 1'b0) begin
            error("outputs not low four edges after power-up");
        end
        $display("PASS power-up: both outputs low after four edges");

        // release and assertion at many phases
        previous_errors = errors;
        for (int trial = 0; trial < 40; trial++) begin
            automatic int offset = 1 + $urandom_range(PERIOD - 2);
            check_latency("release", 1'b1, offset);
            repeat ($urandom_range(3)) @(posedge clk);
            check_latency("assertion", 1'b0, offset);
            repeat ($urandom_range(3)) @(posedge clk);
        end
        if (errors == previous_errors) begin
            $display("PASS timing: rst_n_early follows the pin at the second edge, rst_n at the fourth (40 phases each way)");
        end else begin
            $display("FAIL timing");
        end

        // minimum pulse of 8 cycles gives 8 cycles of internal reset
        previous_errors = errors;
        check_latency("release", 1'b1, 300);
        repeat (5) @(posedge clk);
        #300;
        rst_pin_n = 1'b0;
        low_edges = 0;
        fork
            begin
                #(8 * PERIOD);
                rst_pin_n = 1'b1;
            end
            repeat (16) begin
                @(posedge clk);
                #1;
                low_edges += int'(!rst_n);
            end
        join
        if (low_edges != 8) begin
            error($sformatf("8-cycle pin pulse gave %0d cycles of rst_n", low_edges));
        end
        if (errors == previous_errors) begin
            $display("PASS minimum pulse: 8 pin cycles give 8 cycles of rst_n");
        end else begin
            $display("FAIL minimum pulse");
        end

        // test mode: the pin drives both outputs directly
        previous_errors = errors;
        test_mode = 1'b1;
        for (int trial = 0; trial < 50; trial++) begin
            #($urandom_range(3 * PERIOD) + 1);
            rst_pin_n = !rst_pin_n;
            #1;
            if (rst_n_early !== rst_pin_n || rst_n !== rst_pin_n) begin
                error($sformatf("test mode: pin %b, rst_n_early %b, rst_n %b", rst_pin_n, rst_n_early, rst_n));
            end
        end
        rst_pin_n = 1'b1;
        #1;
        if (rst_n_early !== 1'b1 || rst_n !== 1'b1) begin
            error("test mode: outputs do not follow the released pin");
        end
        repeat (4) @(posedge clk);
        test_mode = 1'b0;
        if (errors == previous_errors) begin
            $display("PASS test mode: both outputs equal the pin at once (50 changes)");
        end else begin
            $display("FAIL test mode");
        end

        // back in functional mode, the synchronized path still applies
        previous_errors = errors;
        check_latency("assertion after test mode", 1'b0, 700);
        check_latency("release after test mode", 1'b1, 100);
        if (errors == previous_errors) begin
            $display("PASS functional mode after test mode");
        end else begin
            $display("FAIL functional mode after test mode");
        end

        if (errors != 0) begin
            $fatal(1, "FAIL reset_sync: %0d errors", errors);
        end
        $display("PASS reset_sync: all cases");
        $finish;
    end

endmodule
