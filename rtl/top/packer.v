module packer #(
    parameter SLICE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,

    input  wire        dec_valid,
    input  wire [1:0]  dec_data,
    input  wire        dec_first,
    input  wire        dec_tail,

    output wire        row_pending,
    output wire [63:0] row_data,
    output wire [6:0]  row_address,
    output wire        row_last,
    input  wire        row_taken,

    output reg         head_valid,
    output reg  [4:0]  head_tag,
    output reg  [31:0] head_store,
    input  wire        head_taken,

    output reg         tail_valid,
    output reg  [4:0]  tail_tag,
    output reg  [31:0] tail_store,
    input  wire        tail_taken,

    output reg         lms_valid,
    output reg  [19:0] lms_store,
    input  wire        lms_taken
);

    localparam [4:0] FIRST_TAG = SLICE;
    localparam [6:0] FIRST_BASE = 7'd7 * SLICE;

    // slice port registers
    reg       in_valid;
    reg [1:0] in_data;
    reg       in_first;
    reg       in_tail;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            in_valid <= 1'b0;
            in_data <= 2'd0;
            in_first <= 1'b0;
            in_tail <= 1'b0;
        end else begin
            in_valid <= dec_valid;
            in_data <= dec_data;
            in_first <= dec_first;
            in_tail <= dec_tail;
        end
    end

    // position in the block
    reg [7:0] position;
    reg [4:0] tag;
    reg [6:0] base;
    reg       first_block;

    wire [7:0] index = in_first ? 8'd0 : position;
    wire       payload = in_valid && !in_tail;
    wire       tail = in_valid && in_tail;
    wire       block_end = tail && (index == 8'd239);

    // row registers
    reg [63:0] buffer0;
    reg [63:0] buffer1;
    reg [1:0]  pending;
    reg [6:0]  address0;
    reg [6:0]  address1;
    reg [1:0]  last;
    reg        fill;
    reg        drain;

    wire [63:0] shifted = fill ? {in_data, buffer1[63:2]} : {in_data, buffer0[63:2]};
    wire        row_done = payload && (index[4:0] == 5'd31);
    wire [6:0]  done_address = base + {4'd0, index[7:5]};

    assign row_pending = drain ? pending[1] : pending[0];
    assign row_data = drain ? buffer1 : buffer0;
    assign row_address = drain ? address1 : address0;
    assign row_last = drain ? last[1] : last[0];

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            position <= 8'd0;
            tag <= FIRST_TAG;
            base <= FIRST_BASE;
            first_block <= (SLICE == 0);
        end else begin
            if (in_valid) begin
                position <= index + 8'd1;
            end
            if (block_end) begin
                tag <= tag + 5'd4;
                base <= base + 7'd28;
            end
            if (payload && (index == 8'd15)) begin
                first_block <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            buffer0 <= 64'd0;
            buffer1 <= 64'd0;
            pending <= 2'b00;
            address0 <= 7'd0;
            address1 <= 7'd0;
            last <= 2'b00;
            fill <= 1'b0;
            drain <= 1'b0;
        end else begin
            if (payload) begin
                if (fill) begin
                    buffer1 <= shifted;
                end else begin
                    buffer0 <= shifted;
                end
            end
            if (row_taken) begin
                pending[drain] <= 1'b0;
                drain <= !drain;
            end
            if (row_done) begin
                pending[fill] <= 1'b1;
                last[fill] <= index[7:5] == 3'd6;
                if (fill) begin
                    address1 <= done_address;
                end else begin
                    address0 <= done_address;
                end
                fill <= !fill;
            end
        end
    end

`ifndef SYNTHESIS
    // The checks start once the reset has been held for eight cycles. Every flop starts unknown, and the
    // reset pipelines ahead of this module hold fewer than eight stray values.
    reg [3:0] reset_cycles;

    initial reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (reset_cycles != 4'd8) begin
            reset_cycles <= rst_n ? 4'd0 : reset_cycles + 4'd1;
        end
    end

    wire checking = reset_cycles == 4'd8;

    // the decision buffer takes a row within a few cycles, far less than the 32 that fill one
    always @(posedge clk) begin
        if (checking && rst_n && !flush && payload) begin
            assert (!pending[fill]);
        end
    end
`endif

    // head, tail and LMS stores
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            head_valid <= 1'b0;
            head_tag <= 5'd0;
            head_store <= 32'd0;
            lms_valid <= 1'b0;
            lms_store <= 20'd0;
        end else begin
            if (head_taken) begin
                head_valid <= 1'b0;
            end
            if (lms_taken) begin
                lms_valid <= 1'b0;
            end
            // the head of the first block after a restart has no tail to meet
            if (payload && (index == 8'd15)) begin
                head_valid <= !first_block;
                head_tag <= tag;
                head_store <= shifted[63:32];
                lms_valid <= 1'b1;
                lms_store <= shifted[63:44];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            tail_valid <= 1'b0;
            tail_tag <= 5'd0;
            tail_store <= 32'd0;
        end else begin
            if (tail_taken) begin
                tail_valid <= 1'b0;
            end
            if (tail) begin
                tail_store <= {in_data, tail_store[31:2]};
            end
            if (block_end) begin
                tail_valid <= 1'b1;
                tail_tag <= tag;
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (checking && rst_n && !flush && payload && (index == 8'd15)) begin
            assert (!head_valid || head_taken);
            assert (!lms_valid || lms_taken);
        end
        if (checking && rst_n && !flush && tail && (index == 8'd224)) begin
            assert (!tail_valid || tail_taken);
        end
    end
`endif

endmodule
