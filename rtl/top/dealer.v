module dealer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,

    input  wire [10:0] rows_written,
    output wire [3:0]  read_request,
    output wire [43:0] read_row,
    input  wire [3:0]  read_grant,
    input  wire [3:0]  read_valid,
    input  wire [63:0] even_data,
    input  wire [63:0] odd_data,

    input  wire        block_space,
    input  wire        taps_ready,
    input  wire [35:0] next_taps,
    output wire        block_start,

    output wire [3:0]  smp_valid,
    output wire [31:0] smp_data,
    output wire [3:0]  smp_first,
    output reg  [11:0] tap_h0,
    output reg  [11:0] tap_h1,
    output reg  [11:0] tap_h2
);

    wire [3:0] feeder_ready;
    wire [3:0] feeder_start;

    reg [3:0] deal;
    reg       started;

    // start of the next block in order
    // Starts are at least two cycles apart, because the one set of tap registers must hold a
    // block's taps in the cycle after its first sample reaches the slice port.
    assign block_start = !started && block_space && taps_ready && (|(deal & feeder_ready));
    assign feeder_start = deal & {4{block_start}};

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            deal <= 4'b0001;
            started <= 1'b0;
        end else begin
            started <= block_start;
            if (block_start) begin
                deal <= {deal[2:0], deal[3]};
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            tap_h0 <= 12'd0;
            tap_h1 <= 12'd0;
            tap_h2 <= 12'd0;
        end else if (block_start) begin
            tap_h0 <= next_taps[11:0];
            tap_h1 <= next_taps[23:12];
            tap_h2 <= next_taps[35:24];
        end
    end

    // one feeder per slice
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_feeder
            feeder #(
                .SLICE(s)
            ) u_feeder (
                .clk(clk),
                .rst_n(rst_n),
                .flush(flush),
                .rows_written(rows_written),
                .request(read_request[s]),
                .fetch_row(read_row[11*s +: 11]),
                .grant(read_grant[s]),
                .read_valid(read_valid[s]),
                .even_data(even_data),
                .odd_data(odd_data),
                .ready(feeder_ready[s]),
                .start(feeder_start[s]),
                .smp_valid(smp_valid[s]),
                .smp_data(smp_data[8*s +: 8]),
                .smp_first(smp_first[s])
            );
        end
    endgenerate

endmodule
