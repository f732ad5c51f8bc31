`timescale 1ps/1ps

module csr_tb;

    localparam int          CLK_HALF = 625;
    localparam int          TIMEOUT = 400;
    localparam logic [31:0] ID_VALUE = 32'h4D4C_0110;
    localparam logic [31:0] STATUS_VALUE = 32'h0000_0002;
    localparam logic [31:0] BLOCKS_VALUE = 32'h0000_0123;
    localparam logic [1:0]  OKAY = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;

    typedef struct {
        bit          write;
        logic [9:0]  word;
        logic [31:0] wdata;
        logic [31:0] rdata;
    } access_t;

    // clocks, ctrl_clk rising on every other clk edge
    logic clk = 1'b0;
    logic ctrl_clk = 1'b0;

    initial begin
        forever begin
            #(CLK_HALF);
            clk = !clk;
        end
    end

    initial begin
        #(CLK_HALF);
        forever begin
            ctrl_clk = 1'b1;
            #(2 * CLK_HALF);
            ctrl_clk = 1'b0;
            #(2 * CLK_HALF);
        end
    end

    // resets of both domains
    logic core_pin_n = 1'b0;
    logic ctrl_pin_n = 1'b0;
    wire  core_rst_n_early;
    wire  core_rst_n;
    wire  ctrl_rst_n_early;
    wire  ctrl_rst_n;
    logic core_ready = 1'b0;

    // the core's pipeline is four deep so that the AXI4-Lite readies, which
    // fall with the synchronizer's output, are low before the core resets
    reset_sync #(
        .DELAY(4)
    ) u_core_reset (
        .clk(clk),
        .rst_pin_n(core_pin_n),
        .test_mode(1'b0),
        .rst_n_early(core_rst_n_early),
        .rst_n(core_rst_n)
    );

    reset_sync u_ctrl_reset (
        .clk(ctrl_clk),
        .rst_pin_n(ctrl_pin_n),
        .test_mode(1'b0),
        .rst_n_early(ctrl_rst_n_early),
        .rst_n(ctrl_rst_n)
    );

    always @(posedge clk) begin
        core_ready <= core_rst_n_early && core_rst_n;
    end

    // AXI4-Lite
    logic [11:0] awaddr = 12'd0;
    logic        awvalid = 1'b0;
    wire         awready;
    logic [31:0] wdata = 32'd0;
    logic [3:0]  wstrb = 4'd0;
    logic        wvalid = 1'b0;
    wire         wready;
    wire  [1:0]  bresp;
    wire         bvalid;
    logic        bready = 1'b0;
    logic [11:0] araddr = 12'd0;
    logic        arvalid = 1'b0;
    wire         arready;
    wire  [31:0] rdata;
    wire  [1:0]  rresp;
    wire         rvalid;
    logic        rready = 1'b0;

    wire         reg_toggle;
    wire         reg_write;
    wire  [9:0]  reg_addr;
    wire  [31:0] reg_wdata;
    logic [31:0] reg_rdata = 32'd0;

    csr dut (
        .ctrl_clk(ctrl_clk),
        .ctrl_rst_n(ctrl_rst_n),
        .core_ready(core_ready),
        .s_axil_awaddr(awaddr),
        .s_axil_awprot(3'd0),
        .s_axil_awvalid(awvalid),
        .s_axil_awready(awready),
        .s_axil_wdata(wdata),
        .s_axil_wstrb(wstrb),
        .s_axil_wvalid(wvalid),
        .s_axil_wready(wready),
        .s_axil_bresp(bresp),
        .s_axil_bvalid(bvalid),
        .s_axil_bready(bready),
        .s_axil_araddr(araddr),
        .s_axil_arprot(3'd0),
        .s_axil_arvalid(arvalid),
        .s_axil_arready(arready),
        .s_axil_rdata(rdata),
        .s_axil_rresp(rresp),
        .s_axil_rvalid(rvalid),
        .s_axil_rready(rready),
        .reg_toggle(reg_toggle),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata)
    );

    int errors = 0;
    int section_errors = 0;

    task automatic error(string message);
        $display("  error at %0t: %s", $time, message);
        errors++;
        section_errors++;
    endtask

    task automatic section(string name);
        if (section_errors == 0) begin
            $display("PASS %s", name);
        end else begin
            $display("FAIL %s (%0d errors)", name, section_errors);
        end
        section_errors = 0;
    endtask

    // register map as seen by the responder
    function automatic bit mapped(int word);
        return word inside {0, 1, 4, 5, 8, 9, 10, 12, 13};
    endfunction

    function automatic bit writable(int word);
        return word inside {1, 8, 9, 10, 12};
    endfunction

    function automatic logic [31:0] reset_value(int word);
        case (word)
            1: return 32'h0000_0800;
            8: return 32'h0000_0180;
            default: return 32'd0;
        endcase
    endfunction

    // core-side responder on clk
    // Its toggle copy follows reg_toggle during the core reset, as the core side is required to do.
    logic [31:0] core_registers [16];
    logic        toggle_copy = 1'b0;
    logic        reset_flip = 1'b1;
    access_t     performed [$];
    int          phantom_reads = 0;
    int          core_accesses = 0;

    function automatic logic [31:0] core_read(int word);
        case (word)
            0: return ID_VALUE;
            4: return 32'd0;
            5: return STATUS_VALUE;
            13: return BLOCKS_VALUE;
            default: return core_registers[word];
        endcase
    endfunction

    // a toggle change made by the control reset, or left from power-up, is no request
    logic slave_initialized = 1'b0;

    always @(posedge ctrl_clk) begin
        reset_flip <= !ctrl_rst_n || !slave_initialized;
        if (!ctrl_rst_n) begin
            slave_initialized <= 1'b1;
        end
    end

    // an access started without its handshake is void once the control reset hits
    always @(posedge ctrl_clk) begin
        if (!ctrl_rst_n) begin
            performed.delete();
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            if (reg_toggle != toggle_copy && !reset_flip) begin
                error("request reached the core during its reset");
            end
            toggle_copy <= reg_toggle;
            for (int word = 0; word < 16; word++) begin
                core_registers[word] <= reset_value(word);
            end
            reg_rdata <= 32'd0;
        end else if (reg_toggle != toggle_copy) begin
            automatic int word = int'(reg_addr);
            toggle_copy <= reg_toggle;
            if (!mapped(word)) begin
                error($sformatf("core request to unmapped word %0d", word));
                word = 15;
            end
            reg_rdata <= core_read(word);
            if (reg_write && writable(word)) begin
                core_registers[word] <= reg_wdata;
            end
            if (reset_flip) begin
                phantom_reads++;
                if (reg_write && slave_initialized) begin
                    error("write repeated after a control reset");
                end
            end else begin
                core_accesses++;
                performed.push_back('{write: reg_write, word: reg_addr, wdata: reg_wdata,
                                      rdata: core_read(word)});
            end
        end
    end

    // protocol monitors
    logic        core_ready_seen = 1'b0;
    logic        last_ctrl_rst_n = 1'b0;
    logic        last_core_rst_n = 1'b0;
    logic        last_awvalid = 1'b0;
    logic        last_awready = 1'b0;
    logic        last_wvalid = 1'b0;
    logic        last_wready = 1'b0;
    logic        last_arvalid = 1'b0;
    logic        last_arready = 1'b0;
    logic        last_bvalid = 1'b0;
    logic        last_bready = 1'b0;
    logic [1:0]  last_bresp = 2'd0;
    logic        last_rvalid = 1'b0;
    logic        last_rready = 1'b0;
    logic [1:0]  last_rresp = 2'd0;
    logic [31:0] last_rdata = 32'd0;
    int          overlap_cycles = 0;
    int          longest_overlap = 0;
    int          overlap_run = 0;

    always @(posedge ctrl_clk) begin
        core_ready_seen <= core_ready;
    end

    // readies and valids are cut by the control reset, and no ready is high while the core is in reset
    always @(negedge clk) begin
        if (!ctrl_rst_n && (awready || wready || arready || bvalid || rvalid)) begin
            error("ready or valid high during the control reset");
        end
        if ((awready || wready || arready) && !core_rst_n) begin
            overlap_cycles++;
            overlap_run++;
            error("ready high while the core is in reset");
        end else begin
            overlap_run = 0;
        end
        if (overlap_run > longest_overlap) begin
            longest_overlap = overlap_run;
        end
        last_core_rst_n = core_rst_n;
    end

    always @(negedge ctrl_clk) begin
        if (ctrl_rst_n && last_ctrl_rst_n) begin
            if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp)) begin
                error("write response changed before it was accepted");
            end
            if (last_rvalid && !last_rready && (!rvalid || rresp != last_rresp || rdata != last_rdata)) begin
                error("read response changed before it was accepted");
            end
            if (bvalid && !last_bvalid && !(last_awvalid && last_awready && last_wvalid && last_wready)) begin
                error("write response without a write handshake");
            end
            if (rvalid && !last_rvalid && !(last_arvalid && last_arready)) begin
                error("read response without a read handshake");
            end
        end
        if (awready != wready) begin
            error("awready and wready differ");
        end
        if ((awready || arready) && (bvalid || rvalid || (awready && arready))) begin
            error("second transaction taken while one is open");
        end
        if (bvalid && rvalid) begin
            error("two responses at once");
        end
        if ((awready || arready) && !core_ready_seen) begin
            error("ready raised while core_ready was low");
        end
        last_ctrl_rst_n = ctrl_rst_n;
        last_awvalid = awvalid;
        last_awready = awready;
        last_wvalid = wvalid;
        last_wready = wready;
        last_arvalid = arvalid;
        last_arready = arready;
        last_bvalid = bvalid;
        last_bready = bready;
        last_bresp = bresp;
        last_rvalid = rvalid;
        last_rready = rready;
        last_rresp = rresp;
        last_rdata = rdata;
    end

    // master side, driven at ctrl_clk falling edges
    logic [31:0] model [16];
    bit          model_checks = 1'b1;
    time         write_accept_time;
    time         read_accept_time;
    int          transactions = 0;

    task automatic model_reset();
        for (int word = 0; word < 16; word++) begin
            model[word] = core_read(word);
            if (writable(word)) begin
                model[word] = reset_value(word);
            end
        end
    endtask

    time master_edge_time = 0;
    bit  persistent_master = 1'b0;
    int  held_through_reset = 0;
    bit  traffic_running = 1'b0;
    int  aborted_transactions = 0;

    // a master outside the block's control reset keeps its valids up through that reset
    function automatic bit master_reset();
        return !ctrl_pin_n && !persistent_master;
    endfunction

    // a response still waiting when the slave enters reset is gone
    function automatic bit response_lost();
        return !ctrl_pin_n || !ctrl_rst_n;
    endfunction

    // every master task starts and ends on a ctrl_clk falling edge, so that tasks run back to back
    task automatic align_master();
        if ($time != master_edge_time || ctrl_clk) begin
            @(negedge ctrl_clk);
            master_edge_time = $time;
        end
    endtask

    task automatic step_master();
        @(negedge ctrl_clk);
        master_edge_time = $time;
    endtask

    task automatic drop_master();
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        arvalid = 1'b0;
        rready = 1'b0;
    endtask

    // exactly one core access for a mapped request, none for a rejected one
    task automatic check_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                                output logic [31:0] read_value);
        bit expected = mapped(int'(address[11:2])) && (!write || strobes == 4'hf);
        read_value = 32'd0;
        if (!expected) begin
            if (performed.size() != 0) begin
                error($sformatf("core access for rejected %s of %h", write ? "write" : "read", address));
                performed.delete();
            end
            return;
        end
        if (performed.size() != 1) begin
            error($sformatf("%0d core accesses for %s of %h", performed.size(), write ? "write" : "read", address));
            performed.delete();
            return;
        end
        begin
            automatic access_t access = performed.pop_front();
            if (access.write != write || access.word != address[11:2] || (write && access.wdata != data)) begin
                error($sformatf("core access %s word %0d data %h for %s of %h data %h",
                                access.write ? "write" : "read", access.word, access.wdata,
                                write ? "write" : "read", address, data));
            end
            read_value = access.rdata;
        end
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                             int address_delay, int data_delay, int response_delay,
                             output logic [1:0] response, output bit aborted);
        bit          address_done = 1'b0;
        bit          data_done = 1'b0;
        bit          address_next = 1'b0;
        bit          data_next = 1'b0;
        bit          response_next = 1'b0;
        int          cycle = 0;
        logic [31:0] unused_value;
        bit          expected_okay = mapped(int'(address[11:2])) && strobes == 4'hf;
        bit          spanned_reset = 1'b0;
        aborted = 1'b0;
        response = 2'bxx;
        align_master();
        forever begin
            if (address_next) begin
                address_done = 1'b1;
                awvalid = 1'b0;
            end
            if (data_next) begin
                data_done = 1'b1;
                wvalid = 1'b0;
            end
            if (address_done && data_done) begin
                break;
            end
            if (!address_done && cycle >= address_delay) begin
                awvalid = 1'b1;
                awaddr = address;
            end
            if (!data_done && cycle >= data_delay) begin
                wvalid = 1'b1;
                wdata = data;
                wstrb = strobes;
            end
            address_next = awvalid && awready;
            data_next = wvalid && wready;
            cycle++;
            if (cycle > TIMEOUT) begin
                error($sformatf("write to %h not accepted", address));
                drop_master();
                aborted = 1'b1;
                return;
            end
            step_master();
            if (persistent_master && !ctrl_rst_n && !spanned_reset) begin
                spanned_reset = 1'b1;
                held_through_reset++;
            end
            if (master_reset()) begin
                drop_master();
                aborted = 1'b1;
                return;
            end
        end
        write_accept_time = $time;

        // The write reaches the core at the clk edge after the handshake edge, which falls at this
        // very time, so its access is checked just after it while the master goes on.
        fork
            begin
                #1;
                check_access(1'b1, address, data, strobes, unused_value);
            end
        join_none
        if (expected_okay && writable(int'(address[11:2]))) begin
            model[address[5:2]] = data;
        end
        cycle = 0;
        forever begin
            if (cycle >= response_delay) begin
                bready = 1'b1;
            end
            response_next = bready && bvalid;
            if (response_next) begin
                response = bresp;
            end
            step_master();
            if (response_lost()) begin
                drop_master();
                aborted = 1'b1;
                return;
            end
            if (response_next) begin
                bready = 1'b0;
                break;
            end
            cycle++;
            if (cycle > TIMEOUT) begin
                error($sformatf("no write response for %h", address));
                drop_master();
                aborted = 1'b1;
                return;
            end
        end
        transactions++;
        if (response !== (expected_okay ? OKAY : SLVERR)) begin
            error($sformatf("write to %h strobes %b answered %b", address, strobes, response));
        end
    endtask

    task automatic axi_read(logic [11:0] address, int address_delay, int response_delay,
                            output logic [31:0] value, output logic [1:0] response, output bit aborted);
        bit          address_next = 1'b0;
        bit          response_next = 1'b0;
        int          cycle = 0;
        logic [31:0] core_value;
        bit          expected_okay = mapped(int'(address[11:2]));
        bit          spanned_reset = 1'b0;
        aborted = 1'b0;
        response = 2'bxx;
        value = 32'hxxxx_xxxx;
        align_master();
        forever begin
            if (address_next) begin
                arvalid = 1'b0;
                break;
            end
            if (cycle >= address_delay) begin
                arvalid = 1'b1;
                araddr = address;
            end
            address_next = arvalid && arready;
            cycle++;
            if (cycle > TIMEOUT) begin
                error($sformatf("read of %h not accepted", address));
                drop_master();
                aborted = 1'b1;
                return;
            end
            step_master();
            if (persistent_master && !ctrl_rst_n && !spanned_reset) begin
                spanned_reset = 1'b1;
                held_through_reset++;
            end
            if (master_reset()) begin
                drop_master();
                aborted = 1'b1;
                return;
            end
        end
        read_accept_time = $time;
        check_access(1'b0, address, 32'd0, 4'hf, core_value);
        cycle = 0;
        forever begin
            if (cycle >= response_delay) begin
                rready = 1'b1;
            end
            response_next = rready && rvalid;
            if (response_next) begin
                response = rresp;
                value = rdata;
            end
            step_master();
            if (response_lost()) begin
                drop_master();
                aborted = 1'b1;
                return;
            end
            if (response_next) begin
                rready = 1'b0;
                break;
            end
            cycle++;
            if (cycle > TIMEOUT) begin
                error($sformatf("no read response for %h", address));
                drop_master();
                aborted = 1'b1;
                return;
            end
        end
        transactions++;
        if (response !== (expected_okay ? OKAY : SLVERR)) begin
            error($sformatf("read of %h answered %b", address, response));
        end
        if (value !== (expected_okay ? core_value : 32'd0)) begin
            error($sformatf("read of %h returned %h, core gave %h", address, value, core_value));
        end
        if (model_checks && expected_okay && value !== model[address[5:2]]) begin
            error($sformatf("read of %h returned %h, expected %h", address, value, model[address[5:2]]));
        end
    endtask

    // short forms with no delays
    task automatic write_word(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hf,
                              logic [1:0] expected = OKAY);
        logic [1:0] response;
        bit         aborted;
        axi_write(address, data, strobes, 0, 0, 0, response, aborted);
        if (aborted || response !== expected) begin
            error($sformatf("write %h: response %b, aborted %b", address, response, aborted));
        end
    endtask

    task automatic read_word(logic [11:0] address, output logic [31:0] value);
        logic [1:0] response;
        bit         aborted;
        axi_read(address, 0, 0, value, response, aborted);
        if (aborted) begin
            error($sformatf("read %h aborted", address));
        end
    endtask

    task automatic check_word(logic [11:0] address, logic [31:0] expected);
        logic [31:0] value;
        read_word(address, value);
        if (value !== expected) begin
            error($sformatf("read %h gave %h, expected %h", address, value, expected));
        end
    endtask

    int writable_words [5] = '{1, 8, 9, 10, 12};

    logic [11:0] unmapped_addresses [10] = '{12'h008, 12'h00c, 12'h018, 12'h01c, 12'h02c, 12'h038,
                                             12'h03c, 12'h040, 12'h404, 12'hffc};

    function automatic logic [11:0] random_address();
        int mapped_words [9] = '{0, 1, 4, 5, 8, 9, 10, 12, 13};
        if ($urandom_range(99) < 80) begin
            return {mapped_words[$urandom_range(8)][9:0], 2'($urandom)};
        end
        return 12'($urandom);
    endfunction

    function automatic int random_delay();
        if ($urandom_range(99) < 40) begin
            return 0;
        end
        return $urandom_range(1, 5);
    endfunction

    // reset pins move at a random point of a clk cycle
    task automatic pulse_reset(bit core, bit control, int core_cycles, int control_cycles);
        #($urandom_range(2 * CLK_HALF - 2) + 1);
        fork
            if (core) begin
                core_pin_n = 1'b0;
                #(core_cycles * 2 * CLK_HALF);
                core_pin_n = 1'b1;
            end
            if (control) begin
                ctrl_pin_n = 1'b0;
                #(control_cycles * 4 * CLK_HALF);
                ctrl_pin_n = 1'b1;
            end
        join
    endtask

    task automatic wait_until_open();
        int cycle = 0;
        while (!(ctrl_rst_n && core_ready) && cycle < TIMEOUT) begin
            @(negedge ctrl_clk);
            cycle++;
        end
        @(negedge ctrl_clk);
    endtask

    // a write presented in the first control cycle after the pins rise must be taken within 8 cycles
    task automatic first_access(string name, int core_late, int control_late);
        int         cycles = 0;
        time        release_time;
        time        rise_time;
        logic [1:0] response;
        bit         aborted;
        drop_master();
        core_pin_n = 1'b0;
        ctrl_pin_n = 1'b0;
        repeat (12) @(negedge ctrl_clk);
        #($urandom_range(2 * CLK_HALF - 2) + 1);
        fork
            begin
                #(core_late * 2 * CLK_HALF);
                core_pin_n = 1'b1;
            end
            begin
                #(control_late * 4 * CLK_HALF);
                ctrl_pin_n = 1'b1;
            end
        join
        release_time = $time;
        step_master();
        fork
            axi_write(12'h020, 32'h0000_0abc, 4'hf, 0, 0, 0, response, aborted);
            begin
                while (!awready && cycles < TIMEOUT) begin
                    @(negedge ctrl_clk);
                    cycles++;
                end
                rise_time = $time - 2 * CLK_HALF;
            end
        join
        cycles = int'((rise_time - release_time + 4 * CLK_HALF - 1) / (4 * CLK_HALF));
        if (cycles > 8 || aborted || response !== OKAY) begin
            error($sformatf("%s: ready after %0d cycles, response %b", name, cycles, response));
        end
        model_reset();
        model[8] = 32'h0000_0abc;
        check_word(12'h020, 32'h0000_0abc);
        $display("  %s: readies rose at the %0d. ctrl_clk edge after the later pin release", name, cycles);
    endtask

    initial begin
        logic [31:0] value;
        logic [31:0] data;
        logic [1:0]  response;
        bit          aborted;
        int          start_cycle;
        int          cycles;

        model_reset();

        // resets and the first access after them
        repeat (4) @(negedge ctrl_clk);
        if (awready || wready || arready || bvalid || rvalid) begin
            error("ready or valid high in reset");
        end
        first_access("both resets end together", 0, 0);
        first_access("core reset ends last", 9, 0);
        first_access("control reset ends last", 0, 5);
        section("readies rise within 8 control cycles of the later reset's end");

        // every mapped register, low address bits ignored
        check_word(12'h000, ID_VALUE);
        check_word(12'h004, 32'h0000_0800);
        check_word(12'h010, 32'd0);
        check_word(12'h014, STATUS_VALUE);
        check_word(12'h020, 32'h0000_0abc);
        check_word(12'h024, 32'd0);
        check_word(12'h034, BLOCKS_VALUE);
        foreach (model[word]) begin
            if (mapped(word)) begin
                data = $urandom;
                write_word({word[9:0], 2'($urandom)}, data);
            end
        end
        foreach (model[word]) begin
            if (mapped(word)) begin
                read_word({word[9:0], 2'($urandom)}, value);
            end
        end
        check_word(12'h000, ID_VALUE);
        check_word(12'h013, 32'd0);
        section("writes and reads of every mapped register");

        // rejected requests
        foreach (unmapped_addresses[index]) begin
            automatic logic [11:0] address = unmapped_addresses[index];
            write_word(address, $urandom, 4'hf, SLVERR);
            axi_read(address, 0, 0, value, response, aborted);
            if (response !== SLVERR || value !== 32'd0) begin
                error($sformatf("unmapped read %h: %b %h", address, response, value));
            end
        end
        for (int strobes = 0; strobes < 15; strobes++) begin
            write_word(12'h024, $urandom, 4'(strobes), SLVERR);
        end
        write_word(12'h000, 32'hffff_ffff, 4'h3, SLVERR);
        check_word(12'h024, model[9]);
        check_word(12'h000, ID_VALUE);
        section("SLVERR for unmapped addresses and partial strobes, without core request");

        // write and read requested in the same cycle
        for (int trial = 0; trial < 12; trial++) begin
            automatic logic [11:0] address = {8'h02, 2'($urandom_range(2)), 2'b00};
            automatic int          response_delay = trial % 4;
            automatic int          data_delay = trial / 4;
            automatic logic [31:0] written = $urandom;
            logic [1:0]  write_response;
            bit          write_aborted;
            bit          read_aborted;
            fork
                axi_write(address, written, 4'hf, 0, data_delay, response_delay, write_response, write_aborted);
                axi_read(address, 0, 0, value, response, read_aborted);
            join
            if (write_aborted || read_aborted || write_response !== OKAY || response !== OKAY) begin
                error("write and read together not completed");
            end
            if (!(write_accept_time < read_accept_time)) begin
                error("read taken before the write presented with it");
            end
            if (value !== written) begin
                error($sformatf("read with write returned %h, written %h", value, written));
            end
        end
        section("write and read in the same cycle: write first, read returns the written value");

        // back-to-back transactions with valids and readies always high
        start_cycle = int'($time / (4 * CLK_HALF));
        for (int trial = 0; trial < 40; trial++) begin
            write_word(12'h030, trial);
            check_word(12'h030, trial);
        end
        cycles = int'($time / (4 * CLK_HALF)) - start_cycle;
        $display("  80 back-to-back transactions in %0d control cycles", cycles);
        if (cycles > 80 * 3 + 2) begin
            error("back-to-back transactions too slow");
        end
        section("back-to-back transactions");

        // control reset with a write response waiting: the write stays, the response goes
        fork
            axi_write(12'h028, 32'h0000_0555, 4'hf, 0, 0, 1000, response, aborted);
            begin
                wait (bvalid);
                repeat (3) @(negedge ctrl_clk);
                pulse_reset(1'b0, 1'b1, 0, 4);
            end
        join
        if (!aborted) begin
            error("write completed through a control reset");
        end
        repeat (2) @(negedge ctrl_clk);
        if (bvalid) begin
            error("write response survived the control reset");
        end
        wait_until_open();
        performed.delete();
        check_word(12'h028, 32'h0000_0555);
        if (reg_write) begin
            error("reg_write not cleared by the control reset");
        end

        // control reset with a read response waiting
        fork
            axi_read(12'h028, 0, 1000, value, response, aborted);
            begin
                wait (rvalid);
                @(negedge ctrl_clk);
                pulse_reset(1'b0, 1'b1, 0, 4);
            end
        join
        repeat (2) @(negedge ctrl_clk);
        if (rvalid || !aborted) begin
            error("read response survived the control reset");
        end
        wait_until_open();
        performed.delete();
        check_word(12'h028, 32'h0000_0555);
        section("control reset in mid-transaction drops the response, the write has taken effect");

        // A master reset by the same pin withdraws its write after the slave has taken the request
        // but before the handshake. Nothing was transferred, so the register must keep its value.
        foreach (writable_words[index]) begin
            automatic logic [11:0] address = {writable_words[index][9:0], 2'b00};
            write_word(address, 32'h0000_0003);
            model[address[5:2]] = 32'h0000_0003;
            align_master();
            awaddr = address;
            awvalid = 1'b1;
            wdata = 32'h0000_0006;
            wstrb = 4'hf;
            wvalid = 1'b1;
            @(posedge ctrl_clk);
            #(CLK_HALF);
            ctrl_pin_n = 1'b0;
            drop_master();
            #(CLK_HALF);
            if (!(awready && wready)) begin
                error($sformatf("withdrawn write of %h: readies not raised", address));
            end
            repeat (4) @(negedge ctrl_clk);
            ctrl_pin_n = 1'b1;
            if (bvalid) begin
                error($sformatf("withdrawn write of %h answered", address));
            end
            wait_until_open();
            performed.delete();
            if (core_registers[address[5:2]] !== 32'h0000_0003) begin
                error($sformatf("withdrawn write of %h reached the core: %h", address, core_registers[address[5:2]]));
            end
            check_word(address, 32'h0000_0003);
        end
        section("write withdrawn by a master entering reset before its handshake: no core access");

        // core reset with a write response waiting: the response is still given
        fork
            axi_write(12'h004, 32'h0000_0301, 4'hf, 0, 0, 30, response, aborted);
            begin
                wait (bvalid);
                @(negedge ctrl_clk);
                pulse_reset(1'b1, 1'b0, 8, 0);
            end
        join
        if (aborted || response !== OKAY) begin
            error("write response lost in a core reset");
        end
        if (reg_write) begin
            error("reg_write not cleared while the core was held");
        end
        wait_until_open();
        model_reset();
        check_word(12'h004, 32'h0000_0800);

        // core reset with a read response waiting: the value read before the reset
        write_word(12'h024, 32'h0000_0777);
        fork
            axi_read(12'h024, 0, 30, value, response, aborted);
            begin
                wait (rvalid);
                @(negedge ctrl_clk);
                pulse_reset(1'b1, 1'b0, 8, 0);
            end
        join
        if (aborted || response !== OKAY || value !== 32'h0000_0777) begin
            error($sformatf("read through a core reset gave %h %b", value, response));
        end
        wait_until_open();
        model_reset();
        check_word(12'h024, 32'd0);
        section("core reset with a response waiting: response still given");

        // each reset at its minimum length, in every clk cycle of a transaction
        model_checks = 1'b0;
        for (int offset = 0; offset < 16; offset++) begin
            for (int kind = 0; kind < 3; kind++) begin
                automatic bit core = kind != 1;
                automatic bit control = kind != 0;
                automatic bit write = offset[0];
                fork
                    begin
                        if (write) begin
                            axi_write(12'h020, $urandom, 4'hf, 0, 0, 0, response, aborted);
                        end else begin
                            axi_read(12'h000, 0, 0, value, response, aborted);
                            if (!aborted && value !== ID_VALUE) begin
                                error($sformatf("ID read through a reset gave %h", value));
                            end
                        end
                    end
                    begin
                        repeat (offset / 2) @(posedge clk);
                        pulse_reset(core, control, 8, 4);
                    end
                join
                if (aborted) begin
                    wait_until_open();
                    performed.delete();
                end
                wait_until_open();
                check_word(12'h000, ID_VALUE);
            end
        end
        section("minimum resets, alone and together, at every clk cycle of a transaction");

        // random traffic without resets
        model_checks = 1'b1;
        wait_until_open();
        model_reset();
        foreach (model[word]) begin
            if (writable(word)) begin
                read_word({word[9:0], 2'b00}, value);
                model[word] = value;
            end
        end
        for (int trial = 0; trial < 3000; trial++) begin
            automatic int choice = $urandom_range(99);
            automatic logic [11:0] address = random_address();
            automatic logic [3:0] strobes = $urandom_range(99) < 85 ? 4'hf : 4'($urandom);
            if (choice < 45) begin
                axi_write(address, $urandom, strobes, random_delay(), random_delay(), random_delay(),
                          response, aborted);
            end else if (choice < 90) begin
                axi_read(address, random_delay(), random_delay(), value, response, aborted);
            end else begin
                automatic logic [11:0] read_address = random_address();
                logic [1:0] write_response;
                bit         write_aborted;
                fork
                    axi_write(address, $urandom, strobes, 0, random_delay(), random_delay(),
                              write_response, write_aborted);
                    axi_read(read_address, 0, random_delay(), value, response, aborted);
                join
                if (!(write_accept_time < read_accept_time)) begin
                    error("read taken before the write presented with it");
                end
            end
        end
        section("3000 random transactions with random valid and ready delays");

        // random traffic with random resets of either domain
        model_checks = 1'b0;
        traffic_running = 1'b1;
        fork
            begin
                for (int trial = 0; trial < 2000; trial++) begin
                    persistent_master = $urandom_range(1) == 1;
                    if ($urandom_range(1) == 1) begin
                        axi_write(random_address(), $urandom, $urandom_range(99) < 85 ? 4'hf : 4'($urandom),
                                  random_delay(), random_delay(), random_delay(), response, aborted);
                    end else begin
                        axi_read(random_address(), random_delay(), random_delay(), value, response, aborted);
                    end
                    if (aborted) begin
                        aborted_transactions++;
                        drop_master();
                        wait (ctrl_pin_n);
                        wait_until_open();
                        performed.delete();
                    end
                end
                persistent_master = 1'b0;
                traffic_running = 1'b0;
            end
            begin
                while (traffic_running) begin
                    automatic int kind = $urandom_range(2);
                    repeat ($urandom_range(20, 120)) @(negedge ctrl_clk);
                    pulse_reset(kind != 1, kind != 0, $urandom_range(8, 20), $urandom_range(4, 10));
                end
            end
        join
        section("random traffic with random resets of either domain, master reset with the block or not");

        $display("  %0d transactions, %0d core accesses, %0d reads repeated after a control reset",
                 transactions, core_accesses, phantom_reads);
        $display("  with random resets: %0d transactions cut off, %0d requests held through a control reset",
                 aborted_transactions, held_through_reset);
        $display("  a ready overlapped the core reset in %0d clk cycles, at most %0d in a row",
                 overlap_cycles, longest_overlap);
        if (errors != 0) begin
            $fatal(1, "FAIL csr: %0d errors", errors);
        end
        $display("PASS csr: all cases");
        $finish;
    end

endmodule
