include = "signoff/mlse_slice.limits.toml"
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
