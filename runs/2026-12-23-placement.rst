Placement of both levels at 800 MHz
====================================

The first placement of the full design, with the trellis at 8 states, was
run from a clean clone of commit 5985681 by ``make test`` (the CI steps
``slice_flow`` and ``floorplan_check``, which take both levels through
placement). Both levels meet the placed timing target with a wide margin,
so no RTL path needed an extra register.

Reports read: build/mlse_slice/3_place.rpt and
build/parakeet_mlse/3_place.rpt. The figures are at the slow corner with
ideal clocks, 35 ps (``clk``) and 75 ps (``ctrl_clk``) setup uncertainty,
5% derate and the scan flops swapped in. The SRAM timing views are typical
only, so their paths carry 10% derate and are estimates.

.. code-block:: none

   placed mlse_slice
   clk        WNS    278.6 ps   TNS        0.0 ps   failing endpoints 0
   check_setup: clean
   cells: 27630, area 3741.7 um2, SLVT 5103 (18.5%, limit 25%)

   placed parakeet_mlse
   clk        WNS    266.1 ps   TNS        0.0 ps   failing endpoints 0
   ctrl_clk   WNS    602.4 ps   TNS        0.0 ps   failing endpoints 0
   check_setup: {Warning: There are 16 unconstrained endpoints.}
   cells: 21539, area 3052.8 um2, SLVT 881 (4.1%, limit 25%)

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - target WNS
     - placed WNS
     - worst path
   * - ``mlse_slice``
     - ``clk``
     - -62 ps
     - +278.6 ps
     - add-compare-select history bit into the best-state search, 17 cells
   * - ``parakeet_mlse``
     - ``clk``
     - -62 ps
     - +266.1 ps
     - ``m_axis_tready`` into the output register
   * - ``parakeet_mlse``
     - ``ctrl_clk``
     - -125 ps
     - +602.4 ps
     - ``core_ready`` into the register request

The 16 unconstrained endpoints of the top are its ``scan_out[15:0]``
ports, which the RTL drives from the slices' tied-low scan outputs until
the chains are stitched. The early sign-off run notes them as scan pins
without a driver, which it allows before stitching. The slice's flow in CI
fails on any unconstrained endpoint.

Not checked here: clock trees, routing, hold, the fast corner and IR drop.
The slice's placed timing views have no clock tree, so the top's figures
rest on placeholder views and are estimates.
