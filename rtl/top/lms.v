module lms (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire        scan_en,

    input  wire [3:0]  mu,
    input  wire        freeze,
    input  wire [2:0]  tap_write,
    input  wire [11:0] tap_wdata,
    output reg  [11:0] tap0,
    output reg  [11:0] tap1,
    output reg  [11:0] tap2,

    input  wire [10:0] rows_written,
    output reg         request,
    output reg  [10:0] row,
    input  wire        grant,
    input  wire        read_valid,
    input  wire [63:0] even_data,
    input  wire [63:0] odd_data,

    input  wire        decisions_valid,
    input  wire [19:0] decisions,
    output wire        decisions_taken,

    input  wire        block_start,
    output wire [35:0] next_taps,
    output wire        taps_ready
);

    // sample row 28b+3
    reg        in_flight;
    reg        in_flight_odd;
    reg [63:0] samples;
    reg        samples_valid;

    wire [10:0] written_ahead = rows_written - row;
    wire        row_written = !written_ahead[10] && (written_ahead != 11'd0);
    wire        issue = !request && !in_flight && !samples_valid && row_written;

    // update sequence
    reg        busy;
    reg [2:0]  step;
    reg [2:0]  phase;
    reg [3:0]  block_mu;
    reg [19:0] symbols;
    reg        push;

    wire begin_update = !busy && !push && samples_valid && decisions_valid;
    wire last_step = busy && (step == 3'd7) && (phase == 3'd4);

    assign decisions_taken = begin_update;

    // clock gate
    wire gated_clk;
    wire active = !rst_n || flush || (|tap_write) || busy || push || issue || grant || read_valid || begin_update || block_start;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(active),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!rst_n || flush) begin
            request <= 1'b0;
            row <= 11'd3;
            in_flight <= 1'b0;
            in_flight_odd <= 1'b0;
        end else begin
            if (grant) begin
                request <= 1'b0;
                in_flight <= 1'b1;
                in_flight_odd <= row[0];
                row <= row + 11'd28;
            end else if (issue) begin
                request <= 1'b1;
            end
            if (read_valid) begin
                in_flight <= 1'b0;
            end
        end
    end

    // pipeline registers
    reg         [1:0]  code0;
    reg         [1:0]  code1;
    reg         [1:0]  code2;
    reg  signed [7:0]  sample;
    reg  signed [14:0] term0;
    reg  signed [14:0] term1;
    reg  signed [14:0] term2;
    reg  signed [16:0] error;
    reg  signed [19:0] product0;
    reg  signed [19:0] product1;
    reg  signed [19:0] product2;

    // A(a) h: levels -3, -1, +1, +3 for a = 0 to 3
    function signed [14:0] level_times_tap;
        input [1:0]         code;
        input signed [11:0] tap;
        reg signed [14:0] single;
        reg signed [14:0] magnitude;
        begin
            single = {{3{tap[11]}}, tap};
            magnitude = (code[1] == code[0]) ? single + (single <<< 1) : single;
            level_times_tap = code[1] ? magnitude : -magnitude;
        end
    endfunction

    // 3e is formed once for all three products
    wire signed [19:0] error_single = {{3{error[16]}}, error};
    wire signed [19:0] error_triple = error_single + (error_single <<< 1);

    function signed [19:0] level_times_error;
        input [1:0]         code;
        input signed [19:0] single;
        input signed [19:0] triple;
        reg signed [19:0] magnitude;
        begin
            magnitude = (code[1] == code[0]) ? triple : single;
            level_times_error = code[1] ? magnitude : -magnitude;
        end
    endfunction

    // (p + 2^(mu-1)) >> mu is split into p >> (mu-1), registered, and a final halving whose lost
    // bit comes back as a carry; a doubled product stands in for mu = 0.
    function signed [19:0] scaled_product;
        input signed [19:0] product;
        input [3:0]         shift;
        begin
            if (shift == 4'd0) begin
                scaled_product = product <<< 1;
            end else begin
                scaled_product = product >>> (shift - 4'd1);
            end
        end
    endfunction

    function signed [11:0] updated_tap;
        input signed [11:0] tap;
        input signed [19:0] scaled;
        reg signed [19:0] result;
        begin
            result = {{8{tap[11]}}, tap} + {scaled[19], scaled[19:1]} + {19'd0, scaled[0]};
            if (result > 20'sd2047) begin
                updated_tap = 12'sd2047;
            end else if (result < -20'sd2048) begin
                updated_tap = -12'sd2048;
            end else begin
                updated_tap = result[11:0];
            end
        end
    endfunction

    always @(posedge gated_clk) begin
        if (!rst_n || flush) begin
            samples <= 64'd0;
            samples_valid <= 1'b0;
            busy <= 1'b0;
            step <= 3'd0;
            phase <= 3'd0;
            block_mu <= 4'd0;
            symbols <= 20'd0;
            push <= 1'b0;
            code0 <= 2'd0;
            code1 <= 2'd0;
            code2 <= 2'd0;
            sample <= 8'sd0;
            term0 <= 15'sd0;
            term1 <= 15'sd0;
            term2 <= 15'sd0;
            error <= 17'sd0;
            product0 <= 20'sd0;
            product1 <= 20'sd0;
            product2 <= 20'sd0;
        end else begin
            if (read_valid) begin
                samples <= in_flight_odd ? odd_data : even_data;
                samples_valid <= 1'b1;
            end

            // mu and freeze are read once per block
            push <= last_step;
            if (begin_update) begin
                block_mu <= mu;
                symbols <= decisions;
                step <= 3'd0;
                phase <= 3'd0;
                if (freeze) begin
                    samples_valid <= 1'b0;
                    push <= 1'b1;
                end else begin
                    busy <= 1'b1;
                end
            end

            // step k: symbols holds a_k-2 in [1:0], a_k-1 in [3:2] and a_k in [5:4]
            if (busy) begin
                phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
                case (phase)
                    3'd0: begin
                        sample <= samples[7:0];
                        samples <= {8'd0, samples[63:8]};
                        code0 <= symbols[5:4];
                        code1 <= symbols[3:2];
                        code2 <= symbols[1:0];
                        symbols <= {2'd0, symbols[19:2]};
                        term0 <= level_times_tap(symbols[5:4], tap0);
                        term1 <= level_times_tap(symbols[3:2], tap1);
                        term2 <= level_times_tap(symbols[1:0], tap2);
                        if (step == 3'd7) begin
                            samples_valid <= 1'b0;
                        end
                    end
                    3'd1: begin
                        error <= {{5{sample[7]}}, sample, 4'd0} - {{2{term0[14]}}, term0} - {{2{term1[14]}}, term1} - {{2{term2[14]}}, term2};
                    end
                    3'd2: begin
                        product0 <= level_times_error(code0, error_single, error_triple);
                        product1 <= level_times_error(code1, error_single, error_triple);
                        product2 <= level_times_error(code2, error_single, error_triple);
                    end
                    3'd3: begin
                        product0 <= scaled_product(product0, block_mu);
                        product1 <= scaled_product(product1, block_mu);
                        product2 <= scaled_product(product2, block_mu);
                    end
                    default: begin
                        step <= step + 3'd1;
                        if (step == 3'd7) begin
                            busy <= 1'b0;
                        end
                    end
                endcase
            end
        end
    end

    // working taps: a register write wins over an update in the same cycle, and a flush keeps them
    wire apply = busy && (phase == 3'd4);

    // A tap written while a step is under way keeps the written value through that step, because
    // the step's correction was formed from the tap before the write.
    reg [2:0] tap_written;

    always @(posedge gated_clk) begin
        if (!rst_n || flush || apply) begin
            tap_written <= 3'b000;
        end else if (busy) begin
            tap_written <= tap_written | tap_write;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            tap0 <= 12'h180;
            tap1 <= 12'h000;
            tap2 <= 12'h000;
        end else begin
            if (tap_write[0]) begin
                tap0 <= tap_wdata;
            end else if (apply && !flush && !tap_written[0]) begin
                tap0 <= updated_tap(tap0, product0);
            end
            if (tap_write[1]) begin
                tap1 <= tap_wdata;
            end else if (apply && !flush && !tap_written[1]) begin
                tap1 <= updated_tap(tap1, product1);
            end
            if (tap_write[2]) begin
                tap2 <= tap_wdata;
            end else if (apply && !flush && !tap_written[2]) begin
                tap2 <= updated_tap(tap2, product2);
            end
        end
    end

    // tap history
    tap_history u_tap_history (
        .clk(gated_clk),
        .rst_n(rst_n),
        .flush(flush),
        .working_taps({tap2, tap1, tap0}),
        .block_start(block_start),
        .push(push),
        .push_taps({tap2, tap1, tap0}),
        .next_taps(next_taps),
        .taps_ready(taps_ready)
    );

endmodule
