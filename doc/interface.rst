Interface
=========

All block ports sit on the south edge. Inputs are sampled and outputs
launched on the rising edge of the clock named in the table.

Block ports (``parakeet_mlse``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctrl_clk``
     - in
     - 1
     - 
     - control clock, ``clk`` divided by 2, 2.5 ns
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - eight samples, lane 0 earliest
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - sample beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - sample beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - sixteen decisions, symbol 0 earliest
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - decision beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - decision beat accepted when high with ``m_axis_tvalid``
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``ctrl_clk``
     - write byte address
   * - ``s_axil_awprot``
     - in
     - 3
     - ``ctrl_clk``
     - ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``ctrl_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``ctrl_clk``
     - byte strobes; only 4'b1111 writes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``ctrl_clk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``ctrl_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``ctrl_clk``
     - read byte address
   * - ``s_axil_arprot``
     - in
     - 3
     - ``ctrl_clk``
     - ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``ctrl_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``ctrl_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``ctrl_clk``
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``ctrl_clk``
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 22
     - 
     - scan chain inputs, chain n on bit n
   * - ``scan_out``
     - out
     - 22
     - 
     - scan chain outputs, chain n on bit n, low while ``scan_en`` is low

Scan chains
-----------

Each chain stays in one clock domain and runs from ``scan_in[n]`` to
``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
   * - 4s to 4s+3
     - slice s (``u_slice0`` to ``u_slice3``), four chains of its own
     - ``clk``
   * - 16 to 20
     - the top's ``clk`` flops, about 725 a chain
     - ``clk``
   * - 21
     - the top's ``ctrl_clk`` flops
     - ``ctrl_clk``

In scan shift ``scan_en`` and ``test_mode`` are high and both clock ports
carry the tester's clock. Each flop's scan input takes the inverted output
of the flop before it, so a chain of N flops returns ``scan_in[n]`` on
``scan_out[n]`` N clocks later, inverted when N is odd. Every ``scan_out``
is the AND of ``scan_en`` and the inverted output of its chain's last flop,
so it is low in functional operation whatever the chain holds. The RTL ties the scan
outputs low, and the flow stitches the chains after synthesis and writes
their order to build/LEVEL/scan_chains.txt.

Slice ports (``mlse_slice``)
----------------------------

Every slice input and output is registered inside the slice next to its
pin, so each crossing between the top and a slice is one register-to-register
path on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``smp_valid``
     - in
     - 1
     - a sample is present
   * - ``smp_data``
     - in
     - 8
     - the sample
   * - ``smp_first``
     - in
     - 1
     - the sample is block symbol 0; the taps are taken in this cycle
   * - ``tap_h0``, ``tap_h1``, ``tap_h2``
     - in
     - 12 each
     - taps for the block that starts with this sample
   * - ``dec_valid``
     - out
     - 1
     - a decision is present; 240 consecutive cycles per block
   * - ``dec_data``
     - out
     - 2
     - the decision
   * - ``dec_first``
     - out
     - 1
     - the decision is block symbol 16, the first payload symbol
   * - ``dec_tail``
     - out
     - 1
     - the decision is a tail symbol, block symbols 240 to 255
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse: flush the slice and test both survivor memories
   * - ``bist_done``
     - out
     - 1
     - high from the end of the test until the next start or reset
   * - ``bist_fail``
     - out
     - 2
     - fail bit of survivor memory 0 and 1, valid with ``bist_done``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chains 4s to 4s+3 of slice s, outputs low while ``scan_en`` is low

Registers
---------

The registers are 32 bits wide at word addresses on ``ctrl_clk``. Address
bits [1:0] are ignored. A read of an unmapped address returns zero with
SLVERR, and a write to it, or a write whose ``wstrb`` is not 4'b1111,
changes nothing and answers SLVERR. A write to a read-only register changes
nothing and answers OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4C_01ss
     - [31:16] 0x4D4C, [15:8] version 1, [7:0] trellis states (16 or 8)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0800
     - [0] ``LMS_FREEZE``, [11:8] ``LMS_MU``; other bits read as 0 and are ignored on write
   * - 0x010
     - ``BIST_CONTROL``
     - WO
     - 0
     - [0] ``START``: writing 1 starts memory BIST; reads as 0
   * - 0x014
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``DONE``, [26:16] ``FAIL``
   * - 0x020
     - ``TAP0``
     - RW
     - 0x0000_0180
     - [11:0] working tap h0, read sign-extended to 32 bits; a write takes bits [11:0] and ignores bits [31:12]
   * - 0x024
     - ``TAP1``
     - RW
     - 0
     - [11:0] working tap h1, read sign-extended; a write takes bits [11:0]
   * - 0x028
     - ``TAP2``
     - RW
     - 0
     - [11:0] working tap h2, read sign-extended; a write takes bits [11:0]
   * - 0x030
     - ``OVERLAP_ERRORS``
     - RW
     - 0
     - [31:0] overlap symbols that differed, saturating; any write clears
   * - 0x034
     - ``BLOCKS``
     - RO
     - 0
     - [31:0] blocks whose payload is complete in the decision buffer, wrapping

``BIST_STATUS.FAIL`` bit 16+2s is survivor memory 0 of slice s and bit
17+2s its memory 1 (s = 0 to 3); bit 24 is the even-row sample memory, bit
25 the odd-row sample memory and bit 26 the decision memory.

Register ``CONTROL``, the taps and the counters live in the core domain.
All registers reset with ``rst_n``. ``ctrl_rst_n`` resets only the slave's
own state.

AXI4-Lite behaviour
-------------------

The slave handles one transaction at a time. An idle slave raises
``s_axil_awready`` and ``s_axil_wready`` together one ``ctrl_clk`` cycle
after both ``awvalid`` and ``wvalid`` are high, and ``s_axil_arready`` one
cycle after ``arvalid`` is high. A read waits while ``awvalid`` is high, so
whenever a write and a read both wait, the write is taken first, in
whatever cycles they were requested. The response is presented one cycle
after the handshake. The next request can be accepted at the second
``ctrl_clk`` edge after the response's handshake edge at the earliest. A
write takes effect in the core at the first ``clk`` edge after its
handshake edge. A write whose ``awvalid`` and ``wvalid`` fall before the
handshake (only a master in reset may do so) has no effect and gets no
response.

Where requests can meet, the outcome is:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read requested in the same cycle
     - the write is taken first, and the read then returns the written value
   * - ``TAP`` write during an LMS update of that tap
     - the written value is kept through the update's step under way, and the later steps start from it
   * - ``OVERLAP_ERRORS`` write in the same cycle as a count
     - the register becomes that cycle's count
   * - ``BIST_CONTROL.START`` while BIST runs
     - ignored
   * - ``BIST_CONTROL.START`` in mid-traffic
     - the datapath is flushed as the specification describes; a presented output beat stays presented
   * - any access while ``rst_n`` or ``ctrl_rst_n`` is in effect
     - not accepted, every ready is low
   * - access in the first ``ctrl_clk`` cycle after both resets have ended
     - accepted as normal once the readies rise; the readies rise within 8 ``ctrl_clk`` cycles of the later reset pin's rising edge
   * - ``ctrl_rst_n`` during a transaction
     - a write already accepted has taken effect; its response is dropped
   * - ``rst_n`` during a transaction whose response is waiting
     - the response is still given; a read answers with the value read before the reset

Streams
-------

``s_axis_tready`` is low during a core reset, during BIST and while the
sample buffer is full. It may fall with no beat accepted. ``m_axis_tvalid``
stays high with its data unchanged until the beat is accepted, through
BIST too. Neither stream has a ``tlast``. A beat is a transfer only in a
cycle in which both ``tvalid`` and ``tready`` are high.
