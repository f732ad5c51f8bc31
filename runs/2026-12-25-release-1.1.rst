Run H: release 1.1
==================

Release 1.0.2 (commit ec78387, run G of runs/2026-12-25-release-1.0.2.rst)
took the tree builder's result for the top's ``clk``. Its weakest figures
were all at that clock: the top's registers spread over 102.8 ps at SS,
the slices' registers ran 34 to 59 ps ahead of them, 1,580 hold buffers
stood in the final netlist, the clock tree drew 3.40 mW, and hold at FF
was +0.6 ps although the flow repaired to 5 ps. Release 1.1 builds the
top's ``clk`` distribution for the strip, correlates the flow's timer
with sign-off's and repairs hold to a margin that covers what is left.
The function, the RTL and the testbench are unchanged.

Tree
----

flow/strip_clock.tcl builds the distribution in the clock tree stage; its
structure and the reasons for it are in doc/floorplan.rst (Clock trees).
In short: 272 leaves of at most 20 registers in 16 regions along the
strip, 106 copies of the five clock gates as leaves so that no gate
drives registers across the strip, 38 branches and 15 taps, a binary
tree of matched segments to the root, a trunk from the port with two
delay buffers, a feed to each slice's pin, and every tap, branch and leaf
sized to the registers' mean. The slices' feeds take 0, 1, 5 and 1
delay buffers (``u_slice0`` to ``u_slice3``), the counts that gave the
best hold at FF on the paths into and out of each slice with setup above
60 ps at SS (trials in build/parakeet_mlse/4_cts.rpt).

Trial on release 1.0.2's placement
----------------------------------

The first version of the tree (before commit c0eccee, without the delayed
leaves and the enable buffers) was built on run G's stitched placement and
taken through routing, the ECO and the final stage in a scratch folder,
then timed by ``signoff run --only equiv,timing,clocks``. ``equiv``
passed with the gate copies, and the top's registers spread over 47.9 ps
at SS on sign-off's parasitics, but two results stopped it:

.. code-block:: none

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 99.817 ps (at most 60), even_data[6]$_SDFFE_PN0P_/CLK; 1189 of 3662 pins over
   setup_slack_ns=0.023989 hold_slack_ns=0.010328

- The leaves' slew limit had never acted: the sizing converted
  ``get_property slew_max``, which is already in ps, a second time, so
  every size seemed over the limit and the weakest that met the latency
  target was kept (ICGx1 leaves with 17 registers). With the limit read
  in the timer's units the leaves keep at most 45 ps at SS on the
  placement's estimate, and run H's clock slew is 32.2 ps at TT.
- Setup at SS was +24.0 ps, from ``m_axis_tready`` to the decision
  buffer's gate copies. The 23 copies shared one enable net, which saw a
  235 ps edge and gave the gates 100 ps of setup time. Each region's
  copies now take the enable through a BUFx4 of their own (29 buffers),
  and the tree stage repairs setup to 60 ps in the functional mode, as
  sign-off times it (9 cells were resized). Run H's worst setup is the
  same path at +75.8 ps.

The leaves that stayed early at their slowest size (gates with two or
three registers) were given a BUFx4 ahead of them in a second version
(14 leaves in run H), which took the spread after the tree from 44.6 to
22.1 ps on the placement's estimate, and 20.7 ps with the slew limit
acting, as in run H.

Timer against sign-off
----------------------

The flow's timer, loaded as flow/eco.tcl loads it (SS and FF in one
session, its own extraction, ``scan_en`` and ``test_mode`` free), was
compared with sign-off's endpoint by endpoint on run G's final databases
and again on run H's, both levels, both modes, SS and FF. Sign-off's slack
at every endpoint was reproduced within 0.01 ps from its own libraries,
SPEF and SDC before the comparison. On run G the timers agreed, and the
4.5 ps between the ECO's +5.1 ps and sign-off's +0.6 ps came from the ECO:

- flow/eco.tcl, global_route.tcl and the tree report took the worst slack
  of the first path group (``clk``) only. The worst hold was in
  ``ctrl_clk`` (``reg_rdata[14]`` to ``s_axil_rdata[14]``). The worst slack
  is now taken over every group, and the ECO repairs whenever hold is under
  its margin.
- The ECO times the nets that it splits on their old parasitics. A hold
  buffer on a scan input took 3.4 fF off ``reg_rdata[14]/QN`` and its path
  lost 6.9 ps that the repair had not seen. A second ECO round on the
  first round's extraction now runs if hold stays under 5 ps (run H needed
  none).

What is left, and covered by the top's ECO margin of 11 ps (5 ps plus the
largest difference):

- With SS and FF in one session the flow drops the FF arc of the RVT
  XOR2, XNOR2 and HAxp5 cells that the SS view lacks, and reads their paths
  up to 5.8 ps better at FF (up to 9.9 ps on setup). In both runs these
  endpoints have at least 47.6 ps of hold.
- The budget's reference register is chosen once for both corners, which
  moves port paths by up to 0.58 ps in run H (1.27 ps in run G).
- The flow's setup is pessimistic by design on the reset and scan paths
  that the free test pins open; sign-off times each mode with them held.
  The modes agree on hold within 0.01 ps at the worst 200 endpoints, so
  hold is repaired once for both.

Run H, flow against sign-off at sign-off's 200 worst endpoints of each
check (ps, the flow's slack less sign-off's):

.. list-table::
   :header-rows: 1

   * - level, mode, check
     - sign-off worst
     - flow, same endpoint
     - difference
     - over 1 ps
   * - top, func, hold FF
     - +9.68
     - +9.36
     - -0.33 to +0.06
     - 0
   * - top, func, hold SS
     - +30.77
     - +30.77
     - 0.00 to +0.58
     - 0
   * - top, func, setup SS
     - +75.78
     - +76.34
     - -271.60 to +0.56
     - 122 (reset paths through the test bypass)
   * - top, func, setup FF
     - +302.89
     - +302.63
     - -0.26 to +0.26
     - 0
   * - top, scan_shift, hold FF
     - +9.68
     - +9.36
     - -0.33 to +0.06
     - 0
   * - slice, func, hold FF
     - +7.02
     - +7.02
     - -0.07 to 0.00
     - 0
   * - slice, func, setup FF
     - +613.77
     - +613.78
     - -0.01 to +9.91
     - 26 (FF arcs dropped)
   * - slice, scan_shift, hold FF
     - +7.02
     - +7.02
     - -0.08 to 0.00
     - 0

Scan-shift setup differs by 4.6 to 8.8 ns at every endpoint because the
flow times the 1.25 ns period where sign-off times the 10 ns shift clock.
The ECO's own report read hold at FF +9.4 ps against sign-off's +9.68 ps.
TT was not compared.

Run H
-----

Run H is one ``make signoff`` in a fresh clone of commit c0eccee, with
nothing taken from an earlier build. The checkout was moved forward three
times while it ran, each time before the stage that the move changed:
to 96285eb and 0b479ab (flow/strip_clock.tcl only) while the slice was
routed, to 3eae0f2 (flow/strip_clock.tcl only) before the top's
placement, and to b119d45 (checks/ only) during the top's sign-off, before
the own checks ran. No slice input changed after c0eccee, and the slice's
databases are MD5-identical to run G's (6_final.odb
cbf8f623a4e57a9882197c8225301369 in both). Every top stage from synthesis
on ran on 3eae0f2 or later; the top's stages after the tree take no input
that changed. Release 1.1 is commit b119d45.

.. code-block:: none

   PASS slice_flow 1933 s
   PASS signoff_mlse_slice 913 s
   PASS top_flow 3403 s
   PASS layout 26 s
   PASS reset_four_state 89 s
   PASS scan_flush 1321 s
   PASS signoff_parakeet_mlse 2460 s
   PASS flat_timing 368 s
   PASS ir_instances 50 s
   PASS clock_tree 288 s
   PASS model_ports 2 s
   signoff: 11 steps passed, 0 failed

   SIGNOFF PASS mlse_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS parakeet_mlse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mlse_slice: 28 passed (--release)
   SIGNOFF PASS parakeet_mlse: 30 passed (--release)

Both ``--release`` runs were made on the same checkout after the level's
sign-off passed, and ``make handoff`` then passed its 7 steps; its
manifest names b119d45 with runs/signoff.csv changed, the file that run H
recorded and that is committed from it.

The top's ECO took hold at FF from +2.1 to +9.4 ps on the flow's
extraction with 43 hold buffers, in one round. The router left two short
markers beside kept nets, which sign-off's ``routing`` (0 shorts), ``drc``
and ``lvs`` do not see, as run G's 50 markers were not seen; a further
detailed route of the ECO's database with 20 iterations cleared both in
a scratch trial, and the ECO was left as it is. The top's flow took
3,403 s against run G's 6,596 s, most of the saving in the ECO (12 minutes
against 52).

Before and after
----------------

Release 1.0.2 is run G, release 1.1 run H. Arrivals, spreads and the
slices' offsets are from checks/clock_tree on sign-off's parasitics (for
run G the check was run afterwards on run G's sign-off outputs, where it
fails at 102.8 ps; its spread equals run G's ``clock_skew_ns`` in
report.json) (the
mean of early and late arrival of the rising edge, as the port budgets
count it); the slice's offset is its registers' mean, timed flat, less
the top's ``clk`` mean. Hold buffers are the ``hold*`` instances of the
top's final netlist, classed by checks/clock_tree.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.2
     - release 1.1
     - release 1.1 target
   * - top ``clk`` registers, spread at SS (3,597)
     - 102.8 ps (369.2 to 472.0)
     - 25.3 ps (342.5 to 367.8)
     - at most 50 ps, met
   * - top ``clk`` registers, spread at FF
     - 86.0 ps
     - 12.1 ps
     -
   * - top ``ctrl_clk`` registers, spread at SS (65)
     - 3.0 ps
     - 2.6 ps
     -
   * - slices' registers against the top's mean, SS (``u_slice0`` to 3)
     - -44.0, -40.7, -59.1, -34.4 ps
     - -2.0, -4.2, +38.2, -12.6 ps
     - chosen from the paths, flat timing passes
   * - the same at FF
     - -21.8, -24.1, -36.2, -15.8 ps
     - +7.4, +2.5, +21.8, -4.1 ps
     -
   * - slices' pin arrival plus the slice's own register mean (230.3 ps at SS, 133.7 ps at FF, its sign-off), against the top's mean, SS
     - -25.7, -22.3, -40.1, -18.2 ps
     - +22.5, +20.2, +62.7, +11.9 ps
     -
   * - the same at FF
     - -15.6, -17.7, -29.6, -10.4 ps
     - +17.3, +12.3, +31.7, +5.8 ps
     -
   * - slices' clock pins at SS
     - 154.9, 158.3, 140.4, 162.3 ps
     - 150.0, 147.7, 190.2, 139.4 ps
     -
   * - ``clk`` insertion in the view, SS
     - 357.5 to 418.7 ps
     - 323.0 to 373.7 ps
     -
   * - ``ctrl_clk`` insertion in the view, SS
     - 370.6 to 420.0 ps
     - 330.2 to 373.9 ps
     -
   * - hold buffers in the top's final netlist
     - 1,580
     - 538
     - at most 800, met
   * - of which scan, SRAM, slice, port, functional
     - 420, 228, 10, 226, 696
     - 57, 77, 0, 147, 257
     -
   * - hold at FF, top, sign-off (func and scan_shift)
     - +0.6 ps
     - +9.7 ps
     - at least 5 ps, met
   * - hold at FF, top, flat
     - +0.6 ps
     - +8.1 ps
     -
   * - hold at FF, slice, sign-off (both modes)
     - +7.0 ps
     - +7.0 ps
     - at least 5 ps, met
   * - setup at SS, top and slice
     - +73.2, +234.0 ps
     - +75.8, +234.0 ps
     - at least 60 ps, met
   * - flow's timer against sign-off, worst 200 hold endpoints
     - within 1.27 ps, the ECO's readout 4.5 ps off
     - within 0.58 ps, the ECO's readout 0.3 ps off
     - within 1 ps, met
   * - top clock + combinational power at TT
     - 3.40 + 0.99 = 4.39 mW
     - 1.86 + 0.93 = 2.79 mW
     - at most 4.39 mW, met
   * - port skew, top (func, SS, ``clk``)
     - 26.4 ps
     - 7.4 ps
     - at most 62.5 ps (locked)
   * - clock slew at TT, top and slice
     - 43.6, 33.8 ps
     - 32.2, 33.8 ps
     - at most 60 ps (locked)
   * - worst slew, top, SS
     - 255.2 ps
     - 237.7 ps
     - at most 320 ps (locked)
   * - IR, top grid, VDD and VSS at peak power
     - 1.31%, 1.40%
     - 1.24%, 1.20%
     - at most 1.9% (locked)
   * - IR per slice instance at 1.25 times peak power
     - 2.07% (``u_slice3``, VDD)
     - 2.07% (``u_slice3``, VDD)
     - at most 3%, no worse than 2%
   * - SLVT share, top
     - 4.2%
     - 4.0%
     - at most 25%, no worse than 2%
   * - mutants, top (all, control); coverage, lines and branches
     - 100%, 90%; 99.6%, 98.7%
     - 100%, 90%; 99.6%, 98.7%
     - no worse than 2%
   * - placed cells, top
     - 24,437
     - 22,941
     -

The hold target is met by the ECO's margin: the flow's own reading after
the ECO was +9.4 ps, and sign-off's +9.7 ps. The composed offsets (pin
plus the slice's own mean) read 18 to 25 ps later than the slices'
registers timed flat. The slice's own sign-off drives its clock pin
through the SDC's BUFx4, while the top drives it from a BUFx12f, which is
the likely cause; it was not traced further. The paths between the
levels see the flat figures. The slices' offsets
differ from zero because the feeds were chosen by the paths, not by the
means. ``u_slice2`` takes five delay buffers, since its worst hold
at FF rose from -23.3 ps with none to +35.4 ps with four or five, and its
registers sit 38.2 ps after the top's mean at SS and 21.8 ps at FF; its
setup at SS over the same paths is still +287.5 ps. ``u_slice3`` is
best with one buffer, 12.6 ps early.

The arrivals of release 1.0.2 and 1.1 on the strip, drawn by
checks/clock_tree from the sign-off parasitics of runs G and H (the same
colour scale is not shared: each picture spans its own range):

.. image:: ../doc/images/clock_arrival_1.0.2.png
.. image:: ../doc/images/clock_arrival_1.1.png

Power
-----

From the top's sign-off ``power`` check at TT on the peak workload
(bench ``workload``, mode ``func``), in mW. The check puts an instance in
the macro part if it is an SRAM or a slice, in the clock part if any of
its outputs carries a clock, in the sequential part if the timer lists it
as a register, and in the combinational part otherwise; each part holds
its instances' leakage, which is not a part of its own. The top's own
power is the block's less four slices at their own run's 14.277 mW, which
equals the sum of the top's instances.tsv plus the 4.400 mW that
``power.macro_mw`` adds for its three SRAMs. The slice is unchanged.

.. list-table::
   :header-rows: 1

   * - part
     - top's own, 1.0.2
     - top's own, 1.1
     - block, 1.0.2
     - block, 1.1
     - slice, both
   * - clock
     - 3.398
     - 1.863
     - 3.398
     - 1.863
     - 1.665
   * - sequential
     - 3.097
     - 3.107
     - 3.097
     - 3.107
     - 2.302
   * - combinational
     - 0.992
     - 0.930
     - 0.992
     - 0.930
     - 3.746
   * - macro, SRAMs (Liberty and ``power.macro_mw``)
     - 8.366
     - 8.366
     - 8.366
     - 8.366
     - 6.564
   * - macro, four slices
     -
     -
     - 57.109
     - 57.109
     -
   * - total
     - 15.853
     - 14.266
     - 72.962
     - 71.375
     - 14.277
   * - of which leakage
     - 0.413
     - 0.409
     - 0.413
     - 0.409
     - 0.324

The top's clock and combinational power together fall from 4.390 to
2.793 mW, under the 4.39 mW ceiling. The clock part holds the clock
gates, now 111 of them (0.286 mW, against 0.006 mW for the five gates of
release 1.0.2), every tree, trunk, delay and enable buffer, and the nets
to the SRAMs' and the slices' clock pins. The energy inside an SRAM is
in its macro part, and everything behind a slice's clock pin, its own
tree among it, is in the slice's 14.277 mW. The hold buffers draw
0.049 mW (0.127 mW in release 1.0.2), in the combinational part. The
sequential part rose by 0.010 mW. The SRAM figures are estimates, because
the kit's SRAM views are typical only, and glitch power is not counted.

Not checked
-----------

- TT was not part of the timer comparison.
- The composed slice offsets and the flat ones differ by 18 to 25 ps at
  SS; the cause given above was not traced.
- The ECO's two router markers were cleared only in a scratch trial; the
  ECO script was not changed.
