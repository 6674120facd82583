Limonite-MAP interface
======================

``limonite_map`` has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Both streams are valid-only and carry no backpressure: every input
cycle is a slot, and every slot reappears at the outputs exactly ``LATENCY``
cycles later, in the same order. ``clk`` may be stopped at either level
between edges, and every register and SRAM keeps its state. The arithmetic
behind the LLRs is given in the specification.

Ports
-----

All pins are on the south edge of the macro, west to east in the order of
this table, and within a bus in the order given.

====================  ===  =====  ==============  ==============================================
port                  dir  width  pin order       use
====================  ===  =====  ==============  ==============================================
``in_data``           in   32     bit 31 first    samples, pair A in [31:24] to pair D in [7:0],
                                                  8-bit two's complement; or a configuration word
``in_valid``          in   1                      the slot carries a word
``in_type``           in   1                      0 sample word, 1 configuration word
``in_frame_start``    in   1                      first symbol of a frame (sample words only)
``rst_n``             in   1                      synchronous reset, active low
``clk``               in   1                      clock
``scan_en``           in   1                      scan shift enable and clock-gate test enable
``scan_in``           in   8      bit 0 first     scan chain inputs
``scan_out``          out  8      bit 0 first     scan chain outputs
``out_valid``         out  1                      the slot carries a word
``out_type``          out  1                      0 LLR word, 1 configuration read data
``out_frame_start``   out  1                      LLRs of the first symbol of a frame
``out_llr``           out  75     bit 0 first     LLR ``i`` in [5i+4:5i], ``i`` = 0 to 14;
                                                  read data in [31:0]
====================  ===  =====  ==============  ==============================================

In functional operation ``scan_en`` must be held low. ``scan_in`` is then
ignored, and ``scan_out`` carries the state of the last flip-flop of each
chain.

Slots
-----

Each rising edge of ``clk`` with ``rst_n`` high samples one slot. The input
word of the slot decides its kind and what the output shows for it
``LATENCY`` cycles later.

===================================  =================================  =====================================
input (``in_valid``, ``in_type``)    slot kind                          output (``out_valid``, ``out_type``)
===================================  =================================  =====================================
0, x                                 idle                               0, 0
1, 0, in a frame                     symbol                             1, 0, with the symbol's 15 LLRs
1, 0, not in a frame                 dropped symbol                     0, 0
1, 1, ``in_data[31]`` = 0            configuration read                 1, 1, with the read data
1, 1, ``in_data[31]`` = 1            configuration write                0, 0
===================================  =================================  =====================================

Whenever ``out_valid`` is low, ``out_type``, ``out_frame_start`` and
``out_llr`` are all 0. For a configuration read, ``out_frame_start`` and
``out_llr[74:32]`` are 0. ``out_frame_start`` is high exactly for the LLR word
of a frame's first symbol. ``in_frame_start`` is ignored on idle slots and
configuration words, which neither start nor end a frame.

Latency
~~~~~~~

``LATENCY`` is ``4*WINDOW + 16`` cycles (80 at ``WINDOW`` = 16). A slot sampled
at rising edge ``k`` is shown on the outputs from just after edge
``k + LATENCY - 1``, so that the receiver samples it at edge
``k + LATENCY``. A testbench that drives the inputs of cycle ``n`` and checks
the outputs at the same edge sees the result of the slot driven at cycle
``n - LATENCY``.

Port timing
~~~~~~~~~~~

=====================  ===========================================================
ports                  budget at SS, counted from the mean clock arrival at the registers
=====================  ===========================================================
``in_*``               530 ps outside the macro, driven by a BUFx2_ASAP7_75t_L
``out_*``              590 ps outside the macro, 10 fF of load
``scan_*``             shift mode only, 5 ns period
=====================  ===========================================================

Every output has one buffer between its register and the pin.

Frames
------

A symbol slot with ``in_frame_start`` high starts a frame, and the frame's
length is the ``FRAME_LENGTH`` value in force at that slot. The following
symbols belong to the frame until ``FRAME_LENGTH`` symbols have been counted,
the start symbol included. Afterwards, and before the first frame start after
reset, symbols are dropped: their slots give ``out_valid`` low, set
``STATUS.DROPPED`` and count in ``DROP_COUNT``. A frame start before the
count is complete ends the previous frame early and sets
``STATUS.SHORT_FRAME``. With ``FRAME_LENGTH`` at 0 a frame ends only at the
next frame start.

Idle slots, configuration words and dropped symbols inside a frame leave the
frame's trellis unchanged. The LLRs of a frame depend only on its own samples
and on where its symbols fall in the windows, never on another frame's
samples.

Configuration
-------------

A configuration word is an input word with ``in_type`` high.

=============  =======================================
bits           field
=============  =======================================
[31]           1 write, 0 read
[30:24]        ignored
[23:16]        register address
[15:0]         write data (ignored on a read)
=============  =======================================

Words take effect in stream order. A word sees the effects of every earlier
slot and none of later ones, so a read returns the value after every earlier
word and symbol has taken effect. The read data is
``{8'h00, address, value}`` with the 16-bit value in [15:0], and it reaches
the output in the read's own slot.

Registers
~~~~~~~~~

=======  ================  ======  =======  ================================================================
address  name              access  reset    contents
=======  ================  ======  =======  ================================================================
0x00     ``ID``            RO      0x4C4D   identification
0x01     ``WINDOW``        RO      16       window length in symbols slots (the RTL parameter)
0x02     ``FRAME_LENGTH``  RW      0x0200   symbols per frame, 0 for no limit
0x03     ``LLR_SCALE``     RW      4        [3:0] LLR scale in eighths, [15:4] read as 0
0x04     ``STATUS``        RW1C    0        [0] DROPPED, [1] SHORT_FRAME, [2] BAD_ADDRESS, [15:3] read as 0
0x05     ``DROP_COUNT``    RO/WC   0        dropped symbols, saturating at 0xFFFF
0x06     ``FRAME_COUNT``   RO/WC   0        frame starts, saturating at 0xFFFF (release 1.1 on)
=======  ================  ======  =======  ================================================================

RO registers ignore writes. A write to ``STATUS`` clears the bits written as 1.
A write of any value to ``DROP_COUNT`` or ``FRAME_COUNT`` clears it. A read or
write of any other address sets ``STATUS.BAD_ADDRESS``, and a read returns the
value 0.

``FRAME_COUNT`` exists from release 1.1. It counts every frame start as the
Frames section defines it, including a start that ends a frame early and a
start inside a frame of length 0. Idle slots, configuration words and dropped
symbols never count. A symbol with ``in_frame_start`` high is never dropped,
because it starts a frame, so only those three kinds of slot can carry
``in_frame_start`` without a count. In release 1.0,
address 0x06 is a bad address like 0x07 and above.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================  =====================================================
case                                           outcome
=============================================  =====================================================
read in the slot after a write to the          returns the written value
same register
``LLR_SCALE`` written inside a window          symbols after the write use the new scale, those
                                               before it the old one, whatever their window
``FRAME_LENGTH`` written inside a frame        the running frame keeps its length, the next frame
                                               start takes the new value
frame start on a configuration word or an      ignored: no frame starts and the running frame
idle slot                                      goes on
frame start before ``FRAME_LENGTH`` symbols    a new frame starts, the old one ends early,
                                               ``STATUS.SHORT_FRAME`` is set
frame start inside a frame whose length is 0   a new frame starts, ``STATUS.SHORT_FRAME`` is not
                                               set, because such a frame ends only at a start
symbol outside a frame                         dropped, ``STATUS.DROPPED`` set, ``DROP_COUNT``
                                               incremented
symbol dropped in the slot before a read of    the read includes it
``STATUS`` or ``DROP_COUNT``
frame start in the slot before a read of       the read includes it (release 1.1)
``FRAME_COUNT``
frame start in the slot after a write to       the count restarts at 0 and the start counts, so
``FRAME_COUNT``                                a read after it returns 1 (release 1.1)
frame start when ``FRAME_COUNT`` is 0xFFFF     the count stays at 0xFFFF (release 1.1)
``in_frame_start`` high on an idle slot or a    ignored, and ``FRAME_COUNT`` does not count it
configuration word                             (release 1.1)
write of 1 to ``STATUS.DROPPED`` in the same   not possible: a slot is either a symbol or a word
slot as a drop
=============================================  =====================================================

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``. Reset must be held low
for at least 1 cycle. Reset acts at the first rising edge that samples
``rst_n`` low. From just after that edge the outputs show idle slots, and no
slot is accepted until an edge samples ``rst_n`` high. Reset clears every
control register, the slot tags, the frame state and the configuration
registers to their reset values, and discards every slot in flight: no output
word appears for a slot sampled before reset. The first edge with ``rst_n``
high samples slot 0 of window 0, and a word in that cycle is accepted. The
datapath registers and the SRAMs are not reset, and no output depends on them
until they are written.

After power-up and after scan shift the outputs are undefined until the first
edge that samples ``rst_n`` low with ``scan_en`` low. Reset the macro before
its outputs are used.
