module acs #(
    parameter STATES = 16
) (
    input  wire                   clk,
    input  wire                   reset_n,
    input  wire                   test_enable,
    input  wire                   step,
    input  wire                   restart,
    input  wire [64*10-1:0]       branch_metrics,
    output wire [STATES*13-1:0]   step_metrics,
    output wire [31:0]            choices
);

    localparam REDUCED = (STATES == 8);

    // first no worse than second, modulo 8192
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic no_worse(input [12:0] first, input [12:0] second);
        reg [12:0] difference;
        begin
            difference = first + ~second;
            no_worse = difference[12];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire step_clk;

    clock_gate u_gate (
        .clk(clk),
        .enable(step || !reset_n),
        .test_enable(test_enable),
        .gated_clk(step_clk)
    );

    reg  [STATES*13-1:0] metrics;
    reg  [2*STATES-1:0]  survivor_row;
    wire [2*STATES-1:0]  next_row;

    // history bits exist only in reduced state
    /* verilator lint_off UNUSEDSIGNAL */
    wire [STATES-1:0]    history;
    wire [STATES-1:0]    next_history;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar state;
    genvar choice;
    generate
        for (state = 0; state < STATES; state = state + 1) begin : node
            wire [4*13-1:0] candidates;

            for (choice = 0; choice < 4; choice = choice + 1) begin : branch
                localparam PREDECESSOR = REDUCED ? (state % 2) * 4 + choice : (state % 4) * 4 + choice;
                wire [9:0] metric;

                if (REDUCED) begin : reduced
                    // the predecessor's own history bit picks the oldest symbol
                    assign metric = history[PREDECESSOR] ? branch_metrics[(state*8 + choice*2 + 1)*10 +: 10]
                                                         : branch_metrics[(state*8 + choice*2)*10 +: 10];
                end else begin : full
                    assign metric = branch_metrics[(state*4 + choice)*10 +: 10];
                end

                assign candidates[choice*13 +: 13] = metrics[PREDECESSOR*13 +: 13] + {3'b000, metric};
            end

            wire [12:0] candidate0 = candidates[12:0];
            wire [12:0] candidate1 = candidates[25:13];
            wire [12:0] candidate2 = candidates[38:26];
            wire [12:0] candidate3 = candidates[51:39];

            // pairwise compare
            wire better01 = no_worse(candidate0, candidate1);
            wire better02 = no_worse(candidate0, candidate2);
            wire better03 = no_worse(candidate0, candidate3);
            wire better12 = no_worse(candidate1, candidate2);
            wire better13 = no_worse(candidate1, candidate3);
            wire better23 = no_worse(candidate2, candidate3);

            // lowest choice among the best
            wire win0 = better01 && better02 && better03;
            wire win1 = !better01 && better12 && better13;
            wire win2 = !better02 && !better12 && better23;
            wire win3 = !better03 && !better13 && !better23;

            assign step_metrics[state*13 +: 13] = ({13{win0}} & candidate0)
                                                | ({13{win1}} & candidate1)
                                                | ({13{win2}} & candidate2)
                                                | ({13{win3}} & candidate3);
            assign next_row[2*state +: 2] = {win2 || win3, win1 || win3};
            assign next_history[state] = win2 || win3;
        end
    endgenerate

    // path metrics
    // The last step of a block loads zeros, because the next step starts a new block. Its own
    // metrics leave on step_metrics for the best-state search.
    always @(posedge step_clk) begin
        if (!reset_n || restart) begin
            metrics <= {STATES*13{1'b0}};
        end else begin
            metrics <= step_metrics;
        end
    end

    generate
        if (REDUCED) begin : history_register
            reg [STATES-1:0] bits;

            always @(posedge step_clk) begin
                if (!reset_n || restart) begin
                    bits <= {STATES{1'b0}};
                end else begin
                    bits <= next_history;
                end
            end

            assign history = bits;
        end else begin : no_history
            assign history = {STATES{1'b0}};
        end
    endgenerate

    // survivor row
    always @(posedge step_clk) begin
        if (!reset_n) begin
            survivor_row <= {2*STATES{1'b0}};
        end else begin
            survivor_row <= next_row;
        end
    end

    generate
        if (REDUCED) begin : padding
            assign choices = {16'd0, survivor_row};
        end else begin : no_padding
            assign choices = survivor_row;
        end
    endgenerate

endmodule
