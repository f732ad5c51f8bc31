# the top's IR run is fed only under the bump pads, on the M9 straps
include = ["signoff/parakeet_mlse.limits.toml", "signoff/parakeet_mlse.bumps.toml"]
design = "design.json"

# the routed slice's views; CI's early run takes the placed slice's (build/mlse_slice/placed)
[vars]
slice_views = "build/mlse_slice"

# the die area of the outline frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 58457.4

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
