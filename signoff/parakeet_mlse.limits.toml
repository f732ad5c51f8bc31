# parakeet_mlse: the Parakeet-MLSE block, with four mlse_slice partitions
kind = "block"
kit = "asap7"
cells = 26000                  # twice the top's own estimate of 13,000 cells

[limits]
ir_drop_pct = 1.9              # top share of 2.4% at peak power, which is 3% of 0.7 V at 1.25 times peak

[power]
macro_mw.fakeram_256x64 = 1.6  # sample SRAM accessed every cycle
macro_mw.fakeram7_128x64 = 1.2 # decision SRAM accessed every cycle

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# clocks, scan shift
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ctrl_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# ports, functional
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
load_ff = 10.0

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
load_ff = 5.0

# ports, scan shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 3.5

# the outline frozen with the RTL: 341.928 x 170.964 um
[[goal]]
figure = "die_area_um2"
max = 58457.4
