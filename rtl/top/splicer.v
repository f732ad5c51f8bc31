module splicer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,

    input  wire [3:0]  dec_valid,
    input  wire [7:0]  dec_data,
    input  wire [3:0]  dec_first,
    input  wire [3:0]  dec_tail,

    output reg         write_valid,
    output reg  [6:0]  write_row,
    output reg  [63:0] write_data,
    output reg         write_last,

    output wire        lms_valid,
    output wire [19:0] lms_decisions,
    input  wire        lms_taken,

    input  wire        overlap_clear,
    output reg  [31:0] overlap_errors
);

    integer row;
    integer store;
    integer symbol;
    integer position;

    wire [3:0]   row_pending;
    wire [255:0] row_data;
    wire [27:0]  row_address;
    wire [3:0]   row_last;
    wire [3:0]   row_taken;

    wire [3:0]   head_valid;
    wire [19:0]  head_tag;
    wire [127:0] head_store;
    wire [3:0]   head_taken;
    wire [3:0]   tail_valid;
    wire [19:0]  tail_tag;
    wire [127:0] tail_store;
    wire [3:0]   tail_taken;
    wire [3:0]   lms_ready;
    wire [79:0]  lms_store;
    wire [3:0]   lms_clear;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_packer
            packer #(
                .SLICE(s)
            ) u_packer (
                .clk(clk),
                .rst_n(rst_n),
                .flush(flush),
                .dec_valid(dec_valid[s]),
                .dec_data(dec_data[2*s +: 2]),
                .dec_first(dec_first[s]),
                .dec_tail(dec_tail[s]),
                .row_pending(row_pending[s]),
                .row_data(row_data[64*s +: 64]),
                .row_address(row_address[7*s +: 7]),
                .row_last(row_last[s]),
                .row_taken(row_taken[s]),
                .head_valid(head_valid[s]),
                .head_tag(head_tag[5*s +: 5]),
                .head_store(head_store[32*s +: 32]),
                .head_taken(head_taken[s]),
                .tail_valid(tail_valid[s]),
                .tail_tag(tail_tag[5*s +: 5]),
                .tail_store(tail_store[32*s +: 32]),
                .tail_taken(tail_taken[s]),
                .lms_valid(lms_ready[s]),
                .lms_store(lms_store[20*s +: 20]),
                .lms_taken(lms_clear[s])
            );
        end
    endgenerate

    // row write arbiter, fixed priority
    assign row_taken[0] = row_pending[0];
    assign row_taken[1] = row_pending[1] && !row_pending[0];
    assign row_taken[2] = row_pending[2] && !(|row_pending[1:0]);
    assign row_taken[3] = row_pending[3] && !(|row_pending[2:0]);

    reg [63:0] selected_data;
    reg [6:0]  selected_row;
    reg        selected_last;

    always @(*) begin
        selected_data = 64'd0;
        selected_row = 7'd0;
        selected_last = 1'b0;
        for (row = 0; row < 4; row = row + 1) begin
            selected_data = selected_data | ({64{row_taken[row]}} & row_data[64*row +: 64]);
            selected_row = selected_row | ({7{row_taken[row]}} & row_address[7*row +: 7]);
            selected_last = selected_last | (row_taken[row] && row_last[row]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            write_valid <= 1'b0;
            write_row <= 7'd0;
            write_data <= 64'd0;
            write_last <= 1'b0;
        end else begin
            write_valid <= |row_pending;
            write_row <= selected_row;
            write_data <= selected_data;
            write_last <= selected_last;
        end
    end

    // LMS decisions in block order
    reg [3:0] lms_slice;

    assign lms_valid = |(lms_slice & lms_ready);
    assign lms_decisions = ({20{lms_slice[0]}} & lms_store[19:0])
                         | ({20{lms_slice[1]}} & lms_store[39:20])
                         | ({20{lms_slice[2]}} & lms_store[59:40])
                         | ({20{lms_slice[3]}} & lms_store[79:60]);
    assign lms_clear = lms_slice & {4{lms_taken}};

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            lms_slice <= 4'b0001;
        end else if (lms_taken) begin
            lms_slice <= {lms_slice[2:0], lms_slice[3]};
        end
    end

    // overlap pairs in block order: tail of block p against head of block p + 1
    reg [4:0] pair;
    reg [3:0] tail_slice;

    wire [3:0]  head_slice = {tail_slice[2:0], tail_slice[3]};
    wire [4:0]  next_pair = pair + 5'd1;
    reg         tail_match;
    reg         head_match;
    reg  [31:0] tail_symbols;
    reg  [31:0] head_symbols;

    always @(*) begin
        tail_match = 1'b0;
        head_match = 1'b0;
        tail_symbols = 32'd0;
        head_symbols = 32'd0;
        for (store = 0; store < 4; store = store + 1) begin
            tail_match = tail_match | (tail_slice[store] && tail_valid[store] && (tail_tag[5*store +: 5] == pair));
            head_match = head_match | (head_slice[store] && head_valid[store] && (head_tag[5*store +: 5] == next_pair));
            tail_symbols = tail_symbols | ({32{tail_slice[store]}} & tail_store[32*store +: 32]);
            head_symbols = head_symbols | ({32{head_slice[store]}} & head_store[32*store +: 32]);
        end
    end

    wire compare = tail_match && head_match;

    assign tail_taken = tail_slice & {4{compare}};
    assign head_taken = head_slice & {4{compare}};

    reg [15:0] differ;
    reg        differ_valid;
    reg [4:0]  count;
    reg        count_valid;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            pair <= 5'd0;
            tail_slice <= 4'b0001;
            differ <= 16'd0;
            differ_valid <= 1'b0;
        end else begin
            differ_valid <= compare;
            if (compare) begin
                pair <= next_pair;
                tail_slice <= head_slice;
                for (symbol = 0; symbol < 16; symbol = symbol + 1) begin
                    differ[symbol] <= tail_symbols[2*symbol +: 2] != head_symbols[2*symbol +: 2];
                end
            end
        end
    end

    reg [4:0] differ_count;

    always @(*) begin
        differ_count = 5'd0;
        for (position = 0; position < 16; position = position + 1) begin
            differ_count = differ_count + {4'd0, differ[position]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            count <= 5'd0;
            count_valid <= 1'b0;
        end else begin
            count_valid <= differ_valid;
            count <= differ_count;
        end
    end

    // OVERLAP_ERRORS survives a flush, and a clear in the same cycle as a count keeps that count
    wire [32:0] sum = {1'b0, overlap_errors} + {28'd0, count};
    wire [4:0]  added = count_valid ? count : 5'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            overlap_errors <= 32'd0;
        end else if (overlap_clear) begin
            overlap_errors <= {27'd0, added};
        end else if (count_valid) begin
            overlap_errors <= sum[32] ? 32'hffff_ffff : sum[31:0];
        end
    end

endmodule
