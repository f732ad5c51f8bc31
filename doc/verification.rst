Verification
============

The decisions of Parakeet-MLSE depend only on the sample stream and the
register writes, never on handshake timing, because every block uses the
taps of a fixed earlier update (W_(b-11)). One bit-exact model therefore
predicts the whole output stream, the overlap count, the block count and the
final taps, and every simulation of the design is compared with it beat by
beat. Timing, layout, power and the physical targets are judged by the
sign-off tool and by a few scripts of the project's own.

Results are not stated here, apart from the simulation pessimism at the
end. Each run that decides something is recorded in runs/, and a target
that is not met yet stands in signoff/pending or tb/pending with its
figure.

Reference model
---------------

model/mlse_model.py implements the specification bit for bit, for both
trellis sizes (``STATES`` = 16 and 8), in plain Python with the standard
library only. It covers the expected levels and branch metrics with their
saturation, add-compare-select with the modulo comparison and the
lowest-index tie rule, the per-survivor bit of the reduced-state trellis,
the survivor rows as the memory holds them, the best end state and the
240-step traceback. At the block level it models the blocking into
256-symbol blocks, the splicing into output beats, the overlap count, the
``BLOCKS`` count, the LMS update with its rounding term, ``LMS_MU`` and
``LMS_FREEZE``, and the twelve-entry tap history.

model/test_model.py (pytest) tests the model itself:

- The expected levels round halves up, and the branch metric saturates at
  \|d\| >= 64.
- On short blocks the full-state trellis finds the same least metric as an
  exhaustive search over all symbol sequences, and the reduced-state
  traceback returns a path with the metric that it reports.
- The modulo path metrics equal unbounded ones taken modulo 8192, and their
  spread stays within the bound of 2046 that the specification derives.
- A noiseless stream gives decisions equal to the sent symbols and no
  overlap disagreement.
- With the rounding term the settled taps lie within 1 tap LSB of the
  channel, and a plain shift settles about (2^mu - 1)/10 tap LSB low (R10).
- Blocks 0 to 11 use W_0, and blocks 12 and 13 use W_1 and W_2 (R12).
- The committed cases agree with the model.

Test cases
----------

model/make_cases.py generates every case from fixed seeds into tests/cases/,
and the files are committed with it. The file formats are described in
tests/cases/README.rst. Every stream case exists for both trellis sizes
(``NAME_s16`` and ``NAME_s8``) and ends exactly at the end of a block, so
every output beat is expected.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - case
     - content
     - used for
   * - ``workload``
     - The peak workload of the specification over 64 blocks, with the taps
       preloaded to the channel and ``LMS_MU`` = 8.
     - throughput, power activity, exact stream, overlap count
   * - ``clean``
     - The same channel without noise, 24 blocks. Every decision equals the
       sent symbol and ``OVERLAP_ERRORS`` stays 0.
     - overlap pairing (R2)
   * - ``lms``
     - 60 blocks of channel (24, 8, -4) and then 60 of (22, 10, -2) at
       26 dB, taps starting at their reset values, ``LMS_MU`` = 6. The
       generator fails unless the model's final taps lie within 16 tap LSB
       of the second channel.
     - convergence and tracking (R10, R12)
   * - ``frozen``
     - Channel (24, 8, -4) at 20 dB with the taps preloaded off the channel
       and ``LMS_FREEZE`` set. The final taps equal the preload.
     - freeze
   * - ``short``
     - Eight blocks of the peak workload.
     - resets, registers, drain, BIST
   * - ``slice_s16``, ``slice_s8``
     - Twelve single blocks for the slice alone, with mixed channels, SNRs
       down to 8 dB and taps near full scale, so that the expected levels
       and the branch metric saturation are exercised.
     - slice unit test

Top-level testbench
-------------------

tb/parakeet_mlse_tb.sv (module ``parakeet_mlse_tb``) is written from the
specification and the model's cases, not from the RTL, by an engineer who
does not write the RTL. It instantiates the block once as ``dut``, runs
under Verilator with ``--binary --timing`` and reads the trellis size from
rtl/mlse_config.vh, so it loads the cases of that size and checks
``ID[7:0]`` against it. Each run is selected by ``+test=NAME``, ends with
``BENCH PASS`` or ``BENCH FAIL``, reports every mismatch with ``$error`` and
has a watchdog. Inputs change away from the active clock edge, and random
choices come from ``$urandom`` with a fixed default seed that ``+seed=``
replaces. All runs together must stay under 40 seconds, because gate
simulation and mutant runs repeat them many times. design.json holds
twelve runs, the tool's limit, and ``reset_order`` is not among them. It
is meant to start from random flop and memory contents, which Verilator
gives with ``+verilator+rand+reset+2 +verilator+seed+N`` and
tests/bench/run_bench.sh passes for ``BENCH_INIT=N``.

.. list-table::
   :header-rows: 1
   :widths: 13 45 42

   * - run
     - stimulus and checks
     - requirement or finding
   * - ``workload``
     - The ``workload`` case with the input always valid and
       ``m_axis_tready`` high, after the taps and ``CONTROL`` are written
       over AXI4-Lite. Every output beat, ``OVERLAP_ERRORS``, ``BLOCKS``
       and the final taps are compared with the case. The run prints
       ``FIGURE symbols_per_cycle``, measured over whole rounds of four
       blocks in steady state, and ``FIGURE cycles``. It also gives the
       activity for the sign-off power run.
     - requirements 1 to 3, throughput of 3.5 symbols per cycle, R2, R5
   * - ``backpressure``
     - Random gaps in ``s_axis_tvalid`` and ``m_axis_tready``, with long
       stalls and every-other-cycle toggling among the patterns. The stream
       must equal the case exactly. Assertions hold ``m_axis_tvalid`` high
       and ``m_axis_tdata`` stable until each beat is accepted.
     - R5, R12, AXI4-Stream rules
   * - ``resets``
     - Each reset alone in mid-traffic. After a core reset the stream
       restarts at symbol 0 and matches the case fed again from its start.
       After a control reset alone the stream continues and matches
       exactly. An AXI4-Lite access is requested in the first cycle after
       each reset ends. Both resets at their minimum length, alone and
       together, from a random start, and a reset asserted in each cycle
       of a register transfer between ``clk`` and ``ctrl_clk``. No port
       accepts a transfer during a reset, and ``m_axis_tvalid`` is low
       during a core reset.
     - reset rules of the specification, R6
   * - ``reset_order``
     - The core reset ends before the control reset, in three orderings:
       the control pin falls only after the core reset has ended, both
       pins fall together, or the control pin falls in the last cycles of
       the core reset. The ordering given by the seed modulo 3 starts from
       the power-up state, and then each ordering follows a ``TAP1`` write
       that the slave still holds. After each, a ``TAP2`` write and a
       ``CONTROL`` read are requested in the first cycle after the control
       pin rises, every register must hold its reset value apart from that
       write, and BIST must not have started. Two writes to ``TAP1`` and one
       each to ``CONTROL`` and ``TAP0`` must then read back as written last.
       The ``short`` case follows with random pacing.
     - reset rules of the specification, random start, the toggle copy
       of the register file (below)
   * - ``bist``
     - BIST started through ``BIST_CONTROL`` in mid-traffic with
       ``m_axis_tready`` low and a beat presented. The beat stays
       presented and unchanged, no other decision leaves during BIST,
       ``BIST_STATUS`` shows ``BUSY`` and then ``DONE`` with no fail bit,
       and the stream restarts at symbol 0.
     - requirement 5, R3, R11
   * - ``registers``
     - Reset value and access type of every register, ``SLVERR`` for an
       unmapped address and a partial strobe, the ``ID`` word, and the
       collisions of :doc:`interface` that a testbench can provoke (write
       and read in the same cycle, ``START`` while BIST runs, clearing
       ``OVERLAP_ERRORS``).
     - requirement 1, register map
   * - ``lms``
     - The ``lms`` case, with the final taps equal to the model's and
       within 16 tap LSB of the second channel, and the ``frozen`` case,
       with the taps unchanged.
     - requirement 2, R10, R12
   * - ``drain``
     - The ``short`` case, after which the input stops. Every decision up
       to the end of the last block leaves, and nothing more.
     - R1
   * - ``overlap``
     - The ``clean`` case at full rate and at a low input rate, with
       ``OVERLAP_ERRORS`` at 0.
     - requirement 2, R2

Unit tests
----------

tests/slice/ runs ``mlse_slice`` alone against the slice vectors for both
trellis sizes, with blocks back to back and with random gaps in the
samples. It checks every decision and the ``dec_first`` and ``dec_tail``
flags, and runs the slice's BIST on fault-free memory models.

tests/control/ tests the control modules on their own:

- ``march_c`` against a correct memory model, which must end with ``done``
  and no fail, and against faulty ones (a stuck-at bit, a coupling fault and
  an address fault), each of which must end with ``fail`` set. This is the
  evidence that the March C- engines detect a faulty memory, which the
  fault-free memory models of the testbench cannot show.
- ``csr`` against a core-side responder: reads, writes, ``SLVERR``,
  write and read in the same cycle, readies low during either reset and
  while the core is in reset, a reset in the middle of a transaction,
  back-to-back transactions and random handshake delays. A write reaches
  the core at the ``clk`` edge after its handshake edge, and a write that a
  master entering reset withdraws after the readies rise must leave every
  writable register unchanged.
- ``lms`` against a model of the update written from the specification's formula:
  random blocks at every ``LMS_MU`` with saturating taps, ``LMS_FREEZE``, a
  ``TAP`` write landing on every edge from before to after an update (the
  written value must be kept through the step under way, or count as made
  before it), and a flush on every edge of an update.
- ``reset_sync``: the assertion and release timing, and the bypass in
  ``test_mode``.

Assertions in the design
------------------------

Immediate assertions in the RTL guard hazards that the design rules out but
a fault could bring back. A failed assertion fails the testbench run in
which it trips, on the RTL and on the netlists alike.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - unit
     - condition
     - finding
   * - ``splicer``
     - A packer never overwrites a row register whose row is still
       waiting for its write.
     - R5
   * - ``mlse_slice``
     - A traceback is never still running when the trellis would write
       its survivor memory.
     - survivor timing
   * - ``mlse_slice``
     - No sample arrives while the slice runs BIST.
     - R3

These assertions are immediate assertions in the RTL, active in every
bench run. They are gated by the internal reset, so a run from a random
start must mask them until the reset has acted. The AXI4-Stream rule on
``m_axis`` is asserted in the testbench, not in the design.

Sign-off
--------

The ``signoff`` command judges each level with its own configuration,
signoff/mlse_slice.toml and signoff/parakeet_mlse.toml, which include the
locked limits files. The design descriptions are design.json and designs/mlse_slice.json. The slice is signed off first, and the top then
takes the slice's views. The checks that apply are these.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - checks
     - what they establish here
   * - ``lock``, ``design``
     - The limits files equal the locked copies, and the design description
       is true of the sources.
   * - ``bench``
     - Every testbench run passes on the RTL with ``clk`` at 1.25 ns.
   * - ``gatesim``
     - Every run passes on the synthesized and on the final netlist, from
       three random starts and from all ones. The ``bist`` run on the final
       netlist is the evidence that memory BIST passes in gate simulation.
   * - ``coverage``
     - All runs together reach 90% of the RTL's lines and of its branches.
   * - ``mutants``
     - The runs catch 26 of 30 mutants drawn over all modules and 14 of 20
       more in control logic.
   * - ``size``, ``equiv``, ``rtl``, ``structure``
     - The synthesized netlist is within 1.5 times the planned cells, and
       the final netlist is proved equal to it and to the RTL, with scan
       compared in functional mode.
   * - ``crossings``
     - The reset pins enter two-flop synchronizers, with a separate entry
       for the bypass in ``test_mode``. ``ctrl_clk`` is generated from
       ``clk``, so the paths between them are timed and not treated as
       crossings.
   * - ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``,
       ``sdc``, ``constrained``, ``exceptions``
     - Setup and hold in ``func`` and ``scan_shift`` at the slow and fast
       corners with extracted parasitics and 5% derate. The constraints are
       no easier than the locked limits, nothing is unconstrained, and
       every exception has a written reason.
   * - ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``
     - Legal placement with taps, macros on the grid, connected supplies,
       and routing without violations within the layer limits (M5 in the
       slice, M7 at the top).
   * - ``power``, ``ir``
     - Power of the final netlist on the ``workload`` run with the
       required SRAM figures added, and the static drop per rail within
       0.5% in the slice and 1.9% at the top.
   * - ``drc``, ``lvs``
     - The flow's KLayout deck finds no class of error beyond a stock
       block's, and the GDS traces to every pin.
   * - ``goals``, ``levels``, ``record``
     - ``bench_symbols_per_cycle`` is at least 3.5, the slice has passed at
       its own level on the same GDS and RTL, and the main figures agree
       with runs/signoff.csv.

Scripts of the project
----------------------

The sign-off tool leaves some targets to the project. The scripts below
cover them, each with a bad input that it must fail on. ``make signoff``
runs every one after both levels' sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - script
     - check
     - bad input
   * - checks/scan_flush
     - A random sequence is shifted at 100 MHz through every chain of the
       gate-level netlists in Icarus, with both clock ports on the tester's
       clock, ``scan_en`` and ``test_mode`` high. The chain files of both
       levels are read, so the top is flushed through all 22 chains and the
       slice alone through its four. Each ``scan_out`` must return its
       ``scan_in`` N clocks later, inverted N times, with no unknown bit
       once the chain is full, and every flop of the chain file must hold
       its bit at its position. Every scan flop must lie on a chain. In
       each of the last 64 clocks ``scan_en`` also falls for 1 ns while
       the clock is low, and every ``scan_out`` must then be low. A chain
       passes only if this was seen with a 1 in its last flop. Flops get
       100 ps of clock-to-output delay, so that the zero-delay clock tree
       gives no race. Shift timing is left to sign-off.
     - a flop's SI on the wrong net, a skipped flop, an inverting cell
       at ``scan_out``, a ``scan_out`` gate with its ``scan_en`` input
       tied high, and chain files that are short, inconsistent or
       unreadable
   * - checks/reset_four_state
     - Icarus runs of the RTL and of the netlists from unknown flops. Both
       resets are held for their minimum lengths, together and each alone,
       and from the cycle in which a reset is in effect until 400 cycles
       after it releases no control output (stream handshakes, AXI4-Lite
       readies, valids and responses, and every bit of ``scan_out[21:0]``
       with ``scan_en`` low) may be unknown or floating. Icarus reads a
       missing output bit as 0, so a design whose ports are narrower than
       the testbench's stops the check.
     - no reset at all
   * - checks/flat_timing
     - The final netlists of the top and the slice are linked, the top's
       SPEF and each slice copy's SPEF (``read_spef -path``) are read, and
       the block is timed flat in sta in both modes at SS, TT and FF. It
       fails on negative slack, on a worst setup of the block under
       10.5 ps (release 1.2's figure), on unannotated nets, unconstrained
       endpoints or any reading error. The slice's SRAMs get the top's 10%
       derate of typical-only views.
     - a net missing from the SPEF, an unknown cell, a bad SPEF line, a
       missing file, a 600 ps clock, a 1,000 ps setup floor, output delays
       removed, a slice copy without its SPEF, a slice that does not link
   * - checks/ir_instances
     - A flat model of both grids (the top's final database with each
       slice instance's supply wiring and cells placed in, the slice macros
       removed) is solved per rail with the top sign-off run's feed points,
       layer resistances and instance power. The worst drop over each
       slice instance and over the strip, scaled to 1.25 times peak power,
       must stay within 3% of 0.7 V. The sum of the top's drop at the
       instance and the slice's own worst drop is printed beside it. It
       draws one IR map per rail and level and one of the flat solution.
     - a missing column, an unreadable line, a missing file, an instance
       without nodes, a database that the sign-off runs did not read, a
       slice without 100 of its cells, twenty times the load on the top's
       VDD run
   * - checks/clock_tree
     - The final netlists are timed in sta at SS, TT and FF, flat and with
       the slice as its timing view. It fails when the top's ``clk``
       registers spread over more than 50 ps at SS, a port register of the
       top lies more than 11.0 ps from its clock's mean at any corner, the
       worst clock slew at the top's registers exceeds 34.2 ps at TT, or the
       worst slew of a top pin with a slew limit exceeds 244.3 ps at any
       corner (release 1.2's figures); the targets 7.55, 32.8 and 242.5 ps
       are reported. It also counts the hold buffers by class and draws
       the arrivals on the strip.
     - a 10 ps spread limit, 1 ps port skew and slew limits, the top
       without its SS parasitics, a slice copy without its SPEF, no slice
       timing view
   * - flow/check_floorplan.tcl
     - On the placed levels (CI) and, with ``STAGE=final``, on the routed
       ones: outline utilization, keep-outs, macro orientation and order,
       channels between slices, pin sides and the order of the pins files,
       routing and supply layers, the feed points that the sign-off
       configurations include, scan flops; on the routed levels also the
       SLVT share (at most 25% of cells), signal wires up to the top signal
       layer, the router markers left by the last routing (at most one),
       and every scan chain against its file (connections, one clock per
       chain, at most 761 flops, the longest slice chain).
     - a pins file with two pins swapped (in CI)

Continuous integration
----------------------

CI runs on every landing. It runs the model's tests, checks that the
committed cases are current, runs the slice and control unit tests and the
four-state reset check on the RTL, runs ``signoff run --only
lock,design,bench,mutants,coverage`` at both levels, takes the slice
through global placement, places the top on the placed slice's views, runs
``signoff run --early`` at both levels and runs the floorplan check on the
design and on its bad input. ``make signoff`` rebuilds every level from a
clean checkout and runs the sign-off tool and the scripts above. It takes
hours and runs outside CI.

Requirements and evidence
-------------------------

Numbers in parentheses are the items of the Parakeet-MLSE requirements and
of their exit criteria.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requirement
     - evidence
   * - streams and control port (1)
     - every testbench run, ``registers``, sign-off ``sdc``
   * - staging, dealing, splicing, overlap count and LMS (2)
     - ``workload``, ``backpressure``, ``overlap``, ``lms``, ``drain``
       against the model
   * - slice trellis and traceback, 3.5 symbols per cycle (3)
     - tests/slice/, ``workload`` with the goal
       ``bench_symbols_per_cycle``
   * - size and trellis states (4)
     - sign-off ``size``, cell counts in runs/
   * - scan, clock gating and memory BIST (5)
     - ``bist``, tests/control/ (March C- on faulty memories), ``gatesim``,
       checks/scan_flush
   * - outline, utilization, channels, pins and layers (6)
     - floorplan and pin order check, sign-off ``routing``
   * - bumps and IR drop per slice instance (7)
     - sign-off ``ir`` at both levels, per-instance IR report
   * - timing targets and SLVT share (8)
     - sign-off timing checks, checks/flat_timing, the layout check
   * - resets alone and together, at minimum length and in mid-transfer
     - ``resets``, ``reset_order`` from random starts, four-state reset
       simulation, ``gatesim`` from random starts
   * - one clean run (exit criterion 1)
     - ``make signoff`` with SIGNOFF PASS at both levels and every script
       passing
   * - IR per rail and instance (exit criterion 2)
     - per-instance IR report, sign-off ``ir`` of the top
   * - BIST on the final netlist (exit criterion 3)
     - ``gatesim`` of the ``bist`` run

Simulation pessimism
--------------------

The register file keeps a copy of the slave's request toggle
(``reg_toggle``) in the core domain, and it sees a request while the two
differ. The copy follows the toggle during the core reset. If the control
domain has not yet been reset when the core reset ends, as in the
``control`` run of checks/reset_four_state, the toggle is unknown in a
four-state simulation and the copy leaves its reset unknown. The request
and the enable of the register file's clock gate then stay unknown until
the next core reset, so every write is lost and every read returns the
value that the read register took during the reset. The check still
passes, because it makes no access. An Icarus run of that ordering on the
RTL, with a ``TAP1`` write and read added after the resets, lost the write
and read 0.

This is a pessimism of four-state simulation and not of the design. In
the hardware the toggle and its copy hold a 0 or a 1. The slave clears its
write flag in its own reset and while ``core_ready`` is low, and the copy
equals the toggle when the core reset ends, so no request is pending as
the core leaves its reset.
When the control reset later clears the toggle, the copy can differ from it
for one ``clk`` cycle, and the core then sees a request whose write flag is
already clear. That request only loads ``ID`` into the read register, which
no response uses. A read may therefore be repeated, but a write is never
applied twice or without a request.

The ``reset_order`` run shows the recovery from random starts. It was run
on the RTL as tests/bench/run_bench.sh ``+test=reset_order,+seed=N`` with
``BENCH_INIT=N``, and once more from all zeros and all ones.

.. list-table::
   :header-rows: 1

   * - start
     - seeds
     - ordering from the start state
     - result
   * - random
     - 3, 6, 9, 12
     - control pin falls after the core reset has ended
     - pass
   * - random
     - 1, 4, 7, 10
     - both pins fall together
     - pass
   * - random
     - 2, 5, 8, 11
     - control pin falls in the last cycles of the core reset
     - pass
   * - zeros, ones
     - 1
     - both pins fall together
     - pass

A random start rarely leaves a writable address in the slave's request
register (6 of 1,024 word addresses), so for writes most of the weight
rests on the orderings that follow a ``TAP1`` write still held in the
slave. On a copy of the RTL whose slave keeps its request registers through
the control reset and never clears the write flag, ``reset_order`` failed
for seeds 1 to 3 at the first ordering after a held write (``TAP1`` read
back the held value instead of 0), while ``resets`` and ``registers``
passed. Gate-level runs from random starts are two-state and do not show
the pessimism.
