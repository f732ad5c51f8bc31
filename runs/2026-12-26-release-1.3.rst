Run J: release 1.3
==================

Release 1.2 (commit 12dbc30, run I of runs/2026-12-25-release-1.2.rst)
carried two faults in the top's RTL and a per-instance IR figure that was
not a bound. Release 1.3 mends them and lays the block out again from the
RTL with one ``make signoff``. The slice's RTL and flow inputs are those of
release 1.2, and its routed database, views and sign-off figures came out
the same.

Control port writes
-------------------

``csr.v`` handed a write to the core (``reg_toggle``, ``reg_write``,
``reg_addr``, ``reg_wdata``) at the ``ctrl_clk`` edge that raised
``awready`` and ``wready``, one cycle before the handshake, and the
register file applied it at the next ``clk`` edge. A master that entered
its own reset and withdrew ``awvalid`` and ``wvalid`` before the handshake
still had its write applied: a TAP1 write of 6 read back as 6, a
``BIST_CONTROL.START`` write started BIST, and an ``OVERLAP_ERRORS`` write
cleared the counter. The write now goes to the core at its handshake edge
and takes effect at the next ``clk`` edge. Reads still go at the edge that
raises ``arready``, so that their data is ready at the handshake, and a
withdrawn read only reloads the read register.

tests/control/csr_tb.sv checks each write's core access just after the
``clk`` edge that follows its handshake, and a new case withdraws a write
to every writable register after the readies rise. On the old ``csr.v`` it
fails (``withdrawn write of 024 reached the core: 00000006``), on the new
one every case passes.

TAP writes during an LMS step
-----------------------------

``lms.v`` takes five cycles for each k of an update and, in the fifth,
added the step's correction to the tap register as it then stood. A
``TAP`` write in the first four cycles replaced the register, and the
correction computed from the old taps was then added to the written value
(TAP0 written 354 in step 24 read 349 after the update). A flag per tap,
set by a write while a step is under way and cleared at the step's
write-back, now blocks that tap's write-back, so the written value is kept
through the step and the later steps start from it.

tests/control/lms_tb.sv drives ``lms`` on its own against a model of the
specified update. It passes on the new ``lms.v``. On the old one it fails in
60 landings of a TAP write inside a step and in the TAP0 354 case at the
channel's taps (``FAIL lms: 76 errors``).

Both RTL changes add three flops to the top (3,627 ``clk`` flops on chains
of 725 and 726, against 724 and 725), synthesis grew from 24,748 to 24,871
cells. The top's coverage by its own bench is 99.6% of lines and 97.5% of
branches (release 1.2's README gave 98.7% of branches); which branches the
bench no longer reaches was not traced. Mutants: 100% and 90% at the top
(two control survivors, listed in the README), 96.7% and 100% in the
slice.

ECO open nets
-------------

The first start of run J stopped after the top's ECO. Its second round
read hold at FF -24.6 ps at the sample memories' ``wd_in[8]``:

::

    after the eco: setup SS 0.0 ps, hold FF -24.6 ps, 0 slew misses

    u_sample_buffer.u_even.u_macro/wd_in[8] (fakeram_256x64)  298.53  273.94  -24.60 (VIOLATED)

The path's net ``net1485`` had no wire. The first round set aside the
guides of every kept net before routing and wrote the database without
them. The second round, a session of its own, then took up the wires of
marker nets and of nets at moved cells that had no guides, and the router
left them open: 33 signal nets in the ECO database, none in the routed
one. flow/eco.tcl now puts every guide back before writing, takes up only
guided nets on its second attempt, and fails on any signal net with two or
more pins and no wire. The second start ran the slice's ECO again (same
result) and the top's: the second round ends at hold +9.9 ps with four
router markers, and no net is open.

Sign-off
--------

The second start, ``make signoff`` of commit 6d1918c in the same clone
(after the slice had been built there from commit 30f66b6, whose slice
inputs are the same), passed 11 of 11 steps with release 1.2's
per-instance IR check.

::

    SIGNOFF PASS mlse_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS parakeet_mlse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: 11 steps passed, 0 failed

``lock`` is not applicable in the clone, which has no lock folder beside
it; CI runs it.

.. list-table::
   :header-rows: 1

   * - figure
     - run I (release 1.2)
     - run J (release 1.3)
   * - top setup at SS (sign-off; flat)
     - +10.5 ps; +10.5 ps
     - +3.1 ps; +3.1 ps
   * - top hold at FF (sign-off; flat)
     - +11.0 ps; +6.7 ps
     - +9.9 ps; +6.7 ps
   * - slice setup at SS, hold at FF
     - +231.5 ps, +5.4 ps
     - +231.5 ps, +5.4 ps
   * - top placed cells, SLVT
     - 23,513, 3.9%
     - 23,699, 3.1%
   * - top clock slew at TT, port skew
     - 34.2 ps, 11.0 ps
     - 31.6 ps, 15.1 ps
   * - top worst slew
     - 244.3 ps
     - 234.9 ps (``enable_buffer_1/A``)
   * - spread of the top's ``clk`` registers, SS and FF
     - 31.9 ps, 17.6 ps
     - 39.4 ps, 27.9 ps
   * - hold buffers (scan, SRAM, slice, port, functional)
     - 562 (76, 69, 0, 122, 295)
     - 650 (66, 68, 0, 162, 354)
   * - top clock plus combinational power at TT
     - 1.91 + 0.92 mW
     - 1.93 + 0.94 mW
   * - power at TT, peak workload
     - 71.55 mW
     - 71.59 mW
   * - top IR drop at peak power, VDD
     - 1.25%
     - 1.26%
   * - router markers after the ECO, top
     - 1
     - 4
   * - spare sets' reach, top
     - 23.3 um
     - 22.2 um

The worst setup path is release 1.2's: ``m_axis_tready`` through the port's
hold buffer (30 ps) and a 66-load repair buffer (``place892``, 105 ps of
slew) to the decision buffer's clock gate copies. The four router markers
lie between nets that the ECO routed, and sign-off's ``routing``, ``drc``
and ``lvs`` find no fault there.

Per-instance IR
---------------

The top's sign-off IR run ties all supply pins of a slice into one node,
which settles at a current-weighted mean of the crossings of the slice's M6
straps with the top's M7 straps. Release 1.2's check added the slice's own
worst drop (fed at ideal crossings) to that node's drop, which is no bound.
checks/ir_instances now builds a flat model in OpenROAD: the top's final
database with every slice instance's supply wiring (M1 to M6, vias
included) and its 156,147 cells placed in, the slice macros removed, and
each rail solved with the top run's bump boxes, layer resistances and
instance power (each slice's cells at the slice run's per-instance power,
14.306 mW a slice). The flat model has 1,096,236 instances. Report and bad
inputs took 9 min 15 s and 8.3 GB (two rails at two threads each).

.. list-table::
   :header-rows: 1

   * - rail, 1.25 times peak power
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - strip
   * - VDD, sum of the levels (release 1.2's figure)
     - 14.38 mV
     - 13.73 mV
     - 14.03 mV
     - 14.50 mV
     - 11.01 mV
   * - VDD, flat
     - 13.61 mV (1.94%)
     - 13.43 mV (1.92%)
     - 11.97 mV (1.71%)
     - 11.51 mV (1.64%)
     - 10.51 mV (1.50%)
   * - VSS, sum of the levels
     - 13.08 mV
     - 12.17 mV
     - 11.11 mV
     - 12.95 mV
     - 10.20 mV
   * - VSS, flat
     - 13.14 mV (1.88%)
     - 10.33 mV (1.48%)
     - 11.31 mV (1.62%)
     - 14.98 mV (2.14%)
     - 9.63 mV (1.38%)

The sum read low on VSS at three instances, by up to 2.03 mV at
``u_slice3``, whose worst node is its northern survivor SRAM. Every figure
is within the 21 mV limit; the worst leaves 6.0 mV. The flat figure rests on
PSM's resistive model and on the estimated SRAM power, and each SRAM is one
node in the solution, as in both sign-off runs. The check failed as
expected on a database that the sign-off runs did not read, on a slice
without 100 of its cells, and on twenty times the load in the top's VDD run
with its voltage files kept, which the sum alone would have passed.

Release bars and hand-off
-------------------------

``make signoff`` of commit 9d2a2d0, the release, ran again in the same
clone with every flow stage up to date: 11 of 11 steps pass, with the same
sign-off figures and the flat per-instance IR check above (564 s).

::

    SIGNOFF PASS mlse_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS parakeet_mlse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    ir instances: PASS, every slice instance and the strip within 21.00 mV
    signoff: 11 steps passed, 0 failed

``signoff run signoff/NAME.toml --release`` passed at both levels in the
clone (27 and 29 passed). ``make handoff`` passed 7 of 7 steps, and its
manifest names commit 9d2a2d0 with runs/signoff.csv changed, which is
committed from this run. The hand-off folder now carries the two flat IR
maps. The layout picture of the README and the IR maps in doc/images are
run J's.

Not run or not checked
----------------------

- The change stage's trials (eco/trial_slice, eco/trial_top) were not run
  on release 1.3. They ran at commit b067187 on release 1.2's databases,
  and trial_top's patch was written against release 1.2's control slave.
- BIST timing in the documents (``DONE`` 2,569 ``clk`` cycles after the
  START handshake, no new ``m_axis`` beat from the second edge) comes from
  an RTL simulation of bench ``bist`` with a monitor added outside the
  repository, not from a committed test.
