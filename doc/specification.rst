Limonite-MAP specification
==========================

Limonite-MAP is the soft-output Max-log-MAP detector for the four-dimensional,
eight-state trellis code of a 10GBASE-T-class PHY. It sits between the
equalizer and the LDPC decoder, takes one 4D symbol per clock and returns 15
saturated 5-bit log-likelihood ratios (LLRs) per symbol, in arrival order, at a
fixed latency. It is built as one flat ASAP7 hard macro, ``limonite_map``,
clocked by ``clk`` at 850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

The ports, port timing and configuration registers are given in the interface
document. This document fixes the arithmetic that the reference model and the
RTL share bit for bit, the window schedule, and the physical plan.

Line code
---------

Each symbol carries 15 bits, ``b[0]`` to ``b[14]``. Bits ``b[0]`` and ``b[1]``
enter a systematic rate-2/3 feedback encoder with eight states. Its parity and
the two bits select one of eight 4D subsets ``D0`` to ``D7``. Bit ``b[2]``
selects one of the two types of the subset, and bits ``b[3]`` to ``b[14]``
select one point in each pair.

Encoder
~~~~~~~

The encoder state is ``s = s0 + 2*s1 + 4*s2``. With input ``u = b0 + 2*b1``
the transition is:

=========  ================
next bit   value
=========  ================
``s0'``    ``s1 xor b0``
``s1'``    ``s2 xor b1``
``s2'``    ``s0``
=========  ================

The parity is ``s0`` and the subset index is ``k = s0 + 2*b0 + 4*b1``. Every
state has four branches out and four branches in. All branches out of a state
use subsets of one parity, and so do all branches into a state, because the
parity of a branch is ``s2'`` of the state it enters. Any state reaches any
other in two steps. Every frame starts in state 0.

The branch from state ``s`` with input ``u`` has the branch index
``4*s + u`` (0 to 31). Ties between branches are always broken toward the
lower index.

Subsets and points
~~~~~~~~~~~~~~~~~~

The PAM-16 levels are ``16*i - 120`` for ``i`` = 0 to 15, in sample units. The
1D subset A holds the even levels, ``L_A(j) = 32*j - 120``, and B the odd
levels, ``L_B(j) = 32*j - 104``, with ``j`` = 0 to 7. The pairs are numbered
``p`` = 0 to 3 for pairs A to D.

A 4D subset is the union of two types, each a pattern of 1D subsets over the
four pairs. Type 0 always starts with A, and type 1 is its complement.

======  ==============  ==============
subset  type 0 (A..D)   type 1 (A..D)
======  ==============  ==============
D0      AAAA            BBBB
D1      AAAB            BBBA
D2      AABB            BBAA
D3      AABA            BBAB
D4      ABBA            BAAB
D5      ABBB            BAAA
D6      ABAB            BABA
D7      ABAA            BABB
======  ==============  ==============

The even subsets contain an even number of B in every type, so the branches
out of one state keep the larger intra-family distance.

Within pair ``p`` the three bits ``b[3+3p]`` (least significant),
``b[4+3p]`` and ``b[5+3p]`` form the Gray label ``g``. The point index is the
``j`` with ``j xor (j >> 1) = g``, and the sent level is ``L_X(j)`` of the
pair's 1D subset ``X`` in the chosen type.

Metrics
-------

All metrics are distances, so a smaller value is more likely. "Max-log" is
taken on their negation, which makes every maximum below a minimum.

Subset metrics
~~~~~~~~~~~~~~

Each sample ``x`` is an 8-bit two's complement number. For each pair and each
1D subset the subset metric is the squared distance to the nearest point,
shifted right by 3 and saturated at 31::

    m_X(p) = min(31, min_j ((x_p - L_X(j))^2 >> 3))

The shift of 3 keeps the whole interior of the constellation below
saturation. Inside the outer levels the two distances add up to 16, so one of
them is at most 8 (a metric of 8) and only a distance of 16 or more saturates.

The eight metrics of a symbol form the 40-bit register-file entry, with
``m_A(p)`` in bits ``[10p+4:10p]`` and ``m_B(p)`` in bits ``[10p+9:10p+5]``.
Pair A (``in_data[31:24]``) is ``p = 0``.

Branch metrics
~~~~~~~~~~~~~~

The type metric ``T_t(k)`` is the sum of the four pair metrics of type ``t``
of subset ``k`` (0 to 124, 7 bits). The branch metric of subset ``k`` is
``G(k) = min(T_0(k), T_1(k))``.

State metrics and normalisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

State metrics are 10-bit two's complement. One forward step maps the metrics
``S`` before a symbol to those after it::

    S'(s') = min over the 4 branches (s, u) into s' of (S(s) + G(k(s, u))) - S(0)

One backward step maps the metrics after a symbol to those before it::

    S'(s) = min over the 4 branches (s, u) out of s of (G(k(s, u)) + S(next(s, u))) - S(0)

Subtracting state zero's previous metric keeps the numbers small without a
separate search for the minimum.

Let the spread be the largest difference between two state metrics before
normalisation. Branch metrics are at least 0 and at most 124, and any state
reaches any other in two steps, so after two steps from any start the spread
is at most 2 x 124 = 248. A normalised metric is then at least -248 (the state
zero was the largest) and at most 248 + 124 = 372, which fits 10 bits
(-512 to 511). The sums inside a step range from -620 to 744 and are formed
with 11 bits. Their minimum is in range, so it is truncated to 10 bits
without loss.

A frame start loads the forward metrics with state 0 at 0 and every other
state at ``H = 248``. The first step then gives metrics from 0 to 372, and
from the second step on the bound above holds. The backward and acquisition
recursions start from all zero, whose spread is 0.

Stored forward metrics
~~~~~~~~~~~~~~~~~~~~~~

The forward metrics of each symbol are stored as seven differences from state
zero, ``F(s) = S(s) - S(0)`` for ``s`` = 1 to 7, each saturated to 9-bit two's
complement (-256 to 255). Within a frame the difference is at most the spread
(248). Only the first step after a frame start can exceed it (up to 372), and
the saturation covers that case. ``F(s)`` sits in bits ``[9s-1:9s-9]`` of the
64-bit bank word, and bit 63 is 0.

Combining
---------

For a symbol with stored forward differences ``F`` (``F(0) = 0``), backward
metrics ``B`` (the metrics after the symbol) and branch metrics ``G``, the
total of branch ``(s, u)`` is::

    total(s, u) = F(s) + G(k(s, u)) + B(next(s, u))

It lies between -504 and 751 and is formed with 12 bits.

Coded bits
~~~~~~~~~~

The raw LLR of a coded bit is the best total with the bit at 1 less the best
total with the bit at 0::

    raw(b0) = min {total : u & 1 = 1} - min {total : u & 1 = 0}
    raw(b1) = min {total : u & 2 = 2} - min {total : u & 2 = 0}

A positive LLR therefore means that 0 is the more likely value.

Decided subset and uncoded bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decided subset ``k*`` is the subset of the branch with the smallest total,
the lowest branch index winning a tie. The uncoded bits are conditioned on
``k*`` and take both of its types into account::

    raw(b2) = T_1(k*) - T_0(k*)

For the point bits the combiner needs, for each pair ``p``, 1D subset ``X``,
label bit ``i`` (0 to 2) and value ``v``, the metric of the nearest point of
``X`` whose label bit ``i`` equals ``v``::

    m_X,i,v(p) = min(31, min {(x_p - L_X(j))^2 >> 3 : bit i of (j xor (j >> 1)) = v})

These come from the delayed sample, not from the register file. With ``X_t``
the 1D subset of pair ``p`` in type ``t`` of ``k*``::

    U(p, i, v) = min over t of (T_t(k*) - m_X_t(p) + m_X_t,i,v(p))
    raw(b[3+3p+i]) = U(p, i, 1) - U(p, i, 0)

Reading only the more likely type would give a confident but wrong bit when
both types are nearly as likely. Taking both types gives an LLR near zero in
that case.

Scaling and saturation
~~~~~~~~~~~~~~~~~~~~~~

Each raw LLR is scaled by ``LLR_SCALE`` (4 bits, in eighths) and saturated
symmetrically in sign and magnitude::

    magnitude = min(15, (|raw| * LLR_SCALE) >> 3)
    LLR = magnitude if raw >= 0, else -magnitude

The result is 5-bit two's complement from -15 to +15, and LLR ``i`` goes to
``out_llr[5i+4:5i]``. The scale in force is the one that the slot carries (see
the interface document).

Frames
------

A symbol slot with ``in_frame_start`` high starts a frame. It is in the frame,
it is the frame's first symbol, and the frame length in force for the whole
frame is the value of ``FRAME_LENGTH`` at that slot. Each later symbol slot is
in the frame until ``FRAME_LENGTH`` symbols have been counted. The symbol that
completes the count is the frame's last symbol. With ``FRAME_LENGTH`` at 0 a
frame never ends by count. A frame start inside a frame ends the old frame
early, with no last symbol. Symbols that are not in a frame are dropped.

Only in-frame symbols step the recursions. Idle slots, configuration words and
dropped symbols leave every recursion unchanged, so the trellis continues
across them.

Window schedule
---------------

Slots are counted from reset, whatever they carry: the first slot sampled
after reset is slot 0. Window ``w`` holds slots ``w*W`` to ``w*W + W - 1``,
where ``W`` is the ``WINDOW`` parameter (16). Position ``j`` is the slot's
index within its window.

Slot-level algorithm
~~~~~~~~~~~~~~~~~~~~

The reference model computes exactly the following, and the RTL reproduces it
at every slot.

Forward, over all slots in order, with state ``S``: at an in-frame symbol the
input metrics are ``INIT`` (0, H, ..., H) if the symbol is a frame's first and
``S`` otherwise. The input metrics are the symbol's forward metrics, and ``S``
becomes one forward step of them.

Acquisition for window ``w + 1``, over positions ``W - 1`` down to 0, from
``S = 0`` and a restart flag ``Z = 0``; and backward for window ``w``, over
positions ``W - 1`` down to 0, from the acquisition's final ``S`` and ``Z``.
At an in-frame symbol, both use the same rule:

1. The input metrics are all zero if ``Z`` is set or the symbol is a frame's
   last, and ``S`` otherwise.
2. ``S`` becomes one backward step of the input metrics.
3. ``Z`` becomes 1 if the symbol is a frame's first, else 0.

In the backward recursion the input metrics of step 1 are the symbol's
backward metrics ``B``. The restart flag makes the recursion start again from
zero when it steps back past a frame's first symbol into the previous frame,
and the frame's last symbol restarts it too. A frame end that meets a window
edge therefore takes precedence over the hand-off from the acquisition.

The window boundary is treated as the hand-off between acquisition and
backward recursion only. The LLRs of symbol ``m`` combine its stored forward
differences, its backward metrics, its branch metrics and its sample.

Hardware schedule
~~~~~~~~~~~~~~~~~

Period ``t`` is the span of ``W`` cycles in which window ``t`` is written into
the register file. Each unit works on its own window in each period, shifted by
its own pipeline delay:

===========================  ===========  ========  =========================
unit in period t             window       order     register-file slot
===========================  ===========  ========  =========================
write (subset metric unit)   t            natural   t mod 3
forward                      t - 2        natural   (t - 2) mod 3
acquisition                  t - 1        reverse   (t - 1) mod 3
backward                     t - 3        reverse   t mod 3
combiner                     t - 3        reverse
output                       t - 4        natural
===========================  ===========  ========  =========================

Window ``w`` position ``j`` is stored in register-file slot ``w mod 3`` at
address ``j`` when ``floor(w / 3)`` is even and at ``W - 1 - j`` when it is
odd. The register-file address is ``(w mod 3)*W`` plus that address. Windows
``t`` and ``t - 3`` share a slot with opposite mirroring, so in every cycle of
period ``t`` the write of position ``j`` of window ``t`` goes to the entry that
the backward unit reads in that same cycle (position ``W - 1 - j`` of window
``t - 3``). The read is taken from the flops before the clock edge that writes
them, so it returns the old entry.

Cycle schedule
^^^^^^^^^^^^^^

The table gives the rising edge at which each register or bank takes position
``j`` of window ``w``, counted from the edge ``n = w*W + j`` that sampled the
slot. A register-file read has two edges: the port's address register, then
its data register. Every SRAM input comes from a register loaded one edge
before the access.

==============================================  ==============================
step                                            edge - n
==============================================  ==============================
input register                                  0
slot tags into the tag store                    1
subset metric stages                            1, 2
register-file write, sample-bank write          3
forward read (address, data)                    2W + 1, 2W + 2
forward branch metric, state and differences    2W + 3, 2W + 4
forward-bank write                              2W + 5
acquisition read (address, data)                2W + 1 - 2j, 2W + 2 - 2j
acquisition branch metric, state                2W + 3 - 2j, 2W + 4 - 2j
backward read (address, data)                   4W + 1 - 2j, 4W + 2 - 2j
backward branch metric, state and step metrics  4W + 3 - 2j, 4W + 4 - 2j
forward-bank and sample-bank read               4W + 4 - 2j
combiner input register                         4W + 5 - 2j
combiner LLR register                           4W + 11 - 2j
reorder write register, reorder-bank write      4W + 12 - 2j, 4W + 13 - 2j
reorder-bank read                               4W + 14
output register                                 4W + 15
==============================================  ==============================

The tag store reads a slot's tags for the forward unit at ``2W``, for the
acquisition at ``2W - 2j``, for the backward unit and the combiner at
``4W - 2j`` and for the output at ``4W``, each one edge before the unit's
register-file address. From there the tags travel beside the data in flops.

Register file
^^^^^^^^^^^^^

Window ``w + 3`` writes position ``k`` at ``(w+3)*W + k + 3``. The backward
unit's data register takes position ``W - 1 - k`` of window ``w`` at
``w*W + (W - 1 - k) + 4W + 2 - 2(W - 1 - k) = (w+3)*W + k + 3``, the same
edge, from the same address because of the opposite mirroring. The data
register therefore loads the old entry while the entry loads the new one, and
every entry of window ``w`` is read exactly in the cycle that overwrites it.
The acquisition reads position ``W - 1`` at ``n + 4``, and its address register
loads at ``n + 3`` together with the write, so it reads the new entry. The
forward unit reads at ``n + 2W + 2``, after the write and before the overwrite
at ``n + 3W + 3``.

Forward banks
^^^^^^^^^^^^^

Window ``w`` is written into bank ``w mod 2`` at address ``j`` from edge
``(w+2)*W + 5`` (``j = 0``) to ``(w+3)*W + 4`` (``j = W - 1``). The combiner
reads it at address ``j`` from ``(w+3)*W + 5`` (``j = W - 1``) to
``(w+4)*W + 4`` (``j = 0``). The write period ends at the edge before the read
period begins, and window ``w + 2`` starts writing the bank at
``(w+4)*W + 5``, the edge after the read period ends. In every cycle one bank
is written and the other is read.

Sample banks
^^^^^^^^^^^^

Slot ``n`` is written at ``n + 3`` into bank ``n mod 2`` at address
``(n >> 1) mod 256`` and read at ``n + 4W + 4 - 2j``. The write-to-read
distance ``4W + 1 - 2j`` is odd for every ``W`` and ``j``, so the slot read at
any edge has the other parity from the slot written at that edge, and each bank
sees one access per cycle. The distance lies between ``2W + 3`` and ``4W + 1``
(at most 97 for ``W`` from 12 to 24), well within the 512 slots that the banks
hold.

Reorder banks
^^^^^^^^^^^^^

Window ``w`` is written in reverse order into pair ``w mod 2`` at address ``j``
from ``(w+3)*W + 14`` to ``(w+4)*W + 13``, and read in natural order from
``(w+4)*W + 14`` to ``(w+5)*W + 13``. The read period begins in the cycle after
the combiner's last write to the pair and ends in the cycle before window
``w + 2`` writes it again. The pair holds the LLR word, or ``{43'b0, read
data}`` for a configuration read, with bits ``[45:0]`` in the low bank.

Slot tags
^^^^^^^^^

The tag store holds four windows of tags (symbol in frame, frame first, frame
last, configuration read, ``LLR_SCALE``) in flops, indexed by ``w mod 4`` and
``j``, and all of them reset. Slot ``n`` is written at ``n + 1``. Its earliest
read is the acquisition's at ``n + 2`` (``j = W - 1``) and its latest is the
output's at ``n + 4W``, the edge before window ``w + 4`` overwrites it at
``n + 4W + 1``.

Hand-off
^^^^^^^^

The acquisition and backward units read at the same phase, so in period ``t``
both load their state registers for reverse index ``r = W - 1 - j`` at edge
``t*W + r + 5``. At ``r = 0``, the first cycle of the period, the acquisition's
state register holds its result after position 0 of window ``t - 2``, loaded
at ``t*W + 4``. In that cycle the backward unit starts window ``t - 3`` from
that state and its ``Z``, and the acquisition starts window ``t - 1`` from
``S = 0, Z = 0``. Both state registers are enabled in that cycle whatever the
slot carries: on an in-frame symbol they take the step, and otherwise they load
the step's input metrics and ``Z``. The selects of each unit's input
multiplexer are computed a cycle ahead from the next slot's tags and the next
``Z``, so the loop from the state registers through the multiplexer and the
add-compare-select back to the state registers sees registered selects only.

Latency
~~~~~~~

``LATENCY = 4*W + 16`` cycles for every slot (80 at ``W = 16``). The
interface document defines how it is counted. The output register takes slot
``n`` at ``n + 4W + 15 = n + LATENCY - 1`` whatever its position, because the
reorder banks restore natural order. Counted in the period grid, the 16 cycles
beyond the four windows are:

============================================================  ======
stage                                                         cycles
============================================================  ======
input register and subset metric unit, to the register file   3
backward branch metric and state registers                    2
combiner, from its input register to its LLR register         7
reorder write register and bank write                         2
reorder read and output register, to the receiver's edge      2
============================================================  ======

The combiner's part is ``COMBINER_DEPTH`` in the package. The backward data
register loads at the register-file write edge, and the output's reorder read
falls at the same phase as the combiner's bank write, so neither adds a cycle.

Reference model
---------------

The reference model (``model/limonite_model.py``, Python with the standard
library) computes the slot-level algorithm of this document bit for bit, and
around it the frames, the configuration registers, the reset and the output
alignment of the interface document. You give it the input ports for each
rising edge, and it returns the outputs that the receiver samples at that
edge. It reads ``WINDOW`` from the RTL package, so it follows any change of
the parameter. It stops with an error if a state metric leaves -248 to 372 or
a branch total leaves -504 to 751, because such a value would break the widths
derived above.

``python3 model/check_model.py`` checks the model against the line code
(``model/line_code.py``). Noiseless frames must decode with every LLR sign and
decided subset correct, short noisy frames must match a search over all paths
of the trellis, and long noisy and extreme runs must stay within the metric
ranges. To print a slot's internal values for comparison with the RTL, run
``python3 model/limonite_model.py tests/cases/NAME.stim.hex FIRST LAST``.

The bench cases in ``tests/cases`` are written by
``python3 model/make_cases.py``. Regenerate them after any change to the model
or to ``WINDOW``.

Reset, clocking and test
------------------------

There is one clock, ``clk``, and no asynchronous input. ``rst_n`` is sampled
at the clock edge. Every control flip-flop resets synchronously, and every
clock gate is enabled while ``rst_n`` is low, so one cycle of reset clears
all of them. One cycle is therefore the minimum reset length. Datapath
flip-flops and the SRAMs are not reset: every output that depends on them is
masked by a slot tag, and the tags travel in reset flip-flops.

Reset clears every slot tag to 0, in the tag store and in the flip-flops that
carry tags beside the data, so a slot that a reset discarded marks no symbol
and no read in any unit. Outside reset, the clock gate of a pipeline stage is
enabled in exactly the cycles in which the stage takes a slot whose tags mark
a word that the stage carries: a symbol in a frame, or a configuration read
where the stage holds read data beside the LLR combiner.

Clock gates are instances of ``clock_gate`` with ``scan_en`` on the test
enable. Their drive is chosen in the RTL for the load at the SS corner,
because the platform bars ICG cells from repair: ICGx8DC for groups of 40 to
80 flip-flops, ICGx4 and ICGx3 for 24 to 40, and ICGx1 or ICGx2 for a
configuration register or a tag-store slot.

Scan is full and muxed, with 8 chains from ``scan_in[i]`` to ``scan_out[i]``
stitched by placement. The scan flip-flop (SDFH) has only an inverted output,
so every stage inverts the shifted bit.

Physical plan
-------------

The floorplan, pin order, macro placement, power grid and scan insertion are
derived in the Limonite-MAP physical design document, and the clock tree,
routing, finishing and the project's own checks in the Limonite-MAP back-end
document. Their main figures are a core of 178.686 by 89.370 um at 52%
utilization, all 132 pins on the south edge, the sample banks mirrored on the
west edge, the forward banks north of the middle and the reorder banks on the
east edge, a clock tree built at SS with each SRAM clock pin on its own leaf
buffer, and a power grid of M1 and M2 rails, M5 and M6 straps and an M8 and
M9 mesh whose M9 straps are the block's supply pins.
