module decision_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_n_early,
    input  wire        flush,
    input  wire        scan_en,

    input  wire        write_valid,
    input  wire [6:0]  write_row,
    input  wire [63:0] write_data,
    input  wire        write_last,

    input  wire        reserve,
    output reg         block_space,

    output reg  [31:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,

    output reg  [31:0] blocks,

    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [6:0]  bist_addr,
    input  wire [63:0] bist_wdata,
    output wire [63:0] bist_rdata
);

    reg [127:0] written;
    reg [6:0]   read_row;
    reg         read_pending;
    reg [7:0]   rows_in_use;
    reg [31:0]  next_data;
    reg         next_valid;

    // a row is read once both output registers are empty, and writes go first
    wire read_issue = !flush && !write_valid && written[read_row] && !m_axis_tvalid && !next_valid && !read_pending;
    wire accept = m_axis_tvalid && m_axis_tready;

    // clock gate
    wire gated_clk;
    wire active = !rst_n || !rst_n_early || flush || write_valid || read_issue || read_pending || reserve || accept;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(active),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // memory
    wire [63:0] rdata;

    sram_128x64 u_memory (
        .clk(gated_clk),
        .ce(flush ? bist_ce : (write_valid || read_issue)),
        .we(flush ? bist_we : write_valid),
        .addr(flush ? bist_addr : (write_valid ? write_row : read_row)),
        .wdata(flush ? bist_wdata : write_data),
        .rdata(rdata)
    );

    assign bist_rdata = rdata;

    // row bookkeeping
    wire [7:0] rows_next = rows_in_use + (reserve ? 8'd7 : 8'd0) - {7'd0, read_issue};

    always @(posedge gated_clk) begin
        if (!rst_n || flush) begin
            written <= 128'd0;
            read_row <= 7'd0;
            read_pending <= 1'b0;
            rows_in_use <= 8'd0;
            block_space <= 1'b1;
            blocks <= 32'd0;
        end else begin
            if (write_valid) begin
                written[write_row] <= 1'b1;
            end
            if (read_issue) begin
                written[read_row] <= 1'b0;
                read_row <= read_row + 7'd1;
            end
            read_pending <= read_issue;
            rows_in_use <= rows_next;
            block_space <= rows_next <= 8'd121;
            if (write_valid && write_last) begin
                blocks <= blocks + 32'd1;
            end
        end
    end

    // output registers
    // The presented beat is kept through a flush and leaves only when accepted; the beat behind
    // it is dropped. A core reset withdraws it as soon as the synchronized pin falls, together
    // with s_axis_tready.
    always @(posedge gated_clk) begin
        if (!rst_n || !rst_n_early) begin
            m_axis_tdata <= 32'd0;
            m_axis_tvalid <= 1'b0;
            next_data <= 32'd0;
            next_valid <= 1'b0;
        end else begin
            if (read_pending && !flush) begin
                m_axis_tdata <= rdata[31:0];
                m_axis_tvalid <= 1'b1;
                next_data <= rdata[63:32];
                next_valid <= 1'b1;
            end else if (accept) begin
                m_axis_tdata <= next_data;
                m_axis_tvalid <= next_valid && !flush;
                next_valid <= 1'b0;
            end else if (flush) begin
                next_valid <= 1'b0;
            end
        end
    end

endmodule
