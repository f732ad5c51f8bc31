include = "signoff/parakeet_mlse.limits.toml"
design = "design.json"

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
lef = "build/mlse_slice/mlse_slice.lef"
gds = "build/mlse_slice/6_final.gds"
lib = { slow = "build/mlse_slice/mlse_slice_SS.lib", typical = "build/mlse_slice/mlse_slice_TT.lib", fast = "build/mlse_slice/mlse_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties the top's scan_out low"
