Run L: release 1.5
==================

Release 1.4 (commit a2edbaa, run K of runs/2026-12-26-release-1.4.rst)
regained the top's setup and port skew but fell below two figures that
release 1.2 (run I) had listed as its own misses, and kept three router
markers against release 1.2's one. Release 1.5 mends the causes in the
ECO stage of the top, holds the two slew figures in the clock tree check,
and signs off with one ``make signoff`` of the release commit in a fresh
clone. The RTL, the constraints and every stage before the ECO are
release 1.4's.

======================================  =========  =========  ==========
top figure (sign-off)                   run I      run K      release 1.5
                                        (1.2)      (1.4)      floor
======================================  =========  =========  ==========
register clock slew at TT               34.2 ps    36.6 ps    34.2 ps
worst slew                              244.3 ps   246.9 ps   244.3 ps
router markers                          1          3          1
======================================  =========  =========  ==========

The targets are 32.8 ps and 242.5 ps (release 1.1's 32.2 and 237.7 ps
plus 2%) and no marker.

Clock slew
----------

Run K's worst register clock slew at TT, 36.6 ps at
``m_axis_tdata[10]``, and the next thirteen pins (36.4 ps and up) all
hang on the decision buffer's gate copies ``u_icg_copy_274`` to ``277``,
which the ECO's port-leaf sizing had taken from ICGx4 RVT to ICGx2 and
ICGx3 LVT. Behind them, ``u_dealer`` and ``beat_valid`` registers read
33.9 ps on leaves that the same sizing had weakened (BUFx5 RVT to BUFx3
LVT). The sizing kept whichever size brought the port registers nearest
their clock's mean, with no bound on slew, where the tree stage takes a
leaf size only if its registers see at most 45 ps at SS. On run K's
extracted wires the ratio of TT to SS clock slew is 0.68 to 0.69 at the
worst pins, so 45 ps at SS is about 31 ps at TT.

The ECO now takes a leaf size only if every register of the leaf stays
within the tree's 45 ps at SS, and moves a port register only to a leaf
whose registers stay within it. On run K's routed database the sizing
changed the same fourteen leaves. Four took other sizes than in run K
(``u_icg_copy_276`` ICGx3 LVT instead of ICGx2, ``clock_leaf_131``
BUFx10 RVT instead of BUFx3 LVT, ``clock_leaf_120`` BUFx5 LVT instead of
BUFx3 LVT, ``clock_leaf_132`` BUFx5 LVT instead of BUFx10 RVT), every
sized leaf's registers read 17.8 to 43.8 ps at SS, and the worst port
register still came to 4.0 ps at SS. The two registers that the trim
then moved went to ``clock_leaf_105`` instead of ``_106``.

Worst slew
----------

Run K's worst slew, 246.9 ps at SS, is at ``_44113_/B``, an AND3 of
``u_splicer.g_packer[1]``, on the net from ``u_slice1/dec_tail``. The
slice's output register drives the pin directly, and the top placed the
load 62 um east of it with no buffer (15.7 fF; 244.5 ps at the pin). The
earlier stages repair with a slew margin of 20%, so 256 ps passes them.
The next pins, 241.8 ps at the LMS clock gates' ``SE`` (a BUFx24 with 64
loads) and 242.5 ps at ``_40214_/A1``, stood just under 242.5 ps.

At the top the ECO now repairs with a margin of 25%, 240 ps at SS, on the
extracted wires. In the trial it found six pins over, inserted six
buffers, one of them half way along the ``dec_tail`` net, and left the
LMS gates' ``SE`` at 241.6 ps, which its largest buffer already drives.

Router markers
--------------

Run K's three markers, and the three of the trials below, are M2 shorts
just west of a hold buffer that the ECO placed, between the buffer's
output net and a kept net whose wire runs past. Two rounds that also took
up every net of the cells within 2 um of each marker (426 nets) left
them, and so did a trial in which only those nets kept their guides
inside the rounds. The same take-up in a session of its own, on the
database that the rounds wrote, cleared them twice (run K's ECO database
and the first trial's). That session is now part of the ECO stage
(flow/eco_markers.tcl): when the last round leaves markers, it takes up
every net of the cells within 2 um of them, sets aside the guides of
every other net, routes for up to 20 iterations, puts every guide back,
checks that no net is left open, and extracts again.

Trials on run K's routed database
---------------------------------

The ECO stage alone, on copies of run K's 5_2_route.odb and its
extraction, outside ``make``; the figures after the trials come from one
extraction of the final database and the clock tree check with the slice
from run K.

======================================  ===========  =========  =========
figure                                  run K        trial 1    trial 2
======================================  ===========  =========  =========
setup at SS after the ECO (its timer)   +62.5 ps     +62.9 ps   +62.4 ps
hold at FF after the ECO (its timer)    +10.4 ps     +6.6 ps    +6.6 ps
port skew, func SS / TT / FF            4.0/4.6/5.8  4.0/5.5/6.6  4.0/5.5/6.6
register clock slew at TT               36.6 ps      32.5 ps    32.5 ps
worst slew                              246.9 ps     241.5 ps   241.6 ps
markers after the rounds                3            3          3
markers after the marker session        --           0          0
======================================  ===========  =========  =========

Trial 1 took up the nets near the markers inside the rounds and ran the
marker session by hand afterwards; trial 2 is the committed stage. The
worst hold after the ECO is the scan path from ``beat_row[7]`` to
``beat_row[6]``, whose capture register the trim moved to a later leaf
after the hold repair.

Release checks
--------------

checks/clock_tree now also holds, on the top with the slice's timing
view, the worst clock slew at the top's registers to 34.2 ps at TT and
the worst slew of any top pin with a slew limit to 244.3 ps at SS, TT and
FF, and reports the targets. It counts the pins that sign-off counts
(3,695 register clock pins; no SRAM clock pin and no pin of the slice's
view), and its figures equal sign-off's to 0.01 ps on runs J and K. On
run K it fails::

    clock_tree: FAIL (clock slew TT 36.56 ps at m_axis_tdata[10]$_SDFFE_PP0P_/CLK over the limit of 34.2 ps; signal slew SS 246.87 ps at _44113_/B over the limit of 244.3 ps)

On run J both figures pass (31.58 and 234.94 ps). Limits of 1 ps fail as
bad inputs. The markers are held by the layout check, at most one.

Run L
-----

``make signoff`` of commit ef0e346 ran in a fresh clone whose build
folder was empty, from 19:20 to 22:47 UTC, beside the trial runs on the same
machine for its first half hour, which made its stages slower than run K's. Sign-off's ``lock`` check ran and passed
at both levels. The slice came out as release 1.4's (the same final DEF,
netlist and abstract), and the top's stages matched run K's up to the
routing (the same placement, tree and global route reports) and trial 2
in the ECO.

::

    PASS slice_flow 3099 s
    PASS signoff_mlse_slice 991 s
    PASS top_flow 4826 s
    PASS layout 57 s
    PASS reset_four_state 97 s
    PASS scan_flush 1621 s
    PASS signoff_parakeet_mlse 2585 s
    PASS flat_timing 433 s
    PASS ir_instances 639 s
    PASS clock_tree 814 s
    PASS model_ports 2 s
    signoff: 11 steps passed, 0 failed
    SIGNOFF PASS mlse_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS parakeet_mlse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    clock_tree: top clk registers 3627, spread SS 36.2 ps (mean 373.3), FF 25.2 ps (mean 226.8)
    clock_tree: port skew clk SS 4.0, TT 5.5, FF 6.6 ps (125 registers, worst at SS m_axis_tdata[18]$_SDFFE_PP0P_); ctrl_clk SS 3.5, TT 2.4, FF 1.6 ps (63 registers, worst at SS reg_addr[3]$_SDFFE_PN0P_), limit 11.0 ps, target 7.55 ps
    clock_tree: clock slew TT 32.46 ps at u_lms.product1[7]$_SDFFE_PP0P_/CLK (3695 registers), limit 34.2 ps, target 32.8 ps met
    clock_tree: signal slew SS 241.59, TT 236.94, FF 240.65 ps, worst u_lms.u_clock_gate.u_icg_copy_245/SE at SS, limit 244.3 ps, target 242.5 ps met
    clock_tree: PASS
    flat parakeet_mlse SS func setup WNS +63.0 ps TNS 0.0 ps 0 failing, hold WNS +25.2 ps TNS 0.0 ps 0 failing: PASS
    flat parakeet_mlse FF func setup WNS +272.2 ps TNS 0.0 ps 0 failing, hold WNS +6.6 ps TNS 0.0 ps 0 failing: PASS

The top's ECO (build/parakeet_mlse/5_3_eco.rpt and the stage's log)::

    before: setup SS 63.0 ps, hold FF 3.5 ps, 0 slew misses
    after:  setup SS 62.4 ps, hold FF 6.6 ps, 0 slew misses
    port registers up to 11.2 ps from their clock's mean at SS before, 4.0 ps after
    router violations after the eco: 3 between _03474_, _21065_, net1284, net2626, net2634, net2639
    eco markers: 3 markers, wires of 425 of the 425 nets within 2.0 um taken up
    router violations after the marker round: 0

The layout check passes with ``0 router markers after the eco routing,
at most 1``, so the layout row of signoff/pending is removed, and the
list is empty.

Figures against run K, from each run's sign-off and own checks:

====================================  ==================  ==================
figure                                run K (1.4)         run L (1.5)
====================================  ==================  ==================
top register clock slew at TT         36.6 ps             32.5 ps
top worst slew                        246.9 ps            241.6 ps
router markers, top                   3                   0
top setup at SS                       +62.7 ps            +63.0 ps
top setup at SS, flat                 +62.7 ps            +63.0 ps
top hold at FF                        +10.3 ps            +6.6 ps
top hold at FF, flat                  +6.7 ps             +6.6 ps
top port skew, worst mode and corner  6.3 ps              6.6 ps
top port skew, func SS / TT / FF      4.0 / 4.6 / 5.8 ps  4.0 / 5.5 / 6.6 ps
top ``clk`` spread at SS              36.2 ps             36.2 ps
top hold buffers                      605                 605
top placed cells                      23,654              23,657
top SLVT share                        3.1%                3.1%
top clock plus combinational power    1.93 + 0.94 mW      1.93 + 0.94 mW
block power at TT                     71.59 mW            71.59 mW
top IR, VDD / VSS                     1.27 / 1.16%        1.27 / 1.16%
per-instance IR, worst                2.14%               2.14%
top coverage, lines / branches        99.6 / 97.5%        99.6 / 98.7%
slice mutants, all / control          93.3 / 95.0%        96.7 / 100%
====================================  ==================  ==================

The slice's figures are release 1.4's. The top's worst slew is now at the
LMS clock gates' ``SE`` (241.6 ps at SS), and its worst register clock
slew at ``u_lms.product1[7]``, a leaf of the tree stage that the ECO does
not size (run J's worst pin, 31.6 ps there). The top's hold fell from
+10.3 to +6.6 ps at FF, on the scan path from ``beat_row[7]`` to
``beat_row[6]`` (``SI``), whose capture register the trim moved to
``clock_leaf_105`` after the hold repair; it stays above the +5 ps
target. The coverage and mutant figures differ from run K's with the same
RTL and benches, as the draw of each run differs.

Release bars and hand-off
-------------------------

``signoff run signoff/NAME.toml --release``, each with its own ``--out``,
ran in the same clone while ``make signoff`` went on, the slice's after
the slice's sign-off and the top's after the top's::

    SIGNOFF PASS mlse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS parakeet_mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same checkout passed 7 of 7 steps. Its manifest
names commit ef0e346 with runs/signoff.csv changed, which is committed
from this run, and the ``make signoff`` summary. The layout picture of
the README and the IR maps in doc/images are run L's.

Not run or not checked
----------------------

- The change stage's trials (eco/trial_slice, eco/trial_top) were not run
  on releases 1.3 to 1.5. They ran at commit b067187 on release 1.2's
  databases.
- What keeps the markers inside the rounds and not in a session of its
  own was not found. The session reroutes clock nets near a marker as
  well; its effect on timing is in sign-off's figures only, since the
  stage does not time the design again after it.
