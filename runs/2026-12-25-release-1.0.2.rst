Run G: release 1.0.2
====================

Release 1.0.1's timing views of the block (commit 0aa7aa0, run F of
runs/2026-12-24-release-1.0.1.rst) agreed with flat timing within 2.8 ps
in every functional port group, but not at the scan ports. Release 1.0.2
changes only the script that writes the views, and the views agree with
flat timing within a few ps in every group, the scan ports included.

Causes and fixes
----------------

Both were read in path reports of run F's databases, flat (the block with
its four slices as netlists and SPEF) against the session that writes the
views.

- Hold of ``scan_in[16]`` read 12.6 ps worse in the view at FF. The input
  checks counted their data delay from the first pin that the port drives.
  That port's net is 16.3 fF: flat timing gives the driving cell 26.5 ps
  into it, with a 77 ps edge at the far end, and no wire delay, while the
  chip's timer gives the same cell 12.1 ps into the view's lumped pin.
  Counting from the first pin left out the difference. The checks now count
  from the arrival at the port, which includes the driving cell's delay into
  the extracted net, less its delay into the lumped net (the timer's
  ``lumped_cap`` delay calculator in the same session).
- Setup of the scan inputs read 17 ps better in the view at SS. The chains
  end in the slices, and the block's view was written on the slices'
  views, whose checks ``write_timing_model`` writes without derate. The
  slice's checks are now taken again from the derated paths, as the
  block's are (up to 23 ps larger at SS). That left 9.7 ps (TT) and 8.9 ps
  (FF): the slice's checks are single values, taken at the 11 ps edge of
  the slice budget's driving cell, while the block's net gives
  ``u_slice0``'s ``scan_in[1]`` a 51 ps edge, which slows the slice's
  first buffer (``hold1685``) from 19.3 to 29.5 ps. The block's view is
  therefore no longer written on the slices' views. The views stage writes
  the SPEF, report and abstract from the routed database as before, and
  then times the block flat in a session of ``sta``: both final netlists,
  each slice's SPEF joined at its pins, the slices' and SRAMs' clock pins
  held at 0 while the SDC picks the budget's reference register (as the
  block's sign-off counts it), and the slice's own SRAM derate.

A first version of the lumped-driver correction had its sign reversed and
read the scan hold 8.7 ps better than flat; it was found in the same path
comparison and corrected before any run. Writing the slice's model after
the report instead of before changed its clock-to-output arcs by up to
9 ps (the output of write_timing_model depends on what the timer has already computed), so the slice's
model is written first, as in runs D to F.

Slack by port group on run F's databases (ps), the views of release 1.0.1,
those of commit 949e299 (the first two fixes, on the slices' views) and
those of commit ec78387 (flat), against flat timing:

.. list-table::
   :header-rows: 1

   * - port group, run F's databases
     - setup SS, 0aa7aa0
     - setup SS, 949e299
     - setup SS, ec78387
     - setup SS, flat
     - hold FF, 0aa7aa0
     - hold FF, 949e299
     - hold FF, ec78387
     - hold FF, flat
   * - samples
     - +407.3
     - +407.1
     - +407.1
     - +406.7
     - +8.1
     - +8.1
     - +8.1
     - +6.3
   * - handshakes
     - +45.7
     - +45.7
     - +45.7
     - +42.9
     - +12.8
     - +12.9
     - +12.9
     - +11.0
   * - decisions
     - +320.1
     - +320.1
     - +320.1
     - +320.0
     - +61.2
     - +61.2
     - +61.2
     - +62.0
   * - AXI4-Lite
     - +803.2
     - +803.1
     - +803.1
     - +802.1
     - +9.8
     - +9.8
     - +9.8
     - +9.4
   * - scan (``scan_shift``)
     - +7473.4
     - +7457.5
     - +7459.3
     - +7456.5
     - +7.1
     - +17.5
     - +17.5
     - +16.5

The scan ports' setup at TT and FF read +7595.7, +7588.4 and +7581.0
against +7578.7 flat (TT), and +7663.9, +7657.7 and +7650.6 against
+7648.8 (FF). With ec78387 every group agrees within 3.4 ps at SS, TT and
FF on run F's databases.

Run G
-----

Run G is one ``make signoff`` in a fresh clone, with nothing taken from
an earlier build. The slice's stages through 6_final ran first in that
clone at commit 411c0a3, whose inputs to them are those of the release;
``make signoff`` was then started at commit 949e299, whose slice views
stage wrote the slice's views. While the top's ECO ran, the checkout was
moved to ec78387, which changes only flow/final_views.tcl and the input
list of the top's views stage in the Makefile. Every later step (the
top's views, both sign-off runs, the own checks, ``--release`` and
``make handoff``) ran on ec78387. ec78387's script writes the slice's
views byte for byte as 949e299's did (the three corners compared on run
F's databases, whose slice is run G's: the slice's 5_2_route.odb and
6_final.odb have the same MD5 sums in runs F and G). The top was rebuilt
from its floorplan, because the slice's views changed.

.. code-block:: none

   run G
   PASS slice_flow 137 s
   PASS signoff_mlse_slice 917 s
   PASS top_flow 6596 s
   PASS layout 160 s
   PASS reset_four_state 85 s
   PASS scan_flush 1181 s
   PASS signoff_parakeet_mlse 2313 s
   PASS flat_timing 337 s
   PASS ir_instances 41 s
   PASS model_ports 2 s
   signoff: 10 steps passed, 0 failed

   SIGNOFF PASS mlse_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS parakeet_mlse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

signoff/pending was empty. Run G recorded both levels with ``--record``
into runs/signoff.csv, which is committed from run G. The top's ECO took
hold at FF from -5.8 to +5.1 ps (flow's extraction) and kept 1,580 hold
buffers in the final netlist.

Views against flat timing on run G's databases (ps):

.. list-table::
   :header-rows: 1

   * - port group
     - setup SS, view
     - setup SS, flat
     - hold SS, view
     - hold SS, flat
     - setup FF, view
     - setup FF, flat
     - hold FF, view
     - hold FF, flat
   * - samples
     - +399.9
     - +398.3
     - +56.9
     - +53.0
     - +573.5
     - +574.2
     - +5.1
     - +4.9
   * - handshakes
     - +80.7
     - +76.6
     - +63.8
     - +59.9
     - +294.9
     - +294.8
     - +13.6
     - +13.4
   * - decisions
     - +323.7
     - +324.7
     - +116.7
     - +115.8
     - +479.3
     - +478.0
     - +48.7
     - +47.7
   * - AXI4-Lite
     - +796.4
     - +795.3
     - +39.1
     - +37.8
     - +1056.2
     - +1055.9
     - +10.7
     - +10.2
   * - scan (``scan_shift``)
     - +7419.2
     - +7415.1
     - +32.7
     - +28.2
     - +7626.6
     - +7626.4
     - +16.9
     - +16.8

At TT every group agrees within 2.4 ps. At SS the view reads up to
4.5 ps better than flat in five of the ten figures (the largest the scan
inputs' hold at ``scan_in[16]``). On run F's databases the same script
stayed within 3.4 ps. These differences at SS were not traced.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run F
     - run G
   * - top setup at SS, sign-off and flat
     - +42.9 ps, +42.9 ps
     - +73.2 ps, +73.2 ps
   * - top hold at FF, sign-off and flat
     - +2.5 ps, +2.5 ps (``reg_rdata[1]`` to ``s_axil_rdata[1]``)
     - +0.6 ps, +0.6 ps (``reg_rdata[14]`` to ``s_axil_rdata[14]``)
   * - slice setup at SS, slice hold at FF
     - +234.0 ps, +7.0 ps
     - +234.0 ps, +7.0 ps
   * - top hold buffers in the final netlist
     - 1,345
     - 1,580
   * - top hold at FF before and after the ECO, flow's extraction
     - -1.3 ps, +4.4 ps
     - -5.8 ps, +5.1 ps
   * - port skew at SS, top
     - 32.9 ps (``beat_data[47]``)
     - 26.4 ps (``beat_data[51]``)
   * - clock slew at TT, top
     - 49.4 ps
     - 43.6 ps
   * - worst slew, top
     - 253.2 ps
     - 255.2 ps
   * - ``clk`` register spread at SS, routed
     - 96.3 ps
     - 100.1 ps
   * - IR, top grid at peak power
     - 1.31% VDD, 1.39% VSS
     - 1.31% VDD, 1.40% VSS
   * - IR, worst slice instance at 1.25 times peak power
     - 2.07% (``u_slice3``, VDD)
     - 2.07% (``u_slice3``, VDD)
   * - power at TT, peak workload
     - 72.94 mW
     - 72.96 mW
   * - placed cells, top and slice
     - 24,177 and 28,855
     - 24,437 and 28,855
   * - SLVT share, top and slice
     - 4.1%, 17.8%
     - 4.2%, 17.8%
   * - routed utilization, top and slice
     - 71.0%, 55.4%
     - 71.1%, 55.4%

The scan flush passes on all 22 chains (756, 756, 756 and 757 flops in
each slice; 719, 719, 720, 719, 720 and 65 at the top), the four-state
reset check passes on the RTL and both final netlists, flat timing passes
in both modes at SS, TT and FF, and the per-instance IR report passes on
both rails.

Release
-------

On run G's checkout of ec78387, after ``make signoff``:

.. code-block:: none

   signoff run signoff/mlse_slice.toml --release      SIGNOFF PASS mlse_slice: 28 passed
   signoff run signoff/parakeet_mlse.toml --release   SIGNOFF PASS parakeet_mlse: 30 passed
   make handoff                                       handoff: 7 steps passed, 0 failed

The slice's ``--release`` also passed on 949e299, before the checkout was
moved, and was run again on ec78387. A release counts coverage and mutants
by each level's own bench alone, and the slice's survivors are those of
run F (the branch metric's ``pair_first`` flag and its reset value, which
the slice bench catches). The hand-off manifest names commit ec78387 with
runs/signoff.csv changed, which is this run's record. The pin order
written from the routed database matches flow/parakeet_mlse.pins, and the
groups' positions are run F's.

Not run or not closed
---------------------

- The views' differences at SS (up to 4.5 ps, optimistic) were not traced.
- Hold at FF at the top is +0.6 ps, the thinnest margin of the block.
- The top's views stage now takes 808 s instead of about 4 minutes,
  because each corner reads both netlists.
