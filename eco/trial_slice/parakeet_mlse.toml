# the level as changed, in the change's copy: the copy's own files (its resynthesized netlist, the changed
# database and GDS) against the released database
include = ["signoff/parakeet_mlse.toml"]

# A slice change leaves the top's database as released, byte for byte, and only the slice's GDS inside
# the top's changes. The command refuses a start that is the final layout itself, so the start is the
# released DEF, written from the same database.
[frozen]
start = "build/release/parakeet_mlse/6_final.def"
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
