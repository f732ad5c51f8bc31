Runs E and F: release 1.0.1
===========================

Release 1.0's timing views of the block (commit fcc37be, run D of
runs/2026-12-24-release.rst) differed from flat timing by up to 28 ps.
Release 1.0.1 carries views that agree with flat timing within 2.8 ps in
every functional port group. Nothing but the script that writes the views
changed in the flow, and the slice's layout is the same as in run D.

Run E is one ``make signoff`` from a clean clone of commit d5ac020, whose
views script reads the parasitics before the SDC and keeps the data
inputs' driving cell. A session stop ended it during the top's ECO, and
it was resumed from the stage stamps on the same checkout. Run F is one
``make signoff`` from a clean clone of commit 0aa7aa0, with nothing
reused from an earlier build, followed by ``signoff run
signoff/NAME.toml --release`` at both levels and ``make handoff`` on the
same checkout. Release 1.0.1 is run F.

.. code-block:: none

   run F
   PASS slice_flow 2092 s
   PASS signoff_mlse_slice 962 s
   PASS top_flow 6224 s
   PASS layout 33 s
   PASS reset_four_state 105 s
   PASS scan_flush 1339 s
   PASS signoff_parakeet_mlse 2650 s
   PASS flat_timing 430 s
   PASS ir_instances 59 s
   PASS model_ports 2 s
   signoff: 10 steps passed, 0 failed

   SIGNOFF PASS mlse_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS parakeet_mlse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run E gave the same verdicts, and every step of its ``make signoff``
passed. signoff/pending was empty for both runs. Run F recorded both
levels with ``--record`` into runs/signoff.csv, which is committed from
run F.

Same layout from both runs
--------------------------

Run E's slice views differ from run D's, because the corrected views
script also changes them, so the top was rebuilt on them in run E. Run F
changes only the top's views against run E. The MD5 sums of the top's
2_3_scan.odb, 3_1_global_place.odb, 3_stitch.odb, 4_cts.odb, 5_1_grt.odb,
5_2_route.odb, 5_3_eco.odb and 6_final.odb, and of the slice's
6_final.odb, LEF and three Liberty views, are the same in both runs. The
top's 3_place.odb differs in its bytes, while the stitch stage that reads
it gives the same database. The slice's 6_final.odb is also run D's. The flow therefore repeats exactly at its
fixed thread counts, and the views of runs E and F can be compared on the
same routed block.

Timing views against flat timing
--------------------------------

The views of run E still differed from flat timing in two places, both
traced in the path reports of run D's databases:

- The decisions' hold read 10.4 ps (FF) to 25.7 ps (SS) better in the
  view than flat. write_timing_model gives each output one
  clock-to-output arc, from the late path and without derate, and the
  chip's derate applies to it. The early path to ``m_axis_tdata[15]`` is
  12.8 ps shorter than the late one at FF without derate, so a single arc
  cannot serve hold (measured on run D's databases). flow/final_views.tcl now also writes
  ``parakeet_mlse_CORNER_min.lib``, whose output tables are moved by the
  difference between the early and the late path without derate, edge by
  edge (180 tables a corner), to be read with ``read_liberty -min``.
  ``make model-ports`` reads both, as the chip should.
- The scan inputs' hold read 4.8 ps better than flat. The input checks
  counted their data delay from the port, which includes the SDC's
  driving cell, and the chip's driver adds its own delay again at the
  view's pin. They now count from the first pin that the port drives.

Slack by port group at the views' pins and in flat timing (ps), run E's
views, run F's views and flat timing, all on the same routed block:

.. list-table::
   :header-rows: 1

   * - port group
     - setup SS, E
     - setup SS, F
     - setup SS, flat
     - hold FF, E
     - hold FF, F
     - hold FF, flat
     - hold SS, E
     - hold SS, F
     - hold SS, flat
   * - samples
     - +405.2
     - +407.3
     - +406.7
     - +8.6
     - +8.1
     - +6.3
     - +62.0
     - +61.1
     - +58.3
   * - handshakes
     - +44.4
     - +45.7
     - +42.9
     - +13.4
     - +12.8
     - +11.0
     - +37.9
     - +36.9
     - +36.9
   * - decisions
     - +320.1
     - +320.1
     - +320.0
     - +72.4
     - +61.2
     - +62.0
     - +166.7
     - +142.8
     - +141.0
   * - AXI4-Lite
     - +801.9
     - +803.2
     - +802.1
     - +10.3
     - +9.8
     - +9.4
     - +38.8
     - +37.9
     - +36.6
   * - scan (``scan_shift``)
     - +7468.5
     - +7473.4
     - +7456.5
     - +21.3
     - +7.1
     - +16.5
     - +43.8
     - +21.0
     - +30.0

At TT the functional groups of run F's views agree with flat timing within
2.2 ps. The scan ports still differ, for two causes read in the path
reports and not removed:

- Counted from the first driven pin, the scan inputs' hold is now 9.4 ps
  more pessimistic than flat (``scan_in[16]``). That port's net is long
  (16.3 fF): flat timing gives the driver 26.5 ps into it, with a 77 ps
  edge at the buffer at its far end, where the driver into the view's
  lumped pin capacitance gives 12.1 ps. Neither the port nor the first
  pin is the right place to count from for such a net; the right measure
  is the port's arrival plus the driver's delay into the lumped
  capacitance, which the script does not compute.
- The scan inputs' setup is 17 ps more optimistic in the view. The
  chains end in the slices, and the block's view sees those paths through
  the slice's views, whose checks write_timing_model writes without the
  derate (on run D's databases, ``scan_in[2]`` ended on
  ``u_slice0/scan_in[2]`` with a setup check of -54.0 ps from the slice's
  view).

Both leave the scan ports more than 7 ns of setup slack in shift, and the
first errs on the safe side. The small differences of the functional
groups (up to 2.8 ps) were not traced further.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run D
     - run F
   * - top setup at SS, sign-off and flat
     - +33.1 ps, +33.1 ps
     - +42.9 ps, +42.9 ps
   * - top hold at FF, sign-off and flat
     - +3.3 ps, +3.3 ps
     - +2.5 ps, +2.5 ps (``reg_rdata[1]`` to ``s_axil_rdata[1]``)
   * - slice setup at SS, slice hold at FF
     - +234.0 ps, +7.0 ps
     - +234.0 ps, +7.0 ps
   * - top hold buffers in the final netlist
     - 1,426
     - 1,345
   * - top hold at FF before and after the ECO, flow's extraction
     - not repaired (no negative slack)
     - -1.3 ps, +4.4 ps
   * - port skew at SS, top
     - 38.8 ps (head of chain 17)
     - 32.9 ps (``beat_data[47]``)
   * - clock slew at TT, top
     - 48.0 ps
     - 49.4 ps
   * - worst slew, top
     - 246.1 ps
     - 253.2 ps
   * - ``clk`` register spread at SS, routed
     - 92.0 ps
     - 96.3 ps
   * - IR, top grid at peak power
     - 1.38% VDD, 1.36% VSS
     - 1.31% VDD, 1.39% VSS
   * - IR, worst slice instance at 1.25 times peak power
     - 2.07% (``u_slice3``, VDD)
     - 2.07% (``u_slice3``, VDD)
   * - power at TT, peak workload
     - 72.96 mW
     - 72.94 mW
   * - placed cells, top and slice
     - 24,284 and 28,855
     - 24,177 and 28,855
   * - SLVT share, top and slice
     - 4.1%, 17.8%
     - 4.1%, 17.8%
   * - routed utilization, top and slice
     - 71.0%, 55.4%
     - 71.0%, 55.4%

The scan flush passes on all 22 chains (756, 756, 756 and 757 flops in
each slice; 719, 719, 720, 719, 720 and 65 at the top), the four-state
reset check passes on the RTL and both final netlists, flat timing passes
in both modes at SS, TT and FF, and the per-instance IR report passes on
both rails.

Release
-------

On run F's checkout, after ``make signoff``:

.. code-block:: none

   signoff run signoff/mlse_slice.toml --release      SIGNOFF PASS mlse_slice: 28 passed
   signoff run signoff/parakeet_mlse.toml --release   SIGNOFF PASS parakeet_mlse: 30 passed
   make handoff                                       handoff: 7 steps passed, 0 failed

A release counts coverage and mutants by each level's own bench alone: the
slice catches 93.3% of the mutants (control 95.0%) and the top 100%
(90.0%), as in run D; the slice's two extra survivors there are the
branch metric's ``pair_first`` flag and its reset value, which the slice
bench catches (runs/2026-12-23-function.rst). The hand-off manifest names
commit 0aa7aa0 with runs/signoff.csv changed, which is this run's record.
Its ``lib/`` holds the three early twins of the block's models beside the
models. The pin order written from the routed database matches
flow/parakeet_mlse.pins, and the groups' positions are run D's.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 0aa7aa0,
12 of 12 steps.

Not run or not closed
---------------------

- The scan ports' view differences above.
- Hold at FF at the top is +2.5 ps, the thinnest margin of the block.
