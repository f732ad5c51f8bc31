Integration notes
=================

Parakeet-MLSE is a hard block of the oscilloscope acquisition ASIC, which
carries sixteen of them. Each block takes equalized samples from the
equalizer on a 64-bit AXI4-Stream, returns PAM4 decisions on a 32-bit
AXI4-Stream and is controlled over AXI4-Lite. Every pin is on the south
edge, facing the equalizer. The block runs on two clocks and two resets
from the chip, and it is powered from bumps over its own area. The ports
and the register map are specified in :doc:`interface`, and the outline in
:doc:`floorplan`.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - port
     - use
     - frequency
     - requirement on the chip
   * - ``clk``
     - core clock
     - 800 MHz (1.25 ns)
     - delivered to the block's ``clk`` pin
   * - ``ctrl_clk``
     - control clock
     - 400 MHz (2.5 ns)
     - ``clk`` divided by 2 in the chip's clock generator, each rising edge
       within 30 ps either side of the ``clk`` rising edge that it comes
       from
   * - both
     - scan shift
     - 100 MHz (10 ns)
     - the tester's clock on both ports

The block does not divide ``clk`` itself, because the sixteen blocks share
one control interconnect, which cannot take its clock from any one block.
Both clocks must therefore be delivered to every block. Every path between
the two domains is timed as synchronous and no synchronizer sits between
them, so the 30 ps window is a hard requirement. The constraints add it to
the setup and hold uncertainty of every path between the two clocks, and a
larger offset can break hold on those paths in silicon.

The clock pins lie under slice 2, near the middle of the south edge, and
each clock has its own tree inside the block. The insertion delay that the
chip's clock tree must balance against comes with the block's Liberty view
from the sign-off run.

Resets
------

Both resets are asynchronous and active low. Each pin enters a two-flop
synchronizer in its own domain and then a short reset pipeline, so the
internal reset starts and ends a few cycles after the pin's edges. Every
flop in the block resets synchronously, and both clocks must run while a
reset pin is low. The minimum low times below include the synchronizer and
the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - pin
     - minimum low time
     - effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Resets the whole core domain: the datapath, the slices, the taps,
       every register and counter, and BIST. ``s_axis_tready``,
       ``m_axis_tvalid`` and the AXI4-Lite readies are low during it. An
       AXI4-Lite response that is already waiting is still given.
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - Resets only the AXI4-Lite slave, whose readies are low during it.
       A transaction in progress is dropped without a response, although a
       write that was already accepted has taken effect. The datapath, the
       taps and both streams continue.

The AXI4-Lite readies rise within 8 ``ctrl_clk`` cycles after the later of
the two resets ends. After a core reset the sample stream starts again at
stream symbol 0. A core reset withdraws a decision beat that is presented
at the time, so the capture side must be reset with the block or treat its
stream as restarted.

In ``test_mode`` the synchronizers are bypassed, and the reset pins drive
the internal resets directly.

Sample and decision streams
---------------------------

Sample lane i of an input beat is ``s_axis_tdata[8i+7:8i]``, an 8-bit signed
sample, with lane 0 earliest in time. Symbol j of an output beat is
``m_axis_tdata[2j+1:2j]``, the level index 0 to 3 for -3 to +3, with symbol
0 earliest. Neither stream has ``tlast`` or any other sideband signal.

Four slices each detect one symbol per cycle on 256-symbol blocks, of which
224 are payload, so the block delivers 4 x 224 / 256 = 3.5 symbols per
cycle, or 2.8 Gsymbol/s at 800 MHz. Sixteen blocks give 44.8 Gsymbol/s,
which covers a 44 GBd lane. At that rate the block takes 7 input beats in
every 16 cycles and returns 7 output beats in every 32.

The equalizer must be able to hold its samples while ``s_axis_tready`` is
low. It falls during a core reset, during memory BIST and while the sample
buffer is full, and it may fall with no beat accepted.

The capture side may lower ``m_axis_tready`` at any time. No decision is
lost, because a block starts only when its seven rows in the decision
buffer are free. A capture side that accepts less than 7 beats in every 32
cycles on average slows the input through ``s_axis_tready`` instead. Once
``m_axis_tvalid`` is high it stays high, with the data unchanged, until
the beat is accepted. This also holds through memory BIST, and only a core
reset lowers it.

After a restart (the end of a core reset or of memory BIST) the output
carries stream symbols 16, 17 and onward exactly once and in order, and
the first 16 samples give no decision. The stream carries no marker of a
restart, so the capture side must learn of one from its own reset or from
the control port. A block is detected only when all of its 32 input rows
have arrived, so the output stops at the end of the last complete block
when the input stops. To obtain the decisions of the last symbols of a
record, the source must continue the input to the end of the block that
contains them.

Control port
------------

The control port is an AXI4-Lite slave on ``ctrl_clk`` with 32-bit data
and a 12-bit byte address. It handles one transaction at a time and
accepts only full-word writes (``s_axil_wstrb`` = 4'b1111). An unmapped
address answers SLVERR, and ``s_axil_awprot`` and ``s_axil_arprot`` are
ignored. The register map and the outcome of colliding requests are given
in :doc:`interface`.

Taps written after a restart and before the first block starts form the
taps of the first twelve blocks, so software should write the taps and
``CONTROL`` before the sample stream begins. ``ID[7:0]`` gives the trellis
state count of the delivered block.

Port budgets
------------

The block's constraints assume the following delays outside the block,
counted from the mean clock arrival at the block's port registers. Minimum
delays are 0, and every input is driven by a ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 14 12

   * - interface
     - ports
     - clock
     - outside delay
     - load
   * - samples
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``
     - ``clk``
     - 500 ps
     - 3 fF
   * - decisions
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``
     - ``clk``
     - 625 ps
     - 10 fF
   * - control
     - ``s_axil_*``
     - ``ctrl_clk``
     - 1.1 ns
     - 5 fF
   * - test, in scan shift
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - tester clock
     - 2 ns
     - 5 fF

Pin order
---------

All 258 pins sit on the south edge in the equalizer's order from west to
east. The full order is kept in flow/parakeet_mlse.pins. The floorplan
script reads that file, and the same file is handed to the equalizer's
owner, so the layout and the hand-off cannot differ.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - group, west to east
     - pins
     - count
   * - sample lanes
     - ``s_axis_tdata``, lanes 0 to 7
     - 64
   * - handshakes
     - ``s_axis_tvalid``, ``s_axis_tready``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - 4
   * - decisions
     - ``m_axis_tdata[31:0]``
     - 32
   * - clocks and resets
     - ``clk``, ``rst_n``, ``ctrl_clk``, ``ctrl_rst_n``
     - 4
   * - control
     - ``s_axil_*``
     - 112
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 42

Power
-----

The block is fed from VDD and VSS bumps on a 50 um checkerboard over its
whole area, landing on M9. The phase of the bump grid is fixed with the
outline so that every slice instance has at least one whole pad of each
rail over it, and the chip's bump map must keep that phase. The bump grid
and its phase are described in :doc:`floorplan`.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layers
     - use
   * - M1 to M5
     - signals, with the cell rails on M1 and M2 and straps on M5 over the
       SRAM pins
   * - M6
     - straps of the slices and the strip, which are also the slices'
       supply pins
   * - M7
     - top-level signals, which cross the slices only vertically, and
       sparse straps from M8 down to the M6 straps
   * - M8, M9
     - the block's power mesh, with M9 under the bumps

The block uses every layer up to M9 over its area, so no chip-level signal
may be routed across it.

Static IR drop must stay within 3% of 0.7 V per rail at 1.25 times peak
power. Static drop is proportional to current, so this is 2.4% at peak
power, which is what the sign-off runs measure. The drops of the slice grid
and the top grid add, and the limit is split between them as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - at peak power
     - at 1.25 times peak power
   * - slice grid, fed where the top's M7 straps cross its M6 straps
     - 0.5% (3.5 mV)
     - 0.625% (4.4 mV)
   * - top grid, from the bumps to the slice pins and the strip's cells
     - 1.9% (13.3 mV)
     - 2.375% (16.6 mV)
   * - total
     - 2.4% (16.8 mV)
     - 3.0% (21 mV)

Peak power is that of the specification's peak workload with every slice
busy. Every SRAM is counted at one access per cycle by adding 1.0 mW per
256x32, 1.6 mW per 256x64 and 1.2 mW per 128x64 macro (12.4 mW for the
eleven macros) to the power that their Liberty views give. The block's
power and its IR maps per rail, for the top and for each slice instance,
come from the sign-off run.

Scan and test
-------------

Full scan uses 20 chains of ASAP7 SDFH scan flops, inserted after
synthesis. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and each
chain stays in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - location
   * - 4s to 4s+3
     - ``clk``
     - slice s (``u_slice0`` to ``u_slice3``, west to east)
   * - 16 to 18
     - ``clk``
     - top strip
   * - 19
     - ``ctrl_clk``
     - top strip

In scan shift ``scan_en`` and ``test_mode`` are high and the tester's
100 MHz clock drives both clock ports. ``scan_en`` is also the test enable
of every clock gate, so gated registers shift as well. ``test_mode``
bypasses the reset synchronizers, so the tester controls the internal
resets from the reset pins. In functional operation both pins must be held
low. The chain lengths and order come from scan insertion and are handed
over with the netlist. Until scan insertion, ``scan_out`` is tied low.

Memory BIST covers all eleven SRAMs and runs from the control port through
``BIST_CONTROL`` and ``BIST_STATUS``.

Hand-off views
--------------

The hand-off views are built by make from a clean checkout, from the
routed databases of the full sign-off run. None of them is committed. The
make target that collects them is planned.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - levels
     - content
   * - GDS
     - block, with the four slices
     - streamed from the routed database with the ASAP7 layer map
   * - LEF
     - block and slice
     - abstracts of the routed layouts, with pins and obstructions
   * - Liberty
     - block and slice, at SS, TT and FF
     - timing models, each written in a session with one corner. They
       leave out the driver of the clock port, which the chip's timing
       adds.
   * - netlist
     - block and slice
     - final Verilog netlist, with scan
   * - SPEF
     - block and slice, per corner
     - parasitics extracted from the final layout
   * - SDC
     - block, ``func`` and ``scan_shift``
     - the block's constraints
   * - IR maps
     - per rail, top and each slice instance
     - from the sign-off runs and the per-instance IR report
   * - pin order
     - block
     - flow/parakeet_mlse.pins
