# the feed points: the slice's IR run is fed only where the top's M7 straps
# cross its M6 straps, so the drop along M6 between them counts here
include = ["signoff/mlse_slice.limits.toml", "signoff/mlse_slice.sources.toml"]
design = "designs/mlse_slice.json"

[files]
synth = "build/mlse_slice/synth.v"
odb = "build/mlse_slice/6_final.odb"
gds = "build/mlse_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mlse_slice.scan_shift.sdc"]

# Slice port budgets: every slice port is registered next to its pin and faces a
# register of the top's strip just south of the slice, so 40% of the period is
# left outside; the top's drivers and loads are its own strip cells.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x32"
model = "tb/models/fakeram7_256x32.v"

# the top's memories, needed only by the top-level bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

[[macro]]
name = "fakeram7_128x64"
model = "tb/models/fakeram7_128x64.v"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

# the slice's own testbench, from the slice vectors
[[extra_bench]]
top = "mlse_slice_tb"
files = ["tb/mlse_slice_tb.sv"]
plusargs = ["+test=blocks", "+test=gaps", "+test=bist", "+test=reset"]

# the clock gates take scan_en as their test enable, and the slice's reset
# arrives already synchronized from the top, so no logic of the slice needs
# test_mode; the port stays so that every slice keeps the block's test pins
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode has no use inside the slice; its reset synchronizers sit at the top"
