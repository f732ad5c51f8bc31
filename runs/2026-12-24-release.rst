Run D: release 1.0
==================

Run D is one ``make signoff`` from a clean clone of commit fcc37be, with
nothing reused from an earlier build, followed by ``signoff run
signoff/NAME.toml --release`` at both levels and ``make handoff`` on the
same checkout. It closed the last four checks of the top's sign-off and
the three own checks that run C left open
(runs/2026-12-24-closure.rst).

.. code-block:: none

   PASS slice_flow 1880 s
   PASS signoff_mlse_slice 931 s
   PASS top_flow 2715 s
   PASS layout 31 s
   PASS reset_four_state 113 s
   PASS scan_flush 1162 s
   PASS signoff_parakeet_mlse 2552 s
   PASS flat_timing 365 s
   PASS ir_instances 41 s
   PASS model_ports 1 s
   signoff: 10 steps passed, 0 failed

   SIGNOFF PASS mlse_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS parakeet_mlse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

signoff/pending was empty for the run. Both levels were recorded with
``--record`` into runs/signoff.csv, which is committed from this run.

Port skew at the chain heads
----------------------------

Run C's one port skew miss was not a port of the block's interfaces:

.. code-block:: none

   fail port_skew/func/SS/clk: 0.065317 ns (at most 0.0625), smp_data[5]$_SDFF_PP0_/CLK at 0.4741, mean 0.4088

Sign-off takes as port registers every register that an input reaches
and every register that drives an output. In ``func`` the scan inputs keep
their input delay, so the first flop of each chain is a port register,
and ``smp_data[5]`` was the head of a top chain. The restitch after the
tree cuts the leaf-ordered walk into equal chains, and that cut had landed
on a leaf at the west end, fed through three wire buffers from a branch
124 um away. Its arrival was 20 ps after the mean on the placement's
estimate and 65 ps after it once routed.

The tree stage now takes, for every chain, the flop nearest its clock's
mean among the first 16 of the chain to the chain's head, and 4_cts.rpt
lists each head's offset before and after.

.. list-table::
   :header-rows: 1

   * - figure
     - run C
     - run D
   * - worst port register at SS, ``clk``
     - 65.3 ps (``smp_data[5]``, a chain head)
     - 38.8 ps (``u_dealer.g_feeder[0].u_feeder.first_pending``, the head of chain 17)
   * - top chain heads against the mean after the tree (placement estimate)
     - not reported
     - -13.5 to +41.6 ps
   * - slice, worst port register at SS
     - not reported here
     - 16.4 ps (the head of chain 2)

Chain 17's head stayed 41.6 ps after the mean on the estimate, because all
16 candidates lay on late leaves, and routed it is 38.8 ps after the
sign-off mean, inside the 62.5 ps. A cut that slides to an early register
was written while run D routed and was not used, since run D passed
without it. The margin at that head is therefore the smallest of the port
registers, and a layout change that moves the cut can take it back over
the limit.

Scan outputs of the slice views
-------------------------------

Run C failed ``constrained`` (16 endpoints) and ``crossings`` (16 unlisted)
at the top on the slices' ``scan_out`` pins. The slice's views are now
written from the slice SDC without ``set_case_analysis``, so they carry
the arcs from ``clk`` and from ``scan_en`` to the gated scan outputs:

.. code-block:: none

   scan_out[0]: related_pin "scan_en" combinational; related_pin "clk" rising_edge
   timing groups in mlse_slice_SS.lib: 230 (run C), 254 (written with the test pins free, on run C's database)

Both checks pass in run D (``constrained`` 19 of 19, ``crossings`` 4 of 4).

Levels
------

Run C's top sign-off ran before the slice had a passing run on the
renamed netlist. In a single ``make signoff`` the top's sign-off waits for
the slice's, and ``levels`` passes.

Scan flush
----------

Run C's pending row read a failure of one of the check's own bad inputs as
a fault of chain 3. The chains themselves flushed in run C. The bad input
that ties ``scan_en`` high at a chain's output gate (``bad-ungate``) could
not find the gate input on the chain's last flop, because repair buffers
lie between the QN and the gate, and it stopped with an error:

.. code-block:: none

   bad_inputs: scan_out_gate_2 has inputs ['A', 'B'], of which 0 on the last QN

It now follows buffers from the QN. On run C's slice netlist and again in
run D it breaks the chain as intended:

.. code-block:: none

   scan_out_gate_2: B tied high, so scan_out[2] follows the last flop with scan_en low
   chain 2 length 756 FAIL (mlse_slice chain 2): scan_out not low with scan_en low in 34 of 64 clocks
   bad ungate: failed as expected

In run D all 22 chains flush (4 slice chains of 756 to 757 flops, the
top's 719, 719, 720, 719, 720 and 65), and every bad input fails as it
must.

Flat timing and per-instance IR
-------------------------------

Both checks read the sign-off runs of the same ``make signoff``. Flat
timing of the block with its four slices passes in both modes at every
corner (setup +33.1 ps at SS, hold +3.3 ps at FF), and the per-instance IR
report passes on both rails (worst 2.07% of 0.7 V at 1.25 times peak
power, ``u_slice3`` on VDD, against 3%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run C
     - run D
   * - top setup at SS, sign-off
     - +27.5 ps
     - +33.1 ps
   * - top hold at FF, sign-off
     - +4.7 ps
     - +3.3 ps
   * - slice setup at SS, slice hold at FF
     - +227.2 ps, +6.8 ps
     - +234.0 ps, +7.0 ps
   * - top hold buffers (tree, global route, ECO)
     - 1,318 + 131 + 12
     - 1,387 + 39 + 0
   * - slice hold buffers at the tree
     - not reported
     - 362
   * - ``clk`` register spread at SS, after the tree and routed
     - 112.1 ps, not reported
     - 97.5 ps, 92.0 ps
   * - worst slew, top
     - 254.7 ps
     - 246.1 ps
   * - SRAM clock slew at SS, top, flow's extraction
     - 28.2, 26.2, 36.8 ps
     - 37.9, 25.8, 36.7 ps
   * - IR, top grid at peak power
     - 1.13% VDD, 1.22% VSS
     - 1.38% VDD, 1.36% VSS
   * - IR, slice grid at peak power
     - passes
     - 0.41% VDD, 0.36% VSS
   * - power at TT, peak workload
     - not recorded
     - 72.96 mW (14.28 mW a slice)
   * - placed cells, top and slice
     - 24,284 and 28,855
     - 24,284 and 28,855
   * - SLVT share, top and slice
     - 4.1%, 17.8%
     - 4.1%, 17.8%
   * - routed utilization, top and slice
     - not recorded, 55.4%
     - 71.0%, 55.4%

The ECO found nothing to repair in run D: the routed top met hold at FF
with 3.3 ps on the extracted wires, and the ECO repairs only a negative
slack. Hold at FF is therefore the thinnest margin of the block, on the
shift path from ``tap_h2[3]`` to ``reg_rdata[19]``, which the scan input
of a flop times in both modes.

Release
-------

On the same checkout, after ``make signoff``:

.. code-block:: none

   signoff run signoff/mlse_slice.toml --release      SIGNOFF PASS mlse_slice: 28 passed
   signoff run signoff/parakeet_mlse.toml --release   SIGNOFF PASS parakeet_mlse: 30 passed
   make handoff                                       handoff: 7 steps passed, 0 failed

A release counts coverage and mutants by each level's own bench alone: the
slice catches 93.3% of the mutants (control 95.0%) and the top 100% (90.0%).
The hand-off manifest names commit fcc37be with runs/signoff.csv changed,
which is this run's record.

Timing views against flat timing
--------------------------------

The block's Liberty views of the release were compared with the flat run
port group by port group (``make model-ports`` against checks/flat_timing,
table in doc/integration.rst). They differed by up to 28 ps: about 20 ps
more pessimistic on the ``clk`` inputs' setup at SS, 26 ps less
pessimistic on the decisions' setup. The session that writes the SS view
timed ``m_axis_tready`` at +45.8 ps and ``s_axis_tdata[11]`` at +408.9 ps
on its own netlist and SDC, about 31 ps above the view's figures, so the
difference lay in the clock insertion written into the view. A debug print
of the budget reference in that session showed the cause:

.. code-block:: none

   views session:    clk,even_data[47]$_SDFFE_PN0P_/CLK               early 384.7 ps, late 448.5 ps
   read SPEF first:  clk,u_decision_buffer.next_valid$_SDFFE_PP0P_/CLK early 361.2 ps, late 420.1 ps

The SDC picks the register nearest the mean arrival when it is read, and
flow/final_views.tcl read it after extracting but before reading the
parasitics back, so the timer picked its reference without wires, 28 ps
later at SS than the register that sign-off picks. The script also took
the driving cell off every input, where only the clock ports' inflates
the arcs, so the data inputs saw an ideal edge and read about 8 ps better
than flat. Both are corrected after the release: the parasitics are read
before the SDC, and the driving cell stays on every input but the clock
ports.

.. list-table::
   :header-rows: 1

   * - port group, worst slack (ps)
     - setup SS, release views
     - setup SS, corrected views
     - setup SS, flat
     - hold FF, release views
     - hold FF, corrected views
     - hold FF, flat
   * - samples
     - +377.7
     - +399.5
     - +398.2
     - +0.5
     - +10.5
     - +8.1
   * - handshakes
     - +14.1
     - +36.8
     - +33.1
     - +9.6
     - +19.0
     - +17.6
   * - decisions
     - +377.4
     - +349.0
     - +351.0
     - +79.2
     - +71.7
     - +60.1
   * - AXI4-Lite
     - +806.3
     - +799.7
     - +799.9
     - +9.2
     - +11.6
     - +10.7
   * - scan (``scan_shift``)
     - +7478.6
     - +7495.6
     - +7464.5
     - +0.5
     - +15.3
     - +10.0

The corrected views were written by the corrected script from run D's
routed databases in a scratch copy, one session a corner, and timed by
``make model-ports``. They are not part of release 1.0 or of its hand-off,
and no clean run has used them. The corrected script also changes the
slice's views (the slice's SS view differs in 220 lines, input checks
by a few ps), so the next ``make signoff`` rebuilds the top on them.

Not run or not closed
---------------------

- The decisions' hold at FF reads 11.6 ps better in the corrected views
  than flat, and the scan inputs' hold 5.3 ps, without a cause found.
- Release 1.0's hand-off carries the release views. The integration notes
  give the chip the extra margin to allow on the decision outputs with
  them.
