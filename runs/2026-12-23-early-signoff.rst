Early sign-off of the constraints
=================================

``signoff run --early`` was run on the slice's globally placed database
(build/mlse_slice/ci_global_place.odb) and on the top's placed database
(build/parakeet_mlse/3_place.odb) of commit d60dc48. Both failed the
``sdc`` check.

.. code-block:: none

   mlse_slice
   FAIL  sdc  12 of 20 items passed
     fail input_delay/func: bist_start, rst_n, smp_data[0] and 45 more:
          no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)
     fail driver/func: ... no [[timing.port]] gives its driver
   parakeet_mlse
   FAIL  sdc  19 of 21 items passed
     fail no_help/func: ctrl_clk: a source latency on a generated clock replaces the measured one
     fail no_help/scan_shift: ctrl_clk: a source latency on a generated clock replaces the measured one

Diagnosis and fix
-----------------

The slice's port budgets were written only in its SDC. The slice's
configuration now states them as ``[[timing.port]]`` entries (40% of the
period in and out in ``func``, 2 ns in ``scan_shift``), which the SDC meets.

The top modelled the 30 ps offset between the ``clk`` and ``ctrl_clk``
edges as an early and late source latency on the generated clock. That
replaces the latency that the timer measures for the generated clock, and
it also loads every ``ctrl_clk`` to ``ctrl_clk`` path with 60 ps that the
chip does not have, since both ends see the same edge. The offset matters
only on paths between the two clocks, so it is now added to their setup
and hold uncertainty in both directions (105 ps and 65 ps setup, 38 ps
hold), which is exactly as strict there.

.. list-table::
   :header-rows: 1

   * - level
     - ``sdc`` before
     - ``sdc`` after (commit 5985681)
   * - ``mlse_slice``
     - 12 of 20
     - 20 of 20
   * - ``parakeet_mlse``
     - 19 of 21
     - 21 of 21

After the change the early runs pass lock, placement (taps), constrained,
exceptions and sdc at both levels. The top's placed ``clk`` slack moved
from +224.7 ps to +266.1 ps, within the spread of a new placement.
