Design review
=============

The architecture was reviewed against the requirements before any design
work started, by engineers who had no part in the plan and saw only the
requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only the faults that they could show
with a failing case. R1 to R10 are the faults found then, and R11 to R13
were found in a second reading of the plan. Each fix belongs to the
specification, the constraints or the flow.

The column "covered by" names the testbench run, assertion, sign-off check or
script that covers each finding, and the status gives the commit of the run
that showed it. Results are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20 8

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
     - passes: bench ``drain`` (9936aca)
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
     - passes: bench ``overlap``, ``workload`` and ``stress`` (9936aca)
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
     - passes: bench ``bist`` (9936aca)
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
     - slice part passes (0.41%, 3dbea6b); top not run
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
     - passes: assertion held in every bench run (9936aca)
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
     - passes: bench ``resets`` (9936aca)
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
     - constraints pass early sign-off; slack of the top not run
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
     - not run at the top; the slice's power check passes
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
     - passes: floorplan check (9936aca)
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
     - passes: model tests and bench ``lms`` (9936aca)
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
     - passes: bench ``bist`` (9936aca)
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
     - passes: bench ``backpressure``, ``stress`` and ``lms`` (9936aca)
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
     - slice part passes (0.41%, 3dbea6b); top not run
