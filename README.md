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

The routed block (341.9 x 171.0 um) from run G, the release run of
runs/2026-12-25-release-1.0.2.rst, drawn by flow/layout_image.py from its
final DEF: the four slices in a row along the north, shown as their
abstracts, and the top's strip along the south edge with its two sample
SRAMs, the decision SRAM and its wiring. Every pin lies on the south edge.

## Status

Release 1.0.2 is commit ec78387. Its `make signoff` (run G) gives SIGNOFF
PASS at `mlse_slice` and at `parakeet_mlse`, and every own check passes:
the layout check, the scan flush of all 22 chains, the four-state reset,
flat timing and the per-instance IR report. `signoff run
signoff/NAME.toml --release` passes at both levels on the same checkout,
and `make handoff` builds the hand-off folder from it. signoff/pending is
empty. Every figure below is run G's. Run G ran in a fresh clone; how its
stages map to the commits is in its record. Release 1.0.2 replaces the
timing views of release 1.0.1 (commit 0aa7aa0, run F), which differed
from flat timing at the scan ports by up to 17 ps. The block's views now
agree with flat timing within 1.3 ps at FF, 2.4 ps at TT and 4.5 ps at SS
in every port group. Later commits change only the documents and the run
records.

| target | required | measured | source |
|---|---|---|---|
| throughput | at least 3.5 symbols per cycle | 3.500 | bench `test=workload` |
| setup, slice | 0 ps at SS | +234.0 ps (routed, extracted) | slice sign-off |
| hold, slice | 0 ps at FF | +7.0 ps | slice sign-off |
| setup, top | 0 ps at SS | +73.2 ps (slices by their views); flat +73.2 ps | top sign-off, checks/flat_timing |
| hold, top | 0 ps at FF | +0.6 ps; flat +0.6 ps | top sign-off, checks/flat_timing |
| slew | at most 320 ps | 0 pins over, worst 255.2 ps (top), 255.4 ps (slice) | sign-off `electrical` |
| port skew | at most 62.5 ps at SS | 26.4 ps top, 16.4 ps slice | sign-off `clocks` |
| clock slew | at most 60 ps at TT | 43.6 ps top, 33.8 ps slice | sign-off `clocks` |
| SLVT share | at most 25% of cells | 17.8% slice, 4.2% top (routed) | layout check |
| slice utilization | 52% at the start | 51.9% at the floorplan, 55.4% routed | layout check |
| channels | at most 12 um | 10.2 um | layout check |
| IR drop, slice grid | 0.5% of 0.7 V at peak power | 0.41% VDD, 0.36% VSS | slice sign-off `ir` |
| IR drop, top grid | 1.9% at peak power | 1.31% VDD, 1.40% VSS | top sign-off `ir` |
| IR drop per slice instance | 3% at 1.25 times peak power | worst 2.07% (`u_slice3`, VDD) | checks/ir_instances |
| die area (locked goal) | at most 58,457.4 um2 | 58,457.4 um2 | top sign-off `goals` |
| cells | estimate about 109,000; planned about 146,000 placed at 8 states (the planned size corrected to the measured one) | 139,857 placed (4 x 28,855 + 24,437); 144,012 synthesized; cells by unit in doc/specification.rst | sign-off `size`, runs/cell_counts.rst |
| scan chains | none longer than a slice chain (757) | slice 756 to 757, top 719 to 720 and 65 | layout check, checks/scan_flush |
| memory BIST | passes in simulation of the final netlist | `gatesim` passes at both levels | sign-off `gatesim` |
| mutants | 85% and 70% | slice 96.7% and 100%, top 100% and 90% | sign-off `mutants` |
| coverage | 90% lines and branches | slice 99.4% and 96.0%, top 99.6% and 98.7% | sign-off `coverage` |
| four-state reset | no control output unknown after reset | passes on the RTL and the final netlists | checks/reset_four_state |
| power | (for IR) | 72.96 mW at TT on the peak workload, 14.28 mW a slice (SRAM figures are estimates) | sign-off `power` |

## What is closed and what is open

Closed: the specification, register map and review table (doc/); the
reference model and cases; the RTL; the testbenches; constraints by level
and mode; the flow of both levels to GDS with an ECO stage that reroutes
only the nets it changes; 22 scan chains restitched by clock leaf after
the tree, with gated scan outputs and chain heads near the clock mean;
sign-off of both levels in one clean run; the release and the hand-off
folder, whose timing views agree with flat timing within a few ps in every
port group; CI.

Open:

- The thinnest margin is hold at FF at the top: +0.6 ps, from
  `reg_rdata[14]` to `s_axil_rdata[14]`, in sign-off and in flat timing.
  It passes, and any layout change can move it.
- The block's views read up to 4.5 ps more optimistic than flat timing at
  SS (the scan inputs' hold and the handshakes); these residuals were not
  traced (doc/integration.rst).
- The spread of the top's `clk` registers (100.1 ps at SS routed) was not
  narrowed further than run C's methods reach
  (runs/2026-12-24-closure.rst).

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
| `make signoff` | both levels from this checkout to GDS, the sign-off command at each and the own checks; about 3 hours on 15 cores, outside CI |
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
