Clean runs of make signoff
==========================

``make signoff`` (checks/signoff.sh) was run twice on clean clones of the
repository, each in a build folder of its own, with 8 threads for
placement and 6 for the later stages.

- Run A started at commit b58eb75. Before the top reached its ECO stage,
  commits 260fa71 (scan shift SDC) and 5dee945 (ECO stage) were pulled in,
  so its top flow is that of 5dee945, and its slice is that of b58eb75.
- Run B started at commit 5dee945. The sign-off configuration of commits
  495c15c and e21b9c1 was pulled in before its top's sign-off run; neither
  is an input of a flow stage.

The top's stages gave the same figures in both runs (setup +97.2 ps and
hold -4.1 ps at the routed checkpoint, on the flow's constraints), since
the slice's views differ only by the router's patches, which the top does
not see.

Slice
-----

Run A's slice failed ``routing`` (Min_Area, Corner_Spacing, 9,800
markers), ``drc`` and ``lvs``:

.. code-block:: none

   FAIL  routing   fail rules/Min_Area/M2: 7239 in build/signoff/mlse_slice/routing/violations.txt
   FAIL  drc       fail rule/V1.M2.EN.2: 10610 of 'enclosure of V1 by M2 on one side : 5nm'
   FAIL  lvs       fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS

The new ECO stage had read the routed checkpoint, extracted it to decide
whether to repair, and written its own checkpoint after the extraction,
which drops the router's patches from the database in memory. The stage
now copies the routed checkpoint when it repairs nothing, and writes its
own right after rerouting when it does (commit 5dee945). In run B the
slice passed every check but ``record``, whose setup slack had moved by
more than 2% of the period; the whole run was repeated with ``--record``:

.. code-block:: none

   SIGNOFF PASS mlse_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure (slice)
     - commit 3dbea6b
     - run B, commit 5dee945
   * - setup slack at SS
     - +235.1 ps
     - +201.6 ps
   * - hold slack at FF
     - +6.4 ps
     - +7.9 ps
   * - clock spread at SS (registers)
     - 28.8 ps
     - 25.1 ps
   * - cell area
     - 3,951.2 um2
     - 3,953.5 um2
   * - power on the workload
     - 14.27 mW
     - 14.27 mW

The setup slack fell because the branch balancing delays four of the
eight gated branches by one buffer, and the worst path ends in one of them.

Top
---

The top's whole sign-off run of run A, with the configuration of commit
495c15c for ``structure`` and ``crossings`` checked separately on the same
netlist:

.. code-block:: none

   PASS  size, design, placement, grid, equiv, parasitics, corners, lvs, routing, power, exceptions,
         clocks, constrained, sdc, macros, bench, ir, coverage, rtl, gatesim, goals
   FAIL  structure    fail unread_input: 30 unread inputs not listed under [[allow]]
   FAIL  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry: ctrl_rst_n ..., rst_n ...
   FAIL  slack        fail hold/func/FF: -0.002255 ns (at least 0), s_axis_tdata[1] to beat_data[1]$_SDFFE_PN0P_/D
   FAIL  electrical   fail slew/func/SS: 8 pins over; worst place1349/Y 0.4149 ns (at most 0.32)
                      fail port_buffers: 9 ports meet logic with no buffer or pad between: s_axil_arready, ...
   FAIL  drc          fail rule/V1.M2.EN.2: 7379 ..., rule/M3.S.6: 458 ..., rule/M2.S.6: 68 ..., rule/V1.S.3: 1
   FAIL  levels       fail mlse_slice: build/signoff/mlse_slice/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for parakeet_mlse

``structure`` and ``crossings`` list only facts of the design: the two low
address bits, the protection types and the write data above bit 11 are not
read, bit 0 of both responses is constant, and both reset pins enter
two-flop synchronizers. Commit 495c15c lists each with its reason. The
``drc`` markers lie mostly inside the slices, whose GDS in run A lacked the
router's patches, and ``levels`` failed on that slice run. The hold miss
and the electrical misses remain, and stand in signoff/pending:

- The sample input registers at the west end of the strip are clocked
  63 ps after the registers' mean at FF, against which the input delay of
  the sample ports counts. The ECO stage repaired the path to 25 ps on the
  extracted wires, and rerouting the whole design took it back to -2.3 ps.
- Eight drivers remain over the slew limit after the ECO's repair and
  reroute, and the flow buffers only the top's inputs, not its outputs.

.. list-table::
   :header-rows: 1

   * - figure (top, run A)
     - value
   * - setup slack at SS, TT, FF
     - +35.8, +178.9, +259.0 ps (``m_axis_tready`` to the decision buffer's clock gate)
   * - hold slack at SS, TT, FF
     - +34.5, +12.9, -2.3 ps
   * - clock latency, skew, port skew, slew at TT
     - 464 ps, 103.8 ps, 46.7 ps, 44.2 ps
   * - IR drop at peak power, VDD and VSS
     - 1.39% and 1.41% (9.9 mV) against 1.9%
   * - power on the workload
     - 73.1 mW, of which 65.4 mW in macros (slices and SRAMs)
   * - placed cells, cell area, utilization
     - 29,555, 3,763.0 um2, 71.7% (slices counted as macros)
   * - die area
     - 58,457 um2 (goal met)

The layout check failed only on the lengths of chains 16 to 18 (1,199
flops against at most 770), which stand in signoff/pending.

Run B's top, with the configuration of commits 495c15c and e21b9c1, gave
the same figures as run A (setup +35.8 ps, hold -2.3 ps, 73.1 mW,
152,834 um of wire), and every check but the three pending ones passed,
``drc`` and ``levels`` among them:

.. code-block:: none

   OPEN  electrical   10 of 13 items passed
   OPEN  slack        34 of 36 items passed
   OPEN  record       0 of 1 items passed
   PASS  drc          3 of 3 items passed, 2021 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  levels
   SIGNOFF OPEN parakeet_mlse (not signed off): 26 passed; open: slack, electrical, record;
         not applicable: lock, frozen, antenna, rebuilt, faults

``make signoff`` reports the top's step as failed, since only SIGNOFF PASS
counts. Its first slice step also failed, on ``record`` alone, before the
slice was recorded.

The project's own checks
------------------------

Run A's own checks ran on its final netlists, its sign-off outputs and its
layouts. The per-instance IR report first stopped on its own assumption
that the solver's single node for a macro lies on one of its pins; for the
decision SRAM it lies inside the macro but off its pins, so the report now
requires the node inside the macro, and was run again on the same files.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - PASS: all 20 chains of the block's final netlists (756 to 757 flops
       in each slice chain, 1,199 in chains 16 to 18, 65 in chain 19), and
       every bad input fails
   * - four-state reset
     - every stream and AXI4-Lite handshake and response known after each
       reset, together and alone; FAIL on ``scan_out[15:0]``, which stays
       unknown in functional mode because each slice chain ends on a flop
       without a reset
   * - flat timing
     - setup +35.8 ps and hold +17.5 ps at SS, +178.9 and +12.5 ps at TT;
       FAIL at FF on the same hold path as ``slack`` (-2.3 ps); no path
       inside a slice misses
   * - per-instance IR
     - PASS: worst u_slice3 on VDD, 8.73 mV at the top plus 2.87 mV in the
       slice, 14.5 mV (2.07% of 0.7 V) at 1.25 times peak power against
       21 mV; the strip's own worst 12.2 mV (1.74%) at 1.25 times
   * - layout check
     - FAIL only on the lengths of chains 16 to 18

.. code-block:: none

   VDD        pads  power mW   top mV  slice mV   sum mV  x1.25 mV  x1.25 %  limit mV  result
   u_slice0      2     14.27    8.631     2.869   11.500    14.375    2.054     21.00  PASS
   u_slice1      1     14.27    8.155     2.869   11.024    13.780    1.969     21.00  PASS
   u_slice2      1     14.27    8.399     2.869   11.268    14.085    2.012     21.00  PASS
   u_slice3      2     14.27    8.727     2.869   11.596    14.495    2.071     21.00  PASS
   strip                   -    9.750     0.000    9.750    12.187    1.741     21.00  PASS

The IR maps of the top and the slice are in doc/images/ (ir_*.png), drawn
by checks/ir_instances from these runs.

Run B's own checks, on its own outputs and with the scripts of commit
5dee945, gave the same results as run A's: the scan flush passed, the
four-state run kept ``scan_out[15:0]`` unknown, flat timing missed only the
2.3 ps hold path at FF, and the layout check failed only on the chain
lengths. Its per-instance IR report stopped on the node assumption that
commit 62d6ec4 corrects, so the IR table above is run A's, on a top whose
flow and figures equal run B's.
