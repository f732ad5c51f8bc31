Runs
====

One row a run that decided something. WNS and TNS are setup at the slow
corner, hold is the worst hold slack at the fast corner, and area is the
standard-cell area without SRAMs. A dash is a figure that the stage does
not give yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - cell_counts.rst
     - 4d5a21d
     - both, 16 and 8 states
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - slice 3,782 (8 states), top 3,014
   * - 2026-12-23-placement.rst
     - 5985681
     - ``mlse_slice``
     - placement
     - +278.6
     - 0
     - --
     - --
     - --
     - 3,741.7
   * - 2026-12-23-placement.rst
     - 5985681
     - ``parakeet_mlse``
     - placement
     - +266.1 (``ctrl_clk`` +602.4)
     - 0
     - --
     - --
     - --
     - 3,052.8
   * - 2026-12-23-early-signoff.rst
     - d60dc48, 5985681
     - both
     - early sign-off
     - --
     - --
     - --
     - --
     - --
     - --
   * - 2026-12-23-function.rst
     - 5985681, 9936aca
     - both
     - bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - --
   * - 2026-12-23-slice-route.rst
     - 3dbea6b
     - ``mlse_slice``
     - GDS and sign-off
     - +235.1
     - 0
     - +6.4
     - 0
     - 0
     - 3,951.2
   * - 2026-12-24-top-first-pass.rst
     - b64095f
     - ``parakeet_mlse``
     - GDS and sign-off
     - +80.7 (flow constraints, routed)
     - 0
     - -6.8
     - 0
     - 0
     - --
   * - 2026-12-24-signoff.rst, run B
     - 5dee945
     - ``mlse_slice``
     - GDS and sign-off (SIGNOFF PASS)
     - +201.6
     - 0
     - +7.9
     - 0
     - 0
     - 3,953.5
   * - 2026-12-24-signoff.rst, runs A and B
     - 5dee945
     - ``parakeet_mlse``
     - GDS and sign-off (SIGNOFF OPEN)
     - +35.8
     - 0
     - -2.3
     - 0
     - 0
     - 3,763.0
   * - 2026-12-24-closure.rst, run C
     - c8fd93d, 4271279
     - both, sign-off
     - top SIGNOFF FAIL (4 checks), slice SIGNOFF PASS
     - top +27.5, slice +227.2
     - 0
     - top +4.7, slice +6.8
     - 0
     - 0
     - top 3,398.0, slice 3,929.3
   * - 2026-12-24-release.rst, run D (release 1.0)
     - fcc37be
     - both, clean ``make signoff``
     - SIGNOFF PASS at both levels, every own check passes
     - top +33.1, slice +234.0
     - 0
     - top +3.3, slice +7.0
     - 0
     - 0
     - top 3,398.5, slice 3,929.4
   * - 2026-12-24-release-1.0.1.rst, run E
     - d5ac020
     - both, clean ``make signoff``, resumed once at the top's ECO
     - SIGNOFF PASS at both levels, every own check passes; routed databases bit for bit those of run F
     - top +42.9, slice +234.0
     - 0
     - top +2.5, slice +7.0
     - 0
     - 0
     - top 3,389.3, slice 3,929.4
   * - 2026-12-24-release-1.0.1.rst, run F (release 1.0.1)
     - 0aa7aa0
     - both, clean ``make signoff``
     - SIGNOFF PASS at both levels, every own check passes
     - top +42.9, slice +234.0
     - 0
     - top +2.5, slice +7.0
     - 0
     - 0
     - top 3,389.3, slice 3,929.4
   * - 2026-12-25-release-1.0.2.rst, run G (release 1.0.2)
     - 949e299, then ec78387 from the top's views on
     - both, ``make signoff`` in a fresh clone
     - SIGNOFF PASS at both levels, every own check passes
     - top +73.2, slice +234.0
     - 0
     - top +0.6, slice +7.0
     - 0
     - 0
     - top 3,407.4, slice 3,929.4
   * - 2026-12-25-release-1.1.rst, trial of the strip's tree on run G's placement
     - 362115c with a first, uncommitted version of flow/strip_clock.tcl
     - ``parakeet_mlse``
     - routed, ECO, final; sign-off ``equiv``, timing and ``clocks`` only
     - top +24.0
     - 0
     - top +10.3
     - 0
     - not run
     - --
   * - 2026-12-25-release-1.1.rst, run H (release 1.1)
     - c0eccee, then b119d45 (see the record)
     - both, ``make signoff`` in a fresh clone
     - SIGNOFF PASS at both levels, every own check passes
     - top +75.8, slice +234.0
     - 0
     - top +9.7, slice +7.0
     - 0
     - 0
     - top 3,261.7, slice 3,929.4
   * - 2026-12-25-release-1.2.rst, first start of run I
     - 9ae9ef6
     - ``mlse_slice``
     - stopped in the slice's ECO: 50 markers of the tree's double-spacing rule, 33 GB
     - slice +231.5
     - 0
     - slice +3.2 before the ECO
     - 0
     - 50 (router)
     - --
   * - 2026-12-25-release-1.2.rst, second start of run I
     - 1a57b41
     - both
     - stopped at the top's tree, after a development build showed the top's ECO keeping one short
     - slice +231.5
     - 0
     - slice +5.4
     - 0
     - 0 slice
     - --
   * - 2026-12-25-release-1.2.rst, run I (release 1.2)
     - 12dbc30
     - both, ``make signoff`` in a fresh clone
     - SIGNOFF PASS at both levels, every own check passes
     - top +10.5, slice +231.5
     - 0
     - top +11.0, slice +5.4
     - 0
     - 0 (one router marker at the top that sign-off does not find)
     - top 3,321.9, slice 3,958.5
   * - 2026-12-25-release-1.2.rst, trial changes on run I's databases
     - 969b6c3 (eco/trial_slice, eco/trial_top)
     - both levels of each trial
     - sign-off of the changed checks passes at every level
     - top +10.6 and +11.7, slice +231.2
     - 0
     - top +11.0, slice +5.4
     - 0
     - 0
     - --
   * - 2026-12-26-release-1.3.rst, first start of run J
     - 30f66b6
     - both
     - stopped after the top's ECO, whose second round left 33 nets without wires
     - top +5.3 (ECO's extraction), slice +231.5
     - 0
     - top -24.6 (open net at the sample memories), slice +5.4
     - 0
     - 8 (router, top)
     - --
   * - 2026-12-26-release-1.3.rst, second start of run J
     - 6d1918c
     - both, ``make signoff`` in the same clone
     - SIGNOFF PASS at both levels, every own check passes (the per-instance IR check as in release 1.2)
     - top +3.1, slice +231.5
     - 0
     - top +9.9, slice +5.4
     - 0
     - 0 (four router markers at the top that sign-off does not find)
     - top 3,335.9, slice 3,958.5
   * - 2026-12-26-release-1.3.rst, run J (release 1.3)
     - 9d2a2d0
     - both, ``make signoff`` in the same clone, every stage up to date
     - SIGNOFF PASS at both levels, every own check passes, the per-instance IR from the flat solution (worst 2.14%)
     - top +3.1, slice +231.5
     - 0
     - top +9.9, slice +5.4
     - 0
     - 0 (four router markers at the top)
     - top 3,335.9, slice 3,958.5
   * - 2026-12-26-release-1.4.rst, run J built again
     - ca01d2c
     - both, ``make top-final-views``, then sign-off at both levels
     - SIGNOFF PASS at both levels, the same figures as run J; the new checks fail on it (flat setup +3.1 ps, port skew 15.1 ps, four markers)
     - top +3.1, slice +231.5
     - 0
     - top +9.9, slice +5.4
     - 0
     - 0 (four router markers at the top)
     - top 3,335.9, slice 3,958.5
   * - 2026-12-26-release-1.4.rst, trials on run J's placement
     - working copy before 94bb43b
     - top, clock tree to ECO
     - ECO; flow's timer only
     - +62.5 (functional mode, flow's timer)
     - 0
     - +10.4 (flow's timer)
     - 0
     - three router markers
     - --
   * - 2026-12-26-release-1.4.rst, run K (release 1.4)
     - a2edbaa
     - both, ``make signoff`` in a fresh clone
     - SIGNOFF PASS at both levels; every own check passes but the layout check (three router markers)
     - top +62.7, slice +231.5
     - 0
     - top +10.3, slice +5.4
     - 0
     - 0 (three router markers at the top)
     - top 3,332.2, slice 3,958.5
   * - 2026-12-26-release-1.5.rst, trials on run K's routing
     - working copy before ef0e346
     - top, ECO
     - ECO and final database; flow's timer and the clock tree check
     - +62.4 (functional mode, flow's timer)
     - 0
     - +6.6 (flow's timer)
     - 0
     - no router marker after the marker session
     - --
   * - 2026-12-26-release-1.5.rst, run L (release 1.5)
     - ef0e346
     - both, ``make signoff`` in a fresh clone
     - SIGNOFF PASS at both levels; every own check passes
     - top +63.0, slice +231.5
     - 0
     - top +6.6, slice +5.4
     - 0
     - 0 (no router marker)
     - top 3,332.5, slice 3,958.5
