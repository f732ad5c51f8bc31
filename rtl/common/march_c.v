module march_c #(
    parameter ADDR_BITS = 8,
    parameter DATA_BITS = 32
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 start,
    output reg                  busy,
    output reg                  done,
    output reg                  fail,
    output reg                  mem_ce,
    output reg                  mem_we,
    output reg  [ADDR_BITS-1:0] mem_addr,
    output wire [DATA_BITS-1:0] mem_wdata,
    input  wire [DATA_BITS-1:0] mem_rdata
);

    localparam [ADDR_BITS-1:0] LAST_ADDRESS = {ADDR_BITS{1'b1}};

    reg [2:0] element;
    reg       second;
    reg       value;
    reg       check;
    reg       expected;
    reg       final_check;

    // position in the march
    wire                 two_ops = (element != 3'd0) && (element != 3'd5);
    wire                 descending = (element == 3'd3) || (element == 3'd4);
    wire [ADDR_BITS-1:0] end_address = descending ? {ADDR_BITS{1'b0}} : LAST_ADDRESS;
    wire                 element_end = (!two_ops || second) && (mem_addr == end_address);
    wire                 finish = element_end && (element == 3'd5);

    // next operation
    // The address stays put where the direction reverses (after elements 2 and 4), because the
    // next element starts on the cell where the last one ended.
    wire                 turn = element_end && ((element == 3'd2) || (element == 3'd4));
    wire [2:0]           next_element = element_end ? element + 3'd1 : element;
    wire                 next_second = two_ops && !second;
    wire                 next_write = next_second || (next_element == 3'd0);
    wire [ADDR_BITS-1:0] step_address = descending ? mem_addr - 1'b1 : mem_addr + 1'b1;
    wire [ADDR_BITS-1:0] next_address = (next_second || turn) ? mem_addr : step_address;

    // odd elements write ones and even elements read them back
    wire                 next_value = next_write ? next_element[0] : !next_element[0];

    // operation sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            mem_ce <= 1'b0;
            mem_we <= 1'b0;
            mem_addr <= {ADDR_BITS{1'b0}};
            element <= 3'd0;
            second <= 1'b0;
            value <= 1'b0;
        end else if (start) begin
            mem_ce <= 1'b1;
            mem_we <= 1'b1;
            mem_addr <= {ADDR_BITS{1'b0}};
            element <= 3'd0;
            second <= 1'b0;
            value <= 1'b0;
        end else if (mem_ce) begin
            if (finish) begin
                mem_ce <= 1'b0;
                mem_we <= 1'b0;
            end else begin
                mem_we <= next_write;
                mem_addr <= next_address;
                element <= next_element;
                second <= next_second;
                value <= next_value;
            end
        end
    end

    assign mem_wdata = {DATA_BITS{value}};

    // read data arrives in the cycle after the read
    always @(posedge clk) begin
        if (!rst_n) begin
            check <= 1'b0;
            expected <= 1'b0;
            final_check <= 1'b0;
        end else begin
            check <= mem_ce && !mem_we && !start;
            expected <= value;
            final_check <= mem_ce && finish && !start;
        end
    end

    // status
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            if (check && (mem_rdata != {DATA_BITS{expected}})) begin
                fail <= 1'b1;
            end
            if (final_check) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end
    end

endmodule
