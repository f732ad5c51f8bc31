module csr (
    input  wire        ctrl_clk,
    input  wire        ctrl_rst_n,
    input  wire        core_ready,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axil_awaddr,
    input  wire [2:0]  s_axil_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axil_araddr,
    input  wire [2:0]  s_axil_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    output reg         reg_toggle,
    output reg         reg_write,
    output reg  [9:0]  reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg        write_ready;
    reg        read_ready;
    reg        write_response;
    reg        read_response;
    reg        slave_error;
    reg [31:0] read_data;

    function mapped;
        input [9:0] word;
        begin
            case ({word, 2'b00})
                12'h000, 12'h004, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034: mapped = 1'b1;
                default: mapped = 1'b0;
            endcase
        end
    endfunction

    // request decode
    wire write_mapped = mapped(s_axil_awaddr[11:2]);
    wire read_mapped = mapped(s_axil_araddr[11:2]);
    wire write_allowed = write_mapped && (s_axil_wstrb == 4'hf);
    wire idle = !write_ready && !read_ready && !write_response && !read_response;
    wire write_request = s_axil_awvalid && s_axil_wvalid;

    // A read waits while awvalid is high without wvalid, so that a write and a read presented
    // together are always taken write first.
    wire read_request = s_axil_arvalid && !s_axil_awvalid;

    // A read goes to the core at the edge that raises its readies, so that its data is ready at
    // the handshake edge. A write goes to the core only at its handshake edge, because a master
    // that enters its own reset can withdraw its valids while the readies are up.
    wire take_write = idle && core_ready && write_request;
    wire take_read = idle && core_ready && read_request;
    wire write_handshake = write_ready && s_axil_awvalid && s_axil_wvalid;

    // handshakes and responses
    always @(posedge ctrl_clk) begin
        if (!ctrl_rst_n) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            write_response <= 1'b0;
            read_response <= 1'b0;
            slave_error <= 1'b0;
            read_data <= 32'd0;
        end else begin
            write_ready <= take_write;
            read_ready <= take_read;
            if (take_write) begin
                slave_error <= !write_allowed;
            end else if (take_read) begin
                slave_error <= !read_mapped;
            end
            if (write_ready) begin
                write_response <= write_handshake;
            end else if (s_axil_bready) begin
                write_response <= 1'b0;
            end
            if (read_ready) begin
                read_response <= s_axil_arvalid;
                read_data <= slave_error ? 32'd0 : reg_rdata;
            end else if (s_axil_rready) begin
                read_response <= 1'b0;
            end
        end
    end

    // core request
    always @(posedge ctrl_clk) begin
        if (!ctrl_rst_n) begin
            reg_toggle <= 1'b0;
            reg_write <= 1'b0;
            reg_addr <= 10'd0;
            reg_wdata <= 32'd0;
        end else if (write_handshake && !slave_error) begin
            reg_toggle <= !reg_toggle;
            reg_write <= 1'b1;
            reg_addr <= s_axil_awaddr[11:2];
            reg_wdata <= s_axil_wdata;
        end else if (take_read && read_mapped) begin
            reg_toggle <= !reg_toggle;
            reg_write <= 1'b0;
            reg_addr <= s_axil_araddr[11:2];
        end else if (!core_ready) begin
            // Clear the write flag while the core is held, so that a core side whose toggle copy
            // leaves reset unequal to reg_toggle can only repeat a read.
            reg_write <= 1'b0;
        end
    end

    // The internal reset cuts readies and valids at once because the flops clear only on the
    // next edge.
    assign s_axil_awready = write_ready && ctrl_rst_n;
    assign s_axil_wready = write_ready && ctrl_rst_n;
    assign s_axil_arready = read_ready && ctrl_rst_n;
    assign s_axil_bvalid = write_response && ctrl_rst_n;
    assign s_axil_rvalid = read_response && ctrl_rst_n;
    assign s_axil_bresp = slave_error ? SLVERR : OKAY;
    assign s_axil_rresp = slave_error ? SLVERR : OKAY;
    assign s_axil_rdata = read_data;

endmodule
