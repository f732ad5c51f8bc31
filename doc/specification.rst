Parakeet-MLSE specification
===========================

Parakeet-MLSE is the PAM4 maximum-likelihood sequence detector of the
oscilloscope acquisition ASIC. It takes equalized 8-bit samples as a 64-bit
AXI4-Stream, eight samples per beat, and returns the detected symbols in
order as a 32-bit AXI4-Stream of sixteen 2-bit decisions per beat. Four
identical slices (``mlse_slice``, instances ``u_slice0`` to ``u_slice3``
from west to east) each run a Viterbi detector at one symbol per cycle on
256-symbol blocks. The top level (``parakeet_mlse``) stages the samples,
deals blocks to the slices, splices their decisions back into one stream,
tracks the channel with a decision-directed LMS loop and holds the control
registers. The core clock ``clk`` runs at 800 MHz and the control clock
``ctrl_clk`` at 400 MHz. Ports and registers are tabulated in
:doc:`interface`.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample y
     - 8-bit two's complement, one sample LSB per step
   * - symbol a
     - 2-bit level index, 0 to 3
   * - level A(a)
     - -3, -1, +1, +3 for a = 0, 1, 2, 3
   * - tap h0, h1, h2
     - 12-bit two's complement, 4 fraction bits (1/16 sample LSB), range -128 to +127.9375
   * - expected level E
     - 12-bit two's complement integer in sample LSB
   * - branch metric
     - 10-bit unsigned, 0 to 1023
   * - path metric
     - 13-bit unsigned, modulo 8192
   * - LMS error e
     - 17-bit two's complement, in tap LSB (1/16 sample LSB)

Sample lane i of an input beat is ``s_axis_tdata[8i+7:8i]``, lane 0 earliest
in time. Symbol j of an output beat is ``m_axis_tdata[2j+1:2j]``, symbol 0
earliest.

Blocking
--------

Stream symbols are numbered from 0, the first sample accepted after a
restart (the end of a core reset or of memory BIST). A sample row is one
input beat, so row r holds stream symbols 8r to 8r+7.

Block b covers stream symbols 224b to 224b+255, which are sample rows 28b to
28b+31. Block symbol k (0 to 255) is stream symbol 224b+k. Symbols 0 to 15
of a block are its head overlap, 16 to 239 its payload and 240 to 255 its
tail overlap. The tail of block b is the same stream symbols as the first 16
payload symbols of block b+1. Block b is detected by slice b mod 4.

The output stream carries the payload decisions of block 0, then block 1,
and so on, so it carries stream symbols 16, 17, 18 and onward exactly once
and in order. Stream symbols 0 to 15 after a restart produce no decision.
Output beat n carries stream symbols 16n+16 to 16n+31, so each block gives
exactly 14 beats.

A block is detected only when all its 32 rows have arrived. The decisions of
block b therefore need the input up to row 28b+31, and the output stops at
the end of the last complete block when the input stops.

Trellis
-------

The channel model is y_k = h0 A(a_k) + h1 A(a_k-1) + h2 A(a_k-2) plus noise.
The expected level of the branch with symbols (a_k, a_k-1, a_k-2) is

   E(a_k, a_k-1, a_k-2) = (h0 A(a_k) + h1 A(a_k-1) + h2 A(a_k-2) + 8) >> 4

with an arithmetic right shift, so E is the sum rounded to a whole sample
LSB, halves rounded up. The sum needs 16 bits and E fits in 12.

For sample y the branch metric is

   d = y - E,  BM = 1023 if abs(d) >= 64, else (d * d) >> 2

All 64 branch metrics BM[a_k][a_k-1][a_k-2] are formed for every sample.
A slice latches the three taps with the first sample of a block and uses them
for the whole block.

Full state (``STATES`` = 16)
   The state after step k is s_k = 4 a_k + a_k-1. The four predecessors of
   state s' = 4 a + p are the states 4 p + c for c = 0 to 3, and the branch
   from predecessor choice c has metric BM[a][p][c].

Reduced state (``STATES`` = 8)
   The state after step k is s_k = 2 a_k + m_k-1, where m is the upper bit
   of a symbol. Each state also keeps one bit of per-survivor history, l_s,
   the lower bit of a_k-1 on its survivor. The four predecessors of state
   s' = 2 a + m are the states 2 (2 m + c1) + c0 for the choice
   c = 2 c1 + c0 (c = 0 to 3). The predecessor p = 2 a_p + m_p stands for
   symbol a_p and the older symbol 2 m_p + l_p, so the branch from choice c
   has metric BM[a][a_p][2 m_p + l_p]. The winner's c1 becomes the new
   state's l.

Add-compare-select
   At the first step of a block every path metric, and every l in reduced
   state, is zero. At each step a state forms the candidates
   C_c = (PM[p_c] + BM_c) mod 8192 for c = 0 to 3. Candidate i is no worse
   than candidate j when (C_i - C_j) mod 8192, read as a 13-bit signed
   number, is zero or negative. The winner is the lowest c that is no worse
   than every other candidate, its C becomes the new path metric, and c is
   the survivor choice of that state for that step.

Survivor rows
   Step k writes row k of the block's survivor memory. Bits [2s+1:2s] hold
   the choice of state s. In reduced state bits [31:16] are written as zero.

Best end state
   After step 255 the best state is the lowest s whose path metric is no
   worse, in the same modulo sense, than every other.

Traceback
   Starting from the best state s_255, step k (255 down to 16) gives the
   decision a_k = s_k >> 2 (full state) or s_k >> 1 (reduced state), reads
   choice c from row k and moves to s_k-1 = 4 (s_k mod 4) + c (full state)
   or 2 (2 (s_k mod 2) + c1) + c0 (reduced state). Row 16 is read although
   the state it gives is not used, so a traceback reads 240 rows.

Path metric width
   Any state is reachable from any other in two steps in both trellises, so
   after any step the path metrics lie within 2 x 1023 = 2046 of each other,
   and the four candidates of a state within 2046 + 1023 = 3069. A modulo
   comparison is exact while the spread stays below 2^12 = 4096, which
   13 bits give.

Slice timing
------------

A slice takes its first sample in the second cycle after its ``rst_n``
rises, at most one sample a cycle, and steps its trellis once for every
sample, so a block of 256 samples without gaps takes 256 cycles and
the next block's first sample can follow the previous block's last sample
in the next cycle. A gap in the samples stalls the trellis. The slice has no
ready signal, because nothing inside it ever has to stop the input.

Block n of a slice is written into survivor memory n mod 2 while block n-1
is traced back from the other. Traceback starts at most 16 cycles after the
last trellis step and reads one row a cycle, so it ends before the trellis
of block n+1 can reach the same memory. Both survivor memories are single
port.

The decisions of a traceback go into a 240-entry reversal buffer and are
read out in stream order (block symbols 16 to 255) on 240 consecutive
cycles, starting when the traceback ends. Successive blocks use the buffer
in opposite address directions, so a block is read in the order in which the
next traceback will write. That traceback starts at least 16 cycles later
and runs at the same rate, so its writes always follow the reads. A block
therefore leaves the slice within 240 cycles of the end of its own
traceback, whether or not another block follows. The slice output never
stalls, and the top must accept one decision every cycle from every slice.

Sample buffer and dealer
------------------------

The sample buffer is a ring of 512 rows in two 256x64 memories, even rows in
one and odd rows in the other. Writes of accepted input beats have priority
over reads. ``s_axis_tready`` is low when the next row would overwrite a row
that a slice or the LMS still needs.

The dealer starts the blocks in order. It starts block b, by sending its
first sample to slice b mod 4, only when

- the slice has taken the last sample of its previous block,
- the decision buffer has seven free rows, which are then reserved for
  block b's payload,
- the taps that block b must use are known (see LMS below),
- the block's first row is in the slice's prefetch buffer.

Each slice has a two-row prefetch buffer and a serializer, so a slice that
has its rows present receives one sample every cycle. The dealer never
stops a block once started except for a missing sample row.

At full rate the slices start 64 cycles apart and the block delivers
4 x 224 / 256 = 3.5 payload symbols per cycle with no idle cycle.

Splicer and overlap count
-------------------------

The splicer packs each slice's payload decisions into 64-bit rows of 32
symbols, symbol i of a row in bits [2i+1:2i], and writes them into the
rows that the dealer reserved for that block. Each slice's packer has two
row registers, because up to four rows can complete in one cycle. Row
writes have priority over output reads on the decision memory. A packer
that would overwrite a row register still waiting for its write is an
error that an assertion checks.

For each block the splicer keeps the first 16 payload decisions (block
symbols 16 to 31, the head) and the 16 tail decisions (block symbols 240
to 255), tagged with the block number. When both the tail of block b and
the head of block b+1 are present they are compared, and the number of
symbol positions that differ (0 to 16) is added to the register
``OVERLAP_ERRORS``. The head of block 0 after a restart is compared with
nothing.

Decision buffer and output
--------------------------

The decision buffer is a ring of 128 rows of 32 symbols in one 128x64
memory. Block b's payload takes the seven rows that the dealer reserved.
Rows are read in ring order once written, and each row leaves as two beats,
bits [31:0] first. The beat on ``m_axis_tdata`` is held in an output
register outside the memory, and the next beat waits behind it in a second
register, so a row read never has to wait for ``m_axis_tready`` within a
beat.

Once ``m_axis_tvalid`` is high it stays high, with the data unchanged,
until the beat is accepted. This holds through memory BIST. Only a core
reset lowers it.

LMS and tap history
-------------------

The LMS keeps the working taps h0, h1, h2. For each block b, in block
order, it takes the block's payload symbols 8 to 15 (block symbols 24 to
31, which are sample row 28b+3) with their decisions, and for k = 24 to 31
in that order computes

   S = h0 A(a_k) + h1 A(a_k-1) + h2 A(a_k-2)  (tap LSB)
   e = 16 y_k - S
   h_i = sat12(h_i + ((e A(a_k-i) + R) >> mu))  for i = 0, 1, 2

where ``>>`` is an arithmetic shift, R = 2^(mu-1) for mu from 1 to 15 and 0
for mu = 0, and sat12 clamps to -2048 to 2047. All three updates of one k
use the e and the taps from before that k. Without R the shift rounds
toward minus infinity, each update is biased low by (2^mu - 1)/2^(mu+1)
tap LSB, and with E[A^2] = 5 every tap settles about (2^mu - 1)/10 tap LSB
low.

When ``LMS_FREEZE`` is set at the start of block b's update, the update is
skipped and the taps stay as they are. ``LMS_MU`` is also read at the start
of each block's update.

Let W_0 be the working taps when block 0 starts, and W_(j+1) the working
taps after block j's update (or its skipped update). Block b uses W_0 for
b up to 11 and W_(b-11) from block 12 on, that is the taps left by block
b-12's update. The top keeps the last twelve W in a history. The update
of block b-12 is always complete before block b can start, because blocks
b-8 and b-4 run between them in the same slice and each trellis takes 256
cycles, so block b starts at least 512 cycles after the end of block b-12's
trellis. Block b-12's decisions of symbols 22 to 31 leave its slice less
than 300 cycles after the end of its trellis, and an update takes 42
cycles. Updates of blocks that end close together, as the first four
blocks after a restart do, wait for each other in block order. The dealer
still waits for W_(b-11) before it starts block b, so a late update can only
cost throughput, never change a decision. With this rule the decisions are a function of the sample stream
and the register writes alone, whatever the handshake timing.

A software write to a ``TAP`` register replaces the working tap. Written
while no block has started since the restart, it becomes part of W_0.
Written later, it is part of the next W that an update produces. Each k
of an update takes five ``clk`` cycles. A write that lands in any of them
counts as made after that k, so the written value is kept through it and
the update's later k start from it.

Memory BIST
-----------

Writing 1 to ``BIST_CONTROL.START`` starts memory BIST, unless BIST is
already running. The write takes effect at the first ``clk`` edge after its
handshake edge, which sets ``BIST_STATUS.BUSY`` and clears ``DONE`` and the
fail bits. The datapath is flushed first. ``s_axis_tready`` falls, and from
the second ``clk`` edge after the handshake edge no beat of the old stream
is newly presented on ``m_axis``. A beat presented then stays presented
until it is accepted, and every block, row and decision in flight behind it
is discarded. ``BLOCKS`` returns to 0. An LMS update under way stops at the
step that the flush meets, and the taps keep the steps already made.
Overlap comparisons not yet counted are discarded, and ``OVERLAP_ERRORS``
keeps the count so far.

The functional ports are then taken off the memories, and all eleven
memories are tested at once by March C- (up w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; up r0) with all-zero and all-one words, 10 N cycles for N
rows. A read that differs sets the memory's fail bit. When every engine has
finished, ``DONE`` is set and ``BUSY`` cleared at the same edge, at most
2,570 ``clk`` cycles after the START write's handshake edge (2,569 in the
present design). ``BUSY`` is therefore set from the START write, through
the flush, until ``DONE``. The datapath then restarts as after a core
reset, so stream symbol numbering, block numbering and the tap history
start again from zero. The working taps, ``LMS_MU``, ``LMS_FREEZE`` and
``OVERLAP_ERRORS`` keep their values. ``DONE`` and the fail bits stay until
the next START or core reset, and reading ``BIST_STATUS`` clears nothing.

Peak workload
-------------

The lowest signal-to-noise ratio that the block is specified for is 16 dB,
taken as the mean power of the noiseless channel output over the noise
variance. The peak workload is random, equiprobable PAM4 through the channel
h = (24, 8, -4) sample LSB with white Gaussian noise at that ratio. The
noiseless output has a mean power of 5 (24^2 + 8^2 + 4^2) = 3280 LSB^2, so
the noise has a standard deviation of 9.08 LSB. Samples are rounded to the
nearest integer and clipped to -128 to 127. The largest noiseless sample is
3 (24 + 8 + 4) = 108, which leaves 19 LSB, about two standard deviations, of
headroom. In the peak workload every slice is busy, ``m_axis_tready`` is
high and the LMS runs with ``LMS_MU`` = 8.

Clocks and resets
-----------------

``ctrl_clk`` is ``clk`` divided by 2 in the clock generator of the ASIC,
with its rising edges on alternate rising edges of ``clk``, up to 30 ps
either side. Every path between the domains is timed as synchronous, and no
synchronizer sits between them.

Each reset pin is asynchronous and active low. It enters a two-flop
synchronizer in its own domain and then a short pipeline, and every flop in
the design resets synchronously. In ``test_mode`` the synchronizer is
bypassed so that the pin controls the internal reset directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it resets
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the whole core domain: datapath, slices, LMS taps, counters, BIST
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - the AXI4-Lite slave; any transaction in progress is dropped without a response

The minimum covers the two synchronizer stages, the reset pipeline and the
control domain's view of the core reset. The core's pipeline is four
flops deep and the control domain's two. A reset is in effect from the
cycle in which the synchronized reset reaches the logic until it releases,
six to seven ``clk`` cycles after each edge of ``rst_n`` and four to five
``ctrl_clk`` cycles after each edge of ``ctrl_rst_n``. Counting the ``clk``
edges after the edge of ``rst_n``, ``s_axis`` and ``m_axis`` can transfer for
the last time at the third edge, and the control port at the last
``ctrl_clk`` edge up to the fifth (the fourth or the fifth), because the
slave takes requests on a registered copy of the synchronizer's output. The
core logic resets at the seventh edge. A write accepted before then is
cleared by the reset, even where it was answered OKAY, and so is every
transfer accepted before the reset with the rest of the data in flight. While ``rst_n`` is in effect
``s_axis_tready`` and ``m_axis_tvalid`` are low. While either reset is in
effect ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low,
because most registers live in the core domain. A reset of the control
domain alone leaves the datapath, the taps and the stream running. A reset
of the core domain alone returns every register to its reset value, since
all registers live in the core, while the AXI4-Lite slave keeps its state
and still gives a response that was waiting.

Clock gating and scan
---------------------

Each slice's trellis and traceback, the sample and decision buffers, the LMS,
the BIST engines and the register file are clocked through the
``clock_gate`` wrapper, whose test enable is ``scan_en``. Full scan uses
22 chains: chains 4s to 4s+3 in slice s, chains 16 to 20 in the top's
``clk`` domain and chain 21 in its ``ctrl_clk`` domain. Until scan insertion
the scan outputs are tied low.

Size
----

The requirements estimate the block at about 109,000 placed cells, 24,000
in each slice and 13,000 of the top's own. The trellis state count
(``STATES`` of ``mlse_slice``, 16 or 8) is the one setting that moves the
size, and it was fixed after the first synthesis at the value whose block
total came nearest the estimate: 167,477 synthesized cells at 16 states and
144,107 at 8 (runs/cell_counts.rst, commit 4d5a21d). ``STATES`` is
therefore 8, and it is never overridden at the instance.

The planned size is therefore corrected to the measured one, about
146,000 placed cells at 8 states, because 8 states is the setting that
comes nearest the estimate and nothing is added to or removed from the
design to approach it. That is about 29,200 placed cells in each slice and
about 29,600 in the top (146,327 in all in run A of
runs/2026-12-24-signoff.rst, with 29,193 per slice and 29,555 in the top).
The top's placed count included about 6,400 hold buffers. In release 1.1
(run H of runs/2026-12-25-release-1.1.rst) the top keeps 538 of them, and
the block holds 138,361 placed cells: 28,855 in each slice and 22,941 in
the top, taps, tree and repair buffers included.

Cells by unit
~~~~~~~~~~~~~

The table gives the synthesized standard cells and flops of every unit at
both levels at 8 states, from ``make unit-counts`` (runs/cell_counts.rst).
Each unit counts the clock gates, synchronizers, BIST engines and SRAM
wrappers that it holds, and no SRAM or slice is counted. The units that
occur more than once give the sum of their instances.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - instances
     - cells
     - flops
   * - ``mlse_slice``
     - ``branch_metric``
     - 1
     - 21,201
     - 2,137
   * - ``mlse_slice``
     - ``acs``
     - 1
     - 7,316
     - 128
   * - ``mlse_slice``
     - ``reversal_buffer``
     - 1
     - 3,547
     - 511
   * - ``mlse_slice``
     - ``traceback``
     - 1
     - 676
     - 137
   * - ``mlse_slice``
     - ``slice_bist``
     - 1
     - 514
     - 47
   * - ``mlse_slice``
     - ``survivor``
     - 1
     - 243
     - 1
   * - ``mlse_slice``
     - ``slice_ingress``
     - 1
     - 149
     - 48
   * - ``mlse_slice``
     - ``slice_ctrl``
     - 1
     - 97
     - 21
   * - ``mlse_slice``
     - ``mlse_slice`` itself
     - 1
     - 5
     - 0
   * - ``mlse_slice``
     - total
     -
     - 33,748
     - 3,030
   * - ``parakeet_mlse``
     - ``packer``
     - 4
     - 6,172
     - 975
   * - ``parakeet_mlse``
     - ``feeder``
     - 4
     - 5,635
     - 944
   * - ``parakeet_mlse``
     - ``lms``
     - 1
     - 3,759
     - 281
   * - ``parakeet_mlse``
     - ``tap_history``
     - 1
     - 3,505
     - 598
   * - ``parakeet_mlse``
     - ``decision_buffer``
     - 1
     - 1,679
     - 243
   * - ``parakeet_mlse``
     - ``sample_buffer``
     - 1
     - 1,520
     - 166
   * - ``parakeet_mlse``
     - ``splicer``
     - 1
     - 1,286
     - 141
   * - ``parakeet_mlse``
     - ``top_bist``
     - 1
     - 1,022
     - 81
   * - ``parakeet_mlse``
     - ``axis_ingress``
     - 1
     - 467
     - 86
   * - ``parakeet_mlse``
     - ``csr``
     - 1
     - 428
     - 81
   * - ``parakeet_mlse``
     - ``register_file``
     - 1
     - 386
     - 39
   * - ``parakeet_mlse``
     - ``dealer``
     - 1
     - 238
     - 41
   * - ``parakeet_mlse``
     - ``reset_sync``
     - 2
     - 28
     - 10
   * - ``parakeet_mlse``
     - ``parakeet_mlse`` itself, with the BIST clock gate
     - 1
     - 10
     - 0
   * - ``parakeet_mlse``
     - total
     -
     - 26,135
     - 3,686

These counts come from a synthesis that keeps every module, so no logic is
shared or simplified across a module boundary. They are 13.2% above the
flat synthesis of the same RTL for the slice (33,748 against 29,816 cells)
and 5.6% above it for the top (26,135 against 24,748), and the block
total of 161,127 is 11.9% above the flat 144,012. The flops differ by 5 in
the slice and 24 in the top. The difference is mostly combinational, and
the flat figures are the ones that the flow builds. The flat top has 95
cells fewer than the 24,843 of commit 4d5a21d, so the block's flat total
is now 144,012 against the 144,107 above.

Four units are well over what their function needs:

- ``branch_metric`` forms, squares and registers all 64 branch metrics
  every cycle at 8 states as at 16, because each survivor's history bit
  selects between pairs of them, and with its 1,728 flops of level,
  distance and metric registers it alone comes to 88% of the slice's
  estimate.
- ``reversal_buffer`` keeps its 240 decisions in flops, so 480 bits of
  storage take 3,547 cells with their write enables and 240-way read
  select.
- ``tap_history`` is synthesized with 16 slots of 36 flops where the tap
  history needs 12, so 144 of its 598 flops hold slots that are never
  used.
- ``feeder`` holds a third 64-bit row in each of its four instances, a
  copy of the row that it is sending beside its two prefetch rows. The
  feeders and the four ``packer`` instances, each with two row registers
  and its head, tail and LMS stores, make up 45% of the top.

RTL freeze
----------

The RTL is frozen as of commit 13eca7b. A later change to rtl/ needs a
reason from a report, a review finding or a failing test, which its commit
message and a record in runs/ give. The outline is fixed with the RTL, so
a later netlist changes the slices' utilization and not the outline.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - block outline
     - 341.928 x 170.964 um (2:1)
   * - die area
     - 58,457.4 um2
   * - slice outline
     - 75.816 x 116.640 um, 51.9% utilization at the floorplan
   * - slice pitch and channels
     - 86.016 um, 10.200 um
   * - bump grid
     - VDD and VSS pads of 16 um on a 50 um checkerboard, landing on M9;
       columns at x = 20.964 um plus multiples of 50 um, rows at
       y = 33.612 um plus multiples of 50 um, VDD where the column and row
       indices have an even sum

The die area is a goal of the block's sign-off from the freeze on.
