Cell counts by trellis size
===========================

Both levels were synthesized with the trellis state count at 16 and at 8,
so that the default of ``MLSE_STATES`` in rtl/mlse_config.vh can be set to
the value whose block total comes nearest the estimate of 109,000 cells.
The runs used the flow's own synthesis (flow/synth.tcl) at the slow corner,
mapped for delay against the 1,250 ps clock with LVT, RVT and SLVT cells,
on commit 4d5a21d, whose RTL was unchanged in the working tree. The
command was::

   make cell-counts

It synthesizes each level in build/counts/LEVEL.STATES/ from a configuration
header that shadows rtl/mlse_config.vh, so the RTL is not changed. The top
is synthesized with ``mlse_slice`` as a black box, so its figures are its
own cells only. Counts are standard cells, ties and buffers included, and
exclude the SRAMs and the slices. Areas are Liberty areas before scan.

.. list-table::
   :header-rows: 1

   * - level
     - states
     - cells
     - flops
     - SLVT
     - cell area (um2)
   * - ``mlse_slice``
     - 16
     - 35,711
     - 3,242
     - 22.9%
     - 4,392.8
   * - ``mlse_slice``
     - 8
     - 29,816
     - 3,025
     - 23.7%
     - 3,677.0
   * - ``parakeet_mlse``, own cells
     - 16
     - 24,633
     - 3,662
     - 7.5%
     - 3,000.9
   * - ``parakeet_mlse``, own cells
     - 8
     - 24,843
     - 3,662
     - 8.5%
     - 3,013.6

.. list-table:: Block totals (top plus four slices)
   :header-rows: 1

   * - states
     - cells
     - against 109,000
   * - 16
     - 167,477
     - +54%
   * - 8
     - 144,107
     - +32%

Both sizes are well above the estimate, and 8 states comes nearer, which
is the default since this commit. At 16 states each slice is 49% over its
estimate of 24,000 cells, at 8 states 24% over, and the top's own cells are
about 90% over its 13,000. The top's own count hardly depends on the state
count, because only the ``ID`` register sees it. Scan replacement, repair and the clock trees will add to these figures.

Cells by unit
-------------

To see where the cells go, both levels were synthesized again at 8 states
with the hierarchy kept, by the ``UNIT_STATS=1`` switch of flow/synth.tcl,
which passes ``--keep-hierarchy`` to the front end and leaves out
``-flatten`` but keeps every mapping step. The command was::

   make unit-counts

It writes build/unit_counts/LEVEL/synth_stat.txt, with a ``stat`` section
per module, and prints the table of units that the specification gives
under Size. It ran on commit 34b044b with uncommitted changes in the
working tree, among them the switch itself, the Makefile target and the
top's scan ports widened to 22 chains (rtl/top/parakeet_mlse.v). Both
levels took about a minute.

.. code-block:: none

   level            unit             instances    cells    flops
   mlse_slice       branch_metric            1    21201     2137
   mlse_slice       acs                      1     7316      128
   mlse_slice       reversal_buffer          1     3547      511
   mlse_slice       total                         33748     3030
   parakeet_mlse    packer                   4     6172      975
   parakeet_mlse    feeder                   4     5635      944
   parakeet_mlse    total                         26135     3686

The flat synthesis of the same tree, with flow/synth.tcl both as edited
and as committed, gave byte-identical netlists at each level, so the switch
leaves the normal path unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - flat cells
     - flat flops
     - by unit, cells
     - by unit, flops
     - difference in cells
   * - ``mlse_slice``
     - 29,816
     - 3,025
     - 33,748
     - 3,030
     - +3,932 (+13.2%)
   * - ``parakeet_mlse``, own cells
     - 24,748
     - 3,662
     - 26,135
     - 3,686
     - +1,387 (+5.6%)
   * - block (top plus four slices)
     - 144,012
     -
     - 161,127
     -
     - +17,115 (+11.9%)

Without flattening no logic is shared or simplified across a module
boundary, so the unit figures give the split and the flat figures the
size. The flat top is 95 cells below its count at 4d5a21d. The target
fails on a synthesis that fails: ``make unit-counts STATES=bogus`` stopped
with "synthesis failed" and exit status 2. Nothing after synthesis was
run on these netlists.
