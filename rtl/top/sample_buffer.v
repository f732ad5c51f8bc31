module sample_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire        scan_en,

    input  wire [10:0] accept_row,
    input  wire        beat_valid,
    input  wire [8:0]  beat_row,
    input  wire [63:0] beat_data,
    output wire        space,
    output reg  [10:0] rows_written,

    input  wire [4:0]  read_request,
    input  wire [54:0] read_row,
    output wire [4:0]  read_grant,
    output reg  [4:0]  read_valid,
    output reg  [63:0] even_data,
    output reg  [63:0] odd_data,

    input  wire        even_bist_ce,
    input  wire        even_bist_we,
    input  wire [7:0]  even_bist_addr,
    input  wire [63:0] even_bist_wdata,
    output wire [63:0] even_bist_rdata,
    input  wire        odd_bist_ce,
    input  wire        odd_bist_we,
    input  wire [7:0]  odd_bist_addr,
    input  wire [63:0] odd_bist_wdata,
    output wire [63:0] odd_bist_rdata
);

    integer reader;
    integer requester;
    integer granted;

    // overwrite guard
    // Every reader row counts, including readers waiting ahead of the writer, whose distance is
    // negative. The next accepted beat may be one row beyond accept_row because the ready that
    // admits it is registered.
    reg [4:0] row_free;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [10:0] distance;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(*) begin
        for (reader = 0; reader < 5; reader = reader + 1) begin
            distance = accept_row + 11'd1 - read_row[11*reader +: 11];
            row_free[reader] = distance[10] || !distance[9];
        end
    end

    assign space = &row_free;

    // requests by macro
    reg [4:0] even_request;
    reg [4:0] odd_request;

    always @(*) begin
        for (requester = 0; requester < 5; requester = requester + 1) begin
            even_request[requester] = read_request[requester] && !read_row[11*requester];
            odd_request[requester] = read_request[requester] && read_row[11*requester];
        end
    end

    wire even_write = beat_valid && !beat_row[0];
    wire odd_write = beat_valid && beat_row[0];

    // round robin per macro, writes first
    reg [4:0] even_priority;
    reg [4:0] odd_priority;

    function [4:0] round_robin;
        input [4:0] request;
        input [4:0] priority_onehot;
        reg [9:0] doubled;
        reg [9:0] picked;
        begin
            doubled = {request, request};
            picked = doubled & ~(doubled - {5'd0, priority_onehot});
            round_robin = picked[4:0] | picked[9:5];
        end
    endfunction

    wire [4:0] even_grant = (even_write || flush) ? 5'd0 : round_robin(even_request, even_priority);
    wire [4:0] odd_grant = (odd_write || flush) ? 5'd0 : round_robin(odd_request, odd_priority);

    assign read_grant = even_grant | odd_grant;

    // read addresses
    reg [7:0] even_read_address;
    reg [7:0] odd_read_address;

    always @(*) begin
        even_read_address = 8'd0;
        odd_read_address = 8'd0;
        for (granted = 0; granted < 5; granted = granted + 1) begin
            even_read_address = even_read_address | ({8{even_grant[granted]}} & read_row[11*granted+1 +: 8]);
            odd_read_address = odd_read_address | ({8{odd_grant[granted]}} & read_row[11*granted+1 +: 8]);
        end
    end

    // functional or test access
    wire        even_read = |even_grant;
    wire        odd_read = |odd_grant;
    wire        even_ce = flush ? even_bist_ce : (even_write || even_read);
    wire        even_we = flush ? even_bist_we : even_write;
    wire [7:0]  even_address = flush ? even_bist_addr : (even_write ? beat_row[8:1] : even_read_address);
    wire [63:0] even_wdata = flush ? even_bist_wdata : beat_data;
    wire        odd_ce = flush ? odd_bist_ce : (odd_write || odd_read);
    wire        odd_we = flush ? odd_bist_we : odd_write;
    wire [7:0]  odd_address = flush ? odd_bist_addr : (odd_write ? beat_row[8:1] : odd_read_address);
    wire [63:0] odd_wdata = flush ? odd_bist_wdata : beat_data;

    reg        even_pending;
    reg        odd_pending;
    reg [4:0]  even_reader;
    reg [4:0]  odd_reader;

    // clock gate
    wire gated_clk;
    wire active = !rst_n || flush || beat_valid || even_read || odd_read || even_pending || odd_pending || (|read_valid);

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(active),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // memories
    wire [63:0] even_rdata;
    wire [63:0] odd_rdata;

    sram_256x64 u_even (
        .clk(gated_clk),
        .ce(even_ce),
        .we(even_we),
        .addr(even_address),
        .wdata(even_wdata),
        .rdata(even_rdata)
    );

    sram_256x64 u_odd (
        .clk(gated_clk),
        .ce(odd_ce),
        .we(odd_we),
        .addr(odd_address),
        .wdata(odd_wdata),
        .rdata(odd_rdata)
    );

    assign even_bist_rdata = even_rdata;
    assign odd_bist_rdata = odd_rdata;

    // write count and arbitration state
    always @(posedge gated_clk) begin
        if (!rst_n || flush) begin
            rows_written <= 11'd0;
            even_priority <= 5'd1;
            odd_priority <= 5'd1;
        end else begin
            if (beat_valid) begin
                rows_written <= rows_written + 11'd1;
            end
            if (even_read) begin
                even_priority <= {even_grant[3:0], even_grant[4]};
            end
            if (odd_read) begin
                odd_priority <= {odd_grant[3:0], odd_grant[4]};
            end
        end
    end

    // read data is registered before it travels to the feeders
    always @(posedge gated_clk) begin
        if (!rst_n || flush) begin
            even_pending <= 1'b0;
            odd_pending <= 1'b0;
            even_reader <= 5'd0;
            odd_reader <= 5'd0;
            read_valid <= 5'd0;
        end else begin
            even_pending <= even_read;
            odd_pending <= odd_read;
            even_reader <= even_grant;
            odd_reader <= odd_grant;
            read_valid <= (even_pending ? even_reader : 5'd0) | (odd_pending ? odd_reader : 5'd0);
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            even_data <= 64'd0;
            odd_data <= 64'd0;
        end else begin
            if (even_pending) begin
                even_data <= even_rdata;
            end
            if (odd_pending) begin
                odd_data <= odd_rdata;
            end
        end
    end

endmodule
