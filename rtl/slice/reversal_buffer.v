module reversal_buffer (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       test_enable,
    input  wire       push,
    input  wire       push_last,
    input  wire [1:0] push_data,
    output reg        dec_valid,
    output reg  [1:0] dec_data,
    output reg        dec_first,
    output reg        dec_tail
);

    // write side
    // Successive blocks are written in opposite directions. A block ends on the entry where the
    // next block starts, so the address only reverses and the read of the block just written
    // starts there too.
    reg [7:0] write_address;
    reg       write_up;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_address <= 8'd239;
            write_up <= 1'b0;
        end else if (push) begin
            if (push_last) begin
                write_up <= !write_up;
            end else if (write_up) begin
                write_address <= write_address + 8'd1;
            end else begin
                write_address <= write_address - 8'd1;
            end
        end
    end

    // entries
    wire        buffer_clk;
    reg [479:0] entries;

    clock_gate u_gate (
        .clk(clk),
        .enable(push || !reset_n),
        .test_enable(test_enable),
        .gated_clk(buffer_clk)
    );

    genvar index;
    generate
        for (index = 0; index < 240; index = index + 1) begin : entry
            always @(posedge buffer_clk) begin
                if (!reset_n) begin
                    entries[2*index +: 2] <= 2'd0;
                end else if (write_address == index) begin
                    entries[2*index +: 2] <= push_data;
                end
            end
        end
    endgenerate

    // readout in stream order
    reg       reading;
    reg       read_up;
    reg [7:0] read_address;
    reg [7:0] position;

    always @(posedge clk) begin
        if (!reset_n) begin
            reading <= 1'b0;
            read_up <= 1'b0;
            read_address <= 8'd0;
            position <= 8'd0;
        end else if (push && push_last) begin
            reading <= 1'b1;
            read_up <= !write_up;
            read_address <= write_address;
            position <= 8'd0;
        end else if (reading) begin
            position <= position + 8'd1;
            if (read_up) begin
                read_address <= read_address + 8'd1;
            end else begin
                read_address <= read_address - 8'd1;
            end
            if (position == 8'd239) begin
                reading <= 1'b0;
            end
        end
    end

    // output registers
    always @(posedge clk) begin
        if (!reset_n) begin
            dec_valid <= 1'b0;
            dec_data <= 2'd0;
            dec_first <= 1'b0;
            dec_tail <= 1'b0;
        end else begin
            dec_valid <= reading;
            dec_data <= reading ? entries[{read_address, 1'b0} +: 2] : 2'd0;
            dec_first <= reading && (position == 8'd0);
            dec_tail <= reading && (position[7:5] == 3'b111);
        end
    end

`ifndef SYNTHESIS
    // The checks start once the reset has been held for eight cycles. Every flop starts unknown, and the
    // reset pipelines ahead of this module hold fewer than eight stray values.
    reg [3:0] reset_cycles;

    initial reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (reset_cycles != 4'd8) begin
            reset_cycles <= reset_n ? 4'd0 : reset_cycles + 4'd1;
        end
    end

    wire checking = reset_cycles == 4'd8;

    // a write during readout only takes entries already read
    always @(posedge clk) begin
        if (checking && reset_n && push) begin
            assert (!(push_last && reading));
            if (reading) begin
                assert (read_up ? (write_address < read_address) : (write_address > read_address));
            end
        end
    end
`endif

endmodule
