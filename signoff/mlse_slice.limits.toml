# mlse_slice: the hardened slice of Parakeet-MLSE, placed four times
kind = "block"
kit = "asap7"
cells = 48000                  # twice the slice's estimate of 24,000 cells

[limits]
ir_drop_pct = 0.5              # slice share of 2.4% at peak power, which is 3% of 0.7 V at 1.25 times peak

[power]
macro_mw.fakeram7_256x32 = 1.0 # survivor SRAM accessed every cycle

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
