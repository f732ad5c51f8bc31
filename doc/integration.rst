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

Measured figures below are those of run H
(runs/2026-12-25-release-1.1.rst), the ``make signoff`` of commit b119d45
that is release 1.1, unless a figure names another run. The slice's
databases in run H are those of release 1.0.2, so its figures are
unchanged. Release 1.2 (run I, runs/2026-12-25-release-1.2.rst, commit
12dbc30) adds the spare cells, and its record compares every sign-off
figure with run H's; the figures of this document that it moves are named
there, and the section on metal-only changes is run I's. Release 1.3 (run
J, runs/2026-12-26-release-1.3.rst) mends the control port's writes and
the LMS's tap writes, and lays the top out again. Its record compares its
sign-off figures with run I's. Release 1.4 (run K,
runs/2026-12-26-release-1.4.rst) lays the top out again with the same RTL
and slice, to regain setup and port skew, and its record compares its
figures with run J's. Release 1.5 (run L, runs/2026-12-26-release-1.5.rst)
lays the top out again from its ECO stage on, to mend its clock slew,
worst slew and router markers, and its record compares its figures with
run K's. The power and IR figures, the scan chains and the BIST timing of
this document are run L's, and the hand-off folder of release 1.5 is built
from run L.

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
       at the ``ctrl_clk`` pin within 30 ps either side of the ``clk``
       rising edge at the ``clk`` pin that it comes from
   * - both
     - scan shift
     - 100 MHz (10 ns)
     - the tester's clock on both ports, in phase

The block does not divide ``clk`` itself, because the sixteen blocks share
one control interconnect, which cannot take its clock from any one block.
Both clocks must therefore be delivered to every block. Every path between
the two domains is timed as synchronous and no synchronizer sits between
them, so the 30 ps window is a hard requirement. The constraints add it to
the setup and hold uncertainty of every path between the two clocks, and a
larger offset can break hold on those paths in silicon. In scan shift the
constraints take ``ctrl_clk`` as ``clk`` undivided, with the same 30 ps
allowance between the two ports.

The clock pins lie under slice 2, near the middle of the south edge, and
each clock has its own tree inside the block. The chip balances its trees
against the insertion delay that the block's Liberty view gives on each
clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``). Each view
gives the early and the late arrival, with the 5% derate, at the register
from which the port budgets count, which is the register nearest the mean
arrival. Release 1.1 builds the top's ``clk`` distribution for the strip
(:doc:`floorplan`, Clock trees), which shortens the insertion delay by
35 to 46 ps at SS. The rising-edge figures are below.

.. list-table::
   :header-rows: 1

   * - clock pin, insertion in the view
     - SS
     - TT
     - FF
   * - ``clk``, release 1.1
     - 323.0 to 373.7 ps
     - 242.1 to 277.7 ps
     - 195.7 to 223.5 ps
   * - ``ctrl_clk``, release 1.1
     - 330.2 to 373.9 ps
     - 244.2 to 275.8 ps
     - 193.2 to 217.6 ps
   * - ``clk``, release 1.0.2
     - 357.5 to 418.7 ps
     - 272.8 to 315.4 ps
     - 223.4 to 259.7 ps
   * - ``ctrl_clk``, release 1.0.2
     - 370.6 to 420.0 ps
     - 275.7 to 311.5 ps
     - 219.0 to 246.8 ps

The mean clock arrival at the block's registers, against which the port
budgets count, is 357.8 ps after the ``clk`` pin at SS, 266.1 ps at TT and
213.9 ps at FF, and 361.6, 266.2 and 209.7 ps after the ``ctrl_clk`` pin
(the top's sign-off, which adds the SDC's driver of the clock ports). The
top's own ``clk`` registers spread over 25.3 ps at SS, against 102.8 ps in
release 1.0.2.

Resets
------

Both resets are asynchronous and active low. Each pin enters a two-flop
synchronizer in its own domain and then a short reset pipeline, so the
internal reset starts and ends a few cycles after the pin's edges. Every
flop in the block resets synchronously, and both clocks must run while a
reset pin is low. The minimum low times below are those of the
specification and include the synchronizer and the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - pin
     - minimum low time
     - effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles (10 ns)
     - Resets the whole core domain: the datapath, the slices, the taps,
       every register and counter, and BIST. ``s_axis_tready``,
       ``m_axis_tvalid`` and the AXI4-Lite readies are low during it. An
       AXI4-Lite response that is already waiting is still given.
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles (10 ns)
     - Resets only the AXI4-Lite slave, whose readies are low during it.
       A transaction in progress is dropped without a response, although a
       write that was already accepted has taken effect. The datapath, the
       taps and both streams continue.

The AXI4-Lite readies rise within 8 ``ctrl_clk`` cycles after the later of
the two resets ends. After a core reset the sample stream starts again at
stream symbol 0. A core reset withdraws a decision beat that is presented
at the time, so the capture side must be reset with the block or treat its
stream as restarted.

The reset pins need no timing from the chip beyond the minimum length. The
path from each pin to its synchronizer is bounded by one period of its
clock in functional operation and by one tester period in scan shift, and
has no hold check. In ``test_mode`` the synchronizers are bypassed, and the
reset pins drive the internal resets directly.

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
state count of the delivered block, which is 8.

Port budgets and loads
----------------------

The functional constraints (constraints/parakeet_mlse.func.sdc) assume the
delays below outside the block, counted from the mean clock arrival at the
block's port registers. Minimum delays are 0, every input is driven by a
``BUFx4_ASAP7_75t_R``, and the loads are those on the outputs of each
group.

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 16 14

   * - interface
     - ports
     - clock
     - outside delay
     - output load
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
   * - scan ports, functional
     - ``scan_in[20:0]``, ``scan_out[20:0]``
     - ``clk``
     - 500 ps
     - 3 fF
   * - scan ports, functional
     - ``scan_in[21]``, ``scan_out[21]``
     - ``ctrl_clk``
     - 500 ps
     - 3 fF

``scan_en`` and ``test_mode`` are held at 0 in functional operation and are
not timed. ``rst_n`` and ``ctrl_rst_n`` are bounded by one period of their
clock (1.25 ns and 2.5 ns) from the pin, as described under Resets.

In scan shift (constraints/parakeet_mlse.scan_shift.sdc) ``scan_en`` and
``test_mode`` are held at 1, and every other input and output, functional
or scan, has 2 ns outside the block against the tester's 10 ns clock, on
``clk`` for the core ports and chains 0 to 20, and on ``ctrl_clk`` for the
AXI4-Lite ports, ``ctrl_rst_n`` and chain 21. Every output is loaded with
5 fF and every input is driven by a ``BUFx4_ASAP7_75t_R``. The reset pins
are bounded by one tester period.

Timing model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's Liberty views turn these budgets into constraints at its pins.
They are written from the block and its four slices as final netlists with
their extracted parasitics, timed flat, one corner a session. Input pins
carry setup and hold constraints taken from the derated paths. Each counts
the data delay from the input's arrival, less the delay that the SDC's
driving cell gives into the pin's lumped capacitance, because that is the
delay the chip's timer adds at the view's pin; the wire inside the block is
therefore counted. Output pins carry clock-to-output arcs over the load, as
the timer writes them from the late path without derate, and the chip's
timing applies its derate to them, as the comparison below does. Each model
has an early twin, ``parakeet_mlse_CORNER_min.lib``, whose output arcs are
moved to the early path, edge by edge; read it with ``read_liberty -min``
beside the model (read with ``-max``), or the hold at the outputs reads
later than the block gives it. The clock insertion holds the block's 5%
derate. The views are written with the test pins free, so they also carry
the shift paths.

The table compares the views with the flat timing of the block and its
four slices against the same SDC, port group by port group. The view's
figures are the slack at the view's pins when the SDC's port delays are
placed on the view, counted from its clock insertion (``make model-ports``,
build/model_ports/REPORT), and the flat figures are the worst slack of the
same group's paths (checks/flat_timing). The functional groups are timed
in ``func`` and the scan ports in ``scan_shift``, setup at SS and hold at
FF, with the port of each worst path. Every figure is from run H.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - port group, run H
     - setup SS, view
     - setup SS, flat
     - hold FF, view
     - hold FF, flat
   * - samples, ``s_axis_tdata`` in
     - +464.7
     - +462.7
     - +10.5
     - +9.7
   * - handshakes, ``s_axis_tvalid`` and ``m_axis_tready`` in,
       ``s_axis_tready`` and ``m_axis_tvalid`` out
     - +77.8
     - +75.8
     - +16.9
     - +16.1
   * - decisions, ``m_axis_tdata`` out
     - +338.7
     - +338.3
     - +70.7
     - +71.3
   * - AXI4-Lite, ``s_axil_*``
     - +804.0
     - +802.0
     - +13.7
     - +12.9
   * - scan, ``scan_in`` and ``scan_out`` in ``scan_shift``
     - +7440.3
     - +7440.1
     - +16.7
     - +15.8

Figures are in ps. The view and the flat run find the same worst port in
every group: ``s_axis_tdata[9]`` (setup) and ``s_axis_tdata[18]`` (hold)
for the samples, ``m_axis_tready`` for the handshakes, ``m_axis_tdata[29]``
(setup) for the decisions, ``s_axil_awvalid`` for AXI4-Lite, and
``scan_out[2]`` and ``scan_in[21]`` for the scan ports. Only the
decisions' hold ends at another port, ``m_axis_tdata[18]`` in the view and
``m_axis_tdata[17]`` flat. At FF the views agree with flat timing within
0.9 ps in every group, setup and hold, and at TT within 1.4 ps. At SS the
differences reach 2.9 ps, in the scan inputs' hold (``scan_in[18]``,
+35.5 against +32.6 ps), and at most 2.3 ps in the functional groups.
Every difference lies on the optimistic side except the decisions' hold,
which the view gives 0.6 ps worse at every corner. These remaining
differences were not traced.

The views of earlier releases differed more. Release 1.0 (commit fcc37be,
run D) read the SDC, which picks the budget's reference register, before
the timer had the extracted parasitics, and took the driving cell off
every input, so it differed by up to 28 ps. Release 1.0.1 (commit 0aa7aa0,
run F) agreed within 2.8 ps in the functional groups, but read the scan
inputs' hold 9.4 ps worse and their setup 17 ps better than flat timing.
It counted the input checks from the first driven pin, which leaves out the
wire of a long port net (``scan_in[16]``, 16.3 fF, where the driver gives
26.5 ps flat and 12.1 ps into the lumped pin), and it was written on the
slices' views, whose checks carry no derate and are single values taken
at the edge of the slice's budget driver, while the block's net gives
``u_slice0``'s ``scan_in[1]`` a 51 ps edge. Written from run F's
databases, the present script's views agree with flat timing within
3.4 ps in every group at SS, TT and FF (runs/2026-12-25-release-1.0.2.rst).
Release 1.0.2 (run G) agreed within 1.3 ps at FF, 2.4 ps at TT and 4.5 ps
at SS.

The hold constraints at the input pins are large (138 to 178 ps at FF on
``s_axis_tdata``) because the port registers are clocked well after the
clock pin. The chip must hold each input that long after the clock edge at
the block's pin, which the budget's minimum delay of 0 from the registers'
mean arrival expresses. ``scan_en`` has a setup constraint of up to 2.6 ns
at SS, because it reaches every scan flop and clock gate, so it must be
static in functional operation and settle within the tester's period in
scan test.

Hold at FF is the smallest margin that the block leaves at its ports. With
the minimum delay of 0 and the 8 ps hold uncertainty counted, the views
give at least +10.5 ps at every port (``s_axis_tdata[18]``), and flat
timing gives +9.7 ps at the same port. That path is also the top's worst
hold path in sign-off, at the same figure. An input can therefore change
up to 9.7 ps earlier at FF than the budget allows before it breaks hold,
and every other port group has at least 12.9 ps. A chip that times the
block through its views must take 1 ps off their hold slack at FF,
because the views read up to 0.9 ps more hold than flat timing there. The
ECO repairs hold to 11 ps on the flow's timer, which agrees with sign-off
within 0.6 ps at the worst hold endpoints of both levels
(runs/2026-12-25-release-1.1.rst), and its one round left this port at
+9.4 ps on that timer.

Pin order
---------

All 262 pins sit on the south edge in the equalizer's order from west to
east. The full order is kept in flow/parakeet_mlse.pins. The floorplan
script reads that file, and the same file is handed to the equalizer's
owner, so the layout and the hand-off cannot differ. ``clk`` is placed
under the middle of slice 2, and the pins listed before and after it are
spread evenly to its west and east. The exact pin positions are those of
the block's LEF.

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
     - ``scan_en``, ``test_mode``, ``scan_in[21:0]``, ``scan_out[21:0]``
     - 46

The test group holds ``scan_en`` and ``test_mode``, then ``scan_in[0]`` to
``scan_in[21]`` and then ``scan_out[0]`` to ``scan_out[21]``. The 22-chain
layout adds four pins to it, ``scan_in[20]`` and ``scan_in[21]`` after
``scan_in[19]`` and ``scan_out[20]`` and ``scan_out[21]`` at the east end
of the edge, so every other group keeps its order.

The routed pin positions are in ``pin_order.tsv`` of the hand-off, written
from the routed database and compared there with flow/parakeet_mlse.pins.
In run H the groups span the south edge as follows, measured from the
block's west edge to the pins' centres, all on M5.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - from x
     - to x
   * - sample lanes
     - 64
     - 2.076 um
     - 136.284 um
   * - handshakes
     - 4
     - 138.396 um
     - 144.828 um
   * - decisions
     - 32
     - 146.940 um
     - 212.988 um
   * - clocks and resets
     - 4
     - 213.996 um (``clk``)
     - 216.540 um
   * - control
     - 112
     - 217.308 um
     - 303.948 um
   * - test
     - 46
     - 304.716 um
     - 339.852 um

Power
-----

The block is fed from VDD and VSS bumps on a 50 um checkerboard over its
whole area, with 16 um pads landing on M9. The block's supply pins are its
M9 straps, and the chip connects to its power only through these bumps.
The phase of the bump grid is fixed with the outline, and the chip's bump
map must keep it: columns at x = 20.964 um plus multiples of 50 um, rows at
y = 33.612 um plus multiples of 50 um, measured from the block's
south-west corner, and VDD where the column and row indices have an even
sum. This puts 11 VDD and 10 VSS pads over the block (seven columns of
three rows) and whole pads of each rail over every slice instance.

.. list-table::
   :header-rows: 1

   * - slice instance
     - whole VDD pads over it
     - whole VSS pads over it
   * - ``u_slice0``
     - 2
     - 2
   * - ``u_slice1``
     - 1
     - 1
   * - ``u_slice2``
     - 1
     - 1
   * - ``u_slice3``
     - 2
     - 2

The bottom row of pads lies over the strip. The power grid stage fails if
any slice instance has no whole pad of a rail, and it writes the pads and
the points under them to build/parakeet_mlse/bumps.csv and bumps.toml.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layers
     - use over the block
   * - M1
     - cell rails (0.018 um on the 0.54 um rows) and cell pins
   * - M2
     - cell rails, and signals
   * - M3, M4
     - signals
   * - M5
     - signals, and straps crossing the SRAMs' M4 pins
   * - M6
     - straps of the slices and the strip, which are also the slices'
       supply pins
   * - M7
     - the top's signals, which cross the slices only vertically, and
       sparse straps from M8 down to the M6 straps
   * - M8, M9
     - the block's power mesh (1.6 um straps, pairs every 10 um), with M9
       under the bumps and carrying the block's supply pins

The slices route signals on M2 to M5 and the top on M2 to M7. The block
uses every layer up to M9 over its area, so no chip-level signal or supply
may be routed across it. Only the layers above M9, with the bumps, are the
chip's.

Peak power is that of the specification's peak workload with every slice
busy. Every SRAM is counted at one access per cycle by adding 1.0 mW per
256x32, 1.6 mW per 256x64 and 1.2 mW per 128x64 macro (12.4 mW for the
eleven macros) to the power that their Liberty views give. In run L the
block draws 71.59 mW at TT on that workload, about 102 mA on each rail at
0.7 V and 128 mA at 1.25 times, of which 14.31 mW in each slice. The top's
clock tree takes 1.93 mW of it, against 3.40 mW in release 1.0.2. The SRAM
figures are estimates, so the total is an estimate too.

Static IR drop must stay within 3% of 0.7 V per rail at 1.25 times peak
power. Static drop is proportional to current, so this is 2.4% at peak
power, which is what the sign-off runs measure. The drops of the slice grid
and the top grid add, and the limit is split between them as follows, with
run L's figures.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - part
     - limit at peak power
     - limit at 1.25 times
     - run L, worst rail at peak power
   * - slice grid, fed where the top's M7 straps cross its M6 straps
     - 0.5% (3.5 mV)
     - 0.625% (4.4 mV)
     - 0.41% (2.87 mV)
   * - top grid, from the bumps to the slice pins and the strip's cells
     - 1.9% (13.3 mV)
     - 2.375% (16.6 mV)
     - 1.27% (8.90 mV, VDD)
   * - both grids solved flat, at the worst slice instance
     - 2.4% (16.8 mV)
     - 3.0% (21 mV)
     - 1.71% (11.98 mV, ``u_slice3``, VSS), 2.14% at 1.25 times

The top's own IR run ties the supply pins of each slice into one node, so
the per-instance figure is taken from a flat solution of both grids, in
which every crossing of a slice's M6 straps with the top's M7 straps keeps
its own voltage. The sum of the two levels' worst drops is not a bound:
on run L's VSS it read up to 2.03 mV below the flat figure (``u_slice3``).

Every figure is computed with ideal supplies at the bump pads, so the
block's limit covers its own grid only. The drop in the package, the bumps
and any chip-level distribution above them is the chip's, adds to the
block's, and is not part of the 3%. At 1.25 times peak power the worst
instance of run L stays 6.0 mV (0.86% of 0.7 V) inside the block's limit,
which is what the block leaves to the chip's grid if the chip's share is
counted against the same 3%. The IR maps per rail, for the top, for the
slice and of the flat solution, and the per-instance table come with the
hand-off.

.. list-table::
   :header-rows: 1

   * - rail, run L, at 1.25 times peak power
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - strip
   * - VDD, flat
     - 1.94%
     - 1.92%
     - 1.71%
     - 1.64%
     - 1.52%
   * - VSS, flat
     - 1.88%
     - 1.48%
     - 1.62%
     - 2.14%
     - 1.37%

Scan
----

Full scan uses 22 chains of ASAP7 SDFH scan flops, stitched after
placement and again by clock leaf after the clock tree. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and each chain stays in one clock
domain, so no chain needs a lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 20 20

   * - chains
     - clock
     - location
     - flops per chain, release 1.2
     - flops per chain, releases 1.3 to 1.5
   * - 4s to 4s+3
     - ``clk``
     - slice s (``u_slice0`` to ``u_slice3``, west to east)
     - 760, 761, 760 and 761
     - 760, 761, 760 and 761
   * - 16 to 20
     - ``clk``
     - top strip, the top's ``clk`` flops
     - 724 or 725 each
     - 725, 725, 726, 725 and 726
   * - 21
     - ``ctrl_clk``
     - top strip
     - 68
     - 68

In scan shift ``scan_en`` and ``test_mode`` are high and the tester's
100 MHz clock drives both clock ports. ``scan_en`` is also the test enable
of every clock gate, so gated registers shift as well. ``test_mode``
bypasses the reset synchronizers, so the tester controls the internal
resets from the reset pins. In functional operation both pins must be held
low. The longest chain is a slice chain of 761 flops in each release, so a
full load takes 761 shift cycles, 7.6 us at 100 MHz. Each stage inverts, so a chain of N flops returns its input
on ``scan_out`` N clocks later, inverted when N is odd. The chain order,
with the inversion of every flop, comes with the netlist in the
scan-chain file of each level.

Every ``scan_out`` is low while ``scan_en`` is low, as :doc:`interface`
specifies, so the scan outputs are constant in functional operation. The
four-state reset check shows every scan output known after reset on the
final netlists of run L, and the scan flush shifts every chain of both
netlists.

Memory BIST
-----------

Memory BIST covers all eleven SRAMs and runs from the control port. Writing
1 to ``BIST_CONTROL.START`` (0x010, bit 0) starts it, unless it is already
running. ``BUSY`` is set at the first ``clk`` edge after the write's
handshake edge and stays set through the flush and the test until ``DONE``.
The block first flushes its datapath: ``s_axis_tready`` falls, no beat of
the old stream is newly presented on ``m_axis`` from the second ``clk``
edge after the handshake edge, a decision beat presented then stays
presented until it is accepted, and every block and decision behind it is
discarded. ``BLOCKS`` returns to 0. An LMS update under way stops at the
step that the flush meets, and the taps keep the steps already made.
Overlap comparisons not yet counted are discarded, and ``OVERLAP_ERRORS``
keeps the count so far. All eleven SRAMs are then tested at once by March
C-, which takes 10 N cycles for N rows, and ``DONE`` is set at most 2,570
``clk`` cycles (3.2 us) after the START write's handshake edge.

``BIST_STATUS`` (0x014) gives ``BUSY`` in bit 0, ``DONE`` in bit 1 and one
fail bit per SRAM in bits 26 to 16, as listed in :doc:`interface`. When
BIST ends the datapath restarts as after a core reset, so the sample stream
begins again with a head overlap. The taps, ``CONTROL`` and
``OVERLAP_ERRORS`` keep their values. ``DONE`` and the fail bits stay until
the next START or core reset, and reading ``BIST_STATUS`` clears nothing.
Software should poll ``DONE`` and then check that the fail bits are zero.
In run L BIST passed in the gate-level simulation of both levels' final
netlists.

Metal-only changes
------------------

Both levels carry spare cells (see :doc:`floorplan`), so that a fault
found after tapeout can be fixed in the metal and via layers alone. Such a
change keeps every cell of the released layout with its master and place,
fill included, keeps the pins and the outline, and rewires only. The base
layers of the block and of the slice then stay as released.

What a change can do with this base:

- Add logic of up to about a dozen gates near any register. Every register
  lies within 25 um of a complete set of two inverters, two NAND2, two
  NOR2, an AND2, an OR2, an AOI21, an OAI21, an XOR2, an XNOR2, a flop and
  three to eight hold delay cells, and a change can draw on several sets.
- Add a register in the ``clk`` domain (one spare flop a set) or, near the
  register file, in the ``ctrl_clk`` domain. A spare flop is already
  clocked, scanned and counted in the clock tree, so a fix that uses it
  stays scanned.
- Repair hold on the paths that it changes with the sets' delay cells,
  including a new control field from the register file into the core.
- Change the slice, which changes all four instances alike. The top then
  keeps its layout and takes the changed slice's views and GDS, and the
  paths between the levels are repaired with the top's spares.

What it cannot do:

- Add a register behind a clock gate. Spare flops run on the free clock,
  so a gated register becomes an enable in front of a spare flop, and the
  RTL of the change must be written that way.
- Resize, swap or move a cell, so a setup miss cannot be repaired by
  sizing, and logic of more than a few sets (an adder, a wide compare)
  means long wires whose timing must be checked.
- Add or move a pin, change an SRAM, add a clock gate or change the clock
  tree beyond hanging a spare flop's data on it.

The change stage
~~~~~~~~~~~~~~~~

A change is a patch in eco/NAME/change.patch against the released RTL (and
the testbench where behaviour changes), with a sign-off configuration for
each level that it changes. The released databases come from ``make
signoff`` of the release commit. ``make change CHANGE=NAME`` then works in
a copy, build/change/NAME/copy, and leaves the repository's RTL and
scripts as released:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - step
     - what it does
   * - copy
     - the committed project, with the patch applied, and the released
       databases, netlists and parasitics of both levels in build/release
   * - resynthesis
     - the changed level synthesized again, twice more before technology
       mapping for the comparison (one run with the patch and one without)
   * - comparison
     - flow/change/diff.py compares every register input, output port,
       clock gate enable and macro input (and at the top every slice input)
       on the netlists before technology mapping, builds the logic of the
       points that changed from released nets proved equal to the new
       ones, and maps it onto the spares' functions (patch.json,
       differences.rpt)
   * - patch
     - flow/change/apply.tcl puts each patch cell on the nearest free spare
       of its function, rewires, repairs hold with spare delay cells to
       5 ps plus the largest difference between the flow's timer and
       sign-off's on the cells used, and routes only the changed nets
   * - outputs
     - the changed level's database, DEF, netlist and GDS in the copy's
       build folder, and for a slice its views, one session a corner
   * - top after a slice change
     - the released top database with the changed slice's views and GDS,
       hold repaired on the paths between the levels with the top's spares

``make change-signoff CHANGE=NAME`` then runs ``signoff`` in the copy on
eco/NAME/LEVEL.toml, which includes the level's released configuration
(the locked limits among it), takes the copy's resynthesized netlist and
changed layout, and adds a ``[frozen]`` table that starts from the released
final database and keeps the base layers, the pins, the pin order and the
outline. Its own targets are no cell added, removed, resized or moved.

Hand-off files
--------------

The hand-off folder, build/handoff, is made by ``make handoff`` from the
routed databases and the outputs of one ``make signoff`` run. None of its
files is committed. The target copies the views of both levels, writes the
block's constraints, abstracts and pin order from the routed databases, and
records every file in a manifest.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - file
     - format
     - content and use
   * - ``gds/parakeet_mlse.gds``
     - GDSII
     - the block's layout, with the four slices and the kit's standard
       cells as cells of their own. The three SRAM cells are empty, because
       the ASAP7 kit has abstracts of them only.
   * - ``gds/mlse_slice.gds``
     - GDSII
     - the slice's layout, the same cell as in the block
   * - ``lef/parakeet_mlse.lef``
     - LEF 5.8
     - the block's abstract for chip placement and routing. The signal pins
       are on M5 at the south edge and the supply pins are the M9 straps.
       M1 to M9 are obstructed over the whole outline, so no chip signal
       may cross the block, and the bumps land on the M9 supply pins.
   * - ``lef/mlse_slice.lef``
     - LEF 5.8
     - the slice's abstract, as the block was routed on it. The signal pins
       are on M5 at the south edge and the supply pins are the M6 straps.
       M1 to M6 are obstructed over the slice's shapes, and the block
       routes on M7 to M9 over it.
   * - ``lib/parakeet_mlse_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Liberty
     - the block's timing models for chip timing, one per corner, each
       written with that corner alone. They leave out the driver of the
       clock ports, which the chip's timing adds. Read each with
       ``read_liberty -max`` (or as the only view of the corner for setup).
   * - ``lib/parakeet_mlse_SS_min.lib``, ``_TT_min.lib``, ``_FF_min.lib``
     - Liberty
     - the early twin of each model, read with ``read_liberty -min``
       beside it: the same cell and checks, with the clock-to-output arcs
       of the early paths, for hold at the block's outputs (see Timing
       model against flat timing). Library names end in ``_min``.
   * - ``lib/mlse_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Liberty
     - the slice's timing models, on which the block was placed, routed
       and signed off, with input checks taken like the block's
   * - ``netlist/parakeet_mlse.v``, ``netlist/mlse_slice.v``
     - Verilog
     - final netlists with scan, for LVS, gate-level simulation and timing
       with the parasitics. They contain the tap and fill cells, and the
       block's netlist instantiates ``mlse_slice``.
   * - ``spef/parakeet_mlse_SS.spef``, ``_TT.spef``, ``_FF.spef``, and the
       same for ``mlse_slice``
     - SPEF
     - parasitics extracted from the final layout of each level. The kit
       has one set of extraction rules, so the three corners carry the
       same values.
   * - ``sdc/parakeet_mlse.func.sdc``, ``sdc/parakeet_mlse.scan_shift.sdc``
     - SDC
     - the block's constraints in each mode, resolved on the routed
       database, for timing the block with its netlist and parasitics. The
       port delays refer to the clock pin of the register nearest the mean
       clock arrival at the slow and the fast corner
       (``-reference_pin``). Times are in ps and loads in fF.
   * - ``ir/mlse_slice_VDD.png``, ``ir/mlse_slice_VSS.png``
     - PNG
     - static IR drop of the slice's own grid per rail, which is the same
       for every slice instance
   * - ``ir/parakeet_mlse_VDD.png``, ``ir/parakeet_mlse_VSS.png``
     - PNG
     - static IR drop of the top grid per rail, with the bumps, the four
       slice instances and the strip. Both kinds of map are drawn at peak
       power.
   * - ``ir/flat_VDD.png``, ``ir/flat_VSS.png``
     - PNG
     - static IR drop of both grids solved flat per rail, at peak power
   * - ``ir/ir_instances.csv``
     - CSV
     - for each rail and each slice instance and the strip, the worst drop
       of the flat solution (``flat_mv``) and that drop scaled to 1.25
       times peak power (``scaled_mv``, ``scaled_pct``) against the limit
       given under Power, and beside them the drop of the top grid, of the
       slice grid and their sum
   * - ``pin_order.tsv``
     - TSV
     - the block's pins from west to east for the equalizer's owner, with
       direction, layer, the x of the pin's centre from the block's west
       edge in um, and interface group (samples, handshakes, decisions,
       clocks and resets, control, test). Every pin is on the south edge.
   * - ``MANIFEST.tsv``
     - TSV
     - every other file with its size, SHA-256 and the file or script that
       it was made from
   * - ``logs/``
     - text
     - the log of each hand-off step and their summary

The lines of ``MANIFEST.tsv`` that start with ``#`` give the commit of the
checkout, with the paths in which the working tree differs from it, the
time of each level's routed database and its sign-off verdict, and the
result of each step.

The target runs all its steps and then fails if any of them failed. The
files of the steps that passed are still written, so the folder shows every
gap at once. A step fails when:

- a routed view or a source file differs from the one that the sign-off
  command read, or ``make signoff`` left no summary
- a file is missing
- an abstract does not match its routed database
- reading the constraints gives a warning, other than the one for the
  ``ctrl_clk`` port, whose clock the chip divides
- the IR maps are older than the block's routed database
- the routed pin order differs from flow/parakeet_mlse.pins in order, or
  by a missing or an extra pin

``make handoff-bad``, which ``make handoff`` runs first, shows that the pin
order comparison fails on a pins file with two pins swapped and that the
abstract check fails on a slice abstract without its M6 obstruction.

Release 1.5 was handed off from run L in the same way, on the checkout of
its commit after its ``make signoff``, release 1.4 from run K and release
1.3 from run J. Release 1.1 was handed off from run H: on the checkout of commit b119d45
after its ``make signoff``, every step of ``make handoff`` passed, and the
manifest names that commit with runs/signoff.csv changed, which is the
run's own record. Releases 1.0 (commit fcc37be, run D), 1.0.1 (commit
0aa7aa0, run F) and 1.0.2 (commit ec78387, run G) were handed off the same
way with the earlier views.
