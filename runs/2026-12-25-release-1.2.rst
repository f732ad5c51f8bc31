Run I: release 1.2
==================

Release 1.1 (commit b119d45, run H of runs/2026-12-25-release-1.1.rst)
had no spare cell at either level, so a fault found after tapeout could
only be fixed with new base masks. Release 1.2 places spare sets at both
levels and adds a stage that makes a metal-only change on them. The
function, the RTL and the testbench are unchanged. The sets and their
placement are described in doc/floorplan.rst (Spare cells), and what a
change can and cannot do in doc/integration.rst (Metal-only changes).

Spare sets
----------

flow/spares.tcl places the sets after global placement, on a staggered
grid (rows 19 um apart, sets 38 um apart in a row), and the layout check
measures each register's distance to the farthest cell of its nearest
complete set. Release 1.1's final netlists, from which the set's cells
were chosen, hold these functions most often (share of the logic cells,
taps and fill aside):

.. list-table::
   :header-rows: 1

   * - level
     - most frequent functions in release 1.1's final netlist
   * - ``mlse_slice`` (28,855 cells)
     - SDFH 10.5%, AO21 9.4%, XNOR2 8.5%, AND2 7.8%, INV 6.8%, BUF 6.3%,
       NAND2 6.1%, MAJ 5.6%, OA211 4.8%, NOR2 4.8%, XOR2 4.5%, OA21 4.2%,
       AOI21 2.2%, OAI21 1.3%
   * - ``parakeet_mlse`` (22,941 cells)
     - SDFH 16.0%, OA211 14.4%, NAND2 14.4%, INV 9.6%, BUF 9.5%, AO21
       5.1%, OA21 5.0%, OR3 4.8%, AND3 2.9%, OAI21 2.5%, NOR2 2.5%, AND2
       2.3%, XNOR2 1.7%, AOI21 1.4%

.. list-table::
   :header-rows: 1

   * - figure (run I, routed)
     - ``mlse_slice``
     - ``parakeet_mlse``
   * - sets
     - 17
     - 27
   * - spare cells (ties included)
     - 327, 1.12% of 29,130 placed cells
     - 549, 2.33% of 23,513 placed cells
   * - their area
     - 32.8 um2, 0.83% of the cell area
     - 55.1 um2, 1.66% of the cell area
   * - delay cells
     - 72 (ten sets of 3, seven of 6)
     - 141 (13 sets of 3, five of 6, nine of 8)
   * - spare flops
     - 17 on ``clk``
     - 27 on ``clk``, 3 on ``ctrl_clk``
   * - farthest register from every cell of its nearest set
     - 23.3 um (``u_branch_metric.level_sum[10].rest[13]``)
     - 23.3 um (``u_dealer.g_feeder[2].u_feeder.entry0[24]``)
   * - routed utilization
     - 55.7% (55.4% in release 1.1)
     - 70.9%
   * - spare leakage and total power at TT (sign-off ``power``)
     - leakage 0.14 uW (0.04% of the slice's), total 17.3 uW
     - leakage 0.24 uW (0.06% of the top's own), total 28.9 uW

The layout check measured the reach on the placed and on the routed
levels (23.3 um and 22.0 um at placement), and failed as expected on the
placed slice without its first ten sets (73.4 um). The spare pins stayed
on their ties and clocks through the tree, the repairs and the ECO (293
spare cells at the slice, 495 at the top, ties aside). The layout
pictures in doc/images frame every set.

The trial at the top (below) used three sets for its AND2 and four for its
OR2, one cell from each, because a set carries one of each. Its cells
stayed within 27.7 um of the centroid of the pins they serve and its
timing held with large margins (setup at SS above 200 ps on every changed
endpoint), so the mix was left as it is.

Change stage
------------

``make change CHANGE=NAME`` (flow/change/change.sh) applies
eco/NAME/change.patch to a copy of the committed project, resynthesizes
the changed levels, compares them with the released netlists
(flow/change/diff.py), puts the differing logic on the spares, repairs
hold with spare delay cells and routes the changed nets
(flow/change/apply.tcl), and writes the level's database, netlist, GDS
and, for the slice, its views. A slice change carries on at the top from
the released top database with the changed slice's views and GDS.
``make change-signoff CHANGE=NAME`` signs each changed level off in the
copy with eco/NAME/LEVEL.toml, which includes the level's released
configuration and adds a ``[frozen]`` table on the released database and
the change's own targets (no cell added, removed, resized or moved).

The first comparison matched the new mapped netlist onto the released one.
On a real change it failed: adding one register to the traceback moved
abc's mapping over large unrelated parts of the slice (8,267 of 27,270
new logic cells unmatched, 720 compare points differing in structure),
and proving those points took about 35 minutes. The points are now
compared on the netlists before technology mapping, which synthesis
writes when asked and which follow the RTL. The patch is then built from
released nets proved equal to new ones (by truth table on cuts of up to
20 inputs), and mapped onto the spare functions. Both trials' comparisons
took 11 and 23 s.

Trials
------

Both trials ran in copies on release 1.2's databases. They were taken from
a development build of the same flow (commit 1a57b41 for the slice and
the top up to routing, the ECO of 12dbc30 on the top), which ran ahead of
run I; its final databases are MD5-identical to run I's
(``mlse_slice`` 078c4b347a159d7193340af61395cc18, ``parakeet_mlse``
817947256cc4a701fdd2138aaa774fe5, and the top's DEF). They are trials, not releases, and rtl/ and tb/ stay as
released.

``eco/trial_slice``: in the traceback, the end of the survivor read is
taken from a register (``read_at_end``, set when the read address is 17)
instead of a compare with 16 in two places, as a timing fix would do.
``eco/trial_top``: a new ``CONTROL`` field, bit 1 ``OVERLAP_HOLD``,
written over AXI4-Lite into a free-running ``clk`` register of the
register file from the control slave's data, read back in ``CONTROL``,
and holding the overlap disagreement counter while set. The testbench
patch expects ``CONTROL`` to read 0x0000_0F03 after all ones are written.

.. list-table::
   :header-rows: 1

   * - figure
     - slice trial, ``mlse_slice``
     - slice trial, ``parakeet_mlse``
     - top trial, ``parakeet_mlse``
   * - points compared (register, output, gate enable, macro, slice input)
     - 3,026 / 12 / 16 / 84 / -
     - 3,662 / 97 / 10 / 221 / 216
     - 3,663 / 97 / 10 / 221 / 216
   * - points changed, new
     - ``read_enable``, ``decision_last``; new ``u_traceback.read_at_end``
     - none
     - ``overlap_errors[31:0]``, ``reg_rdata[1]``; new ``overlap_hold``
   * - patch cells
     - 7 NAND2, 5 NOR2, 3 INV, 1 AOI21, 1 flop
     - none
     - 4 OR2, 3 AND2, 3 INV, 2 NOR2, 2 OAI21, 1 NAND2, 1 AOI21, 1 XNOR2,
       1 flop, and 1 delay cell for hold
   * - sets used
     - s09, s10, s12, s13, s16
     - none
     - s16, s18, s20, s21, s23
   * - spare to the centroid of its pins, worst; to its farthest pin
     - 25.3 um; 38.8 um
     - -
     - 27.7 um; 72.4 um
   * - nets changed, router violations after the pass
     - 38, 0
     - 0 (hold between the levels at least 30.3 ps on the changed views,
       above the 11 ps target, so nothing was repaired)
     - 41, 0
   * - hold at FF on the changed endpoints, extracted (target 11 ps)
     - 41.0 ps (``decision_last``), new flop 102.1 ps
     - 30.3 ps between the levels
     - ``reg_rdata[1]`` 47.6 ps (15.5 ps released), new flop 18.5 ps
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 38
     - 0, 0, 0, 0; 0
     - 0, 0, 0, 0; 40
   * - ``signoff run`` (frozen, equiv, rtl, routing, drc, lvs, timing, bench)
     - every check passes; hold +5.37 ps, setup +231.2 ps
     - every check passes once ``frozen`` starts from the released DEF (below); hold +11.0 ps, setup +10.6 ps
     - every check passes; hold +11.0 ps, setup +11.7 ps

The new registers are spare flops, so they keep their spare names
(``spare_s12_dff_0``, ``spare_s21_dff_0``), and ``equiv`` and ``rtl``
matched them to the RTL's registers by their function.

The top after the slice change keeps its database byte for byte, and only
the slice's GDS inside it changes. Its first ``signoff run`` passed every
check but ``frozen``, which the command refused (``frozen.start is the
final layout itself``). The trial's top configuration now starts the
table from the released DEF of the same database, and ``frozen``,
``placement`` and ``goals`` were run again with it.

The flow's timer and sign-off's agree on the trial cells: at the changed
endpoints the stage's extracted hold at FF and sign-off's are 40.98 and
41.0 ps (``decision_last``), 68.70 and 68.7 ps (``read_enable``), 102.10
and 102.1 ps (the slice's new flop), 18.55 and 18.5 ps (the top's new
flop, fed from ``reg_wdata[1]`` on ``ctrl_clk``) and 47.62 and 47.6 ps
(``reg_rdata[1]``). The goals of the change (``cells_added`` and the rest)
were judged in the runs with ``placement`` and ``goals``; the first top
runs had left ``placement`` out, so their die-area goal had no figure.

Run I
-----

Run I is one ``make signoff`` of commit 12dbc30 in a fresh clone, from
start to finish, with nothing taken from an earlier build and the checkout
never moved. Release 1.2 is commit 12dbc30.

.. code-block:: none

   PASS slice_flow 1998 s
   PASS signoff_mlse_slice 910 s
   PASS top_flow 3379 s
   PASS layout 39 s
   PASS reset_four_state 74 s
   PASS scan_flush 988 s
   PASS signoff_parakeet_mlse 2006 s
   PASS flat_timing 288 s
   PASS ir_instances 36 s
   PASS clock_tree 247 s
   PASS model_ports 1 s
   signoff: 11 steps passed, 0 failed

   SIGNOFF PASS mlse_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS parakeet_mlse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mlse_slice: 28 passed (--release)
   SIGNOFF PASS parakeet_mlse: 30 passed (--release)

Both ``--release`` runs were made on the same checkout, and ``make
handoff`` then passed its 7 steps; its manifest names 12dbc30 with
runs/signoff.csv changed, the file that run I recorded and that is
committed from it. CI (``.ci/run`` with an empty HOME) passed 12 of 12
steps on a clean clone of 969b6c3.

Two earlier starts of the release run were stopped:

- Commit 9ae9ef6 (spares, and an ECO that routed until no marker was
  left): the slice's ECO repaired one hold endpoint, and its router then
  kept 50 markers between untouched clock wires and the rails, all of the
  tree's double-spacing rule, which sign-off does not check. Its
  stubborn-tile passes reached 33 GB, and the run was stopped. From
  1a57b41 the ECO takes the rule off before routing, and the slice's ECO
  ends with none (the slice of run I).
- Commit 1a57b41: a development build of the top, ahead of the release
  run, showed the ECO's router keeping one short through five rounds of
  twenty iterations, which would have stopped the stage. The release run
  was stopped at the top's tree. From 12dbc30 the ECO routes the marker's
  own nets again from its second round, stops after three rounds, and
  reports what is left instead of failing.

The ECO of run I's top:

.. code-block:: none

   routed: setup SS 40.7 ps, hold FF 2.1 ps, 0 slew misses
   eco: 175 cells new, changed or removed, wires of 470 of their 521 nets taken up
   eco: 1 violations left, wires of 1 nets at them taken up, routed again
   eco: 1 violations left, wires of 2 nets at them taken up, routed again
   router violations after the eco: 1 between _24098_, net2525
   after the eco: setup SS 10.2 ps, hold FF 11.1 ps, 0 slew misses

A third attempt on the same database, in a scratch run of the ECO with an
uncommitted change that also took up every net with a pin within 2 um of
the marker (116 nets), kept the marker too. It lies at (268.27, 9.94) um
on M2, over the hold buffer ``hold2526`` among the register file's read
data flops. Sign-off's ``routing`` finds no short and ``lvs`` traces both
nets apart.

Setup at the top fell to +10.5 ps. The worst path is release 1.1's,
``m_axis_tready`` to the decision buffer's clock gate copies:

.. code-block:: none

   625.0 1007.3 v input external delay
    30.4 1039.1 v hold2523/Y (BUFx2_ASAP7_75t_R)
    35.6 1074.7 v input1517/Y (BUFx2_ASAP7_75t_L)
    48.7 1123.4 v _39209_/Y (AND2x2_ASAP7_75t_R)
    37.9 1161.3 v place940/Y (BUFx5_ASAP7_75t_SL)      66 loads, 106.2 ps slew
   144.9 1306.2 v _44941_/Y (OR3x1_ASAP7_75t_R)
    ...
          1441.8   data arrival time
          1452.3   data required time
            10.5   slack (MET)

The ECO's hold repair put ``hold2523`` on the port, and the repair at
placement left the 66-load buffer, whose slew makes the next OR3 take
145 ps. Both came with the placement that the spares changed. The tree
stage had repaired setup to 60 ps before routing. No fix was tried in
this release; the target stays open.

Run I against run H (sign-off figures, and the own checks where named):

.. list-table::
   :header-rows: 1

   * - figure
     - run H (release 1.1)
     - run I (release 1.2)
   * - setup at SS, top and slice
     - +75.8, +234.0 ps
     - +10.5, +231.5 ps
   * - hold at FF, top and slice (both modes)
     - +9.7, +7.0 ps
     - +11.0, +5.4 ps
   * - flat timing, top: setup SS, hold FF
     - +75.8, +8.1 ps
     - +10.5, +6.7 ps
   * - spread of the top's ``clk`` registers, SS and FF (checks/clock_tree)
     - 25.3, 12.1 ps
     - 31.9, 17.6 ps
   * - slices against the top's mean, SS (flat)
     - -2.0, -4.2, +38.2, -12.6 ps
     - +13.5, +6.6, +26.4, -24.8 ps
   * - hold buffers at the top by class (scan, SRAM, slice, port, functional)
     - 538 (57, 77, 0, 147, 257)
     - 562 (76, 69, 0, 122, 295)
   * - top's clock plus combinational power, TT
     - 1.86 + 0.93 mW
     - 1.91 + 0.92 mW
   * - power at TT, block and slice
     - 71.37, 14.28 mW
     - 71.55, 14.31 mW
   * - IR drop, top grid VDD and VSS; slice grid VDD
     - 1.24, 1.20%; 0.41%
     - 1.25, 1.15%; 0.41%
   * - IR per slice instance, worst (checks/ir_instances)
     - 2.07% (``u_slice3``, VDD)
     - 2.07% (``u_slice3``, VDD)
   * - clock slew at TT, top and slice
     - 32.2, 33.8 ps
     - 34.2 (+5.9%), 35.5 ps (+5.1%)
   * - port skew at SS, top (functional, scan shift) and slice
     - 7.4, 10.5; 16.6 ps
     - 11.0, 11.0; 13.2 ps
   * - worst slew, top and slice
     - 237.7, 255.4 ps
     - 244.3 (+2.8%), 251.9 ps
   * - SLVT share, top and slice (layout check)
     - 4.0, 17.8%
     - 3.9, 17.7%
   * - placed cells, top and slice
     - 22,941, 28,855
     - 23,513, 29,130
   * - slice routed utilization
     - 55.4%
     - 55.7%
   * - scan chains, slice and top
     - 756 to 757; 719 to 720 and 65
     - 760 to 761; 724 to 725 and 68
   * - coverage (lines, branches) and mutants, top and slice
     - unchanged
     - unchanged (top 99.6%, 98.7%, 100% and 90%; slice 99.4%, 96.0%,
       96.7% and 100%)
   * - router markers in the final databases (layout check)
     - top 2, slice 0
     - top 1, slice 0

What was not checked: the trials were signed off with the checks that the
change touches (``frozen``, ``equiv``, ``rtl``, ``placement``,
``routing``, ``drc``, ``lvs``, the timing group, ``bench`` and
``goals``), not with ``power``, ``ir``, ``gatesim``, coverage or mutants.
The spares' timer comparison covers the changed endpoints listed above,
not every path through the spares. The clock slew, port skew and slew
figures that rose were not traced beyond the pins that sign-off names.

