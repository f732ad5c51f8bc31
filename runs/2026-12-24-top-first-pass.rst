First pass of the top to GDS
============================

The top was taken from placement through scan stitching, clock tree,
global and detailed routing to GDS for the first time, on the routed
slice's views, with the stages of commit b64095f, and the whole sign-off
run was made on the result. The figures in this record come from that
build. The fixes it led to are in commits 13eca7b and f977965.

Clock tree
----------

The first tree gave a spread of 140 ps over the ``clk`` registers at SS,
and ``ctrl_clk`` arrived at 83 ps against a mean of 457 ps on ``clk``.
Hold repair then put 3,312 buffers into the top, many of them in chains of
20 to 30 on the paths from the ``ctrl_clk`` registers to ``clk`` ones:

.. code-block:: none

   reg_toggle$_SDFFE_PN0P_/CLK (ctrl_clk, 87.9 ps) ... hold2161 hold2063 hold2162 ... 30 BUFx2 ...
   u_lms.u_clock_gate.u_icg/ENA (clk, 248.2 ps)

Grouped by the clock gate at their root, the registers showed the cause.
The tree builder takes the clock gates for macros and puts them on the
slices' macro tree, whose insertion delay it balances, so every gated
branch arrived 60 to 100 ps before the ungated one, and ``ctrl_clk`` has a
short tree of its own:

.. code-block:: none

   clk  port (ungated)                   2194 registers  mean 496.0 ps
   clk  u_lms.u_clock_gate                879            mean 509.1
   clk  u_sample_buffer.u_clock_gate      165            mean 430.3
   clk  u_register_file.u_clock_gate       38            mean 414.9
   clk  u_bist_clock_gate                  78            mean 404.2
   clk  u_decision_buffer.u_clock_gate    243            mean 399.9
   ctrl_clk port                           65            mean  87.5

Trials of ``-balance_levels`` and of smaller sink clusters (12 sinks,
20 um) in the tree builder left these offsets as they were. The clock tree
stage now balances each branch after the tree is built: buffers go in one
at a time ahead of each clock gate and at the ``ctrl_clk`` port until the
branch's mean latency reaches the ungated branch's at SS.

.. list-table::
   :header-rows: 1

   * - after the tree, SS
     - before
     - after balancing
   * - ``clk`` register spread
     - 140.1 ps
     - 84.3 ps
   * - ``ctrl_clk`` mean latency (``clk`` mean)
     - 83.1 ps (456.9 ps)
     - 476.8 ps (470.0 ps)
   * - hold buffers added
     - 3,312
     - 2,868
   * - setup, hold (flow constraints)
     - +2.2, +4.1 ps
     - +10.2, +6.2 ps

Most of the remaining hold repair is on the scan shift paths (1,035 of the
1,454 endpoints under 10 ps before repair), whose neighbouring flops sit
on different leaves, and on the SRAM inputs (185).

Routing
-------

Global routing ended with no overflow (M2 13.9%, M3 10.9%, M4 7.7%) and
after its repair at +12.8 ps setup and +10.0 ps hold on the flow's
constraints. Detailed routing ended with no violation after the 6th
iteration (8,022 after the first, 776 after the second), in about 30
minutes on 6 threads.

Sign-off
--------

The whole run passed lock, size, design, grid, placement, corners, lvs,
routing, macros, constrained, exceptions, sdc, bench and coverage, and
failed these:

.. code-block:: none

   rtl, structure, crossings, equiv, power, ir
     yosys: Cannot add cell `\clock_balance_0' because a signal with the same name was already created
   parasitics  30 of 25645 loaded nets have no or partial parasitics: clock_balance_10, ...
   slack       hold/func/FF: -0.006764 ns, odd_data[8] to u_dealer.g_feeder[0].u_feeder.entry1[8]; 55 endpoints
               hold/scan_shift/SS: -0.065305 ns, rst_n to u_core_reset.u_sync.capture$_DFF_P_/D
   electrical  slew/func/SS: 6 pins over; worst place1345/Y 0.372 ns (at most 0.32)
               port_buffers: 41 ports meet logic with no buffer or pad between: ctrl_rst_n, m_axis_tready, rst_n, ...
   clocks      slew/func/TT: 75.41 ps (at most 60), rows_written[10]$_SDFFE_PP0P_/CLK; 9 of 3662 pins over
   gatesim     synth/test=workload: fails from seed1, seed2, seed3, ones:
               %Error: slice_ingress.v:46: Assertion failed in parakeet_mlse_tb.dut.u_u_slice1.u_ingress

Causes and fixes:

- The balancing buffers and their output nets had the same names, which a
  Verilog netlist cannot hold. The nets are now named ``NAME_clock``.
- The routed wires cost up to 17 ps of hold against the estimate of the
  global route. A new ECO stage after detailed routing extracts the routing
  and repairs slew, setup and hold on it. Rerouting only the changed nets
  made the router lay new wires over the old ones (559,625 violations in
  its first pass), so the stage takes up every signal wire and routes the
  design again along the guides that the incremental global route has
  renewed. On this build it added 272 hold buffers and resized one driver.
- In scan shift ``rst_n`` drives the resets directly and enters its
  synchronizer, and its input delay of 0 gave hold misses. The pins are
  asynchronous and reach the flops only through inputs that ``scan_en``
  overrides, so the shift SDC now has the same hold exception as the
  functional one.
- The top's inputs meet logic right behind the pins. The top now buffers
  its inputs after global placement.
- The gate-level runs of the top simulate the slices as RTL, and the RTL
  assertions were gated by the slice's reset input, which holds stray
  values from the top's reset pipeline at a random start. Each assertion
  now starts once its module's reset has been low for eight cycles in a
  row (commit 13eca7b, simulation only).
- The clock slew at TT comes from leaf nets of the sample buffer's gated
  tree that span up to 45 by 32 um with ten sinks; it is not fixed by these
  commits.

Not judged in this run: the slice's views came from a slice built before
the branch balancing and the ECO stage, so the top was run again on a clean
checkout (runs/2026-12-24-signoff.rst).
