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

![routed block](doc/images/parakeet_mlse_routed.png)

The routed block (341.9 x 171.0 um) from run H, the release run of
runs/2026-12-25-release-1.1.rst, drawn by flow/layout_image.py from its
final DEF: the four slices in a row along the north, shown as their
abstracts, and the top's strip along the south edge with its two sample
SRAMs, the decision SRAM and its wiring. Every pin lies on the south edge.

## Status

Release 1.1 is commit b119d45. Its `make signoff` (run H,
runs/2026-12-25-release-1.1.rst) gives SIGNOFF PASS at `mlse_slice` and at
`parakeet_mlse`, and every own check passes: the layout check, the scan
flush of all 22 chains, the four-state reset, flat timing, the
per-instance IR report and the clock tree check. `signoff run
signoff/NAME.toml --release` passes at both levels on the same checkout,
and `make handoff` builds the hand-off folder from it. signoff/pending is
empty. Every figure below is run H's. Run H ran in a fresh clone; how its
stages map to the commits is in its record. Release 1.1 builds the top's
`clk` distribution for the strip instead of taking the tree builder's:
the top's registers now spread over 25.3 ps at SS (102.8 ps in release
1.0.2), the hold buffers fall from 1,580 to 538, the top's clock and
combinational power from 4.39 to 2.79 mW, and hold at FF rises from +0.6
to +9.7 ps after the flow's timer was correlated with sign-off's. Every
release 1.1 target is met (table below). Later commits change only the
documents and the run records.

| target | required | measured | source |
|---|---|---|---|
| throughput | at least 3.5 symbols per cycle | 3.500 | bench `test=workload` |
| setup, slice | 0 ps at SS | +234.0 ps (routed, extracted) | slice sign-off |
| hold, slice | 0 ps at FF | +7.0 ps | slice sign-off |
| setup, top | 0 ps at SS | +75.8 ps (slices by their views); flat +75.8 ps | top sign-off, checks/flat_timing |
| hold, top | 0 ps at FF | +9.7 ps; flat +8.1 ps | top sign-off, checks/flat_timing |
| slew | at most 320 ps | 0 pins over, worst 237.7 ps (top), 255.4 ps (slice) | sign-off `electrical` |
| port skew | at most 62.5 ps at SS | 7.4 ps top, 16.4 ps slice | sign-off `clocks` |
| clock slew | at most 60 ps at TT | 32.2 ps top, 33.8 ps slice | sign-off `clocks` |
| SLVT share | at most 25% of cells | 17.8% slice, 4.0% top (routed) | layout check |
| slice utilization | 52% at the start | 51.9% at the floorplan, 55.4% routed | layout check |
| channels | at most 12 um | 10.2 um | layout check |
| IR drop, slice grid | 0.5% of 0.7 V at peak power | 0.41% VDD, 0.36% VSS | slice sign-off `ir` |
| IR drop, top grid | 1.9% at peak power | 1.24% VDD, 1.20% VSS | top sign-off `ir` |
| IR drop per slice instance | 3% at 1.25 times peak power | worst 2.07% (`u_slice3`, VDD) | checks/ir_instances |
| die area (locked goal) | at most 58,457.4 um2 | 58,457.4 um2 | top sign-off `goals` |
| cells | estimate about 109,000; planned about 146,000 placed at 8 states (the planned size corrected to the measured one) | 138,361 placed (4 x 28,855 + 22,941); 144,012 synthesized; cells by unit in doc/specification.rst | sign-off `size`, runs/cell_counts.rst |
| scan chains | none longer than a slice chain (757) | slice 756 to 757, top 719 to 720 and 65 | layout check, checks/scan_flush |
| memory BIST | passes in simulation of the final netlist | `gatesim` passes at both levels | sign-off `gatesim` |
| mutants | 85% and 70% | slice 96.7% and 100%, top 100% and 90% | sign-off `mutants` |
| coverage | 90% lines and branches | slice 99.4% and 96.0%, top 99.6% and 98.7% | sign-off `coverage` |
| four-state reset | no control output unknown after reset | passes on the RTL and the final netlists | checks/reset_four_state |
| power | (for IR) | 71.37 mW at TT on the peak workload, 14.28 mW a slice (SRAM figures are estimates) | sign-off `power` |

Release 1.1's own targets, beyond the locked limits, against release 1.0.2:

| release 1.1 target | required | release 1.0.2 | release 1.1 | source |
|---|---|---|---|---|
| spread of the top's `clk` registers, routed, SS | at most 50 ps | 102.8 ps | 25.3 ps | checks/clock_tree |
| hold buffers in the top's final netlist | at most 800 | 1,580 | 538 | checks/clock_tree |
| hold at FF, both levels, both modes | at least +5 ps | top +0.6, slice +7.0 ps | top +9.7, slice +7.0 ps | sign-off `slack` |
| setup at SS, both levels | at least +60 ps | top +73.2, slice +234.0 ps | top +75.8, slice +234.0 ps | sign-off `slack` |
| flow's timer against sign-off, worst hold endpoints | within 1 ps, or margined | 4.5 ps off at the ECO | within 0.58 ps; 11 ps repair margin | runs/2026-12-25-release-1.1.rst |
| top's clock plus combinational power, TT | at most 4.39 mW | 3.40 + 0.99 mW | 1.86 + 0.93 mW | sign-off `power` |
| slices' registers against the top's mean, SS (flat) | chosen from the paths between the levels | -59.1 to -34.4 ps | -12.6 to +38.2 ps | checks/clock_tree |

## What is closed and what is open

Closed: the specification, register map and review table (doc/); the
reference model and cases; the RTL; the testbenches; constraints by level
and mode; the flow of both levels to GDS with an ECO stage that reroutes
only the nets it changes; 22 scan chains restitched by clock leaf after
the tree, with gated scan outputs and chain heads near the clock mean; the
top's `clk` distribution built for the strip;
sign-off of both levels in one clean run; the release and the hand-off
folder, whose timing views agree with flat timing within a few ps in every
port group; CI.

Open:

- The slices' feeds were chosen for the best hold over each slice's
  paths, which leaves `u_slice2`'s registers 38.2 ps after the top's mean
  at SS and 21.8 ps at FF (all paths pass, setup on them +287.5 ps). The
  slice's mean taken from its own sign-off reads 18 to 25 ps later than
  its registers timed flat, which was not traced.
- The flow's two-corner session drops the FF arc of RVT XOR2, XNOR2 and
  HAxp5 cells, and reads those paths up to 5.8 ps better than sign-off at
  FF; the top's ECO margin (11 ps) covers it rather than removing it.
- The ECO's router leaves two short markers that sign-off does not see;
  a longer detailed route cleared them in a trial, and the ECO was not
  changed.
- The block's views against flat timing are in doc/integration.rst; the
  residuals at SS of release 1.0.2 were not traced.

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | fcc37be | D | first SIGNOFF PASS at both levels from one clean `make signoff` |
| 1.0.1 | 0aa7aa0 | F | timing views corrected, within 2.8 ps of flat timing in the functional port groups |
| 1.0.2 | ec78387 | G | the block's views timed flat from both levels, within 4.5 ps in every port group, scan ports included |
| 1.1 | b119d45 | H | the top's `clk` distribution built for the strip (spread 25.3 ps), hold repair correlated with sign-off (+9.7 ps), 538 hold buffers, top clock and combinational power 2.79 mW |

The records of runs D, F, G and H are in runs/. An earlier release is rebuilt
from a clean checkout of its commit with `make signoff`, with the sign-off
command and the tools below installed, and `make handoff` then builds its
hand-off folder. `build/` belongs to the checkout, so a rebuild must not
share it (or a folder it links to) with another checkout.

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
| `make test` | every CI check (the test command that `.ci/run` calls): model tests, case check, unit tests, the four-state reset check on the RTL, the sign-off tool's `lock`, `design`, `bench`, `mutants` and `coverage` at both levels, the slice through global placement, the top placed on the placed slice's views, early sign-off of both levels, the floorplan check and its failure on a bad input |
| `make slice-final-views`, `make top-final-views` | a level routed to GDS with its hand-off views (LEF, Liberty per corner and, for the block, its early twin for hold, netlist, SPEF) |
| `make signoff` | both levels from this checkout to GDS, the sign-off command at each and the own checks; about 2 h 20 min on 15 cores, outside CI |
| `make handoff` | the hand-off folder from a `make signoff` run (GDS, LEF, Liberty, netlists, SPEF, SDC, IR maps, pin order, manifest) |
| `make check-layout` | the layout check on both routed levels |
| `make model-ports` | setup and hold at the block's timing models by port group, and their clock insertion |
| `python3 model/make_cases.py` | regenerates tests/cases/ |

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
| checks/ | the project's own sign-off scripts and `make signoff` |
| constraints/ | SDC by level and mode |
| flow/ | one Yosys or OpenROAD script per stage, settings and pin-order files |
| signoff/ | the locked limits and the sign-off configurations |
| runs/ | the run table and a record of each run that decided something |
