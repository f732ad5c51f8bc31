# Parakeet-MLSE

Parakeet-MLSE is the PAM4 maximum-likelihood sequence detector of an
oscilloscope acquisition ASIC, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C).
Equalized 8-bit samples enter as a 64-bit AXI4-Stream, eight per beat, and
the detected symbols leave in order as a 32-bit AXI4-Stream of sixteen 2-bit
decisions. Four identical hardened slices (`mlse_slice`, placed as
`u_slice0` to `u_slice3`) each run an 8-state reduced-state Viterbi
detector at one symbol per cycle on 256-symbol blocks with 16-symbol
overlaps. The top level (`parakeet_mlse`) stages the samples in two 256x64
SRAMs, deals the blocks, splices and counts the overlap disagreements,
buffers the decisions in a 128x64 SRAM and tracks the channel with a
decision-directed LMS loop. Control is AXI4-Lite on a 400 MHz clock
divided from the core clock. The block sustains 3.5 symbols per cycle.

![placed block](doc/images/parakeet_mlse_placed.png)

The placed block (341.9 x 171.0 um) at commit 5985681: the four slices in
a row along the north (shown as their abstracts) and the top's strip, with
its three SRAMs, along the south edge, where every pin lies. The routed
slice is in doc/images/mlse_slice_routed.png.

## Status

Not signed off. The slice `mlse_slice` is routed to GDS and its whole
sign-off run gives SIGNOFF PASS (28 checks, commit d85e41e); the top is
placed only, so the block is not signed off and the project's own scripts
(scan flush, four-state reset simulation, flat timing, per-instance IR)
are not written yet. Figures below
name the run that gave them (records in runs/).

| target | required | measured | run, commit |
|---|---|---|---|
| throughput | at least 3.5 symbols per cycle | 3.500 | bench `test=workload`, CI run of 9936aca |
| setup, `clk`, slice | 0 ps at SS | +235.1 ps (routed, extracted) | runs/2026-12-23-slice-route.rst, 3dbea6b |
| hold, slice | 0 ps at FF | +6.4 ps (routed, extracted) | runs/2026-12-23-slice-route.rst, 3dbea6b |
| setup, `clk`, top | 0 ps at SS | +266.1 ps (placed, ideal clocks) | runs/2026-12-23-placement.rst, 5985681 |
| setup, `ctrl_clk`, top | 0 ps at SS | +602.4 ps (placed, ideal clocks) | runs/2026-12-23-placement.rst, 5985681 |
| SLVT share | at most 25% of cells | 18.5% slice, 4.1% top (placed) | runs/2026-12-23-placement.rst, 5985681 |
| slice utilization | 52% at the start | 51.9% at the floorplan, 55.6% routed | doc/floorplan.rst; runs/2026-12-23-slice-route.rst |
| IR drop, slice | 0.5% of 0.7 V at peak power | 0.41%, fed at the top's M7 crossings | runs/2026-12-23-slice-route.rst, 3dbea6b |
| IR drop, top | 1.9% at peak power | not run | open |
| cells | about 109,000 | 144,107 synthesized (8 states) | runs/cell_counts.rst, 4d5a21d |
| memory BIST | passes in simulation of the final netlist | passes on the RTL, and on the slice's routed netlist; the block's final netlist does not exist yet | bench `test=bist`; runs/2026-12-23-slice-route.rst (`gatesim`) |
| mutants | 26 of 30, 14 of 20 control | slice 29/30 and 20/20, top 30/30 and 18/20 | runs/2026-12-23-function.rst, 9936aca |
| coverage | 90% lines and branches | slice 99.4% lines, 99.2% branches; top passes | runs/2026-12-23-function.rst |

## What is closed and what is open

Closed: the slice's sign-off (SIGNOFF PASS at d85e41e); the specification, register map and review table (doc/); the
bit-exact reference model and its generated cases; the RTL of every unit at
full size; the top-level testbench (12 runs) and the slice bench; the
constraints of both levels in both modes; the flow through placement at
both levels; the slice's scan chains, clock tree, routing, GDS and routed
views; CI.

Open, each listed in signoff/pending with its figure:
- The top is placed but has no clock tree, routing or GDS yet, so the
  block's sign-off has not run. The top's scan chains (16 to 19) are not
  stitched.
- The block has 144,107 cells after synthesis against about 109,000
  planned, with 8 trellis states, the size that comes nearest.
- The scan flush simulation, the four-state reset simulation of the block,
  flat timing and the per-instance IR report are not written yet.
- RTL freeze is not declared.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(signoff 1.6d), and OpenROAD, OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3.11
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. No file of the kit is copied into the
repository.

## Use

| command | what it does |
|---|---|
| `make test` | every CI check (the test command that `.ci/run` calls): model tests, case check, unit tests, the sign-off tool's `lock`, `design`, `bench` and `mutants` at both levels, the slice through global placement, early sign-off of both levels, the floorplan check and its failure on a bad input |
| `make slice-place`, `make top-place` | a level through placement |
| `make slice-final`, `make slice-final-views` | the slice routed to GDS, with its LEF and per-corner Liberty |
| `python3 model/make_cases.py` | regenerates tests/cases/ |
| `signoff run signoff/mlse_slice.toml` | the slice's sign-off, after `make slice-final-views` |

Stages rerun when the content of their inputs changes. `build/` holds every
result and may be a link to a folder elsewhere.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, floorplan, design review, verification, integration notes |
| rtl/ | Verilog, one module per file: rtl/slice, rtl/top, rtl/common (wrappers and shared engines) |
| tb/ | the top-level and slice testbenches, and the SRAM models |
| model/ | the reference model and the case generator |
| tests/ | generated cases, unit tests, the floorplan check's bad input, the CI driver |
| constraints/ | SDC by level and mode |
| flow/ | one Yosys or OpenROAD script per stage, settings and pin-order files |
| signoff/ | the locked limits and the sign-off configurations |
| runs/ | the run table and a record of each run that decided something |
