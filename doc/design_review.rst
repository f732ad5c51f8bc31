Design review
=============

The architecture was read against the requirements before any design work
started, apart from that work and with only the requirements and the plan
in hand. The reading worked concrete cases through the plan, recomputed its
budgets and reported only the faults that it could show with a failing
case. R1 to R10 are the faults found then, and R11 to R13 came from a
second reading of the plan. R14 was found by the layout check of the top's
first full run. Each fix belongs to the specification, the constraints or
the flow.

The column "covered by" names the testbench run, assertion, sign-off check or
script that covers each case, and the status gives the release run that
showed it. Run H is the ``make signoff`` of release 1.1
(runs/2026-12-25-release-1.1.rst). Its bench runs passed on the RTL and on
the final netlists of both levels. Run I is the ``make signoff`` of release
1.2 (runs/2026-12-25-release-1.2.rst), which also records the trial
changes that cover R20 to R24.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 18 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - A slice read a block out of its reversal buffer only while its next
       traceback refilled the buffer. If the input stops after block N, the
       last block of every slice (blocks N-3 to N, 896 decisions) waits for
       a traceback that never comes. Those blocks keep their decision rows,
       and neither the end of a record nor the flush before BIST can
       complete.
     - A block is read out as soon as its own traceback ends. Successive
       blocks use the buffer in opposite address directions, and the next
       traceback starts at least 16 cycles later at the same rate, so its
       writes always trail the reads.
     - Testbench run ``drain``, which stops the input after a block and
       expects every decision up to that block and nothing more. The slice
       unit test with random gaps in the samples.
     - passes: bench ``drain`` (run H)
   * - R2
     - high
     - At full rate the first payload decisions of block b+1 reach the
       splicer about 160 cycles before the tail of block b. A single tail
       register then still holds the tail of block b-4, so a noiseless
       random stream counts about 12 disagreements per block.
     - The splicer keeps the head and the tail of each block in stores
       tagged with the block number, and compares a tail with the head of
       the next block when the later of the two arrives.
     - Testbench run ``overlap`` (noiseless case at full and at low rate,
       count zero) and run ``workload`` (count equal to the model's at
       16 dB).
     - passes: bench ``overlap``, ``workload`` and ``stress`` (run H)
   * - R3
     - high
     - BIST started with traffic in flight lets March reads meet
       functional writes, which gives false fails. It also lets traceback
       and the output read March data, so all-zero rows leave on ``m_axis``
       as decisions.
     - Starting BIST flushes the datapath. ``s_axis_tready`` falls, every
       block, row and decision in flight is discarded and the functional
       ports are taken off the memories. When BIST ends, the datapath
       restarts as after a core reset. The output beat already presented
       stays (R11).
     - Testbench run ``bist``, started in mid-traffic with
       ``m_axis_tready`` low. No further decision may leave during BIST,
       ``BIST_STATUS`` must end with ``DONE`` and no fail bit, and the
       stream must restart at stream symbol 0.
     - passes: bench ``bist`` (run H)
   * - R4
     - high
     - Bumps repeat every 50 um and slices about every 80 um, so each slice
       instance lies differently under the bumps. The worst instance has a
       single bump of a rail over 7,350 um2, which brings the top grid's
       drop to about 1.9%, above the planned top share of 1.6%. The slice's
       share of 0.8% was about four times what a slice needs.
     - The limit is split into 0.5% in the slice and 1.9% in the top grid,
       2.4% at peak power in all, which is 3% at 1.25 times peak power. The
       phase of the bump grid is fixed with the outline so that every slice
       instance has at least one whole pad of each rail over it. IR drop is
       reported per rail and per instance.
     - Sign-off ``ir`` at both levels (limits 0.5% and 1.9%) and the
       per-instance IR report.
     - passes: top grid 1.24% (VDD) and 1.20% (VSS), slice 0.41% and
       0.36%, worst slice instance 2.07% of 0.7 V at 1.25 times peak
       power (``u_slice3``, VDD), one or two pads of each rail over every
       instance (run H)
   * - R5
     - medium
     - The slices start 64 cycles apart and each completes a decision row
       every 32 cycles, so up to four rows finish in the same cycle on the
       single-port decision memory. A packer with one row register is
       overwritten by the next decision a cycle later.
     - Each packer has two row registers. The write arbiter serves row
       writes ahead of output reads (7 writes and 7 reads in 64 cycles at
       full rate).
     - The packer overflow assertion in the splicer, exercised by the
       ``workload`` run and by the ``backpressure`` run with
       ``m_axis_tready`` toggling.
     - passes: assertion held in every RTL bench run (run H)
   * - R6
     - medium
     - During a core reset alone the AXI4-Lite slave still accepted
       accesses to registers held in the core (tap preload, BIST start,
       counters). A write was answered OKAY and lost.
     - The AXI4-Lite readies are low while either reset is in effect. The
       last stage of the core reset reaches the register file over a timed
       path.
     - Testbench run ``resets`` (core reset alone in mid-traffic, accesses
       requested during it and in the first cycle after it). The csr unit
       test in tests/control/.
     - passes: bench ``resets`` (run H)
   * - R7
     - medium
     - The constraints put the ``ctrl_clk`` edges exactly on the ``clk``
       edges at the ports. The chip's divider and separate clock trees
       place them tens of ps apart, so a short path between the domains can
       pass hold at the fast corner in sign-off and fail in silicon.
     - The 30 ps offset either way widens the setup and hold uncertainty of
       every path between ``clk`` and ``ctrl_clk`` by 30 ps. A source
       latency on the generated clock, as first planned, would have replaced
       its measured latency and added 60 ps to every ``ctrl_clk`` path. The
       integration notes require the chip to keep the edges within the
       window.
     - Sign-off ``slack`` in both modes at the slow and fast corners, and
       the ``sdc`` check. The clock requirement in :doc:`integration`.
     - passes: the worst hold path between the clocks at FF,
       ``reg_rdata[18]`` (``clk``) to ``s_axil_rdata[18]`` (``ctrl_clk``),
       has +12.0 ps with 38 ps of uncertainty in both modes, the top's
       setup has +75.8 ps at SS, and ``sdc`` passes (run H)
   * - R8
     - medium
     - The plan counted each SRAM at the larger of its Liberty power and
       the figure that the requirements fix. The kit's views give every
       size the same clock power, about 2.3 mW at 800 MHz, which is above
       every required figure, so the required figures would never have
       been used.
     - The required figures (1.0 mW per 256x32, 1.6 mW per 256x64 and
       1.2 mW per 128x64) are locked as ``power.macro_mw``, which the
       sign-off tool adds to the Liberty power. The counted power is
       therefore above the required figures, and the IR report gives both
       parts.
     - Sign-off ``power`` and ``ir`` at both levels.
     - passes: 71.37 mW for the block and 14.28 mW a slice at TT, with the
       SRAMs at their Liberty power plus ``power.macro_mw`` (top 3.97 and
       4.40 mW, slice 4.56 and 2.00 mW), and ``ir`` at both levels
       (run H)
   * - R9
     - medium
     - The plan put the clocks, the resets and the 40 scan pins on the
       north edge, although every interface must sit on the south edge.
       Nothing required it, because about 260 pins fit on the 320 um south
       edge.
     - Every block pin is on the south edge. The four interface groups keep
       the equalizer's order, the clocks and resets lie between the
       decisions and the control port, and the test pins lie east of the
       control port. Every slice pin is on the slice's south edge.
     - The CI floorplan check of pin sides and order against
       flow/parakeet_mlse.pins.
     - passes: layout check, 262 block pins and 67 slice pins on the
       south edge in the order of the pin files (run H)
   * - R10
     - low
     - The LMS update was an arithmetic right shift without rounding,
       which rounds toward minus infinity. The converged taps then settle
       (2^mu - 1)/10 tap LSB low, which at mu = 4 is 1.5 tap LSB on each tap
       and up to 13.5 tap LSB on the outer expected levels.
     - The update adds 2^(mu-1) before the shift.
     - The model's own test of convergence with and without the rounding
       term. Testbench run ``lms`` (final taps equal to the model's and
       within 16 tap LSB of the channel).
     - passes: bench ``lms`` (run H); the model test runs in CI
   * - R11
     - high
     - Starting memory BIST lowered ``m_axis_tvalid`` under a beat that
       was still waiting for ``m_axis_tready``, which AXI4-Stream does not
       allow.
     - The presented beat stays in the output register, with
       ``m_axis_tvalid`` high, until it is accepted, also during BIST. Only
       the data behind it is discarded.
     - Testbench run ``bist``, which starts BIST with ``m_axis_tready`` low
       and a beat presented.
     - passes: bench ``bist`` (run H)
   * - R12
     - high
     - The taps that a block used depended on handshake timing, because a
       block could start before or after earlier LMS updates had finished.
       The same samples could then give different decisions, and no model
       could predict them.
     - Block b uses the taps left by the update of block b-12 (W_(b-11)),
       kept in a twelve-entry history, and the dealer waits for them. The
       update is always complete in time, because two trellis runs of the
       same slice lie between the two blocks.
     - Testbench run ``backpressure`` (output stream exactly equal to the
       model's under random stalls on both streams) and run ``lms``.
     - passes: bench ``backpressure``, ``stress`` and ``lms`` (run H)
   * - R13
     - high
     - The IR drop along the slice's M6 straps between the top's sparse M7
       connections was counted at neither level. The slice's run fed the
       whole M6 strap, and the top's run stopped at the slice pins.
     - The slice's IR run is fed only where the top's M7 straps cross its
       M6 straps, and the M7 pattern is fixed relative to every slice
       instance.
     - Sign-off ``ir`` of the slice and of the top, and the per-instance IR
       report.
     - passes: slice 0.41% (VDD) fed only at the M7 crossings, which the
       top's grid stage and the layout check hold in place, and worst
       slice instance 2.07% of 0.7 V at 1.25 times peak power
       (``u_slice3``, VDD) (run H)
   * - R14
     - medium
     - With 20 scan ports and four fixed chains in each slice, the top's
       3,597 ``clk`` flops were left on three chains of 1,199 flops
       against 757 in a slice, so the top set the scan test time.
     - 22 chains: five for the top's ``clk`` flops and one for
       ``ctrl_clk``.
     - The scan flush of every chain (checks/scan_flush) and the layout
       check of chain lengths.
     - passes: all 22 chains flush, slice chains 756 to 757 flops, top
       chains 719 to 720 and 65 (run H)

Release 1.1 cases
-----------------

Release 1.1 replaces the stock tree of the top's ``clk`` with one designed
for the strip, and sets targets for the register spread, the hold margin
and the clock power. Its plan was read in the same way before the work,
against the requirements, the locked limits and the records of release
1.0.2. Each case is covered in the record of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 18 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R15
     - high
     - The flow repairs hold to 10 ps after the tree and after global
       routing and to 5 ps in the ECO. In run G the ECO left hold at FF at
       +5.1 ps on the flow's extraction, and sign-off reads +0.6 ps. The
       two timers therefore differ by at least 4.5 ps at an endpoint that
       no comparison has found, and a larger repair target alone would not
       show in sign-off.
     - The flow's timer is compared with sign-off's endpoint by endpoint in
       each mode and corner, the causes of the differences are fixed, and
       any remainder is given as an explicit margin.
     - Endpoint comparison table in the release 1.1 record. Sign-off hold
       at FF at both levels.
     - passes: the flow's timer is within 0.58 ps of sign-off at the worst
       200 hold endpoints of both levels and modes at SS and FF (TT was
       not compared). The rest comes
       from the FF arcs of RVT XOR2, XNOR2 and HAxp5 that a two-corner
       session drops, up to 5.8 ps at endpoints with at least 47.6 ps of
       hold, which the 11 ps repair margin covers. The ECO reads its worst
       slack over every clock. Sign-off hold at FF is +9.7 ps at the top
       in both modes and +7.0 ps in the slice (run H)
   * - R16
     - high
     - A 50 ps spread target that counts only the top's registers can pass
       while the slices' registers run ahead of them. In run G at SS the
       slices' clock pins are reached at 140 to 162 ps and a slice's
       registers lie about 230 ps behind its pin, against a mean of 411 ps
       for the top's ``clk`` registers (each the mean of early and late
       arrival). The slices' registers are therefore 18 to 40 ps early,
       and that offset stays in every path between the top and a slice.
     - Each slice's register mean is reported against the top's mean at SS
       and FF, and the slices' pin arrival is chosen from the paths between
       the levels.
     - Per-instance arrival table in the release 1.1 record. Flat timing in
       both modes at every corner.
     - passes: measured flat, the slices' registers lie -2.0, -4.2, +38.2
       and -12.6 ps from the top's mean at SS and +7.4, +2.5, +21.8 and
       -4.1 ps at FF (``u_slice0`` to ``u_slice3``). The feeds take 0, 1,
       5 and 1 delay buffers, chosen from the worst hold at FF and setup
       at SS over each slice's paths, and flat timing passes in both modes
       at every corner (run H)
   * - R17
     - high
     - The branch to the slices' clock pins and the top's registers scale
       differently from SS to FF. A balance found at SS leaves the slices
       late at FF, so the short paths from the top into a slice
       (``smp_*``, ``rst_n``, ``bist_start``, and ``scan_in`` in scan
       shift) lose hold, and the buffers that repair them are hidden in
       the total hold-buffer count.
     - The slices' arrival window is set from setup at SS and hold at FF
       together. Hold buffers on the paths between the levels are counted
       as a class of their own.
     - Hold-buffer table by class. Flat timing hold at FF in both modes.
     - passes: 538 hold buffers (scan 57, SRAM 77, port 147, functional
       257) and none on the paths between the top and the slices (class
       ``slice``), and flat hold at FF +8.1 ps in both modes (run H)
   * - R18
     - medium
     - The power ceiling gave the top's own power as 15.9 mW, with parts
       that did not add up to it, and named the wrong release as its
       baseline. The 15.9 mW is the block less its four slices, which
       includes 8.37 mW of the top's three SRAMs.
     - Every part is taken from the sign-off power report of release 1.0.2
       and shown to add up to each level's total. The baseline is release
       1.0.2, clock 3.40 mW and combinational 0.99 mW, 4.39 mW together.
     - Power table in the release 1.1 record.
     - passes: the top's clock 1.86 mW and combinational 0.93 mW, 2.79 mW
       together against 4.39 mW (run H)
   * - R19
     - medium
     - If every target of release 1.1 had to pass, one missed target (for
       example a spread of 58 ps) would keep the release from ever
       finishing, and forcing it would make the README claim a figure that
       was not met.
     - The release's own targets are kept apart from the locked limits. A
       target missed after three well-founded attempts is listed with its
       best figure and cause, and the release ships if sign-off passes at
       both levels.
     - The README's status and the release 1.1 record.
     - passes: the release's targets are listed with their figures in the
       README and the record, and every one is met (run H)

Release 1.2 cases
-----------------

Release 1.2 adds spare cells to both levels and a stage that makes a
metal-only change on them. Its plan was read in the same way before the
work, against the requirements, the locked limits, the sign-off command's
``[frozen]`` table and the records of release 1.1. Each case is covered
in the release 1.2 record or in the record of the trial changes.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 18 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R20
     - high
     - A change in the slice rewrites the slice's views, which the top's
       floorplan stage hashes, so make rebuilds the top from its
       floorplan, with a new placement, strip tree and slice feeds, and
       no ``[frozen]`` table at the top sees it. Kept as it is instead, the
       top's GDS holds the old slice, the top's ``levels`` check fails,
       and hold across the boundary (+8.1 ps flat) moves with the new
       views.
     - A slice change is a change at both levels. The top's change stage
       starts from the released top database, reads the changed slice's
       views and GDS from the change's own folder, repairs the paths
       between the levels with the top's spares, and has its own
       ``[frozen]`` table.
     - The slice trial signed off at both levels, each with ``frozen``
       keeping the base layers.
     - passes: the slice trial changed the slice on 17 spares and carried on
       at the top from the released top database with the changed slice's
       views and GDS. Hold between the levels was at least 30.3 ps on the
       changed views, so nothing was repaired, and the top's database
       stayed byte for byte as released. Both levels' sign-off of the trial
       passed every check run, ``frozen`` keeping the base layers at both
       (the top's from the released DEF, run I's record)
   * - R21
     - high
     - Spare flops with their clock tied have no clock, so the clock tree
       check and scan stitching stop. A fix that uses such a flop is left
       out of every chain, and one that stitches it in makes a 757-flop
       slice chain longer than the chain limit.
     - Spare flops are clocked from their domain's free-running clock, with
       the data input tied, and stitched into that domain's chains. The
       chain limit is set with them counted (761), and a change rewires
       only data in and out.
     - Clock tree check and scan flush of release 1.2; the trial's chains.
     - passes: 17 spare flops in the slice and 30 at the top run on the
       free clocks and are stitched into the chains (slice chains 760 and
       761 flops at a limit of 761); the clock tree check and the scan flush
       of run I count them. The trials used a spare flop each and rewired
       only its data input and output
   * - R22
     - medium
     - Spare XOR2 and XNOR2 in RVT are cells whose fast-corner arcs the
       flow's two-corner session drops, reading those paths up to 5.8 ps
       optimistic, while the slice repairs hold to 5 ps. A fix such as
       ``q <= q ^ cond`` would read +5.0 ps in the stage and -0.8 ps at
       sign-off.
     - The sets take LVT XOR2 and XNOR2, whose arcs both corners carry, and
       the change stage repairs hold to 5 ps plus a 6 ps margin, above the
       largest timer difference left on the spares' cells.
     - The trials' sign-off hold at FF.
     - passes: the trials' hold at FF at sign-off equals the stage's
       extracted figure within 0.1 ps at every changed endpoint that was
       compared (slice 40.98 and 68.70 ps, top 18.55 and 47.62 ps, run I's
       record), above the 11 ps target
   * - R23
     - medium
     - Mapping only each changed register's fan-in cone misses
       combinational outputs (the AXI4-Lite readies and responses) and
       clock gate enables, so a fix to ``s_axil_bresp`` or to the LMS
       gate's enable maps nothing and ``equiv`` fails.
     - The stage compares every register input, output port, clock gate
       enable, macro input and slice input.
     - The stage's report of the differing points in each trial, its
       netlist cases (an output and a clock gate enable among them), and
       ``equiv`` of the trials.
     - passes: the slice trial changed two register inputs and added one
       register, the top trial changed 33 register inputs and added one;
       the netlist cases find a changed output and a changed clock gate
       enable, and ``equiv`` of both trials passes at both levels
   * - R24
     - medium
     - A new control field from a ``ctrl_clk`` register through one gate
       into a ``clk`` register starts about 10 to 15 ps short of hold at
       FF, because of the 38 ps hold uncertainty between the clocks, so a
       12-bit field needs 12 to 24 delay cells near its capture registers,
       which sets sized only by reach do not hold.
     - Delay cells per set follow release 1.1's hold buffers by region and
       that crossing: every set within reach of a ``clk`` register that a
       ``ctrl_clk`` register feeds carries eight.
     - The spare plan's table in the floorplan document; the top trial,
       whose new field crosses from the control slave into the core.
     - passes: 9 of the top's 27 sets carry eight delay cells. The top trial's new
       field, captured from the control slave's ``reg_wdata[1]`` into a
       spare ``clk`` flop, has +18.55 ps of hold at FF at sign-off without
       a delay cell, and one delay cell raised ``reg_rdata[1]`` from 15.5
       to 47.6 ps
