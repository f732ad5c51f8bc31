`timescale 1ps/1ps

module march_c_tb #(
    parameter int ADDR_BITS = 8,
    parameter int DATA_BITS = 32
);

    localparam int ROWS = 1 << ADDR_BITS;
    localparam int LATENCY = 10 * ROWS + 1;

    import memory_fault_pkg::*;

    typedef struct {
        bit write;
        int address;
        bit value;
    } operation_t;

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 start = 1'b0;
    logic                 busy;
    logic                 done;
    logic                 fail;
    logic                 mem_ce;
    logic                 mem_we;
    logic [ADDR_BITS-1:0] mem_addr;
    logic [DATA_BITS-1:0] mem_wdata;
    logic [DATA_BITS-1:0] mem_rdata;

    march_c #(
        .ADDR_BITS(ADDR_BITS),
        .DATA_BITS(DATA_BITS)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .busy(busy),
        .done(done),
        .fail(fail),
        .mem_ce(mem_ce),
        .mem_we(mem_we),
        .mem_addr(mem_addr),
        .mem_wdata(mem_wdata),
        .mem_rdata(mem_rdata)
    );

    memory_model #(
        .ADDR_BITS(ADDR_BITS),
        .DATA_BITS(DATA_BITS)
    ) memory (
        .clk(clk),
        .ce(mem_ce),
        .we(mem_we),
        .addr(mem_addr),
        .wdata(mem_wdata),
        .rdata(mem_rdata)
    );

    always #500 clk = !clk;

    int         errors = 0;
    int         case_errors = 0;
    operation_t expected_ops[$];
    int         op_index = 0;
    int         detected_at = -1;

    task automatic error(string message);
        $display("  error at %0t: %s", $time, message);
        errors++;
        case_errors++;
    endtask

    // March C- as a list of operations
    task automatic add_element(bit descending, bit read_first, bit read_value, bit write_second, bit write_value);
        for (int step = 0; step < ROWS; step++) begin
            automatic int address = descending ? ROWS - 1 - step : step;
            if (read_first) begin
                expected_ops.push_back('{write: 1'b0, address: address, value: read_value});
            end
            if (write_second) begin
                expected_ops.push_back('{write: 1'b1, address: address, value: write_value});
            end
        end
    endtask

    initial begin
        add_element(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
        add_element(1'b0, 1'b1, 1'b0, 1'b1, 1'b1);
        add_element(1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
        add_element(1'b1, 1'b1, 1'b0, 1'b1, 1'b1);
        add_element(1'b1, 1'b1, 1'b1, 1'b1, 1'b0);
        add_element(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
        if (expected_ops.size() != 10 * ROWS) begin
            $fatal(1, "operation list has %0d entries", expected_ops.size());
        end
    end

    // every memory operation against the list
    always @(posedge clk) begin
        if (rst_n && mem_ce) begin
            if (op_index >= expected_ops.size()) begin
                error($sformatf("operation %0d beyond the end of the march", op_index));
            end else begin
                automatic operation_t op = expected_ops[op_index];
                if (mem_we !== op.write || int'(mem_addr) != op.address) begin
                    error($sformatf("operation %0d is %s row %0d, expected %s row %0d", op_index,
                                    mem_we ? "write" : "read", mem_addr,
                                    op.write ? "write" : "read", op.address));
                end
                if (op.write && mem_wdata !== {DATA_BITS{op.value}}) begin
                    error($sformatf("operation %0d writes %h", op_index, mem_wdata));
                end
            end
            op_index++;
        end
        if (start) begin
            op_index = 0;
            detected_at = -1;
        end
    end

    always @(posedge fail) begin
        detected_at = op_index;
    end

    function automatic int element_of(int index);
        if (index < ROWS) begin
            return 0;
        end
        return (index - ROWS) / (2 * ROWS) + 1;
    endfunction

    task automatic pulse_start();
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
    endtask

    // start, then wait for done and check the whole run
    task automatic run_march(string name, bit expect_fail);
        int cycles = 0;
        pulse_start();
        if (!busy || done || fail) begin
            error($sformatf("after start busy=%b done=%b fail=%b", busy, done, fail));
        end
        while (!done && cycles < 2 * LATENCY) begin
            @(negedge clk);
            cycles++;
            if (!done && !busy) begin
                error("busy low before done");
            end
        end
        if (cycles != LATENCY) begin
            error($sformatf("done after %0d cycles, expected %0d", cycles, LATENCY));
        end
        if (busy) begin
            error("busy still high with done");
        end
        if (op_index != 10 * ROWS) begin
            error($sformatf("%0d operations, expected %0d", op_index, 10 * ROWS));
        end
        if (fail !== expect_fail) begin
            error($sformatf("fail=%b, expected %b", fail, expect_fail));
        end
        repeat (20) @(negedge clk);
        if (!done || fail !== expect_fail || busy || mem_ce) begin
            error("status not held after the run");
        end
    endtask

    // the fail flop rises two edges after the read is presented
    task automatic report(string name);
        string where = "";
        if (detected_at >= 2) begin
            where = $sformatf(" (read %0d of the march, element %0d)", detected_at - 2,
                              element_of(detected_at - 2));
        end
        if (case_errors == 0) begin
            $display("PASS %s: fail=%b%s", name, fail, where);
        end else begin
            $display("FAIL %s", name);
        end
        case_errors = 0;
    endtask

    task automatic faulty_run(fault_t kind, int victim, int bit_index, int aggressor);
        string name = $sformatf("%s victim row %0d bit %0d aggressor row %0d", kind.name(),
                                victim, bit_index, aggressor);
        memory.inject(kind, victim, bit_index, aggressor);
        memory.fill_random();
        run_march(name, 1'b1);
        report(name);
    endtask

    task automatic clean_run(string name);
        memory.inject(NONE, 0, 0, 0);
        memory.fill_random();
        run_march(name, 1'b0);
        report(name);
    endtask

    initial begin
        $display("march_c %0d rows x %0d bits, %0d cycles a run", ROWS, DATA_BITS, LATENCY);
        repeat (3) @(negedge clk);
        if (busy || done || fail || mem_ce) begin
            error("outputs not clear in reset");
        end
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        report("reset values");

        clean_run("clean memory");
        faulty_run(STUCK_AT_0, 0, 0, 0);
        faulty_run(STUCK_AT_0, ROWS - 1, DATA_BITS - 1, 0);
        faulty_run(STUCK_AT_1, ROWS / 2 + 3, 5, 0);
        faulty_run(STUCK_AT_1, ROWS - 1, 0, 0);
        faulty_run(TRANSITION_UP, 7, DATA_BITS / 2, 0);
        faulty_run(COUPLING_INVERT, 9, 3, 4);
        faulty_run(COUPLING_INVERT, 4, 3, ROWS - 2);
        faulty_run(COUPLING_IDEMPOTENT, 20, 1, 2);
        faulty_run(COUPLING_IDEMPOTENT, 2, 1, 20);
        faulty_run(ADDRESS_ALIAS, 6, 0, 11);
        faulty_run(ADDRESS_ALIAS, 11, 0, 6);
        clean_run("clean memory after faulty runs");

        // a start while busy begins the march again
        memory.inject(NONE, 0, 0, 0);
        memory.fill_random();
        pulse_start();
        repeat (3 * ROWS + 5) @(negedge clk);
        run_march("start while busy", 1'b0);
        report("start while busy restarts the march");

        // reset in the middle of a run
        memory.inject(STUCK_AT_1, 3, 2, 0);
        pulse_start();
        repeat (2 * ROWS) @(negedge clk);
        if (!fail) begin
            error("stuck-at-1 not yet seen by element 1");
        end
        rst_n = 1'b0;
        @(negedge clk);
        if (busy || done || fail || mem_ce || mem_we) begin
            error("outputs not cleared by reset in mid-run");
        end
        rst_n = 1'b1;
        detected_at = -1;
        repeat (5) @(negedge clk);
        if (mem_ce || busy) begin
            error("engine active after reset without start");
        end
        report("reset in mid-run");
        clean_run("clean memory after reset");

        if (errors != 0) begin
            $fatal(1, "FAIL march_c %0dx%0d: %0d errors", ROWS, DATA_BITS, errors);
        end
        $display("PASS march_c %0dx%0d: all cases", ROWS, DATA_BITS);
        $finish;
    end

endmodule
