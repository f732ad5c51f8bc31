# the top's IR run is fed only under the bump pads, on the M9 straps
include = ["signoff/parakeet_mlse.limits.toml", "signoff/parakeet_mlse.bumps.toml"]
design = "design.json"

# the routed slice's views; CI's early run takes the placed slice's (build/mlse_slice/placed)
[vars]
slice_views = "build/mlse_slice"

[files]
synth = "build/parakeet_mlse/synth.v"
odb = "build/parakeet_mlse/6_final.odb"
gds = "build/parakeet_mlse/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/parakeet_mlse.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/parakeet_mlse.scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

[[macro]]
name = "fakeram7_128x64"
model = "tb/models/fakeram7_128x64.v"

[[macro]]
name = "fakeram7_256x32"
model = "tb/models/fakeram7_256x32.v"

[[macro]]
name = "mlse_slice"
lef = "$slice_views/mlse_slice.lef"
gds = "build/mlse_slice/6_final.gds"
lib = { slow = "$slice_views/mlse_slice_SS.lib", typical = "$slice_views/mlse_slice_TT.lib", fast = "$slice_views/mlse_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties the top's scan_out low"

# the register map's interface
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two low address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["s_axil_arprot", "s_axil_awprot"]
reason = "the slave ignores the protection type (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register field lies above bit 11"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10)"

# both reset pins are asynchronous and enter two-flop synchronizers; in test modes the pins drive the
# resets directly
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.capture"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the core domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_ctrl_reset.u_sync.capture"]
modes = ["func"]
reason = "ctrl_rst_n is asynchronous at the pin and enters the control domain's two-flop reset synchronizer"

# the core reset released before the control reset, from random flop contents; design.json already holds
# the tool's limit of twelve bench runs, so these count for coverage and mutants
[[extra_bench]]
top = "parakeet_mlse_tb"
files = ["tb/parakeet_mlse_tb.sv"]
inc = ["rtl"]
plusargs = ["+test=reset_order +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
            "+test=reset_order +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
            "+test=reset_order +seed=3 +verilator+rand+reset+2 +verilator+seed+3"]
