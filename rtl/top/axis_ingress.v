module axis_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_n_early,
    input  wire        flush,

    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,

    input  wire        space,
    output reg  [10:0] accept_row,
    output reg         beat_valid,
    output reg  [8:0]  beat_row,
    output reg  [63:0] beat_data
);

    wire accept = s_axis_tvalid && s_axis_tready;

    // ready falls as soon as the synchronized reset pin does, two cycles ahead of the core reset
    always @(posedge clk) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= rst_n_early && !flush && space;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            accept_row <= 11'd0;
            beat_valid <= 1'b0;
            beat_row <= 9'd0;
        end else begin
            beat_valid <= accept;
            if (accept) begin
                beat_row <= accept_row[8:0];
                accept_row <= accept_row + 11'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_data <= 64'd0;
        end else if (accept) begin
            beat_data <= s_axis_tdata;
        end
    end

endmodule
