module tap_history (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,

    input  wire [35:0] working_taps,
    input  wire        block_start,
    input  wire        push,
    input  wire [35:0] push_taps,
    output wire [35:0] next_taps,
    output reg         taps_ready
);

    integer i;

    reg [35:0] slot [0:11];
    reg        started;
    reg [3:0]  early_count;
    reg [3:0]  read_slot;
    reg [3:0]  write_slot;
    reg [3:0]  credit;

    // blocks 0 to 11 take W_0, which is the working set at block 0's start
    assign next_taps = started ? slot[read_slot] : working_taps;

    // block b may start once W_(b-11) exists
    wire [3:0] credit_next = credit + {3'd0, push} - {3'd0, block_start};

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            started <= 1'b0;
            early_count <= 4'd0;
            read_slot <= 4'd0;
            write_slot <= 4'd1;
            credit <= 4'd12;
            taps_ready <= 1'b1;
        end else begin
            credit <= credit_next;
            taps_ready <= credit_next != 4'd0;
            if (block_start) begin
                started <= 1'b1;
                if (early_count == 4'd11) begin
                    read_slot <= (read_slot == 4'd11) ? 4'd0 : read_slot + 4'd1;
                end else begin
                    early_count <= early_count + 4'd1;
                end
            end
            if (push) begin
                write_slot <= (write_slot == 4'd11) ? 4'd0 : write_slot + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            for (i = 0; i < 12; i = i + 1) begin
                slot[i] <= 36'd0;
            end
        end else begin
            if (block_start && !started) begin
                slot[0] <= working_taps;
            end
            if (push) begin
                slot[write_slot] <= push_taps;
            end
        end
    end

endmodule
