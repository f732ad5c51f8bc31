Run K: release 1.4
==================

Release 1.3 (commit 9d2a2d0, run J of runs/2026-12-26-release-1.3.rst)
laid the top out again after its RTL change and fell below three figures
that release 1.2 (run I) had reported for its own missed targets: setup at
SS at the top went from +10.5 to +3.1 ps, router markers in the final
database from one to four, and the top's port skew from 11.0 to 15.1 ps.
Release 1.4 mends the causes in the flow, holds the three figures in the
project's own release checks, and signs off with one ``make signoff`` of
the release commit in a fresh clone. The RTL, the constraints and the
slice's flow inputs are release 1.3's.

Run J again
-----------

The machine that held run J's databases was replaced, so run J was built
again from commit ca01d2c, whose stage inputs are 9d2a2d0's. It came out
the same: slice sign-off +231.5 ps setup and +5.4 ps hold, top sign-off
+3.1 ps setup (``setup_slack_ns`` 0.003076), +9.9 ps hold, 71.589 mW, four
router markers after the ECO's second round. The new checks below were run
on these databases.

Setup at the top
----------------

The worst path of release 1.3 runs from ``m_axis_tready`` to the decision
buffer's clock-gate copies. Two things cost it its margin.

- The tree stage repairs setup to 60 ps in the functional mode while it
  builds the strip (+60.4 ps at its end), but cts.tcl then repaired setup
  with ``scan_en`` and ``test_mode`` free, which sign-off never times at
  800 MHz. It found 218 endpoints below 0 ps, all on paths that only the
  free test pins open, since every functional endpoint held 60.4 ps. The
  global route and the ECO repaired only below 0 ps, in that free mode
  too.
- The hold repair put a buffer (``hold2262``, BUFx2, 30 ps) on the net
  between ``m_axis_tready`` and its input buffer, the port's only load, so
  it delayed every path of the port, the clock-gate enables among them.

From this release every repair after the tree keeps 60 ps of setup at the
top in the functional mode, with both test pins at 0 as sign-off holds
them (0 ps in the slice, whose repairs find nothing to do). The nets
between a top port and the buffer behind its pin are kept out of the hold
repair, so a hold buffer goes behind the port's buffer on the loads that
need it. A first trial kept every port net out and left the scan heads,
whose ``scan_in`` meets the first flop without a buffer, 27.9 ps short of
hold at SS (``spare_s19_dffc_0/SI``); the rule now keeps out only nets
whose cells are all buffers.

On run J's placement (trial, flow's own timer, functional mode at SS):

============================  =======  =======
stage                          run J    trial
============================  =======  =======
end of the tree                 +60.4    +60.4
global route, before repair       --     +37.2
global route, after repair       +4.9    +64.6
routed                           +2.4    +63.0
after the ECO                    +2.4    +62.5
============================  =======  =======

(Run J's figures at the global route and after are in the free mode, as
its flow read them.)

Port skew
---------

Sign-off takes each port register's clock arrival against the mean of all
registers of its clock. On the trial's routed wires the top's 126 ``clk``
port registers lay 3.8 ps late on average and up to 11.2 ps late
(``beat_data[52]`` to ``[56]`` on ``clock_leaf_125``, the output
registers on four copies of the decision buffer's gate at about +9 ps).
The ECO stage now times each leaf
size of every leaf that carries such registers further than 5 ps from the
mean, on the extracted wires, which a size change leaves as they are, and
keeps the size that brings them nearest the mean. Fourteen leaves changed
in the trial and in run K, nine of them from RVT to LVT, and the worst port
register came to 4.0 ps. A register still further than 5 ps then moves
to another leaf of its clock (or another copy of its gate) within 12 um
whose nearest register is nearer the mean, at most three to a leaf; two
moved in the trial.

A first trial that moved registers only, without sizing, found the
port registers with ``test_mode`` free, where ``rst_n`` reaches every flop
through the test reset mux, and moved 1,266 registers; it was stopped. The
stage now finds them with both test pins at 0.

Router markers
--------------

Run J's four markers and the trials' three are shorts on M2 near the
south edge, each between a net that the ECO created and a kept net. They
stayed through three rounds of ten iterations with both nets taken up. From this release the
ECO cell at a marker that stays through a round moves three to twelve
sites along its row, or to the next row, from the second round on, and
the ECO routes in up to four rounds.

Release checks
--------------

Each of the three figures is now held by an own check, which fails on run
J's databases:

- checks/flat_timing fails a top run whose worst setup is under 10.5 ps.
  On run J it reads +3.1 ps at SS in the functional mode and fails
  (``setup WNS +3.1 ps is under the floor of 10.5 ps``). Its bad input, a
  1,000 ps floor on the slice, fails too.
- checks/clock_tree holds the top's port skew to 11.0 ps at SS, TT and FF,
  against the mean of all the top's registers of the clock (the target,
  7.55 ps, is reported). On run J it counts 125 ``clk`` port registers
  and reads 15.1, 13.9 and 12.9 ps, as sign-off does, and fails. A 1 ps
  limit fails as a bad input.
- The layout check turns the router markers of the last routing into a
  verdict, at most one. On run J it fails with four.

Run K
-----

``make signoff`` of commit a2edbaa ran in a fresh clone whose build
folder was empty, from 13:12 to 16:00 UTC. Sign-off's ``lock`` check
ran and passed at both levels. The slice came out as release 1.3's
(the same final DEF, +231.5 ps and +5.4 ps), and the top's stages matched
the trials up to the ECO.

::

    PASS slice_flow 2348 s
    PASS signoff_mlse_slice 842 s
    PASS top_flow 3808 s
    FAIL layout 44 s, see build/signoff_all/layout.log
    PASS reset_four_state 89 s
    PASS scan_flush 1474 s
    PASS signoff_parakeet_mlse 2489 s
    PASS flat_timing 344 s
    PASS ir_instances 559 s
    PASS clock_tree 558 s
    PASS model_ports 2 s
    signoff: 10 steps passed, 1 failed
    SIGNOFF PASS mlse_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS parakeet_mlse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    clock_tree: port skew clk SS 4.0, TT 4.6, FF 5.9 ps (125 registers, worst at SS m_axis_tdata[18]$_SDFFE_PP0P_); ctrl_clk SS 3.5, TT 2.4, FF 1.6 ps (63 registers, worst at SS reg_addr[3]$_SDFFE_PN0P_), limit 11.0 ps, target 7.55 ps
    flat parakeet_mlse SS func setup WNS +62.7 ps TNS 0.0 ps 0 failing, hold WNS +25.2 ps TNS 0.0 ps 0 failing: PASS

The top's ECO (build/parakeet_mlse/5_3_eco.rpt)::

    before: setup SS 63.0 ps, hold FF 3.5 ps, 0 slew misses
    after:  setup SS 62.5 ps, hold FF 10.4 ps, 0 slew misses
    port registers up to 11.2 ps from their clock's mean at SS before, 4.0 ps after
    router violations after the eco: 3 between _03474_, _20783_, net1110, net2621, net2629, net2635

The layout check fails on the markers alone::

    FAIL markers: 3 router markers after the eco routing, at most 1

The three shorts lie on M2 at (250.6, 12.6), (197.7, 8.4) and
(99.7, 2.7) um, between ``net2621``, ``net2635`` and ``net2629`` (outputs
of hold buffers that the ECO placed) and the kept nets ``_03474_``,
``_20783_`` and ``net1110``. Each round routed both nets of each marker
again, and the ends of the second and third rounds moved the hold buffers
(three, then two, one of them to the next row), yet the markers came back
at the same places in every round, so they are not tied to the buffers'
own pins. Sign-off's ``routing``, ``drc`` and ``lvs`` pass. The row stands
in signoff/pending with the three attempts.

Two experiments after the run, outside the flow and not committed, point
to a wider take-up. On a copy of run K's ECO database, taking up the
wires of every net with a pin on a cell within 2 um of each marker (396
nets, clock nets among them) and routing them for 20 iterations with
every other wire kept cleared all three markers (1,209 violations in the
first iteration, none from the sixth). The same take-up inside the ECO
stage, on the routed database of the trial and without the cell moves,
left the three markers through all four rounds. The moves of run K's later
rounds may be what the first experiment built on; neither was run through
``make signoff``.

Figures against run J, from each run's sign-off and own checks:

====================================  ==================  ==================
figure                                run J (1.3)         run K (1.4)
====================================  ==================  ==================
top setup at SS                       +3.1 ps             +62.7 ps
top setup at SS, flat                 +3.1 ps             +62.7 ps
top hold at FF                        +9.9 ps             +10.3 ps
top hold, flat                        +6.7 ps             +6.7 ps
top port skew, worst mode and corner  15.1 ps             6.3 ps
top port skew, func SS / TT / FF      15.1 / 13.9 / 12.9  4.0 / 4.6 / 5.8 ps
router markers, top                   4                   3
top ``clk`` spread at SS              39.4 ps             36.2 ps
top hold buffers                      650                 605
top clock slew at TT                  31.6 ps             36.6 ps
top worst slew                        234.9 ps            246.9 ps
top placed cells                      23,699              23,654
top SLVT share                        3.1%                3.1%
top clock plus combinational power    1.93 + 0.94 mW      1.93 + 0.94 mW
block power at TT                     71.59 mW            71.59 mW
top IR, VDD / VSS                     1.26 / 1.17%        1.27 / 1.16%
per-instance IR, worst                2.14%               2.14%
====================================  ==================  ==================

The clock slew at TT rose by 5 ps, within the 60 ps limit. Its worst pin,
``m_axis_tdata[10]``, hangs on ``u_icg_copy_276``, which the sizing took
from ICGx4 RVT to ICGx2 LVT.

The slice's mutant score by its own bench reads 93.3% of all mutants and 95.0% of control mutants
today, in the run of run J's databases too, where release 1.3's README gave
96.7% and 100%; the survivors are a stuck-at on ``element`` in
``march_c.v`` line 29 and an inversion of ``pair_first`` and of its reset
value in ``branch_metric.v`` lines 24 and 25. They pass the 85% and 70%
bars. No test was added for them in this release.

Release bars and hand-off
-------------------------

``signoff run signoff/NAME.toml --release``, each with its own ``--out``,
ran in the same clone while ``make signoff`` went on, the slice's after
the slice's sign-off and the top's after the top's::

    SIGNOFF PASS mlse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS parakeet_mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same checkout passed 7 of 7 steps. Its manifest
names commit a2edbaa with runs/signoff.csv changed, which is committed
from this run, and the ``make signoff`` summary of 16:00. The layout
picture of the README and the IR maps in doc/images are run K's.

Not run or not checked
----------------------

- The change stage's trials (eco/trial_slice, eco/trial_top) were not run
  on releases 1.3 and 1.4. They ran at commit b067187 on release 1.2's
  databases.
- The ECO's port-register sizing times each size on the extracted wires
  before the leaf nets are routed again; the figures after the ECO and in
  sign-off come from the new extraction.
- What keeps the three router markers was not found; the experiments
  above are the lead.
