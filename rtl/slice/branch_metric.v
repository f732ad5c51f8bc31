module branch_metric (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             test_enable,
    input  wire             sample_valid,
    input  wire             sample_first,
    input  wire [7:0]       sample,
    input  wire [35:0]      taps,
    output reg              metrics_valid,
    output reg              metrics_first,
    output reg  [64*10-1:0] metrics
);

    // stage flags
    reg       product_valid;
    reg       product_first;
    reg       pair_valid;
    reg       pair_first;
    reg       level_valid;
    reg       level_first;
    reg       distance_valid;
    reg       distance_first;

    always @(posedge clk) begin
        if (!reset_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            pair_valid <= 1'b0;
            pair_first <= 1'b0;
            level_valid <= 1'b0;
            level_first <= 1'b0;
            distance_valid <= 1'b0;
            distance_first <= 1'b0;
            metrics_valid <= 1'b0;
            metrics_first <= 1'b0;
        end else begin
            product_valid <= sample_valid;
            product_first <= sample_valid && sample_first;
            pair_valid <= product_valid;
            pair_first <= product_first;
            level_valid <= pair_valid;
            level_first <= pair_first;
            distance_valid <= level_valid;
            distance_first <= level_first;
            metrics_valid <= distance_valid;
            metrics_first <= distance_first;
        end
    end

    // clock gates
    // The product, pair and level registers hold one block's expected levels. Each loads when that
    // block's first sample enters its stage, so a block's samples always meet its own levels.
    wire data_clk;
    wire product_clk;
    wire pair_clk;
    wire level_clk;

    clock_gate u_data_gate (
        .clk(clk),
        .enable(sample_valid || product_valid || pair_valid || level_valid || distance_valid || !reset_n),
        .test_enable(test_enable),
        .gated_clk(data_clk)
    );

    clock_gate u_product_gate (
        .clk(clk),
        .enable((sample_valid && sample_first) || !reset_n),
        .test_enable(test_enable),
        .gated_clk(product_clk)
    );

    clock_gate u_pair_gate (
        .clk(clk),
        .enable(product_first || !reset_n),
        .test_enable(test_enable),
        .gated_clk(pair_clk)
    );

    clock_gate u_level_gate (
        .clk(clk),
        .enable(pair_first || !reset_n),
        .test_enable(test_enable),
        .gated_clk(level_clk)
    );

    // sample delay
    reg [7:0] product_sample;
    reg [7:0] pair_sample;
    reg [7:0] level_sample;

    always @(posedge data_clk) begin
        if (!reset_n) begin
            product_sample <= 8'd0;
            pair_sample <= 8'd0;
            level_sample <= 8'd0;
        end else begin
            product_sample <= sample;
            pair_sample <= product_sample;
            level_sample <= pair_sample;
        end
    end

    // tap products -3h, -h, h, 3h
    reg  [12*14-1:0] products;
    wire [12*14-1:0] next_products;

    genvar tap;
    genvar symbol;
    generate
        for (tap = 0; tap < 3; tap = tap + 1) begin : tap_product
            wire [13:0] value = {{2{taps[tap*12 + 11]}}, taps[tap*12 +: 12]};
            wire [13:0] inverse = ~value;

            // -3h as ~h + ~2h + 2, in one adder
            assign next_products[(tap*4 + 0)*14 +: 14] = inverse + {inverse[12:0], 1'b1} + 14'd2;
            assign next_products[(tap*4 + 1)*14 +: 14] = inverse + 14'd1;
            assign next_products[(tap*4 + 2)*14 +: 14] = value;
            assign next_products[(tap*4 + 3)*14 +: 14] = value + {value[12:0], 1'b0};
        end
    endgenerate

    always @(posedge product_clk) begin
        if (!reset_n) begin
            products <= {12*14{1'b0}};
        end else begin
            products <= next_products;
        end
    end

    // h1 and h2 terms with the rounding half
    reg  [16*15-1:0] pairs;
    wire [16*15-1:0] next_pairs;

    generate
        for (symbol = 0; symbol < 16; symbol = symbol + 1) begin : pair_sum
            wire [13:0] middle = products[(4 + symbol / 4)*14 +: 14];
            wire [13:0] oldest = products[(8 + symbol % 4)*14 +: 14];

            assign next_pairs[symbol*15 +: 15] = {middle[13], middle} + {oldest[13], oldest} + 15'd8;
        end
    endgenerate

    always @(posedge pair_clk) begin
        if (!reset_n) begin
            pairs <= {16*15{1'b0}};
        end else begin
            pairs <= next_pairs;
        end
    end

    // expected levels
    // The h0 products are read two cycles after they were loaded. The next block's first sample
    // is at least 256 samples behind, so they still belong to this block.
    // A level outside -256 to 255 saturates the metric for any sample, so only a far flag and the
    // lower 9 bits are kept.
    reg  [64*10-1:0] levels;
    wire [64*10-1:0] next_levels;

    /* verilator lint_off UNUSEDSIGNAL */
    generate
        for (symbol = 0; symbol < 64; symbol = symbol + 1) begin : level_sum
            wire [13:0] newest = products[(symbol / 16)*14 +: 14];
            wire [14:0] rest = pairs[(symbol % 16)*15 +: 15];
            wire [15:0] total = {{2{newest[13]}}, newest} + {rest[14], rest};
            wire        far = (total[15:12] != {4{total[15]}});

            assign next_levels[symbol*10 +: 10] = {far, total[12:4]};
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge level_clk) begin
        if (!reset_n) begin
            levels <= {64*10{1'b0}};
        end else begin
            levels <= next_levels;
        end
    end

    // distances, saturated at 64
    reg  [64*7-1:0] distances;
    wire [64*7-1:0] next_distances;

    generate
        for (symbol = 0; symbol < 64; symbol = symbol + 1) begin : distance
            wire       far = levels[symbol*10 + 9];
            wire [8:0] level = levels[symbol*10 +: 9];
            wire [9:0] difference = {{2{level_sample[7]}}, level_sample} - {level[8], level};
            wire       negative = difference[9];
            wire       far_below = !((&difference[9:6]) && (|difference[5:0]));
            wire       far_above = |difference[8:6];
            wire       saturated = far || (negative ? far_below : far_above);
            wire [5:0] magnitude = negative ? ~difference[5:0] + 6'd1 : difference[5:0];

            assign next_distances[symbol*7 +: 7] = {saturated, magnitude};
        end
    endgenerate

    always @(posedge data_clk) begin
        if (!reset_n) begin
            distances <= {64*7{1'b0}};
        end else begin
            distances <= next_distances;
        end
    end

    // squared distances
    wire [64*10-1:0] next_metrics;

    /* verilator lint_off UNUSEDSIGNAL */
    generate
        for (symbol = 0; symbol < 64; symbol = symbol + 1) begin : square
            wire        saturated = distances[symbol*7 + 6];
            wire [5:0]  magnitude = distances[symbol*7 +: 6];
            wire [11:0] product = magnitude * magnitude;

            assign next_metrics[symbol*10 +: 10] = saturated ? 10'd1023 : product[11:2];
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge data_clk) begin
        if (!reset_n) begin
            metrics <= {64*10{1'b0}};
        end else begin
            metrics <= next_metrics;
        end
    end

endmodule
