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

The routed block (341.9 x 171.0 um) from run C of runs/2026-12-24-closure.rst,
drawn by flow/layout_image.py from its final DEF: the four slices in a row
along the north, shown as their abstracts, and the top's strip along the
south edge with its two sample SRAMs, the decision SRAM and its wiring.
Every pin lies on the south edge.

## Status

Not signed off. Run C of runs/2026-12-24-closure.rst is a clean
`make signoff` of commit c8fd93d with commits f1ad873 and 4271279 pulled in
before the stages that read them. Its slice `mlse_slice` gives SIGNOFF
PASS (after the final stage's net rename, on the same GDS). Its top
`parakeet_mlse` fails four checks, each in signoff/pending: 16 slice scan
outputs unconstrained and seen as crossings (the slice's views carry no arc
to the gated scan outputs; the fix in flow/final_views.tcl has not run
yet), one port register 2.8 ps over the port skew limit at SS, and the
levels check. Slack, electrical, DRC, LVS, IR, routing and gatesim pass.
Of the own checks, the layout check and the four-state reset pass; the scan
flush fails on one slice chain, and flat timing and per-instance IR read a
stale slice run. The RTL is frozen as of commit 13eca7b, with the outline;
the scan ports were widened to 22 chains since (review case R14).

| target | required | measured | run |
|---|---|---|---|
| throughput | at least 3.5 symbols per cycle | 3.500 | bench `test=workload`, run C |
| setup, slice | 0 ps at SS | +227.2 ps (routed, extracted) | run C |
| hold, slice | 0 ps at FF | +6.8 ps | run C |
| setup, top | 0 ps at SS | +27.5 ps (slices by their views) | run C |
| hold, top | 0 ps at FF | +4.7 ps | run C |
| slew | at most 320 ps | 0 pins over, worst 254.7 ps | run C |
| port skew, top | at most 62.5 ps at SS | 65.3 ps (`smp_data[5]`), open | run C |
| SLVT share | at most 25% of cells | 17.8% slice, 4.1% top (routed) | layout check, run C |
| slice utilization | 52% at the start | 51.9% at the floorplan, 55.4% routed | layout check, run C |
| channels | at most 12 um | 10.2 um | layout check, run C |
| IR drop, slice | 0.5% of 0.7 V at peak power | passes (run C slice sign-off) | run C |
| IR drop, top | 1.9% at peak power | 1.13% VDD, 1.22% VSS | run C |
| IR drop per slice instance | 3% at 1.25 times peak power | worst 2.07% in run A; not repeated in run C | checks/ir_instances |
| clock slew | at most 60 ps at TT | 48.0 ps top; SRAM clock pins 26 to 37 ps at SS | run C |
| die area (locked goal) | at most 58,457.4 um2 | 58,457.4 um2 | run C |
| cells | estimate about 109,000; planned about 146,000 placed at 8 states (the planned size corrected to the measured one) | 144,012 synthesized (flat); cells by unit in doc/specification.rst | runs/cell_counts.rst |
| scan chains | none longer than a slice chain (757) | slice 756 to 757, top 719 to 720 and 65 | layout check, run C |
| memory BIST | passes in simulation of the final netlist | `gatesim` passes at both levels | run C |
| mutants | 85% and 70% | top 30/30 and 18/20 | run C |
| coverage | 90% lines and branches | top 99.6% lines | run C |
| scan flush | every chain intact | slice chain 3 fails, open | checks/scan_flush, run C |
| four-state reset | no control output unknown after reset | passes on the final netlists | checks/reset_four_state, run C |

## What is closed and what is open

Closed: the specification, register map and review table (doc/); the
reference model and cases; the RTL; the testbenches, with the reset order
case of the register file's toggle copy; constraints by level and mode;
the flow of both levels to GDS with an ECO stage that reroutes only the
nets it changes; port registers on clock buffers of their own; output
port buffers; 22 scan chains restitched by clock leaf after the tree, with
gated scan outputs; the slice's sign-off; `make handoff` and `make
model-ports` as scripts; CI.

Open, each in signoff/pending with its figure: the top's `constrained`,
`crossings`, `clocks` (port skew) and `levels`; the scan flush of slice
chain 3; flat timing and per-instance IR on run C's final slice run. The
release (1.0) and the hand-off folder wait for a passing run. The spread
of the top's `clk` registers (112 ps at SS after the tree) was not
narrowed by the two leaf balancing methods tried (runs/2026-12-24-closure.rst).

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
| `make slice-final-views`, `make top-final-views` | a level routed to GDS with its hand-off views (LEF, Liberty per corner, netlist, SPEF) |
| `make signoff` | both levels from this checkout to GDS, the sign-off command at each and the own checks; hours, outside CI |
| `make handoff` | the hand-off folder from a `make signoff` run (GDS, LEF, Liberty, netlists, SPEF, SDC, IR maps, pin order, manifest) |
| `make check-layout` | the layout check on both routed levels |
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
