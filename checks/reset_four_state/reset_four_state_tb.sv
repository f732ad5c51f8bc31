`timescale 1ns/1ps

module reset_four_state_tb;

    localparam real PERIOD = 1.25;

    // minimum low times, in cycles of the reset's own clock
    localparam integer CORE_RESET_CYCLES = 8;
    localparam integer CTRL_RESET_CYCLES = 4;

    // rising edges of the reset's own clock from the pin falling to the reset taking effect
    localparam integer CORE_EFFECT_EDGES = 7;
    localparam integer CTRL_EFFECT_EDGES = 5;

    localparam integer GAP_CYCLES = 24;
    localparam integer SETTLE_CYCLES = 400;

    // ports
    reg         clk = 1'b0;
    reg         ctrl_clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         ctrl_rst_n = 1'b1;
    reg  [63:0] s_axis_tdata = 64'd0;
    reg         s_axis_tvalid = 1'b0;
    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    reg         m_axis_tready = 1'b1;
    reg  [11:0] s_axil_awaddr = 12'd0;
    reg  [2:0]  s_axil_awprot = 3'd0;
    reg         s_axil_awvalid = 1'b0;
    wire        s_axil_awready;
    reg  [31:0] s_axil_wdata = 32'd0;
    reg  [3:0]  s_axil_wstrb = 4'd0;
    reg         s_axil_wvalid = 1'b0;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    reg         s_axil_bready = 1'b1;
    reg  [11:0] s_axil_araddr = 12'd0;
    reg  [2:0]  s_axil_arprot = 3'd0;
    reg         s_axil_arvalid = 1'b0;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    reg         s_axil_rready = 1'b1;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;
    reg  [21:0] scan_in = 22'd0;
    wire [21:0] scan_out;

    parakeet_mlse dut (
        .clk(clk),
        .rst_n(rst_n),
        .ctrl_clk(ctrl_clk),
        .ctrl_rst_n(ctrl_rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awprot(s_axil_awprot),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arprot(s_axil_arprot),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // ctrl_clk toggles in the same step as the rising clk, so both domains share that edge
    initial begin
        forever begin
            #(PERIOD / 2.0);
            ctrl_clk = !ctrl_clk;
            clk = 1'b1;
            #(PERIOD / 2.0);
            clk = 1'b0;
        end
    end

    // run settings
    reg [8*8-1:0] run_name = "both";
    integer core_cycles = CORE_RESET_CYCLES;
    integer ctrl_cycles = CTRL_RESET_CYCLES;
    reg     drive_core = 1'b1;
    reg     drive_ctrl = 1'b1;

    // reset windows
    // A window opens at the edge on which its reset takes effect in the logic. In the run without
    // resets the windows open as if both pins had fallen at time zero.
    reg     core_started = 1'b0;
    reg     ctrl_started = 1'b0;
    integer core_edges = 0;
    integer ctrl_edges = 0;

    always @(posedge clk) begin
        if (core_started && core_edges < CORE_EFFECT_EDGES) begin
            core_edges <= core_edges + 1;
        end
    end

    always @(posedge ctrl_clk) begin
        if (ctrl_started && ctrl_edges < CTRL_EFFECT_EDGES) begin
            ctrl_edges <= ctrl_edges + 1;
        end
    end

    wire core_window = core_edges == CORE_EFFECT_EDGES;
    wire ctrl_window = ctrl_edges == CTRL_EFFECT_EDGES;
    wire either_window = core_window || ctrl_window;

    // pin pulses, which start at time zero or a quarter period after a clock edge, away from every edge
    task automatic core_pulse;
        begin
            core_started = 1'b1;
            if (drive_core) begin
                rst_n = 1'b0;
            end
            repeat (core_cycles) @(posedge clk);
            #(PERIOD / 4.0);
            rst_n = 1'b1;
        end
    endtask

    task automatic ctrl_pulse;
        begin
            ctrl_started = 1'b1;
            if (drive_ctrl) begin
                ctrl_rst_n = 1'b0;
            end
            repeat (ctrl_cycles) @(posedge ctrl_clk);
            #(PERIOD / 4.0);
            ctrl_rst_n = 1'b1;
        end
    endtask

    // observed outputs
    localparam integer OUTPUTS = 14;

    reg  [31:0] observed [0:OUTPUTS-1];
    reg         window [0:OUTPUTS-1];
    integer     samples [0:OUTPUTS-1];
    real        first_time [0:OUTPUTS-1];
    reg  [31:0] first_value [0:OUTPUTS-1];
    reg         unknown [0:OUTPUTS-1];
    reg  [8*16-1:0] name [0:OUTPUTS-1];
    integer     width [0:OUTPUTS-1];
    integer     index;

    initial begin
        name[0] = "s_axis_tready";    width[0] = 1;
        name[1] = "m_axis_tvalid";    width[1] = 1;
        name[2] = "m_axis_tdata";     width[2] = 32;
        name[3] = "s_axil_awready";   width[3] = 1;
        name[4] = "s_axil_wready";    width[4] = 1;
        name[5] = "s_axil_arready";   width[5] = 1;
        name[6] = "s_axil_bvalid";    width[6] = 1;
        name[7] = "s_axil_bresp";     width[7] = 2;
        name[8] = "s_axil_rvalid";    width[8] = 1;
        name[9] = "s_axil_rresp";     width[9] = 2;
        name[10] = "s_axil_rdata";    width[10] = 32;
        name[11] = "scan_out[15:0]";  width[11] = 16;
        name[12] = "scan_out[20:16]"; width[12] = 5;
        name[13] = "scan_out[21]";    width[13] = 1;
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            samples[index] = 0;
            unknown[index] = 1'b0;
            first_time[index] = 0.0;
            first_value[index] = 32'd0;
        end
    end

    // the AXI4-Lite readies are low while either reset is in effect, and data counts only with its valid
    task automatic sample;
        begin
            observed[0] = {31'd0, s_axis_tready};
            observed[1] = {31'd0, m_axis_tvalid};
            observed[2] = m_axis_tdata;
            observed[3] = {31'd0, s_axil_awready};
            observed[4] = {31'd0, s_axil_wready};
            observed[5] = {31'd0, s_axil_arready};
            observed[6] = {31'd0, s_axil_bvalid};
            observed[7] = {30'd0, s_axil_bresp};
            observed[8] = {31'd0, s_axil_rvalid};
            observed[9] = {30'd0, s_axil_rresp};
            observed[10] = s_axil_rdata;
            observed[11] = {16'd0, scan_out[15:0]};
            observed[12] = {27'd0, scan_out[20:16]};
            observed[13] = {31'd0, scan_out[21]};
            window[0] = core_window;
            window[1] = core_window;
            window[2] = core_window && m_axis_tvalid === 1'b1;
            window[3] = either_window;
            window[4] = either_window;
            window[5] = either_window;
            window[6] = ctrl_window;
            window[7] = ctrl_window;
            window[8] = ctrl_window;
            window[9] = ctrl_window;
            window[10] = ctrl_window && s_axil_rvalid === 1'b1;
            window[11] = core_window;
            window[12] = core_window;
            window[13] = ctrl_window;
            for (index = 0; index < OUTPUTS; index = index + 1) begin
                if (window[index]) begin
                    samples[index] = samples[index] + 1;
                    if (^observed[index] === 1'bx && !unknown[index]) begin
                        unknown[index] = 1'b1;
                        first_time[index] = $realtime;
                        first_value[index] = observed[index];
                    end
                end
            end
        end
    endtask

    // sample late in every clk cycle, after the rising edge and the input changes have settled
    reg sampling = 1'b1;

    always @(negedge clk) begin
        #(PERIOD / 4.0);
        if (sampling) begin
            sample;
        end
    end

    // value as wide as the output
    task automatic show_value(input integer output_index);
        integer bit_index;
        begin
            $write("%0d'b", width[output_index]);
            for (bit_index = width[output_index] - 1; bit_index >= 0; bit_index = bit_index - 1) begin
                $write("%b", first_value[output_index][bit_index]);
            end
        end
    endtask

    // times at which the windows opened
    real core_effect_time = 0.0;
    real ctrl_effect_time = 0.0;

    always @(posedge core_window) begin
        core_effect_time = $realtime;
    end

    always @(posedge ctrl_window) begin
        ctrl_effect_time = $realtime;
    end

    // A control output sampled for less than half the settling time had its window open late or
    // never, so it fails rather than passing on too few samples.
    integer failures;
    integer minimum_samples;

    task automatic report;
        begin
            failures = 0;
            for (index = 0; index < OUTPUTS; index = index + 1) begin
                minimum_samples = (index == 2 || index == 10) ? 0 : SETTLE_CYCLES / 2;
                $write("%0s %-16s ", run_name, name[index]);
                if (unknown[index]) begin
                    failures = failures + 1;
                    $write("FAIL  first unknown at %0.3f ns, ", first_time[index]);
                    show_value(index);
                    $write("\n");
                end else if (samples[index] < minimum_samples) begin
                    failures = failures + 1;
                    $display("FAIL  only %0d samples", samples[index]);
                end else if (samples[index] == 0) begin
                    $display("pass  valid never high");
                end else begin
                    $display("pass  %0d samples", samples[index]);
                end
            end
        end
    endtask

    // run
    real release_time;

    initial begin
        void'($value$plusargs("run=%s", run_name));
        void'($value$plusargs("core_cycles=%d", core_cycles));
        void'($value$plusargs("ctrl_cycles=%d", ctrl_cycles));

        if (run_name == "both") begin
            fork
                core_pulse;
                ctrl_pulse;
            join
        end else if (run_name == "core") begin
            ctrl_pulse;
            repeat (GAP_CYCLES) @(posedge clk);
            #(PERIOD / 4.0);
            core_pulse;
        end else if (run_name == "control") begin
            core_pulse;
            repeat (GAP_CYCLES) @(posedge clk);
            @(posedge ctrl_clk);
            #(PERIOD / 4.0);
            ctrl_pulse;
        end else if (run_name == "none") begin
            drive_core = 1'b0;
            drive_ctrl = 1'b0;
            fork
                core_pulse;
                ctrl_pulse;
            join
        end else begin
            $fatal(1, "unknown run %0s", run_name);
        end

        release_time = $realtime;
        repeat (SETTLE_CYCLES) @(posedge clk);
        @(negedge clk);
        #(PERIOD / 2.0);
        sampling = 1'b0;

        $display("%0s core reset %0d clk cycles, in effect from %0.3f ns", run_name,
                 drive_core ? core_cycles : 0, core_effect_time);
        $display("%0s control reset %0d ctrl_clk cycles, in effect from %0.3f ns", run_name,
                 drive_ctrl ? ctrl_cycles : 0, ctrl_effect_time);
        $display("%0s last release at %0.3f ns, checked until %0.3f ns", run_name, release_time, $realtime);
        report;
        if (failures != 0) begin
            $display("reset_four_state %0s: FAIL, %0d outputs", run_name, failures);
            $fatal(1, "reset_four_state %0s failed", run_name);
        end
        $display("reset_four_state %0s: PASS", run_name);
        $finish;
    end

endmodule
