Limonite-MAP integration
========================

``limonite_map`` is the soft-output Max-log-MAP detector of one port of the
PHY, and the PHY top holds four of them. Each is a flat ASAP7 hard macro with
one clock, ``clk`` (850 MHz at SS, 0.63 V, 100 C, or 1 GHz in release 2.0),
one synchronous active-low reset, ``rst_n``, and eight SRAMs inside. It takes one 4D symbol per cycle
from the equalizer, which abuts it, and gives the LDPC decoder across the
channel 15 LLRs per symbol at a fixed latency. This guide gives what you need
to place, power, clock, time and test the macro in the top. The function of
every port is specified in the Limonite-MAP interface document.

Figures in this guide
---------------------

The macro is signed off by the run of ``make signoff`` from an empty build
folder at commit 56f108c (run record "Views SDC reference at SS, and make
signoff from an empty build folder"). The figures come from the routed 1.0
database of the closing run of ``make signoff`` at commit f9a8241, which the
run record "Closure: hold at the SRAM inputs and a local ECO round"
describes; the 1.0 database of the run at 56f108c gave the same sign-off
figures to the last digit reported. A few figures were measured on the
earlier database of commit 32a20dd and not again, and their source says so.

Release 1.1 adds the ``FRAME_COUNT`` register by an ECO that keeps the
layout, ports, pins and outline of 1.0. Its timing differs from 1.0 by a few
ps at most: setup at SS +48.1 ps, hold at FF +6.8 ps (run record "Views SDC
reference at SS, and make signoff from an empty build folder"). Its views have the names of those of
1.0 and come from ``make eco-views`` in ``build/limonite_map-1.1/views``.
The other figures of this guide are those of 1.0, and the scan section gives
the chain lengths of both.

Release 2.0 is a 1 GHz grade of 1.1 with the same outline, pins and supply
straps. The section "Release 2.0, the 1 GHz grade" gives the figures in
which it differs.

Each figure below names its source:

=================  ===============================================================
source             meaning
=================  ===============================================================
sign-off           the sign-off command on that database, as the run record gives it
finish             the flow's finish report of that database (flow extraction)
measured           measured for this guide on the same database, as described in
                   "How the figures were measured" below
specification      a limit or assumption of the specification, not a measurement
constraints        the project's constraints, as sign-off reads them
=================  ===============================================================

Every figure that touches an SRAM rests on the fakeram's typical-only model
and is an estimate.

Outline and pins
----------------

The macro is a rectangle of 180.846 by 91.530 um (16,552.8 um2), with its
origin at the lower left. The core is 178.686 by 89.370 um, inset by 1.08 um
on every side. Place the macro unrotated (R0), so that its pins face south
toward the equalizer and the decoder in the order that they expect. A mirror
about the vertical axis would keep the pins on that edge but reverse their
order.

All 132 signal pins are on the south edge, on M5, each 0.024 um wide and
0.5 um deep from the edge. They are evenly spaced at about 1.26 um, in the
order of the interface document. The abstract LEF gives every pin's exact
rectangle.

=====================================  =====  =====================
pins, west to east                     count  x of pin centre (um)
=====================================  =====  =====================
``in_data[31]`` to ``in_data[0]``      32     13.068 to 52.284
``in_valid``, ``in_type``,             3      53.532 to 56.076
``in_frame_start``
``rst_n``                              1      57.324
``clk``                                1      58.620
``scan_en``                            1      59.868
``scan_in[0]`` to ``scan_in[7]``       8      61.164 to 69.996
``scan_out[0]`` to ``scan_out[7]``     8      71.244 to 80.124
``out_valid``, ``out_type``,           3      81.372 to 83.916
``out_frame_start``
``out_llr[0]`` to ``out_llr[74]``      75     85.164 to 178.764
=====================================  =====  =====================

Each input pin drives a single hold buffer beside it, with the port buffer
behind that. Each output pin is driven by a BUFx4_ASAP7_75t_L port buffer.

Supplies
--------

The supply pins are the 1.6 um wide vertical M9 straps of the macro's own
mesh, 17 for each net at a 10.8 um pitch, from y = 1.071 to 90.459 um.

=====  =========================================  ==========================
net    M9 strap, x of left edge (um)              straps
=====  =========================================  ==========================
VSS    1.63 + 10.8 k, from 1.63 to 174.43         17
VDD    4.83 + 10.8 k, from 4.83 to 177.63         17
=====  =========================================  ==========================

Below the M9 straps the grid has M8 straps (horizontal, 1.6 um, 10.8 um
pitch), M7 ties, the M5 and M6 straps of the platform and the M1 and M2
rails. The top must connect every one of the 34 straps to its own mesh. The
static drop of the macro was computed with each strap as an ideal source, so
a strap that the top leaves unconnected makes that figure optimistic.

The specification allows a static drop of 3% per rail over the whole
hierarchy, and the drops of the top and the macro add. The top's share is
therefore what is left above the macro's own drop, measured at the macro's
M9 straps.

=============================  ========  ========  =============
figure                         VDD       VSS       source
=============================  ========  ========  =============
static drop inside the macro   1.19%     1.30%     sign-off
limit over the hierarchy       3%        3%        specification
left for the top               1.81%     1.70%     from the two
power on the workload          59.8 mW             sign-off
=============================  ========  ========  =============

The sign-off drop uses the activity of the testbench's sustained workload and
2 mW for each SRAM, an assumption of the specification, so it is an
estimate.

Clock
-----

``clk`` enters at x = 58.62 um on the south edge. Inside, the pin drives two
BUFx16f buffers, the root of the clock tree near the centre of the core and a
second buffer near the pin. The tree reaches 5,597 registers, 183 clock gates
and the clock pins of the eight SRAMs.

The insertion delay below runs from the ``clk`` pin to the register clock
pins. Balance the top's tree to the mean arrival. The port budgets count from
it, so a top register that launches into ``in_*`` or captures ``out_*``
should be clocked at about that time.

==============================================  ======  ======  ======  ========
figure                                          SS      TT      FF      source
==============================================  ======  ======  ======  ========
insertion, late, least over registers (ps)      214.2   161.6   133.2   measured
insertion, late, mean over registers (ps)       251.8   191.0   158.3   measured
insertion, late, largest over registers (ps)    278.8   217.4   184.9   measured
mean arrival that the port budgets count        231.2   175.8   145.9   measured
from (ps)
SRAM clock pins, late (ps)                      259.1   197.7   164.0   measured
                                                to      to      to
                                                274.9   212.7   179.3
skew over all registers (ps)                    64.6    55.8    51.7    measured
clock-pin slew, worst (ps)                      53.1    47.3    44.9    measured
load on the ``clk`` pin, at most (fF)           14.6    15.0    15.5    32a20dd
slew at the ``clk`` pin (ps)                    55.4    37.8    28.1    32a20dd
==============================================  ======  ======  ======  ========

Late arrivals carry the 5% late derate of the constraints. The mean arrival
is taken as sign-off takes it, midway between the early and the late arrival
of each register, so it is close to the arrival without derates. The slew at
the ``clk`` pin is the one that the constraints assume: a BUFx4_ASAP7_75t_L drives the
pin from an ideal edge. The clock-pin slew at TT stays within the 60 ps that
sign-off allows. If your tree delivers a slower edge than that, the
insertion delay grows and the figures above must be measured again.

Port timing
-----------

The budgets are the time left outside the macro, against the mean clock
arrival at the macro's registers. The ``in_*`` budget serves the equalizer's
output register and wiring, the ``out_*`` budget the channel and the
decoder's input register. For hold, the constraints assume that an input may
change right at the mean clock arrival and that a receiver needs no hold time
beyond it (``-min 0`` on both sides).

===============  =========  ======================  ===================  ==================
ports            mode       budget outside (max)    driver or load       source
===============  =========  ======================  ===================  ==================
``in_*``         both       530 ps                  BUFx2_ASAP7_75t_L    specification
``rst_n``        both       530 ps                  BUFx2_ASAP7_75t_L    specification
``out_*``        both       590 ps                  10 fF                specification
``scan_in*``     shift      2.5 ns                  BUFx2_ASAP7_75t_L    constraints
``scan_out*``    shift      2.5 ns                  10 fF                constraints
``scan_en``      none       held at 0 in func and   BUFx2_ASAP7_75t_L    constraints
                            at 1 in shift
``clk``                                             BUFx4_ASAP7_75t_L    constraints
===============  =========  ======================  ===================  ==================

Each input pin presents 0.47 to 0.71 fF, the input of one BUFx2 and a short
wire. With these budgets the ports have the following worst slack, measured
on the extracted layout:

===============  ==========  ===============  ===============
ports            mode        setup at SS      hold at FF
===============  ==========  ===============  ===============
``in_*``         func        +419.1 ps        +21.9 ps
``out_*``        func        +372.2 ps        +57.7 ps
``rst_n``        func        +45.8 ps         +15.9 ps
``scan_in*``     shift       +2,258.3 ps      +23.6 ps (32a20dd)
``scan_out*``    shift       +2,239.1 ps      +42.2 ps (32a20dd)
===============  ==========  ===============  ===============

The registers on functional port paths are clocked within 26.5 ps of the mean
arrival at SS, against the 58.8 ps (5% of the period) that sign-off allows.

The functional port figures are the flat timing of the final netlist that
``make check-views`` reported in the closing run, one corner a session with
that corner's SPEF. The shift figures were measured on the database of
32a20dd. Note that the input hold margins at FF are the smallest port
figures, so the top must not launch ``in_*`` or ``rst_n`` earlier than the
macro's mean clock arrival.

Reset
-----

``rst_n`` is synchronous and active low, sampled at the rising edge of
``clk``. It must be held low for at least one cycle. What reset clears, and
the first slot after it, are given in the interface document, section
"Reset".

No register stands behind the pin. After its input buffer, ``rst_n`` fans
out through a buffer tree over the whole die to 1,072 endpoints: the reset
logic of 889 flops and the enables of all 183 clock gates, which open while
reset is asserted. This path is the worst setup path of the
macro in the finish report (+43.1 ps at SS, through ten buffers and an
inverter into the enable of the clock gate of register-file entry 47), so
drive ``rst_n`` from a register clocked by ``clk`` close to the
pin, deasserted synchronously, and keep the whole 530 ps budget for that
register and its wire. A reset synchronizer, if the top needs one, belongs
in the top ahead of that register.

Scan
----

Scan is full and muxed, with eight chains, chain *i* from ``scan_in[i]`` to
``scan_out[i]``. Every scan flop is an SDFH, which has only an inverted
output, so every stage inverts. A bit shifted in at cycle *t* leaves a chain
of *L* flops at cycle *t* + *L* - 1, inverted when *L* is odd. Each chain
ends on a flop that ``rst_n`` resets, so ``scan_out`` is known from the first
cycle after reset. After scan shift, reset the macro before its outputs are
used (interface document, section "Reset").

=====  ======  ========  ==============================================  =======================================
chain  flops   inverts   first flop                                      last flop
=====  ======  ========  ==============================================  =======================================
0      699     yes       ``u_input.data_q[30]``                          ``u_window.sample_write_slot_q[2]``
1      700     no        ``u_input.data_q[13]``                          ``u_config.frame_length_q[9]``
2      699     yes       ``u_input.valid_q``                             ``u_input.frame_remaining_q[6]``
3      700     no        ``u_subset_metric.entry_q[34]``                 ``out_frame_start_q``
4      700     no        ``u_tag_store.g_window[2].g_position[6]``       ``u_window.slot_window_q[0]``
                         ``.tag_q[5]``
5      699     yes       ``u_tag_store.g_window[3].g_position[4]``       ``u_tag_store.output_q[11]``
                         ``.tag_q[0]``
6      700     no        ``u_combiner.g_stage6[1].value_q[19]``          ``u_reorder.read_q[3]``
7      700     no        ``out_valid_q``                                 ``out_llr_q[10]``
=====  ======  ========  ==============================================  =======================================

The chains hold all 5,597 flops of the macro. The lengths and end flops are those of the
stitching report of the closing run. The stitch follows the placement,
so a new placement can move a flop to another chain and change each length
by one. Take the lengths from ``reports/scan_chains.rpt`` of the build that
made your views.

In release 1.1 chain 1 holds 716 flops. The ECO put the 16 flops of
``FRAME_COUNT`` (``u_config.frame_count_q``) on it after
``u_branch_rf.g_entry[35].inverted_q[21]``, so its ends are unchanged and,
with an even length, it still does not invert. The macro then has 5,613
scan flops. ``build/limonite_map-1.1/reports/scan_chains.rpt`` gives the
lengths of 1.1.

The macro shifts at 200 MHz (5.0 ns). ``scan_en`` drives the scan muxes of
all 5,597 flops and the test enables of the 183 clock gates, so every gate
passes the clock while it is high. In functional operation hold ``scan_en``
low and ``scan_in`` at 0, as the functional constraints assume. Neither
sign-off mode times ``scan_en``, since each holds it constant. The flow gives
it four functional cycles (4.7 ns) to reach every scan pin, and at SS it
needs more than one: with the 530 ps outside, a one-cycle budget would be
missed by about 215 ps. Change ``scan_en`` at least 4.7 ns (one shift cycle)
before the first clock edge that must see the new value, or with the clock
stopped.

SRAMs
-----

The eight SRAMs are the platform's fakeram macros: two fakeram7_128x64, two
fakeram7_256x32 and four fakeram_32x46, placed as the physical design
document shows. They stand in for real memories, and the following rests on
them:

- Their Liberty is typical only. Sign-off times them at SS and FF with that
  view and a derate of 10% each way. Every path into or out of an SRAM,
  including the hold miss at FF, is therefore an estimate, and the macro
  must be timed again with the real memories' views at every corner.
- They have no layout in the platform. The GDS holds them as empty cells, and
  DRC and LVS took them as black boxes by their LEF pins. The top must merge
  the real layouts before it runs its own DRC and LVS.
- Their power is taken as 2 mW each, so the power and the static drop are
  estimates.
- fakeram7_128x64 ships no simulation model, and the other fakeram models
  merge a write into the old word. The project simulates with its own models
  in ``tb/models``, which the verification document describes.

Each SRAM clock pin has a BUFx12f leaf buffer of its own beside the macro, fed
at the depth of the registers around it.

Routing over the macro
----------------------

The top may route no signal over the macro. The macro routes its signals on
M2 to M7 and carries its mesh on M8 and M9, and the abstract obstructs every
layer from M1 to M9 from x = 1.08 to 180.659 um and from y = 0 to 90.734 um.
That leaves only slivers of the outline free, which the top should not use.
The top reaches the signal pins only from the south, on M5, and meets the
supply straps on M9.

Views
-----

``make views`` writes the views from the final database into
``build/limonite_map/views``, and ``make finish`` writes the final database
and the GDS into ``build/limonite_map``. Each target builds every stage
before it that is out of date.

====================================  ===============  ==================================================
file                                  target           contents
====================================  ===============  ==================================================
``views/limonite_map.gds``            ``make views``   layout, with the SRAMs as empty cells
``views/limonite_map.lef``            ``make views``   abstract with the pins and the M9 supply straps,
                                                       every layer obstructed over the outline
``views/limonite_map.v``              ``make views``   netlist, without taps, fill and decap
``views/limonite_map.func.sdc``       ``make views``   functional constraints with every value resolved;
                                                       the port budgets count from the register nearest
                                                       the mean clock arrival at SS, chosen with SS alone
``views/limonite_map.shift.sdc``      ``make views``   scan shift constraints, likewise
``views/limonite_map_ss.lib``         ``make views``   late timing model at SS, likewise ``_tt`` and
                                                       ``_ff``, each written with only its corner loaded
``views/limonite_map_ss_early.lib``   ``make views``   early timing model at SS (fastest clock-to-output
                                                       paths), likewise ``_tt`` and ``_ff``
``views/limonite_map_ss.spef``        ``make views``   parasitics of the routed wires, likewise ``_tt``
                                                       and ``_ff`` (ASAP7 has one set of extraction
                                                       rules, so the three are the same)
``final.def``, ``final.odb``          ``make finish``  the layout in DEF and as a database
====================================  ===============  ==================================================

Read a corner's late model with ``read_liberty -max`` and its early model with
``read_liberty -min``. The models are written in the functional mode with the
ports' drivers of the constraints, whose delay is then taken off again, so
they hold no scan timing. Time scan shift flat with
``views/limonite_map.shift.sdc``. ``make check-views`` reads every view back and
compares the models with flat timing (``doc/backend.rst``).

Release 2.0, the 1 GHz grade
----------------------------

Release 2.0 is the same function as 1.1 for a 1 GHz ``clk`` (1.000 ns at
SS, 0.63 V, 100 C). Its outline, its 132 signal pins with their layer, size
and order, and its 34 M9 supply straps are those of 1.1: sign-off's
``[frozen]`` check found no change to ports, pins, pin order or outline
against the 1.0 power-grid database, and the grade's views check found the
LEF's pins and supply shapes equal to those of a LEF of that database. Put
the 2.0 macro where the 1.1 macro would go, with the same connections and
supply mesh. Its views have the same names and are in
``build/limonite_map_1ghz/views``, with the timing models written at
1.000 ns. The figures below come from the grade's database of the run at
56f108c (runs record 18), from sign-off unless marked. In that run the
grade's LEF was also found equal to 1.1's in pins and supply shapes.

==============================================  ======  ======  ======  ==========
figure                                          SS      TT      FF      source
==============================================  ======  ======  ======  ==========
setup slack, functional (ps)                    +23.6   +138.7  +186.1  sign-off
hold slack, functional and shift (ps)           +25.7   +18.1   +9.3    sign-off
mean arrival that the port budgets count        229.2   174.2   144.6   sign-off
from (ps)
insertion, least to largest over registers      211.6                   finish
(ps)                                            to
                                                281.4
port registers, furthest from the mean (ps)     30.1    31.0    32.0    sign-off
==============================================  ======  ======  ======  ==========

The port budgets outside the macro are those of 1.x: 530 ps for ``in_*``
and ``rst_n``, 590 ps for ``out_*``, with the same drivers and loads. The
worst port slack, from the flat timing of the final netlist in the views
check:

===============  ==========  ===============  ===============
ports            mode        setup at SS      hold at FF
===============  ==========  ===============  ===============
``in_*``         func        +225.1 ps        +17.3 ps
``out_*``        func        +204.4 ps        +63.1 ps
``rst_n``        func        +23.3 ps         +18.1 ps
===============  ==========  ===============  ===============

``rst_n`` has the least setup margin of any path in the macro, so give it
no more than its 530 ps outside.

The static drop inside the macro is 1.39% on VDD and 1.52% on VSS with
2.36 mW for each SRAM (the specification's 2 mW scaled to 1 GHz), which
leaves 1.61% and 1.48% of the 3% for the top. Power on the workload is
70.4 mW, 1.11 mW of it leakage.

Scan is as in 1.x, with 8 chains of 701 or 702 flops (5,613 in all) whose
ends differ from 1.1's; ``build/limonite_map_1ghz/reports/scan_chains.rpt``
gives them. No chain ends on a port register. The flow gives ``scan_en``
four functional cycles, 4.0 ns at 1 GHz, so change it at least 4.0 ns, or
one shift cycle (5.0 ns) to serve both grades, before the first clock edge
that must see the new value, or with the clock stopped.

Hold at the SRAM inputs is at least +18.0 ps at FF on the flow's
extraction (``u_sample_delay.u_sample_bank0``), against +11.7 ps in 1.0.

How the figures were measured
-----------------------------

The figures marked "measured" were taken on the final database of the
closing run at f9a8241, with the parasitics that the finish stage extracted
from it, and those marked "32a20dd" in the same way on the final database of
that commit, finished without its ECO round. Each corner ran in an OpenROAD session of its
own with the kit's Liberty of that corner (both flavours) and the fakeram
views, the functional or shift constraints of ``constraints/`` and the clock
tree marked as built. The insertion delay is the late arrival of a rising
clock edge at each register clock pin, reported by OpenSTA. At SS it equals
the finish report of the closing run (214.2, 251.8 and 278.8 ps), which
checks the method. Pin loads and slews come from ``report_net`` and the pin properties,
port slacks from the worst path from or to each port group, and the reset's
fan-out from its timing fan-out. The time that ``scan_en`` needs was taken
with the flow's own constraints at SS, the only ones that time it.
