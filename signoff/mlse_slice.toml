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
