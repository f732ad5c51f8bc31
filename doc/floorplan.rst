Floorplan, clocking and power grid
==================================

The block is a 2:1 rectangle whose long south edge faces the equalizer.
The four slices stand in a row along the north, ``u_slice0`` to
``u_slice3`` from west to east, and the top level's own logic and SRAMs
fill a strip along the south edge under them. Every block pin is on the
south edge, and every slice pin is on the slice's south edge, facing the
strip. The slice is hardened once and placed four times, unmirrored, so its
clock pin and its feed points are at the same place in every instance.

The flow derives the outline from the synthesized netlist, so the figures
below, which come from the 8-state netlist of runs/cell_counts.rst, follow
the RTL until the outline is frozen.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - block outline
     - 341.928 x 170.964 um
   * - slice outline
     - 75.816 x 116.640 um
   * - slice core
     - 73.656 x 114.480 um, 1.08 um inside the outline
   * - slice pitch
     - 86.016 um
   * - channel between slices
     - 10.200 um
   * - strip height
     - 50.292 um
   * - west, east and north margins
     - 4.032 um
   * - block core
     - 1.08 um inside the outline

Derivation
~~~~~~~~~~

The slice core must hold the synthesized cells and the two survivor SRAMs
at 52% utilization. With A the slice core area, d the inset of the core in
the slice outline (1.08 um), c the channel (aimed at 10 um), s the strip
height (at least 50 um) and m the margin, the block is 2m + 4(w + 2d) + 3c
wide and s + (h + 2d) + m high for a slice core of w by h. Setting the width
to twice the height with wh = A gives

   4w\ :sup:`2` + (4d + 3c - 2s) w - 2A = 0

so the 2:1 outline, the channels and the strip fix the slice's aspect ratio.
The core width is rounded to the 0.054 um site and the height up to the
0.27 um row. The slice pitch (slice width plus channel) is then rounded up
to a multiple of 1.536 um, which holds eight M7 strap pairs on whole M7
tracks and keeps the slice origins on the M5 tracks, so the channel ends
between 10 and 11.536 um. The block width follows from the pitch, the
height is half the width, and the strip takes what the slices and the
north margin leave.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - slice cells at synthesis
     - 29,816 cells, 3,677.0 um2
   * - survivor SRAMs (two fakeram7_256x32)
     - 702.2 um2
   * - slice core at 52%
     - 8,421.5 um2, built as 8,432.1 um2 (51.93%)
   * - slice core width from the equation
     - 73.656 um
   * - slice pitch, channel
     - 86.016 um, 10.200 um
   * - block width, height
     - 341.928 um, 170.964 um
   * - strip
     - 50.292 um for 42 um SRAMs

The strip has to take the 42 um sample SRAMs unrotated, with a 2 um keep-out
above and below and room for the pin escape along the south edge and for the
slice pins along the north side of the strip, which gives the 50 um target.
The top's own cells (about 3,000 um2) and SRAMs (1,766 um2) use about a
quarter of the strip and the channels.

Slice
-----

The two survivor SRAMs sit in the north-west and north-east corners of the
slice core, flush with its edges. The west one is mirrored (MY), so both pin
edges face the traceback logic between them. The branch metric units are
placed near the sample pins in the south, and the add-compare-select array
takes the middle. Every macro has a 2 um halo, and the rows within 2 um of a
macro are cut. TAPCELL_ASAP7_75t_L taps are placed every 25 um along each row
and as end caps, after the macros.

Slice pins are on M5 on the south edge in the order of flow/mlse_slice.pins.
``clk`` is placed at the middle of the edge, the pins listed before it are
spread evenly to its west and those listed after it to its east, on M5
tracks.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
   * - test inputs
     - ``scan_in[3:0]``, ``scan_en``, ``test_mode``
   * - taps
     - ``tap_h0``, ``tap_h1``, ``tap_h2``, bit 0 first
   * - samples
     - ``smp_first``, ``smp_valid``, ``smp_data[7:0]``
   * - clock and reset
     - ``clk`` (middle of the edge), ``rst_n``
   * - decisions
     - ``dec_valid``, ``dec_first``, ``dec_tail``, ``dec_data[1:0]``
   * - memory test
     - ``bist_start``, ``bist_done``, ``bist_fail[1:0]``
   * - test outputs
     - ``scan_out[3:0]``

Top
---

The slices are found by their master and placed in name order at the
slice pitch, with their south edges on the top of the strip. The strip
follows the data flow from west to east. The two sample SRAMs
(fakeram_256x64) stand unrotated side by side under slice 1, mirrored (MY)
so that their pins face east towards the dealer, with a 10 um gap that takes
the west SRAM's pin escape. The decision SRAM (fakeram7_128x64) sits under
the west half of slice 2 at the top of the strip, next to the decision pins,
with its pins facing west. Halos, cut rows and taps are as in the slice,
and the slices get the same 2 um halo.

Block pins are on M5 on the south edge in the order of
flow/parakeet_mlse.pins, which is also the pin order handed to the
equalizer's owner. ``clk`` is placed under the middle of slice 2 (x =
213.972 um). The sample lanes, handshakes and decisions are spread evenly
to its west, and ``rst_n``, ``ctrl_clk``, ``ctrl_rst_n``, the AXI4-Lite
ports and the test ports to its east.

Clocking
--------

``clk`` enters under the middle of slice 2, directly below slice 2's own
clock pin, so the top's tree starts near the middle of the strip. Every
slice has its clock pin at the middle of its south edge. ``ctrl_clk`` enters
next to ``clk``, and its registers sit at the east end of the strip beside
the AXI4-Lite pins.

Placement is timed with ideal clocks and the clock uncertainty, at the slow
corner. The slice's timing views at this stage have no clock tree, so their
clock-tree path is the delay of the unbuffered clock gates and is only a
placeholder. Views written from the slice's own tree replace them.

Slice clock tree and scan chains
--------------------------------

Scan chains
~~~~~~~~~~~

The slice carries chains 0 to 3 of its own on ``scan_in[3:0]`` and
``scan_out[3:0]``; at the top they become chains 4s to 4s+3 of slice s.
The chains are stitched by location on the placed slice. The SDFH flops are
sorted by height and cut into four bands of equal count, chain 0 in the
south. Each band is walked from west to east in strips 3 um wide, upwards
and downwards in turn, so a chain starts near the scan inputs at the west
end of the south edge and ends near the scan outputs at its east end.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 760
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 761
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 760
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 761

SDFH has only the inverted output, and each SI is taken from the previous
flop's QN, so every stage inverts. The flop at position p (0 next to the
input) holds the scan input inverted p times. ``scan_out`` is an AND2 of
the last flop's QN and ``scan_en`` (``scan_out_gate_N``), ahead of the
port buffer that the RTL's constant drove before. A chain of N flops
therefore returns its input N clocks later, inverted when N is odd, and the
scan outputs stay low in functional operation whatever the last flops hold
after reset. The order is written to build/mlse_slice/scan_chains.txt: a
line per chain with its ports and length, then one line per flop with the
chain, the position, the flop's name as in the netlist and the parity of
its inversions. The flush simulation and the layout check read that file.

The chains are stitched a second time once the clock tree is built. The
flops of each clock are grouped by the leaf net that clocks them, the
leaves are walked in strips 20 um wide across the longer side of their
spread, each leaf's flops in nearest-neighbour order, and the walk is cut
into the clock's chains at equal lengths. Neighbours on a chain then mostly
share a leaf, so a shift path sees almost no skew and needs no hold buffer.
The buffers that the placement's repair had put on the old shift paths and
that lose every load are removed.

In the functional mode ``scan_in`` keeps its input delay, so the first flop
of every chain is a port register, whose clock arrival sign-off holds to
within 5% of the period of the mean. Of the first 16 flops of each chain,
the one whose arrival is nearest the mean is therefore taken to the head of
the chain. 4_cts.rpt lists each head's offset before and after.

Every flop is clocked by the rising edge of ``clk``, directly or through
one of the eight clock gates, whose test enable is ``scan_en``. The chains
therefore need no lockup latches, and the slice has no synchronizer that a
chain could end on. ``scan_en`` reaches all 3,025 flops and the clock gates
through a buffer tree built by the stitch stage.

Clock tree
~~~~~~~~~~

The slice's tree is built on the stitched placement. Clock wires are
estimated with the resistance of M5 (19 ohm/um, against the platform's
default of 51 ohm/um for clock nets) and routed on M4 and M5. The root buffer is BUFx12f, and the
tree uses LVT BUFx4, BUFx8 and BUFx12f with sink clustering. Each clock
gate gets a subtree of its own, balanced against the ungated registers.

The tree builder puts macros on a tree of their own and clocks them early,
so the clock pins of the two survivor SRAMs are disconnected before the
tree is built. Afterwards each SRAM gets a buffer of its own, a copy of the
driver of the ungated leaf net that has a register nearest to the SRAM's
pin, fed from the same net and placed at the SRAM's clock pin. The long
wire to the SRAM then hangs on the stronger upstream buffer and slows
neither the leaf's registers nor the edge at the SRAM. (Placed beside the
leaf's driver, as first built, the copy drove the whole wire, and the top's
SRAM clock pins saw about 90 ps of slew at SS on the placement's estimate.)
The east SRAM has such a register 16 um away. The registers next to the
west SRAM are all behind clock gates, so its leaf is 58 um away.

After the tree the functional SDC is read again with ``clock_tree_built``
set, so that the port delays count from the registers' mean clock arrival.
The flow leaves ``scan_en`` and ``test_mode`` free, so that the shift paths
are repaired for hold as well. Sign-off holds them in each mode. Setup and
hold are repaired with the slow and the fast corner loaded together, with a
hold margin of 10 ps. Setup is repaired with ``scan_en`` and ``test_mode``
held at 0, as the functional mode times it, because the free test pins add
paths at 800 MHz that neither mode times. Every repair after the tree keeps
60 ps of setup at the top and 0 ps in the slice. At the top the net between
a port and the buffer behind its pin is kept out of the hold repair, so
that a hold buffer goes behind the port's buffer on the loads that need it.
A buffer on the port's own net would delay every path of the port, as one
on ``m_axis_tready`` delayed the clock-gate enables by 30 ps in release
1.3. The scan ports meet their chain's first flop or output gate without a
buffer and are repaired as before.

.. list-table::
   :header-rows: 1

   * - clock arrival at the registers, routed and extracted
     - SS
     - TT
     - FF
   * - mean latency
     - 190 ps
     - 142 ps
     - 116 ps
   * - spread
     - 28 ps
     - 26 ps
     - 27 ps

Routing and final views
~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M5, below the M6 supply straps, with a
resource reduction of 25% on each layer in global routing. When setup at
the slow corner falls below the level's setup margin after global routing,
or hold at the fast corner falls below the routing margin, or a slew
misses, the stage repairs incrementally: setup to its margin and hold to
the routing margin, which is 10 ps in the slice, whose hold moved by 2 ps
from the global route to the routed layout, and 10 ps at the top too,
whose first pass lost up to 17 ps on a few paths, which the ECO stage then
repairs on the extracted wires. (A margin of 25 ps in the slice took 2,433
hold buffers, mostly on the scan shift paths.) The ECO stage then extracts
the routing and, where setup is under the margin, hold under the ECO's
margin (5 ps in the slice, 11 ps at the top) or a slew misses, repairs on
the extracted wires. At the top the ECO stage repairs every signal to
240 ps at SS (a slew margin of 25% against the 20% of the earlier stages),
because a slice output that drives a long top wire unbuffered reads close
to the limit only once the wire is extracted.

The routed clock wires move the top's port registers by up to 10 ps
against the tree's estimate, and sign-off holds each port register's
arrival against the mean of every register of its clock. The ECO stage
therefore sizes every leaf driver whose port registers lie more than 5 ps
from that mean. A size change leaves the extracted wires as they are, so
each of the tree's leaf sizes is timed on them, and the one that brings
the leaf's port registers nearest the mean is kept, provided that every
register of the leaf keeps at most 45 ps of clock slew at SS, the clock
tree stage's own bound. A port register still more than 5 ps off then
moves onto another leaf of the same clock (or another copy of the same
clock gate) within 12 um, whose register nearest to it is at least 1 ps
nearer the mean and whose registers stay within the same slew bound. The
furthest registers go first, and a leaf takes at most three, so that its
own arrival hardly moves.

Only the nets of cells that the repair added, resized, moved or
reconnected are routed again. Unchanged cells are locked while the new
ones are legalized, so that no kept wire loses its pin. The database keeps
every net's global-route guides, and the router lays a route along the
guides of every net that has them, over any wire that the net already
has: the first version of the stage, which kept the other wires, got about
250,000 violations in the first iteration for that reason. The guides of
the nets that keep their wires are therefore set aside before routing. A
kept net whose pin the router can no longer reach stops it with DRT-1231;
that net's wires are then taken up, its guides put back, and the routing
run again. Where the router still reports violations after its five
iterations, the kept nets beside them are taken up too and the routing is
run again with ten iterations, in up to four rounds. A short that stays
through a round sits between the pins of two cells side by side, where no
access to one pin clears the other, so from the second round the cell
that the repair placed at such a marker also moves along its row to the
nearest free sites, and its nets are routed again. Markers that remain
after the last round are routed in a session of their own
(eco_markers.tcl): every net of the cells within 2 um of a marker is taken
up, every other net keeps its wires and loses its guides until the
routing is done, and the router runs up to 20 iterations. Inside the
rounds, where the nets that the repair touched are routed again each time,
the same take-up left the shorts where they were. The layout check holds
the final database to at most one marker. Fill cells
(FILLERxp5 and FILLER, without decap) go in after detailed routing. The
GDS is streamed by KLayout from the final DEF with the kit's layer map,
and the standard cells stay instances of the kit's cell layouts. The SRAM
abstracts have no layout in the kit, so their cells are empty in the GDS.

The abstract and the three timing views of the routed slice are written to
the same files as the placed stage's, one session a corner, from the SDC
without its driving cell and with parasitics extracted from the routing.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - checkpoint
     - make target
   * - scan chains
     - scan_stitch.tcl
     - 3_stitch.odb, scan_chains.txt
     - slice-stitch
   * - clock tree
     - cts.tcl with slice_clock.tcl
     - 4_cts.odb, 4_cts.rpt
     - slice-cts
   * - global route
     - global_route.tcl
     - 5_1_grt.odb, 5_1_grt.rpt
     - slice-grt
   * - detailed route
     - detail_route.tcl
     - 5_2_route.odb
     - slice-route
   * - ECO on the routing
     - eco.tcl, eco_markers.tcl
     - 5_3_eco.odb, 5_3_eco.rpt
     - slice-eco
   * - fill and GDS
     - final.tcl
     - 6_final.odb, 6_final.def, 6_final.gds
     - slice-final
   * - routed views
     - final_views.tcl
     - mlse_slice.lef, mlse_slice_SS.lib, _TT.lib, _FF.lib
     - slice-final-views

Top clock trees and scan chains
-------------------------------

Scan chains
~~~~~~~~~~~

The top carries chains 16 to 21. The stitch stage finds the clock port
behind every SDFH flop through the clock gates and shares each clock's
flops among its chains: the 3,627 ``clk`` flops among chains 16 to 20
(725 or 726 each) and the 68 ``ctrl_clk`` flops in chain 21, spare flops
included. No chain crosses a
clock, so no lockup latch is needed. The strip is wide and low, so each
clock's flops are cut into bands of equal count from west to east, and
each band is walked from south to north in strips 3 um high, eastwards and
westwards in turn. A chain must not end on a synchronizer's first stage,
whose output would then leave the block, so the stage swaps such a flop
with the one before it and fails if that does not help. The chain file is
build/parakeet_mlse/scan_chains.txt, in the slice's format.

The first layout had 20 scan ports and three ``clk`` chains of 1,199
flops, which set the shift time of the block; the two further chains bring
every top chain below the longest slice chain (761 flops), about 7.6 us of
shift at 100 MHz. After the tree the chains are stitched again by clock
leaf, as in the slice.

Clock trees
~~~~~~~~~~~

Up to release 1.0.2 the top took the tree builder's result for ``clk``. It
put the slices' clock pins and the clock gates on a macro tree balanced
against the slices' insertion delay, hung up to 21 buffer stages under the
ungated registers, and left the strip's registers over about 100 ps at
SS, the west end latest, with 1,580 hold buffers in the final netlist.
From release 1.1 the top's ``clk`` distribution is built by
flow/strip_clock.tcl, which the clock tree stage runs in place of the tree
builder at the top. The slice keeps the tree builder (flow/slice_clock.tcl).

The distribution follows the strip's shape, 260 um of registers along x
and 50 um across:

* Leaves. The registers are cut into 16 regions of equal width along the
  strip. In each region the ungated registers, and separately the
  registers of each clock gate, are split at the median of the longer
  side until a group holds at most 20 registers within 24 um (width plus
  height). An ungated group gets a buffer at its centre. A gated group gets
  the clock gate itself or a copy of it (same enable and test enable), so
  that no gate drives registers across the strip and a gate's enable is
  checked against a clock edge as late as its registers' own. Each SRAM's
  clock pin is a leaf of its own, behind a copy of its gate beside the pin.
* Branches and taps. Each region's leaves are grouped by location into
  branches of at most ten, each with a BUFx12f at its centre, and the
  branches of a region hang on one tap at their centre.
* Binary tree. The taps are joined by a binary tree over the 16 region
  slots, each node at the midpoint of its two children, so that the
  segments of one level are matched. A node above a single region keeps
  its buffer, so that every register is the same number of stages from
  the port.
* Trunk. A BUFx12f at the ``clk`` pin drives the trunk to the root, with
  a buffer at least every 60 um, and a separate feed to each slice's
  clock pin on the same spacing.

The stage then sizes the taps, branches and leaves, top down, among
BUFx8 to BUFx16f for taps and branches and LVT and RVT BUFx2 to BUFx12f or
ICGx1 to ICGx5 for leaves. For each size the timer measures the delay from
the driver's input to the mean latency of its registers, and the size
whose delay brings that mean nearest the registers' overall mean at SS is
kept, among the sizes whose registers see at most 45 ps of slew on the
placement's estimate. Three rounds are run. A leaf that is still early by
more than 12 ps, which happens to gates with two or three registers, gets
one BUFx4 ahead of it and the leaves are sized once more.

The slices' registers follow from their pins' arrival and the slice's
own insertion delay, about 200 ps at SS. The trunk to the root is delayed
with BUFx4 stages until the top's registers are no earlier than the
latest slice's registers would be with no delay on its feed. Each slice's
feed then takes BUFx4 stages one at a time, and for each count the stage
reads the worst hold at FF over the paths into and out of that slice (the
slice's timing view gives its checks and its clock-to-output delays) and
the worst setup at SS. It keeps the count with the best hold whose setup
is at least 60 ps both ways. Because the feed and the top's tree scale
differently from SS to FF, the choice is made on both corners at once
rather than by matching means at SS. The hold buffers that remain on
these paths are reported as a class of their own by checks/clock_tree.

A gate's copies share its enable, so each region's copies take the
enable through a BUFx4 of their own, which keeps the enable's edge near
45 ps where one net to 23 copies gave 235 ps and 100 ps of setup time at
the gates. The copies are clocked one stage ahead of their registers, and
their enables come partly from ports with large budgets (``m_axis_tready``
at 625 ps), so the stage repairs setup to 60 ps in the functional mode,
with ``scan_en`` and ``test_mode`` held at 0 as sign-off holds them.

``ctrl_clk`` has a small tree of its own under a tap beside its port. Its
paths to and from ``clk`` are timed as synchronous, so its leaves are
sized to the ``clk`` registers' mean and its tap is delayed with BUFx4
stages until its registers reach that mean.

After the distribution the chains are stitched again by clock leaf, as in
the slice, and timing and hold are repaired. The stage reports the spread
of each clock's registers, each port group's registers against their
clock's mean and every slice feed's trial in build/parakeet_mlse/4_cts.rpt
and its log. The spread of every ``clk`` register of the top, measured
on sign-off's parasitics, is held to 50 ps at SS by checks/clock_tree,
which also draws the arrivals on the strip. The same check holds every
port register of the top within 11.0 ps of its clock's mean at SS, TT and
FF, release 1.2's figure. A top register is a port register when a timed
path from an input port ends at it or a path through logic alone leads
from it to an output port with a delay. The reset pins, whose paths stand
under ``set_max_delay``, and the ports held by case analysis start none.
On the top with the slice's timing view, it also holds the worst clock
slew at the top's registers to 34.2 ps at TT and the worst slew of any
top pin with a slew limit to 244.3 ps at every corner, release 1.2's
figures. The SRAMs' clock pins and the slice view's pins, which the
sign-off figures leave out, are left out there too.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - cell rails, 0.018 um on the 0.54 um rows
     - the same in the strip and channels
   * - M5
     - straps 0.12 um wide, pairs every 5.4 um, crossing the SRAMs' M4 pins
     - the same in the strip
   * - M6
     - straps 0.288 um wide, pairs every 5.4 um; the slice's supply pins
     - the same in the strip
   * - M7
     - none
     - straps 0.544 um wide, pairs every 10.752 um (an eighth of the slice
       pitch), joining M8 to the M6 straps of the slices and the strip
   * - M8
     - none
     - straps 1.6 um wide, pairs every 10 um
   * - M9
     - none
     - straps 1.6 um wide, pairs every 10 um, under the bumps; the block's
       supply pins

Straps of one pair are VDD then VSS, west to east or south to north. The
vias between M6 and M7 are cut at a 0.078 um pitch and those between M8 and
M9 at 0.114 um, because the stock via arrays break the V6 and V8 spacing
rules. The slices route signals on M2 to M5 and the top on M2 to M7, so the
sparse M7 straps leave most of M7 to the top's vertical signal tracks over
the slices.

Bumps
~~~~~

VDD and VSS bumps stand on a 50 um grid over the block, alternating like a
checkerboard (VDD where the column and row indices have an even sum), with
16 um pads landing on M9. The phase is fixed with the outline: one column
passes through the middle of the block (x = 20.964 um plus multiples of
50 um) and two rows are centred on the slices (y = 33.612, 83.612 and
133.612 um). Each slice instance then has at least one whole pad of each
rail over it (two in ``u_slice0`` and ``u_slice3``, one in ``u_slice1`` and
``u_slice2``), and the power grid stage fails if any instance has none. The M9 pairs
are aligned to the bump columns, so every pad covers two M9 straps of its
own rail.

The power grid stage writes the pads to build/parakeet_mlse/bumps.csv and
the points on the M9 straps under each pad to build/parakeet_mlse/bumps.toml,
as ``power.sources`` for the top's sign-off.

IR drop between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drops of the two grids add. Of the 2.4% allowed at peak power, 0.5% is
the slice's and 1.9% the top's. The slice's own IR run is fed only where the
top's M7 straps cross the slice's M6 straps, so the drop along each M6 strap
between two M7 straps is counted in the slice's share. For that the M7
pattern is fixed relative to every slice origin: the first VDD strap starts
2.0 um from the slice's west edge, its VSS strap 1.544 um further east, and
the pairs repeat every eighth of the slice pitch. Because the pitch is a
whole number of strap pairs, every instance sees the same offsets, and the
top's power grid stage checks that the straps over each instance match.
The slice's power grid stage writes the crossing points per rail, in slice
coordinates, to build/mlse_slice/ir_sources.toml as ``power.sources`` for
the slice's sign-off. The two shares are budgets for the grids' design.
The figure held to the limit for each slice instance comes from a flat
solution of both grids (checks/ir_instances), because the top's own IR run
ties each slice's supply pins into one node.

Spare cells
-----------

Both levels carry spare cells from release 1.2, so that a fault found
after tapeout can be fixed in the metal and via layers alone. Spares are
grouped in sets. A set holds the cells that a small fix uses, chosen from
release 1.1's final netlists, with a tie-low and a tie-high cell of its
own:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - a set
     - use in a fix
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - 2
     - inversion, and the output stage of AND-OR and OR-AND forms
   * - ``nand2``, ``nor2``
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 2 each
     - any two-level logic
   * - ``and2``, ``or2``
     - AND2x2_ASAP7_75t_R, OR2x2_ASAP7_75t_R
     - 1 each
     - enables and qualifiers without an inverter
   * - ``aoi21``, ``oai21``
     - AOI21x1_ASAP7_75t_R, OAI21x1_ASAP7_75t_R
     - 1 each
     - a select or a gated set or clear in one cell
   * - ``xor2``, ``xnor2``
     - XOR2x2_ASAP7_75t_L, XNOR2x2_ASAP7_75t_L
     - 1 each
     - compares, parity and toggles
   * - ``delay``
     - BUFx2_ASAP7_75t_R
     - 3, 6 or 8
     - hold delay, as the flow's hold repair uses, or a buffer
   * - ``dff``
     - SDFHx1_ASAP7_75t_L
     - 1
     - a new ``clk`` register
   * - ``dffc``
     - SDFHx1_ASAP7_75t_L
     - 1 in sets near ``ctrl_clk`` registers
     - a new ``ctrl_clk`` register
   * - ``tiehi``, ``tielo``
     - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 1 each
     - the set's own constants

The final netlists of release 1.1 are mostly flops, AO21, OA211, XNOR2,
AND2, inverters, buffers and NAND2 (slice), and flops, OA211, NAND2,
inverters and buffers (top). Their complex cells come from the synthesis's
delay mapping. A fix of a few gates maps onto NAND2, NOR2, AOI21 and OAI21
with inverters at about one and a half times the cell count, so a set
carries those, and no AO or OA cell of three or more inputs. The logic
cells are RVT, as most of the logic around them. The XOR2 and XNOR2 are
LVT, because the flow's two-corner session drops the fast-corner arcs of
the RVT ones and would read a new path through them up to 5.8 ps
optimistic at FF. The flop is the scan flop of every register, and the
delay cell is the flow's hold buffer.

Every spare instance is named ``spare_<set>_<cell>_<n>``, with
``spare_<set>_tiehi`` and ``spare_<set>_tielo`` for the ties. Gate and
delay-cell inputs are tied to the set's ties and their outputs left open,
and these cells carry the do-not-touch flag, so that repair, the tree
builder and the ECO leave them as they stand. A spare flop is clocked from
its domain's free-running clock, with its data input tied low and scan
enable on ``scan_en``. The tree builds its clock like any register's, the
scan stage stitches it into a chain of its domain, and it counts in the
clock spread, the chain lengths and the scan flush. A change that uses it
rewires only its data input and output, so the fix stays scanned.

Placement
~~~~~~~~~

flow/spares.tcl places the sets after global placement, before repair and
legalization. The sets lie on a staggered grid: rows 19 um apart, sets 38
um apart in a row, and each row shifted by 19 um. Every point is then
within 19 um (Manhattan) of a set's centre. The grid extends one pitch
beyond the level's registers, and a point is kept only where it is the
nearest of some register. Points on a macro or its halo move to the
macro's nearest edge, and a further set goes to any register that is
still more than 21 um from a centre. The rest of the 25 um reach covers
the set's own width (a set is laid out 4.5 um wide in up to six rows) and
its legalization.

The number of delay cells in a set follows release 1.1's hold buffers by
region. In the slice 192 of its 423 hold buffers sat at the port registers
along the south edge and 138 beside the survivor SRAMs in the north-east,
and at the top 200 of 538 beside the sample and decision SRAMs (x from 150
to 190 um) and 167 at the register file and BIST (x from 230 to 280 um).
Sets in those regions carry six delay cells and the others three. A new
control field that crosses from the register file into the core starts
about 10 to 15 ps short of hold at FF, because of the 38 ps of hold
uncertainty between ``clk`` and ``ctrl_clk``, and needs one or two delay
cells a bit. Every set within reach of a ``clk`` register that a
``ctrl_clk`` register feeds therefore carries eight (127 such registers at
the top). A set within reach of a ``ctrl_clk`` register also carries a
``ctrl_clk`` flop.

The layout check (flow/check_floorplan.tcl, on the placed and the routed
levels) measures, for every register, the Manhattan distance from its
centre to the farthest cell of its nearest complete set, and fails above
25 um. It also fails if a spare pin has left its tie or its clock, and it
reports the spares' count and area. ``make check-floorplan-bad`` shows it
failing on a slice without ten of its sets.

.. list-table::
   :header-rows: 1

   * - figure (run I, routed)
     - slice
     - top
   * - sets, spare cells (ties included)
     - 17, 327
     - 27, 549
   * - share of the placed cells, of the cell area
     - 1.12%, 0.83%
     - 2.33%, 1.66%
   * - delay cells, spare flops
     - 72, 17
     - 141, 30 (3 on ``ctrl_clk``)
   * - farthest register from every cell of its nearest set
     - 23.3 um
     - 23.3 um

The slice's routed utilization rose from 55.4% to 55.7%. The spares'
power is in the release 1.2 record (runs/2026-12-25-release-1.2.rst).

Flow
----

Each stage is one Tcl script in flow/ that reads the previous checkpoint and
writes its own in build/LEVEL/, with its log in build/LEVEL/logs/. The
common settings are in flow/settings.tcl. A stage reruns only when the
content of its inputs or of the stage before it changes.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - checkpoint
     - make target
   * - synthesis
     - synth.tcl
     - synth.v
     - slice-synth, top-synth
   * - floorplan
     - floorplan.tcl
     - 2_1_floorplan.odb
     - slice-floorplan, top-floorplan
   * - power grid
     - pdn.tcl
     - 2_2_pdn.odb
     - slice-pdn, top-pdn
   * - scan flops
     - scan.tcl
     - 2_3_scan.odb
     - slice-scan, top-scan
   * - placement
     - place.tcl, spares.tcl
     - 3_place.odb, 3_place.rpt
     - slice-place, top-place
   * - slice views
     - views.tcl
     - mlse_slice.lef, mlse_slice_SS.lib, _TT.lib, _FF.lib
     - slice-views
   * - slice picture
     - layout_image.py
     - 3_place.png
     - slice-image

Synthesis maps at the slow corner for delay against the 1,250 ps clock,
without the stock adder map, with LVT cells for flops and ties and RVT and
SLVT where they are faster. DFFHQx4 is barred, so flops map to DFFHQN, and
the scan stage replaces each by the SDFH of the same drive, keeping its
name, with SE on ``scan_en`` and SI on the flop's own QN until the chains
are stitched. Each timing view is written in a session with that corner
alone, from the SDC without its driving cell.

``make ci-flow`` takes the slice through global placement and fails on a
constraint that matches nothing, an unconstrained endpoint or missing port
delay, a macro that is not fixed, off the grid, outside the core or
overlapping another, and an unconnected supply pin or power grid.
``make check-floorplan`` holds both placed levels to the floorplan and scan
targets: slice utilization of 52% within one point at the floorplan, a halo
and cleared rows round every macro, every pin on the south edge in the
order of its pins file, the macro orientations, the routing and supply
layers against the locked limits, and SDFH for every flop.
``make check-floorplan-bad`` runs the same check on the pin order in
tests/floorplan/swapped.pins, which has two pins swapped, and passes only if
the check fails with the message in tests/floorplan/swapped.expected.
