# the level as changed, in the change's copy: the copy's own files (its resynthesized netlist, the changed
# database and GDS) against the released database
include = ["signoff/mlse_slice.toml"]

[frozen]
start = "build/release/mlse_slice/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every released cell, fill included, with its master and place, and moves no pin"

# the change's own targets: nothing placed, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
