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

The routed block (341.9 x 171.0 um) from run I, the release run of
runs/2026-12-25-release-1.2.rst, drawn by flow/layout_image.py from its
final DEF: the four slices in a row along the north, shown as their
abstracts, and the top's strip along the south edge with its two sample
SRAMs, the decision SRAM and its wiring. The magenta frames are the top's
spare sets. Every pin lies on the south edge.

## Status

Release 1.2 is commit 12dbc30. Its `make signoff` (run I,
runs/2026-12-25-release-1.2.rst), one run of that commit from start to
finish in a fresh clone, gives SIGNOFF PASS at `mlse_slice` and at
`parakeet_mlse`, and every own check passes: the layout check, the scan
flush of all 22 chains, the four-state reset, flat timing, the
per-instance IR report and the clock tree check. `signoff run
signoff/NAME.toml --release` passes at both levels on the same checkout,
and `make handoff` builds the hand-off folder from it. signoff/pending is
empty. Every figure below is run I's. Release 1.2 adds spare cells to both
levels for metal-only changes (17 sets in the slice and 27 at the top,
every register within 23.3 um of a complete set, 1.1% and 2.3% of the
placed cells) and a change stage, `make change`, which was tried once at
each level on run I's databases and signed off there. Later commits add the change stage, its trials and the documents, and
change no input of a `make signoff` stage. Release 1.2 misses
some of its own targets, listed under Open: setup at SS at the top is
+10.5 ps against 60, the clock slew of both levels and the top's worst
slew are 2.8 to 5.9% above release 1.1's figures, the top's port skew
rose from 7.4 to 11.0 ps in the functional mode, and the top keeps one
router marker.

| target | required | measured | source |
|---|---|---|---|
| throughput | at least 3.5 symbols per cycle | 3.500 | bench `test=workload` |
| setup, slice | 0 ps at SS | +231.5 ps (routed, extracted) | slice sign-off |
| hold, slice | 0 ps at FF | +5.4 ps | slice sign-off |
| setup, top | 0 ps at SS | +10.5 ps (slices by their views); flat +10.5 ps | top sign-off, checks/flat_timing |
| hold, top | 0 ps at FF | +11.0 ps; flat +6.7 ps | top sign-off, checks/flat_timing |
| slew | at most 320 ps | 0 pins over, worst 244.3 ps (top), 251.9 ps (slice) | sign-off `electrical` |
| port skew | at most 62.5 ps at SS | 11.0 ps top, 13.2 ps slice (worst mode) | sign-off `clocks` |
| clock slew | at most 60 ps at TT | 34.2 ps top, 35.5 ps slice | sign-off `clocks` |
| SLVT share | at most 25% of cells | 17.7% slice, 3.9% top (routed) | layout check |
| slice utilization | 52% at the start | 51.9% at the floorplan, 55.7% routed | layout check |
| channels | at most 12 um | 10.2 um | layout check |
| IR drop, slice grid | 0.5% of 0.7 V at peak power | 0.41% VDD, 0.36% VSS | slice sign-off `ir` |
| IR drop, top grid | 1.9% at peak power | 1.25% VDD, 1.15% VSS | top sign-off `ir` |
| IR drop per slice instance | 3% at 1.25 times peak power | worst 2.07% (`u_slice3`, VDD) | checks/ir_instances |
| die area (locked goal) | at most 58,457.4 um2 | 58,457.4 um2 | top sign-off `goals` |
| cells | estimate about 109,000; planned about 146,000 placed at 8 states (the planned size corrected to the measured one) | 140,033 placed (4 x 29,130 + 23,513), spares included; 144,012 synthesized; cells by unit in doc/specification.rst | sign-off `size`, runs/cell_counts.rst |
| scan chains | none longer than a slice chain (761 with its spare flops) | slice 760 to 761, top 724 to 725 and 68 | layout check, checks/scan_flush |
| memory BIST | passes in simulation of the final netlist | `gatesim` passes at both levels | sign-off `gatesim` |
| mutants | 85% and 70% | slice 96.7% and 100%, top 100% and 90% | sign-off `mutants` |
| coverage | 90% lines and branches | slice 99.4% and 96.0%, top 99.6% and 98.7% | sign-off `coverage` |
| four-state reset | no control output unknown after reset | passes on the RTL and the final netlists | checks/reset_four_state |
| power | (for IR) | 71.55 mW at TT on the peak workload, 14.31 mW a slice (SRAM figures are estimates) | sign-off `power` |

Release 1.2's own targets, against release 1.1 (run H):

| release 1.2 target | required | release 1.1 | release 1.2 | source |
|---|---|---|---|---|
| reach of the spare sets | every register within 25 um of every cell of a complete set | no spares | 23.3 um slice, 23.3 um top | layout check |
| spare cells | reported | none | 327 a slice (1.12% of its placed cells, 32.8 um2), 549 at the top (2.33%, 55.1 um2) | layout check |
| spares' power at TT | reported | none | leakage 0.14 uW a slice and 0.24 uW at the top, total 17.3 and 28.9 uW | `make spare-power` |
| spread of the top's `clk` registers, routed, SS | at most 50 ps | 25.3 ps | 31.9 ps | checks/clock_tree |
| hold buffers in the top's final netlist | at most 800 | 538 | 562 | checks/clock_tree |
| hold at FF, both levels, both modes | at least +5 ps | top +9.7, slice +7.0 ps | top +11.0, slice +5.4 ps | sign-off `slack` |
| setup at SS, both levels | at least +60 ps | top +75.8, slice +234.0 ps | top +10.5 (missed), slice +231.5 ps | sign-off `slack` |
| top's clock plus combinational power, TT | at most 4.39 mW | 1.86 + 0.93 mW | 1.91 + 0.92 mW | sign-off `power` |
| other released figures | within 2% of release 1.1's | | IR per instance 2.07% (2.07%), SLVT, coverage and mutants unchanged or better; clock slew top 34.2 ps (32.2, +5.9%) and slice 35.5 ps (33.8, +5.1%), top port skew 11.0 ps at SS in both modes (7.4 ps functional and 10.5 ps in scan shift), top worst slew 244.3 ps (237.7, +2.8%) missed | sign-off |
| router markers in the final databases | none | top 2 | slice 0, top 1 (missed) | layout check |
| change stage tried at each level | signed off | no stage | both trials pass every check run at both levels | runs/2026-12-25-release-1.2.rst |

## What is closed and what is open

Closed: the specification, register map and review table (doc/); the
reference model and cases; the RTL; the testbenches; constraints by level
and mode; the flow of both levels to GDS with an ECO stage that reroutes
only the nets it changes; 22 scan chains restitched by clock leaf after
the tree, with gated scan outputs and chain heads near the clock mean; the
top's `clk` distribution built for the strip; spare sets at both levels
within 25 um of every register; the change stage for metal-only changes,
tried at both levels; sign-off of both levels in one clean run; the
release and the hand-off folder, whose timing views agree with flat timing
within a few ps in every port group; CI.

Open:

- Setup at SS at the top is +10.5 ps, against release 1.1's +75.8 ps and
  the release's own target of 60 ps (sign-off passes). The worst path runs
  from `m_axis_tready` to the decision buffer's clock gate copies, as in
  release 1.1, and now carries a hold buffer at the port (30 ps) and a
  66-load repair buffer whose 106 ps slew costs the next gate 145 ps. The
  spares changed the strip's placement, and the ECO's hold repair put the
  buffer on the port. No fix was tried in this release.
- The clock slew rose by 5.1% in the slice (35.5 ps at `taps[11]`, the
  south edge's tap registers) and by 5.9% at the top (34.2 ps), where the
  spare flops joined the leaves; the top's port skew rose from 7.4 to
  11.0 ps in the functional mode, and its worst slew by 2.8% (244.3 ps at
  the same 66-load net). Each is within its limit, above the release's 2%
  target, and untried.
- The top's ECO leaves one short marker on M2 between two nets that it
  routed (`net2525`, `_24098_`), in the register file's cluster of flops
  and hold buffers. Three attempts did not clear it: five rounds of twenty
  iterations on the kept nets beside it, routing the marker's own nets
  again (in the release), and routing again every net with a pin within
  2 um (a scratch run, not kept). Sign-off's `routing`, `drc` and `lvs`
  find no fault there. The slice's ECO, which had kept 50 markers of the
  tree's double-spacing rule, ends with none since the rule is taken off
  before its routing.
- The slices' feeds leave `u_slice2`'s registers 26.4 ps after the top's
  mean at SS and `u_slice3`'s 24.8 ps before it (flat, all paths pass).
  The slice's mean taken from its own sign-off reads 18 to 25 ps later
  than its registers timed flat, which was not traced.
- The flow's two-corner session drops the FF arc of RVT XOR2, XNOR2 and
  HAxp5 cells, and reads those paths up to 5.8 ps better than sign-off at
  FF; the top's ECO margin (11 ps) covers it rather than removing it. The
  spares' XOR2 and XNOR2 are LVT, whose arcs both corners carry.
- The change stage's comparison is proved only where it matches nets; its
  patch is checked by 512 random patterns before it is applied, and the
  change's `equiv` is the proof. The top trial's patch reached 72 um from
  one spare to its farthest pin.
- The block's views against flat timing are in doc/integration.rst; the
  residuals at SS of release 1.0.2 were not traced.

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | fcc37be | D | first SIGNOFF PASS at both levels from one clean `make signoff` |
| 1.0.1 | 0aa7aa0 | F | timing views corrected, within 2.8 ps of flat timing in the functional port groups |
| 1.0.2 | ec78387 | G | the block's views timed flat from both levels, within 4.5 ps in every port group, scan ports included |
| 1.1 | b119d45 | H | the top's `clk` distribution built for the strip (spread 25.3 ps), hold repair correlated with sign-off (+9.7 ps), 538 hold buffers, top clock and combinational power 2.79 mW |
| 1.2 | 12dbc30 | I | spare sets at both levels for metal-only changes (every register within 23.3 um of a set), ECO routing without the tree's double-spacing rule; the change stage, tried at both levels, in later commits |

The records of runs D, F, G, H and I are in runs/. An earlier release is rebuilt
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
| `make change CHANGE=NAME`, `make change-signoff CHANGE=NAME` | the metal-only change eco/NAME on the released databases in build/, in a copy, and its sign-off (doc/integration.rst, Metal-only changes); `python3 tests/cases/change/run_cases.py` runs the comparison's netlist cases |
| `make spare-power` | the spare cells' power at TT from both levels' sign-off |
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
