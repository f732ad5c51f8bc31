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

The routed block (341.9 x 171.0 um) from run L, the release run of
runs/2026-12-26-release-1.5.rst, drawn by flow/layout_image.py from its
final DEF: the four slices in a row along the north, shown as their
abstracts, and the top's strip along the south edge with its two sample
SRAMs, the decision SRAM and its wiring. The magenta frames are the top's
spare sets. Every pin lies on the south edge.

## Status

Release 1.5 is commit ef0e346. One `make signoff` of that commit (run L,
runs/2026-12-26-release-1.5.rst), started in a fresh clone with an empty
build folder, gives SIGNOFF PASS at `mlse_slice` and at `parakeet_mlse`,
and every own check passes, so release 1.5 is signed off. The own checks
are the layout check, the scan flush of all 22 chains, the four-state reset, flat timing, the per-instance IR
report and the clock tree check. `signoff run signoff/NAME.toml
--release` passes at both levels in the same clone, and `make handoff`
builds the hand-off folder from it. Every figure below is run L's. Later
commits add the documents and the run record, and change no input of a
`make signoff` stage.

Release 1.5 lays the top out again from its ECO stage on, to mend what
release 1.4 lost against release 1.2's figures. The ECO sizes and moves
the port registers' clock leaves only within the clock tree stage's slew
bound, repairs the top's signals to 240 ps at SS on the extracted wires,
and routes the markers that its rounds leave in a session of its own. The
top's register clock slew at TT is 32.5 ps (release 1.4 36.6), its
worst slew 241.6 ps (246.9), and its final database has no
router marker (release 1.4 three). The RTL, the slice and every stage of the top
before the ECO are release 1.4's.

| target | required | measured | source |
|---|---|---|---|
| throughput | at least 3.5 symbols per cycle | 3.500 | bench `test=workload` |
| setup, slice | 0 ps at SS | +231.5 ps (routed, extracted) | slice sign-off |
| hold, slice | 0 ps at FF | +5.4 ps | slice sign-off |
| setup, top | 0 ps at SS | +63.0 ps (slices by their views); flat +63.0 ps | top sign-off, checks/flat_timing |
| hold, top | 0 ps at FF | +6.6 ps; flat +6.6 ps | top sign-off, checks/flat_timing |
| slew | at most 320 ps | 0 pins over, worst 241.6 ps (top), 251.9 ps (slice) | sign-off `electrical` |
| port skew | at most 62.5 ps at SS | 6.6 ps top, 13.2 ps slice (worst mode and corner) | sign-off `clocks` |
| clock slew | at most 60 ps at TT | 32.5 ps top, 35.5 ps slice | sign-off `clocks` |
| SLVT share | at most 25% of cells | 17.7% slice, 3.1% top (routed) | layout check |
| slice utilization | 52% at the start | 51.9% at the floorplan, 55.7% routed | layout check |
| channels | at most 12 um | 10.2 um | layout check |
| IR drop, slice grid | 0.5% of 0.7 V at peak power | 0.41% VDD, 0.36% VSS | slice sign-off `ir` |
| IR drop, top grid | 1.9% at peak power | 1.27% VDD, 1.16% VSS | top sign-off `ir` |
| IR drop per slice instance | 3% at 1.25 times peak power | worst 2.14% (`u_slice3`, VSS), both grids solved flat | checks/ir_instances |
| die area (locked goal) | at most 58,457.4 um2 | 58,457.4 um2 | top sign-off `goals` |
| cells | estimate about 109,000; planned about 146,000 placed at 8 states (the planned size corrected to the measured one) | 140,177 placed (4 x 29,130 + 23,657), spares included; 144,135 synthesized; cells by unit in doc/specification.rst | sign-off `size`, runs/cell_counts.rst |
| scan chains | none longer than a slice chain (761 with its spare flops) | slice 760 to 761, top 725 to 726 and 68 | layout check, checks/scan_flush |
| memory BIST | passes in simulation of the final netlist | `gatesim` passes at both levels | sign-off `gatesim` |
| mutants | 85% and 70% | slice 96.7% and 100%, top 100% and 90% | sign-off `mutants` |
| coverage | 90% lines and branches | slice 99.4% and 96.0%, top 99.6% and 98.7% (each level's own bench) | sign-off `coverage` |
| four-state reset | no control output unknown after reset | passes on the RTL and the final netlists | checks/reset_four_state |
| power | (for IR) | 71.59 mW at TT on the peak workload, 14.31 mW a slice (SRAM figures are estimates) | sign-off `power` |

Every target of the releases so far, with the figure that release 1.4
(run K) and release 1.5 (run L) reached. Where a release missed one of
its targets, its figure became a floor that later releases may not fall
below, and the floor is held until the target itself is met. "Within 2%"
is release 1.2's rule for every released figure without a target of its
own, against release 1.1 (run H).

| release target | required | release 1.4 | release 1.5 | status |
|---|---|---|---|---|
| top register clock slew at TT (1.5; 1.2's rule) | at most 34.2 ps (release 1.2); target 32.8 ps, release 1.1's 32.2 ps plus 2% | 36.6 ps | 32.5 ps | target met |
| top worst slew (1.5; 1.2's rule) | at most 244.3 ps (release 1.2); target 242.5 ps, release 1.1's 237.7 ps plus 2% | 246.9 ps | 241.6 ps | target met |
| top setup at SS (1.1, 1.2, 1.4) | at least +10.5 ps (release 1.2); target +60 ps | +62.7 ps, flat +62.7 ps | +63.0 ps, flat +63.0 ps | target met |
| top port skew, every mode and corner (1.4; 1.2's rule) | at most 11.0 ps (release 1.2); target 7.55 ps, release 1.1's 7.4 ps plus 2% | 6.3 ps | 6.6 ps (func and scan_shift at FF; func 4.0 and 5.5 ps at SS and TT) | target met |
| router markers in the final databases (1.2, 1.4) | at most one at the top (release 1.2); target none | slice 0, top 3 | slice 0, top 0 | target met |
| one clean run (1.4) | `make signoff` of the release commit in a fresh clone, `--release` and `make handoff` on the same checkout | fresh clone, layout check failed | fresh clone, every check passes | met |
| slice setup at SS (1.1, 1.2) | at least +60 ps | +231.5 ps | +231.5 ps | met |
| hold at FF, both levels, both modes (1.1, 1.2) | at least +5 ps | top +10.3, slice +5.4 ps | top +6.6, slice +5.4 ps | met |
| spread of the top's `clk` registers, routed, SS (1.1, 1.2) | at most 50 ps | 36.2 ps | 36.2 ps | met |
| hold buffers in the top's final netlist (1.1, 1.2) | at most 800 | 605 | 605 | met |
| top clock plus combinational power at TT (1.1, 1.2) | at most 4.39 mW | 1.93 + 0.94 mW | 1.93 + 0.94 mW | met |
| flow's timer against sign-off at the worst hold endpoints (1.1) | within 1 ps, or margined | 11 ps ECO margin | 11 ps ECO margin | met by the margin |
| slices' registers against the top's mean, flat (1.1) | chosen from the paths between the levels | -19.0 to +31.8 ps at SS | -18.9 to +32.0 ps at SS | reported |
| reach of the spare sets (1.2) | every register within 25 um of a complete set | 23.3 um slice, 22.2 um top | 23.3 um slice, 22.2 um top | met |
| spare cells (1.2) | reported | 327 a slice, 549 at the top | 327 a slice, 549 at the top | reported |
| spares' power at TT (1.2) | reported | not run | leakage 0.14 uW a slice and 0.24 uW at the top, total 17.3 and 28.9 uW | reported |
| change stage tried at each level (1.2) | signed off | not run since release 1.2 | not run since release 1.2 | met at release 1.2 only |
| per-instance IR, upper bound (1.3) | flat solution of both grids, at most 3% at 1.25 times peak power | 2.14% | 2.14% (`u_slice3`, VSS) | met |
| a write withdrawn before its handshake, a `TAP` write during an LMS step (1.3) | no effect; kept through the step | pass | pass | met |
| nets without wires after the ECO (1.3) | none, checked by the stage | none | none | met |
| per-instance IR (1.2's rule) | within 2% of 2.07% (2.11%) | 2.14% | 2.14% | missed, see Open |
| top IR drop, VDD and VSS (1.2's rule) | within 2% of 1.24% and 1.20% | 1.27% and 1.16% | 1.27% and 1.16% | VDD missed (+2.5%), see Open |
| slice clock slew at TT (1.2's rule) | within 2% of 33.8 ps (34.5 ps) | 35.5 ps | 35.5 ps | missed (+5.0%), see Open |
| slice mutants, all and control (1.2's rule) | within 2% of 96.7% and 100% | 93.3% and 95.0% | 96.7% and 100% | met in this run's draw |
| other released figures (1.2's rule) | within 2% of release 1.1's | | top worst slew and port skew above; slice worst slew 251.9 ps (255.4), slice port skew 13.2 ps (16.4), SLVT 17.7% and 3.1% (17.8% and 4.0%), coverage equal, slice IR 0.41% and 0.36% (equal), power 71.59 mW (71.37, +0.3%) | met |

## What is closed and what is open

Closed: the specification, register map and review table (doc/); the
reference model and cases; the RTL; the testbenches; constraints by level
and mode; the flow of both levels to GDS with an ECO stage that reroutes
only the nets it changes; 22 scan chains restitched by clock leaf after
the tree, with gated scan outputs and chain heads near the clock mean; the
top's `clk` distribution built for the strip; spare sets at both levels
within 25 um of every register; the change stage for metal-only changes,
tried at both levels on release 1.2; the top's setup at SS (+63.0 ps
against the 60 ps target), port skew (6.6 ps against 7.55), register
clock slew at TT (32.5 ps against 32.8) and worst slew (241.6 ps against
242.5); no router marker in either final database; SIGNOFF PASS at both
levels and every own check from one `make signoff` of the release commit
in a fresh clone; the release and the hand-off folder, whose timing views
agree with flat timing within a few ps in every port group; CI.

Open:

- Three figures stay above release 1.1's by more than release 1.2's 2%,
  within their limits: the slice's clock slew at TT, 35.5 ps against
  33.8 ps (+5.0%, since release 1.2); the per-instance IR, 2.14% against
  2.07% (+3.4%), which since release 1.3 comes from a flat solution of
  both grids, where release 1.1's came from the sum of the two levels'
  drops that reads low; and the top grid's VDD drop, 1.27% against 1.24%
  (+2.5%, since release 1.4). No fix was tried for them in this release.
- The top's hold at FF is +6.6 ps, against +10.3 ps in release 1.4 and
  the +5 ps target. The worst path is the scan path from `beat_row[7]` to
  `beat_row[6]`, whose capture register the ECO moves to a later clock
  leaf after its hold repair, for port skew. Against release 1.2 the
  top's `clk` spread is 36.2 ps (31.9) and its hold buffers 605
  (562), within their limits.
- Two control mutants of the top survive the top-level bench: a constant
  inverted in `march_c.v`'s memory enable at the end of a march (line 64),
  and one in the packer's `tail_valid` clear (`packer.v` line 198). Both
  survived in release 1.2 as well, and the top-level bench was not
  changed in this release.
- The slice's own bench kills every mutant of this run's draw (96.7% and
  100%), but release 1.4's draw left three alive: a stuck-at on `element`
  in `march_c.v` line 29, and `pair_first` and its reset value inverted in
  `branch_metric.v` lines 24 and 25. The bench was not changed, so those
  three stand as weaknesses of it.
- The slices' feeds leave `u_slice2`'s registers later than the top's mean
  at SS and `u_slice3`'s earlier (flat, all paths pass); the slice's mean
  taken from its own sign-off reads 18 to 25 ps later than its registers
  timed flat, which was not traced.
- The flow's two-corner session drops the FF arc of RVT XOR2, XNOR2 and
  HAxp5 cells, and reads those paths up to 5.8 ps better than sign-off at
  FF; the top's ECO margin (11 ps) covers it rather than removing it.
- The ECO's router rounds keep markers that the marker session, which
  routes only the nets of the cells near them, then clears; why the rounds
  keep them was not found.
- The change stage's comparison is proved only where it matches nets; its
  patch is checked by 512 random patterns before it is applied, and the
  change's `equiv` is the proof. Its trials, eco/trial_slice and
  eco/trial_top, run at commit b067187 on release 1.2's databases and were
  not run on releases 1.3 to 1.5 (trial_top's patch is written against
  release 1.2's control slave).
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
| 1.4 | a2edbaa | K | top setup +62.7 ps (repairs keep 60 ps in the functional mode, no hold buffer on a port's own net), port skew 6.3 ps (the ECO sizes the port registers' leaves), three router markers (missed, at most one); one `make signoff` in a fresh clone |
| 1.5 | ef0e346 | L | top register clock slew 32.5 ps and worst slew 241.6 ps (the ECO sizes and moves clock leaves within the tree's slew bound and repairs signals to 240 ps), no router marker (a marker session in the ECO); every own check passes |

The records of runs D, F, G, H, I, J, K and L are in runs/. An earlier release is rebuilt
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
| `make signoff` | both levels from this checkout to GDS, the sign-off command at each and the own checks; about 3 h 25 min on 15 cores (run L, beside other runs for its first half hour), outside CI |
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
