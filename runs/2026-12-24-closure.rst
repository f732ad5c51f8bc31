Closure of the top: ports, electrical, clock tree, scan and ECO
==============================================================

The top's first clean runs (runs/2026-12-24-signoff.rst, run B of commit
5dee945) left ``parakeet_mlse`` SIGNOFF OPEN on slack, electrical and
record, and four own checks listed. This record gives each class its cause,
the fix and the figures before and after. "Run B" is that run; run C
is the clean ``make signoff`` of this record, on a clone of commit c8fd93d
into which commits f1ad873 (ECO rounds) and 4271279 (net rename) were
pulled before the stages that read them ran. Trials ran single stages on
the working tree between commits 34e409e and c8fd93d.

Hold at the ports
-----------------

Run B's only slack miss was hold at FF at a sample input:

.. code-block:: none

   fail hold/func/FF  -0.002255 ns (at least 0), s_axis_tdata[1] to beat_data[1]$_SDFFE_PN0P_/D

Two causes. The input registers at the west end were clocked 63 ps at FF
after the register whose arrival the port budgets count from, because the
tree's leaves there lie furthest from the root under slice 2. And the ECO
stage repaired the path to +25 ps on the extracted wires, then took up
every signal wire and routed the whole design again, which gave the margin
back.

Port registers. After the tree, every register behind an input port or
ahead of an output port that is clocked more than 8 ps after its clock's
mean moves to a copy of its leaf's driver, placed among those registers.
The copy is tried on the leaf's input net and on each tree net above it,
all copies at one depth a round, and keeps the net that brings its
registers' mean nearest the clock's mean without delaying the latest other
register of the clock by more than 2 ps (a feed from a trunk hung a long
wire on it and widened the spread to 122 ps in a trial). Mean arrival of
each port group against its clock's mean at SS in run C, from
build/parakeet_mlse/4_cts.rpt:

.. list-table::
   :header-rows: 1

   * - group
     - before
     - after
   * - samples (64 registers)
     - +11.8 ps
     - +0.5 ps
   * - handshakes (120)
     - +10.0 ps
     - +1.9 ps
   * - decisions (32)
     - +15.1 ps
     - +7.5 ps
   * - AXI4-Lite (62, ``ctrl_clk``)
     - 0.0 ps
     - 0.0 ps

Routed, sign-off still finds one register over the port skew limit at SS
(``smp_data[5]``, 65.3 ps against 62.5; 0 over at TT and FF): the copies
were chosen on the placement's estimate.

ECO. Three faults, found in turn:

- The router lays a route along the guides of every net that has them,
  over any wire that the net keeps. The database keeps every net's guides
  from global routing, so the first version, which kept the untouched
  wires, got about 257,000 violations early in the first iteration. The
  guides of the nets that keep their wires are now set aside before
  routing.
- Extraction rewrites the wires in memory without the router's patches, so
  the kept wires of a session that had extracted broke 961 nets
  (``checkConnectivity break``). The parasitics now come from a session of
  their own (flow/extract.tcl).
- In the slice trial the router stopped on a kept net (``DRT-1231 Pin
  ... does not have access point``); such nets get their guides back and
  their wires taken up, and the routing runs again. Kept nets beside
  violations that remain after five iterations are routed again in a
  second round; in both top runs the markers that stayed were the clock
  tree's non-default spacing, which sign-off's routing check does not hold
  (0 violations).

Electrical
----------

Run B's slew misses, read on its routed database:

.. code-block:: none

   place1349/Y  0.4149 ns (at most 0.32)   BUFx2 driving tap_h1[10] into three slices, 182 um apart
   place1335/Y  0.3680 ns                  BUFx2 driving 24 loads
   place1332/Y  0.3363 ns                  BUFx5 driving 42 loads

The tap buses run from the LMS to four slices across 180 um on one
buffer, and some select nets drive 24 to 42 loads. Both read under the
limit on the placement's estimate. Placement and global routing now repair
with a 20% slew margin and a 160 um wire limit at the top (the resizer
warns below 151 um), and the top's outputs are buffered at the pins as its
inputs are (``buffer_ports -inputs -outputs``), which covers the AXI4-Lite
valids and readies and the slice scan outputs that run B reported.

Clock tree and hold buffers
---------------------------

Scan chains stitched before the tree put neighbours on different leaves.
The clock tree stage now stitches them again by leaf (leaves walked in
20 um strips, flops within a leaf by nearest neighbour), which halved the
hold buffers at the tree. The global route's hold margin at the top fell
from 25 to 10 ps, since the ECO stage now repairs the last paths on the
extracted wires without rerouting the rest.

Two ways of narrowing the spread of the top's ``clk`` registers were tried
and neither narrowed it. Feeding late leaves from one level up gained less
than the longer wire cost and made their neighbours later (trial: spread
from 96.9 to 128.1 ps at SS). Delay buffers ahead of early leaves that
drive registers alone are kept where they help a leaf, but the earliest
registers hang on clock gates and shared drivers that this may not move.
The spread is set by the distance from the root under slice 2 to the
strip's west end, where registers are clocked about 70 ps after those in
the middle.

Scan chains
-----------

The layout check's chain lengths failed in run A: three ``clk`` chains of
1,199 flops against 757 in a slice. The plan now has 22 scan ports (review
case R14): ``scan_in[21:0]`` and ``scan_out[21:0]``, five ``clk`` chains of
719 or 720 flops and chain 21 on ``ctrl_clk`` (65 flops). The RTL's ports,
the pin order (four pins added at the east end of the test group), the
SDC, the integration notes, the interface and the layout check's limit
(757) follow.

Four-state reset
----------------

Run A's four-state run of the final netlists left ``scan_out[15:0]``
unknown in functional mode, because each slice chain ended on a flop
without a reset. Every scan output is now an AND2 of the chain's last QN
and ``scan_en``, at both levels, so it is low whenever ``scan_en`` is low.
The stitch stage had named each gate and its net alike, which stopped every
reader of the slice's netlist in the first release attempt; the final
stage now renames such nets.

Run C
-----

.. code-block:: none

   PASS slice_flow 2139 s
   FAIL signoff_mlse_slice 652 s     (netlist: scan_out_gate_0 is both a net and a cell)
   PASS top_flow 4753 s
   FAIL signoff_parakeet_mlse 2015 s
   PASS layout 26 s
   FAIL scan_flush 926 s
   PASS reset_four_state 83 s
   FAIL flat_timing 51 s
   FAIL ir_instances 1 s
   PASS model_ports 1 s

After the rename the slice was signed off again on the same GDS:
``SIGNOFF PASS mlse_slice: 27 passed`` (setup +227.2 ps at SS, hold +6.8 ps
at FF, recorded in runs/signoff.csv). The top passed 23 checks, DRC, LVS,
IR, routing, power, gatesim, equivalence and coverage among them, and
failed:

.. code-block:: none

   fail endpoints/func: 16 endpoints are unconstrained: scan_out[0], scan_out[10], ...
   fail unlisted/func: 16 crossings with no [[crossing]] entry: u_slice0.scan_out[3] (asynchronous) to scan_out[3] (clk) ...
   fail port_skew/func/SS/clk: 0.065317 ns (at most 0.0625), smp_data[5]$_SDFF_PP0_/CLK at 0.4741, mean 0.4088
   fail mlse_slice: no run of its own has judged this GDS

and on the pending rows of slack, electrical and record, under which
nothing failed: setup +27.5 ps at SS, hold +4.7 ps at FF, 0 slew misses
(worst 254.7 ps against 320), IR 1.13% (VDD) and 1.22% (VSS) against 1.9%.
The slice's views were written with ``scan_en`` held low, so they carry no
arc to the scan outputs that are now gated by it; flow/final_views.tcl now
writes them with the test pins free, which no run has used yet. The flat
timing and per-instance IR checks read the slice's first, failed sign-off
run and were not repeated. The scan flush failed on the slice's chain 3
with a cause not yet found.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - run B
     - run C
   * - hold buffers (tree, global route, ECO)
     - 2,719 + 3,694 + 4
     - 1,318 + 131 + 12
   * - ``clk`` register spread at SS after the tree
     - 92.7 ps
     - 112.1 ps
   * - setup at SS, sign-off
     - +35.8 ps
     - +27.5 ps
   * - hold at FF, sign-off
     - -2.3 ps
     - +4.7 ps
   * - slew misses at SS
     - 8 (worst 414.9 ps)
     - 0 (worst 254.7 ps)
   * - outputs without a port buffer
     - 9
     - 0
   * - ECO: cells changed, nets routed again
     - all signal nets
     - 75 cells, 253 + 26 nets
   * - longest top scan chain
     - 1,199 flops
     - 720 flops
   * - SRAM clock slew at SS, flow's extraction
     - not reported
     - 28.2, 26.2 and 36.8 ps at the three top SRAMs (slice 27.5 ps), against 60 ps
