First routed slice and its sign-off
===================================

The slice was taken from placement through scan stitching, clock tree,
global and detailed routing to GDS with the stages of commit 3dbea6b
(``make slice-final slice-final-views``), and the sign-off tool was run on
the result.

First tree
----------

The first sign-off run, on the first routed layout, failed ``clocks``:

.. code-block:: none

   FAIL  clocks  8 of 10 items passed
     fail slew/func/TT: 83.959 ps (at most 60), u_ctrl.write_address[3]$_SDFFE_PN0P_/CLK; 11 of 3025 pins over

The SRAM clock pins had been taken off the tree before it was built and
hung on the register tree after it, as planned. The west SRAM, which has
no ungated register nearer than 58 um, had been hung directly on a leaf
net, and its 58 um of wire slowed the eleven flops on that leaf. Each SRAM
now hangs on its own copy of the leaf buffer, and the rerouted slice
passes ``clocks`` with 30.7 ps of clock slew at TT. The west SRAM's clock
arrives about 80 ps after the register mean at SS.

Routed figures
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - clock tree (propagated, repaired)
     - +253.1 ps
     - +10.0 ps
     - 727 hold buffers, latency 241.9 ps at SS, spread 28.8 ps
   * - global route
     - +220.2 ps
     - +8.6 ps after 29 more buffers
     - no overflow on M2 to M5, 23% usage
   * - detailed route, extracted
     - +235.1 ps
     - +6.4 ps
     - no router violation after the fourth iteration

Four scan chains of 756, 756, 756 and 757 SDFH flops are stitched by
location in four bands. Each stage inverts, and build/mlse_slice/scan_chains.txt
gives every flop's position and parity. The routed netlist was traced
against that file. No flush simulation has been run yet.

Sign-off
--------

The whole run (``signoff run signoff/mlse_slice.toml --record``) on that
layout, with the configuration and benches of commit 9936aca, passed 27
checks and failed only ``record``, on the pending row that it had just made
unnecessary:

.. code-block:: none

   PASS  structure    7 of 7        PASS  slack        36 of 36
   PASS  equiv        6 of 6        PASS  clocks       10 of 10
   PASS  rtl          6 of 6        PASS  routing      6 of 6
   PASS  crossings    2 of 2        PASS  ir           2 of 2
   PASS  gatesim     24 of 24       PASS  drc          3 of 3
   PASS  mutants      2 of 2        PASS  lvs          7 of 7
   FAIL  record       fail pending/*: nothing fails under the pending row mlse_slice:record: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, TT, FF
     - +235.1, +502.9, +573.3 ps
   * - hold slack, SS, TT, FF
     - +21.2, +12.7, +6.4 ps
   * - clock slew at TT, skew, port skew
     - 30.7 ps, 29.3 ps, 16.3 ps
   * - IR drop, per rail
     - 0.41% (2.87 mV) against 0.5%
   * - power on the workload
     - 14.27 mW, of which 6.56 mW in the two SRAMs
   * - placed cells, cell area, utilization
     - 29,164, 3,951.2 um2, 55.6%
   * - router violations, DRC
     - 0, 0 (10,566 markers in rules that stock blocks break too)

The IR run is fed only at the 147 points of each rail where the top's M7
straps cross the slice's M6 straps (signoff/mlse_slice.sources.toml). Fed
over every M6 strap, the first run read 0.23%, so the drop along M6
between the M7 crossings is about 0.18% of the supply. The SRAM timing
and power views are typical only, so paths through the SRAMs and the IR
figure are estimates.

The row was removed and runs/signoff.csv committed (commit d85e41e). The
whole run on that commit then gave:

.. code-block:: none

   PASS  record       16 of 16 items passed
   SIGNOFF PASS mlse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not judged here: flat timing with the top, the slice's views against the
top (the top is placed only), and the scan flush.
