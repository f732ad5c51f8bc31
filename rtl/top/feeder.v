module feeder #(
    parameter SLICE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,

    input  wire [10:0] rows_written,
    output reg         request,
    output reg  [10:0] fetch_row,
    input  wire        grant,
    input  wire        read_valid,
    input  wire [63:0] even_data,
    input  wire [63:0] odd_data,

    output wire        ready,
    input  wire        start,

    output reg         smp_valid,
    output reg  [7:0]  smp_data,
    output reg         smp_first
);

    localparam [10:0] FIRST_ROW = 11'd28 * SLICE;

    // fetch
    reg [4:0] fetch_index;
    reg       in_flight;
    reg       in_flight_odd;
    reg [1:0] fifo_count;

    wire [10:0] written_ahead = rows_written - fetch_row;
    wire        row_written = !written_ahead[10] && (written_ahead != 11'd0);
    wire        room = (fifo_count + {1'b0, in_flight}) < 2'd2;
    wire        issue = !request && (!in_flight || read_valid) && room && row_written;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            request <= 1'b0;
            fetch_row <= FIRST_ROW;
            fetch_index <= 5'd0;
            in_flight <= 1'b0;
            in_flight_odd <= 1'b0;
        end else begin
            if (grant) begin
                request <= 1'b0;
                in_flight <= 1'b1;
                in_flight_odd <= fetch_row[0];
                fetch_index <= fetch_index + 5'd1;
                // the slice's next block starts 112 rows after this one
                fetch_row <= (fetch_index == 5'd31) ? fetch_row + 11'd81 : fetch_row + 11'd1;
            end else if (issue) begin
                request <= 1'b1;
            end
            if (read_valid) begin
                in_flight <= 1'b0;
            end
        end
    end

    // prefetch buffer
    reg [63:0] entry0;
    reg [63:0] entry1;
    reg        head;
    reg        tail;

    wire        fifo_nonempty = fifo_count != 2'd0;
    wire [63:0] head_row = head ? entry1 : entry0;
    wire [63:0] arriving_row = in_flight_odd ? odd_data : even_data;

    // serializer
    reg [63:0] current;
    reg [2:0]  byte_count;
    reg [4:0]  row_index;
    reg        active;
    reg        open;
    reg        first_pending;

    wire last_byte = active && (byte_count == 3'd7);
    wire block_end = last_byte && (row_index == 5'd31);
    wire load_next = open && fifo_nonempty && (!active || (last_byte && (row_index != 5'd31)));
    wire pop = load_next || start;

    assign ready = fifo_nonempty && (!open || block_end);

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            entry0 <= 64'd0;
            entry1 <= 64'd0;
            head <= 1'b0;
            tail <= 1'b0;
            fifo_count <= 2'd0;
        end else begin
            if (read_valid) begin
                if (tail) begin
                    entry1 <= arriving_row;
                end else begin
                    entry0 <= arriving_row;
                end
                tail <= !tail;
            end
            if (pop) begin
                head <= !head;
            end
            fifo_count <= fifo_count + {1'b0, read_valid} - {1'b0, pop};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            current <= 64'd0;
            byte_count <= 3'd0;
            row_index <= 5'd0;
            active <= 1'b0;
            open <= 1'b0;
            first_pending <= 1'b0;
        end else begin
            if (active) begin
                current <= {8'd0, current[63:8]};
                byte_count <= byte_count + 3'd1;
                first_pending <= 1'b0;
            end
            if (last_byte) begin
                active <= 1'b0;
            end
            if (block_end) begin
                open <= 1'b0;
            end
            if (start) begin
                current <= head_row;
                row_index <= 5'd0;
                active <= 1'b1;
                open <= 1'b1;
                first_pending <= 1'b1;
            end else if (load_next) begin
                current <= head_row;
                row_index <= row_index + 5'd1;
                active <= 1'b1;
            end
        end
    end

    // slice port registers
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            smp_valid <= 1'b0;
            smp_data <= 8'd0;
            smp_first <= 1'b0;
        end else begin
            smp_valid <= active;
            smp_data <= current[7:0];
            smp_first <= active && first_pending;
        end
    end

endmodule
