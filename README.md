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

The routed block (341.9 x 171.0 um) from run J, the release run of
runs/2026-12-26-release-1.3.rst, drawn by flow/layout_image.py from its
final DEF: the four slices in a row along the north, shown as their
abstracts, and the top's strip along the south edge with its two sample
SRAMs, the decision SRAM and its wiring. The magenta frames are the top's
spare sets. Every pin lies on the south edge.

## Status

Release 1.3 is commit 9d2a2d0. Its `make signoff` (run J,
runs/2026-12-26-release-1.3.rst), run in a clone at that commit, gives
SIGNOFF PASS at `mlse_slice` and at `parakeet_mlse`, and every own check
passes. The clone's flow stages had been built there by earlier starts of
the same run at commits 30f66b6 and 6d1918c, whose stage inputs are this
commit's, and were up to date. The own checks are the layout check, the
scan flush of all 22 chains, the four-state reset, flat timing, the
per-instance IR report and the clock tree check. `signoff run
signoff/NAME.toml --release` passes at both levels in the same clone, and
`make handoff` builds the hand-off folder from it. signoff/pending is
empty. Every figure below is run J's. Later
commits add the documents and the run record, and change no input of a
`make signoff` stage.

Release 1.3 mends two faults of release 1.2's RTL and one of its
per-instance IR figure. The control port now hands a write to the core
only at its handshake, so a write that a master in reset withdraws has no
effect, and a `TAP` write that lands while an LMS step is under way is
kept through that step. The per-instance IR figure is now taken from a
flat solution of both levels' grids. The ECO stage no longer leaves nets
without wires in its second round. The slice is release 1.2's, unchanged.
The top still misses release 1.2's setup target (+3.1 ps at SS against
60), and keeps four router markers that sign-off does not find.

| target | required | measured | source |
|---|---|---|---|
| throughput | at least 3.5 symbols per cycle | 3.500 | bench `test=workload` |
| setup, slice | 0 ps at SS | +231.5 ps (routed, extracted) | slice sign-off |
| hold, slice | 0 ps at FF | +5.4 ps | slice sign-off |
| setup, top | 0 ps at SS | +3.1 ps (slices by their views); flat +3.1 ps | top sign-off, checks/flat_timing |
| hold, top | 0 ps at FF | +9.9 ps; flat +6.7 ps | top sign-off, checks/flat_timing |
| slew | at most 320 ps | 0 pins over, worst 234.9 ps (top), 251.9 ps (slice) | sign-off `electrical` |
| port skew | at most 62.5 ps at SS | 15.1 ps top, 13.2 ps slice (worst mode) | sign-off `clocks` |
| clock slew | at most 60 ps at TT | 31.6 ps top, 35.5 ps slice | sign-off `clocks` |
| SLVT share | at most 25% of cells | 17.7% slice, 3.1% top (routed) | layout check |
| slice utilization | 52% at the start | 51.9% at the floorplan, 55.7% routed | layout check |
| channels | at most 12 um | 10.2 um | layout check |
| IR drop, slice grid | 0.5% of 0.7 V at peak power | 0.41% VDD, 0.36% VSS | slice sign-off `ir` |
| IR drop, top grid | 1.9% at peak power | 1.26% VDD, 1.17% VSS | top sign-off `ir` |
| IR drop per slice instance | 3% at 1.25 times peak power | worst 2.14% (`u_slice3`, VSS), both grids solved flat | checks/ir_instances |
| die area (locked goal) | at most 58,457.4 um2 | 58,457.4 um2 | top sign-off `goals` |
| cells | estimate about 109,000; planned about 146,000 placed at 8 states (the planned size corrected to the measured one) | 140,219 placed (4 x 29,130 + 23,699), spares included; 144,135 synthesized; cells by unit in doc/specification.rst | sign-off `size`, runs/cell_counts.rst |
| scan chains | none longer than a slice chain (761 with its spare flops) | slice 760 to 761, top 725 to 726 and 68 | layout check, checks/scan_flush |
| memory BIST | passes in simulation of the final netlist | `gatesim` passes at both levels | sign-off `gatesim` |
| mutants | 85% and 70% | slice 96.7% and 100%, top 100% and 90% | sign-off `mutants` |
| coverage | 90% lines and branches | slice 99.4% and 96.0%, top 99.6% and 97.5% (each level's own bench) | sign-off `coverage` |
| four-state reset | no control output unknown after reset | passes on the RTL and the final netlists | checks/reset_four_state |
| power | (for IR) | 71.59 mW at TT on the peak workload, 14.31 mW a slice (SRAM figures are estimates) | sign-off `power` |

Release 1.3's own targets, against release 1.2 (run I):

| release 1.3 target | required | release 1.2 | release 1.3 | source |
|---|---|---|---|---|
| a write withdrawn before its handshake | no effect on any register | applied | no effect | tests/control `csr` |
| a `TAP` write during an LMS step | kept through the step, later steps from it | corrected from the old taps | kept | tests/control `lms` |
| per-instance IR figure | an upper bound, at most 3% at 1.25 times peak power | two-level sum with the top's macro node, 2.07% | flat solution of both grids, worst 2.14% (`u_slice3`, VSS); the sum read up to 2.03 mV low on VSS | checks/ir_instances |
| nets without wires after the ECO | none, checked by the stage | not checked | none | flow/eco.tcl |
| release 1.2's targets | as release 1.2 | | spare reach 23.3 um slice, 22.2 um top; top spread 39.4 ps SS; 650 hold buffers; hold +9.9 top, +5.4 slice; top clock plus combinational power 1.93 + 0.94 mW; setup +3.1 ps top (missed, 60), +231.5 ps slice; top router markers 4 (missed, none) | sign-off, checks/clock_tree, layout check |

## What is closed and what is open

Closed: the specification, register map and review table (doc/); the
reference model and cases; the RTL; the testbenches; constraints by level
and mode; the flow of both levels to GDS with an ECO stage that reroutes
only the nets it changes; 22 scan chains restitched by clock leaf after
the tree, with gated scan outputs and chain heads near the clock mean; the
top's `clk` distribution built for the strip; spare sets at both levels
within 25 um of every register; the change stage for metal-only changes,
tried at both levels on release 1.2; sign-off of both levels in one clean
run; the release and the hand-off folder, whose timing views agree with
flat timing within a few ps in every port group; CI.

Open:

- Setup at SS at the top is +3.1 ps, against release 1.2's own target of
  60 ps (release 1.1 +75.8, release 1.2 +10.5; sign-off passes). The worst
  path runs from `m_axis_tready` to the decision buffer's clock gate
  copies through a port hold buffer (30 ps) and a 66-load repair buffer
  whose 105 ps slew costs the next gate 132 ps. No fix was tried.
- The top's ECO leaves four router markers between nets that it routed
  (`_03368_`, `_03372_`, `_10445_`, `_14472_`, `net1462`, `net1485`,
  `net2676`, `net2683`). Sign-off's `routing`, `drc` and `lvs` find no
  fault there. Release 1.2 kept one after three attempts.
- Against release 1.2, the top's port skew rose from 11.0 to 15.1 ps, the
  spread of its `clk` registers from 31.9 to 39.4 ps and its hold buffers
  from 562 to 650, all within their limits. The slice's clock slew stays
  5.1% above release 1.1's (35.5 ps).
- Two control mutants of the top survive the top-level bench: a constant
  inverted in `march_c.v`'s memory enable at the end of a march (line 64),
  and one in the packer's `tail_valid` clear (`packer.v` line 198). Both
  survived in release 1.2 as well, and the top-level bench was not
  changed in this release.
- The slices' feeds leave `u_slice2`'s registers later than the top's mean
  at SS and `u_slice3`'s earlier (flat, all paths pass); the slice's mean
  taken from its own sign-off reads 18 to 25 ps later than its registers
  timed flat, which was not traced.
- The flow's two-corner session drops the FF arc of RVT XOR2, XNOR2 and
  HAxp5 cells, and reads those paths up to 5.8 ps better than sign-off at
  FF; the top's ECO margin (11 ps) covers it rather than removing it.
- The change stage's comparison is proved only where it matches nets; its
  patch is checked by 512 random patterns before it is applied, and the
  change's `equiv` is the proof. Its trials, eco/trial_slice and
  eco/trial_top, run at commit b067187 on release 1.2's databases and were
  not run on release 1.3 (trial_top's patch is written against release
  1.2's control slave).
- The BIST timing that the documents give (`DONE` 2,569 `clk` cycles
  after the START handshake) was measured in an RTL simulation of bench
  `bist` with a monitor that is not committed.

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | fcc37be | D | first SIGNOFF PASS at both levels from one clean `make signoff` |
| 1.0.1 | 0aa7aa0 | F | timing views corrected, within 2.8 ps of flat timing in the functional port groups |
| 1.0.2 | ec78387 | G | the block's views timed flat from both levels, within 4.5 ps in every port group, scan ports included |
| 1.1 | b119d45 | H | the top's `clk` distribution built for the strip (spread 25.3 ps), hold repair correlated with sign-off (+9.7 ps), 538 hold buffers, top clock and combinational power 2.79 mW |
| 1.2 | 12dbc30 | I | spare sets at both levels for metal-only changes (every register within 23.3 um of a set), ECO routing without the tree's double-spacing rule; the change stage, tried at both levels, in later commits |
| 1.3 | 9d2a2d0 | J | control-port writes only at their handshake, TAP writes kept through an LMS step, per-instance IR from a flat solution of both grids, ECO without open nets |

The records of runs D, F, G, H, I and J are in runs/. An earlier release is rebuilt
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
