module traceback #(
    parameter STATES = 16
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 test_enable,
    input  wire                 block_end,
    input  wire                 block_memory,
    input  wire [STATES*13-1:0] end_metrics,
    output reg                  read_enable,
    output reg                  read_memory,
    output reg  [7:0]           read_address,
    input  wire [31:0]          read_data,
    output reg                  decision_valid,
    output reg                  decision_last,
    output wire [1:0]           decision
);

    localparam         STATE_BITS = (STATES == 16) ? 4 : 3;
    localparam integer LAST_INDEX = STATES - 1;
    localparam integer READ_INDEX = STATES - 2;

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic no_worse(input [12:0] first, input [12:0] second);
        reg [12:0] difference;
        begin
            difference = first + ~second;
            no_worse = difference[12];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // sequencing
    // The search takes one state a cycle. The first survivor read goes out in its last cycle, so
    // the row of step 255 arrives together with the best state.
    reg       searching;
    reg [3:0] search_index;

    always @(posedge clk) begin
        if (!reset_n) begin
            searching <= 1'b0;
            search_index <= 4'd0;
            read_enable <= 1'b0;
            read_memory <= 1'b0;
            read_address <= 8'd0;
            decision_valid <= 1'b0;
            decision_last <= 1'b0;
        end else begin
            if (block_end) begin
                searching <= 1'b1;
                search_index <= 4'd0;
                read_memory <= block_memory;
            end else if (searching) begin
                search_index <= search_index + 4'd1;
                if (search_index == LAST_INDEX[3:0]) begin
                    searching <= 1'b0;
                end
            end

            if (searching && (search_index == READ_INDEX[3:0])) begin
                read_enable <= 1'b1;
                read_address <= 8'd255;
            end else if (read_enable) begin
                read_address <= read_address - 8'd1;
                if (read_address == 8'd16) begin
                    read_enable <= 1'b0;
                end
            end

            decision_valid <= read_enable;
            decision_last <= read_enable && (read_address == 8'd16);
        end
    end

    // best state and traceback state
    wire trace_clk;

    clock_gate u_gate (
        .clk(clk),
        .enable(block_end || searching || decision_valid || !reset_n),
        .test_enable(test_enable),
        .gated_clk(trace_clk)
    );

    reg  [STATES*13-1:0]  metrics;
    reg  [12:0]           best_metric;
    reg  [STATE_BITS-1:0] state;

    wire [12:0]           head = metrics[12:0];
    wire                  head_better = (search_index == 4'd0) || !no_worse(best_metric, head);

    always @(posedge trace_clk) begin
        if (!reset_n) begin
            metrics <= {STATES*13{1'b0}};
        end else if (block_end) begin
            metrics <= end_metrics;
        end else begin
            metrics <= {13'd0, metrics[STATES*13-1:13]};
        end
    end

    // state select
    wire [1:0]            choice;

    generate
        if (STATES == 16) begin : full_select
            assign choice = read_data[{state, 1'b0} +: 2];
        end else begin : reduced_select
            assign choice = read_data[{1'b0, state, 1'b0} +: 2];
        end
    endgenerate

    wire [STATE_BITS-1:0] previous_state = {state[STATE_BITS-3:0], choice};

    always @(posedge trace_clk) begin
        if (!reset_n) begin
            best_metric <= 13'd0;
            state <= {STATE_BITS{1'b0}};
        end else if (searching) begin
            if (head_better) begin
                best_metric <= head;
                state <= search_index[STATE_BITS-1:0];
            end
        end else if (decision_valid) begin
            state <= previous_state;
        end
    end

    assign decision = state[STATE_BITS-1:STATE_BITS-2];

`ifndef SYNTHESIS
    // The checks start once the reset has been held for eight cycles. Every flop starts unknown, and the
    // reset pipelines ahead of this module hold fewer than eight stray values.
    reg [3:0] reset_cycles;

    initial reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (reset_cycles != 4'd8) begin
            reset_cycles <= reset_n ? 4'd0 : reset_cycles + 4'd1;
        end
    end

    wire checking = reset_cycles == 4'd8;

    // the previous traceback is done with its memory before a block ends
    always @(posedge clk) begin
        if (checking && reset_n && block_end) begin
            assert (!searching && !read_enable);
        end
    end
`endif

endmodule
