Cappadocia-RDO interface
========================

This is what is seen at the ports and registers of ``cappadocia_rdo``. The
arithmetic and the stream formats are in "Cappadocia-RDO specification".
Every stream is valid/ready: a beat transfers in a cycle where both are high
at the rising edge of ``clk``. Every stream port is registered at the
boundary. An output keeps valid and its data steady from the cycle in which
valid rises until the beat transfers.

Ports
-----

==================  =====  =====  ===========  =========================================
port                dir    width  edge         meaning
==================  =====  =====  ===========  =========================================
``clk``             in     1      south        core clock, 7.0 ns
``axil_clk``        in     1      south        AXI clock, ``clk`` divided by 2
``rst_n``           in     1      south        core reset, low active, asynchronous
``axil_rst_n``      in     1      south        AXI reset, low active, asynchronous
``test_mode``       in     1      south        0 in function, 1 in scan shift and capture
``scan_en``         in     1      south        1 in scan shift, 0 in capture and function
``scan_in``         in     8      south        scan chain inputs
``scan_out``        out    8      south        scan chain outputs
``src_valid``       in     1      west         source beat valid
``src_ready``       out    1      west         source beat accepted
``src_data``        in     64     west         ``[31:0]`` originals, ``[63:32]`` backgrounds
``src_last``        in     1      west         last beat of a macroblock
``cand_valid``      in     1      west         candidate beat valid
``cand_ready``      out    1      west         candidate beat accepted
``cand_data``       in     72     west         ``[31:0]`` ordinary, ``[63:32]`` difference
                                               prediction, ``[71:64]`` tag
``rec_valid``       out    1      west         reconstruction beat valid
``rec_ready``       in     1      west         reconstruction beat accepted
``rec_data``        out    32     west         four samples
``rec_last``        out    1      west         last beat of a block
``rec_bg``          out    1      west         beat carries the background update
``lvl_valid``       out    1      east         level beat valid
``lvl_ready``       in     1      east         level beat accepted
``lvl_data``        out    32     east         header, two levels, or trailer
``lvl_last``        out    1      east         trailer beat
``s_axil_awaddr``   in     12     north        write address
``s_axil_awvalid``  in     1      north
``s_axil_awready``  out    1      north
``s_axil_wdata``    in     32     north
``s_axil_wstrb``    in     4      north
``s_axil_wvalid``   in     1      north
``s_axil_wready``   out    1      north
``s_axil_bresp``    out    2      north        OKAY (0) or SLVERR (2)
``s_axil_bvalid``   out    1      north
``s_axil_bready``   in     1      north
``s_axil_araddr``   in     12     north        read address
``s_axil_arvalid``  in     1      north
``s_axil_arready``  out    1      north
``s_axil_rdata``    out    32     north
``s_axil_rresp``    out    2      north        OKAY (0) or SLVERR (2)
``s_axil_rvalid``   out    1      north
``s_axil_rready``   in     1      north
==================  =====  =====  ===========  =========================================

Source stream
-------------

A source beat is written into the slot of the macroblock that it belongs to.
The block counts its own beats, 96 to a macroblock. ``src_last`` must be high
on the 96th beat and low on the others. A beat where it is not is counted as
a source protocol error and the block's own count is kept. There are two
slots, so the source stream may run one macroblock ahead of the candidates.
The source buffer stops taking beats while both slots are in use, and for a
cycle whenever the reconstruction reads the background SRAM (it has priority
on that port). The port register holds up to two beats, so ``src_ready``
follows with a delay.

Candidate stream
----------------

A candidate is 16 beats. Its tag is read on its first beat. The block keeps a
block index (0..5) and a count of candidates in the current block.

* After a core reset the intake is unaligned. Beats are accepted and dropped,
  each counted as a candidate protocol error, until a first beat with the
  macroblock-start flag. That beat starts block 0. While unaligned, every
  beat is read as a candidate's first beat.
* A macroblock-start flag on a first beat that is not the first candidate of
  block 0 is counted as a candidate protocol error, and the flag is otherwise
  ignored. A first beat that should start a macroblock but lacks the flag is
  also counted, and taken as if it had the flag.
* The last-candidate flag ends the block. After block 5 the next candidate
  starts a new macroblock.
* A candidate beyond ``SAMPLES_PER_CYCLE`` in one block is evaluated like the
  others and counted as a candidate protocol error.

The candidate intake stops taking beats while the matching source beat is
not yet in the SRAMs, while no prediction region is free, at a macroblock
start while ``APPLY`` is set and the other bank is still in use, and at a
block start while two earlier blocks have not yet entered the winner path. Because the
port is registered, ``cand_ready`` then falls after the port register has
taken at most two more beats. ``cand_ready`` is also low while the core is
in reset or holds no settings bank. At most one candidate protocol error is
counted per beat.

Level and reconstruction streams
--------------------------------

Each decided block gives one level block (34 beats) east and one
reconstruction block (16 or 32 beats) west, both in decision order. The two
streams are independent: stalling one stalls the winner path, and with it the
other, only once the level FIFO or the reconstruction output register is full.
The formats are in the specification.

Registers
---------

The register file is a 32-bit AXI4-Lite slave with a 12-bit byte address.
Every register is in the AXI domain. Reserved bits read as 0 and ignore
writes.

========  =================  ======  =====  ============================================
offset    name               access  reset  fields
========  =================  ======  =====  ============================================
0x000     ``CTRL``           RW      0      ``[0]`` APPLY: write 1 to request a copy of
                                            the settings; reads 1 until the core copies
0x004     ``STATUS``         RO/W1C  0      ``[0]`` CORE_IN_RESET (live),
                                            ``[1]`` CORE_RESET_SEEN (set at each
                                            ``axil_clk`` edge at which the core is in
                                            reset and the AXI domain is not; sticky,
                                            write 1 to clear), ``[2]``
                                            SETTINGS_LOADED (the core holds a bank)
0x010     ``QP``             RW      0      ``[5:0]``
0x014     ``LAMBDA``         RW      0      ``[15:0]``
0x020     ``RATE_WEIGHTS``   RW      0      ``[7:0]`` RATE_W_COUNT, ``[15:8]`` RATE_W_LAST
0x024     ``STATIC_SAD``     RW      0      ``[13:0]``
0x028     ``BG_SHIFT``       RW      0      ``[2:0]``
0x040     ``BLOCKS``         WC      0      blocks decided
0x044     ``CANDIDATES``     WC      0      candidates evaluated
0x048     ``STATIC_BLOCKS``  WC      0      static blocks decided
0x04C     ``BD_WINS``        WC      0      blocks won by the background-difference form
0x050     ``SRC_ERRORS``     WC      0      source protocol errors
0x054     ``CAND_ERRORS``    WC      0      candidate protocol errors
========  =================  ======  =====  ============================================

WC counters are 32 bits, wrap, and are cleared by a write of any value. A
read leaves them as they are. CORE_IN_RESET and SETTINGS_LOADED show the
core's state, also after an AXI reset alone.

Transfers
~~~~~~~~~

* A write takes its address and data together. ``awready`` and ``wready``
  rise together for one cycle after an ``axil_clk`` edge at which both valids
  are high and ``bvalid`` and ``awready`` are low, so a write is taken one AXI
  cycle after it is presented. ``arready`` does the same for ``arvalid`` while
  ``rvalid`` is low. One write and one read may be accepted in the same
  cycle.
* The response is SLVERR, and nothing changes, for: an address not in the
  table; a write whose ``wstrb`` is not ``4'b1111``; a write to ``CTRL`` or to
  a settings register (0x010, 0x014 and 0x020 to 0x028) while APPLY reads 1, including the
  cycle in which the core's copy clears it. A read of an address not in the
  table returns 0 with SLVERR. Writing 0 to ``CTRL[0]`` has no effect.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A read and a write of the same register accepted in the same cycle: the
  read returns the value from before the write.
* A counter cleared in the cycle in which core events arrive: the counter
  becomes the number of those events.
* A counter read accepted in the cycle in which core events arrive: the read
  returns the value from before them.
* ``CORE_RESET_SEEN`` set by the core and cleared by software in the same
  cycle: it stays set.
* The core's copy and a write of APPLY: a write is refused while APPLY reads
  1, so a request cannot be lost in the copy cycle.
* Background SRAM port A: a reconstruction read and a source write in the
  same cycle go to the read, and the source beat waits.
* SRAM port collisions: a region or slot is written only while free, so port A
  never writes an address that port B reads in the same cycle.
* Full level FIFO: the winner path stops until two entries are free; no level
  is dropped.

Resets
------

``rst_n`` and ``axil_rst_n`` are asynchronous inputs. Each is synchronized on
both edges, so a domain enters and leaves reset two or three of its own clock
edges after the pin changes.

=================  ============  ================================================================
reset              min length    effect
=================  ============  ================================================================
``rst_n`` alone    4 ``clk``     Core pipeline, source slots, regions and both settings banks are
                   cycles        cleared. ``src_ready``, ``cand_ready``, ``rec_valid`` and
                                 ``lvl_valid`` are low while it lasts. Afterwards the streams
                                 restart at a macroblock start, and ``cand_ready`` stays low until
                                 software sets APPLY. The register file keeps running:
                                 CORE_IN_RESET reads 1 during the reset and CORE_RESET_SEEN is set.
``axil_rst_n``     4             Registers, APPLY and counters return to their reset values. The
alone              ``axil_clk``  AXI ready and valid outputs are low while it lasts. The core keeps
                   cycles        running on its banks. Core events reach the counters as in
                                 *Events at a core reset*. Those that the counters would add at an
                                 ``axil_clk`` edge at which the AXI domain is in reset are dropped.
both               4             Everything above.
                   ``axil_clk``
                   cycles
=================  ============  ================================================================

A domain's ready outputs (``src_ready`` and ``cand_ready`` for the core,
``awready``, ``wready`` and ``arready`` for the AXI domain) are already low at
the edge at which its registers first take the reset (``R`` below for the
core), and stay low until the domain leaves the reset. A request still valid
at that edge waits and is taken after the reset. A request accepted at an
earlier edge is answered if the master takes the response at or before that
edge, and a response still waiting then is dropped. An access in the first
cycle after a reset ends is served normally.

Events at a core reset
~~~~~~~~~~~~~~~~~~~~~~

A core reset drops the events that have not yet reached the AXI counters. Here
the rising edges of ``clk`` are numbered, and ``R`` is the edge at which the core's
registers first take the reset, which is the third rising edge of ``clk``
after ``rst_n`` falls.

* Each event belongs to the core cycle that begins at the edge where it
  happens: for an evaluated candidate, the edge at which the intake takes its
  first beat (one edge after the beat's transfer at ``cand_valid``/``cand_ready``
  when the intake does not stall); for a protocol error, the edge at which
  the offending beat is taken; for a decided, static or background-difference
  block, the edge at which the block enters the winner path.
* At each rising ``axil_clk`` edge ``A`` the core hands over the events of
  the two cycles that begin at ``A - 2`` and ``A - 1``, and the counters add
  them at the next rising ``axil_clk`` edge, ``A + 2``.
* An event is counted when ``A + 2 <= R`` and dropped otherwise.

So the events of the last two core cycles before ``R`` are dropped when ``R``
falls on a rising ``axil_clk`` edge, and those of the last three otherwise.
Every earlier event is counted, and no event is counted twice.
