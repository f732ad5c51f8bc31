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
