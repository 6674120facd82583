Limonite-MAP releases
=====================

Release 2.0
-----------

Release 2.0 is a second speed grade of release 1.1: the same function, RTL
and testbench, implemented again from synthesis for a 1.000 ns clock at SS
0.63 V 100 C (1 GHz), with every other target of the specification kept.
Its outline, pins, pin order and M8 and M9 supply straps are those of 1.1,
so the PHY top can place either macro in the same spot. Use 1.1 where the
PHY clock is 850 MHz and 2.0 where it is 1 GHz. 2.0 was signed off only at
1 GHz, and it draws more power than 1.1 (70.4 mW against 59.8 mW on the
workload).

The locked limits of the grade, ``signoff/limonite_map_1ghz.limits.toml``,
are those of 1.x with the functional period at 1.0 ns and 2.36 mW for each
SRAM, the 2 mW of the specification at 850 MHz scaled with the access rate.
The port budgets keep the same time outside the macro (530 ps in, 590 ps
out), since the neighbours do not change with the grade. Shift stays at
5.0 ns.

Status
~~~~~~

Release 2.0 is signed off against the locked limits as they stand from
commit 94e745e, whose size bar is 78,000 synthesized cells (1.5 times the
planned 52,000), by one ``make signoff`` that rebuilt all three releases
from a clean checkout of commit 56f108c and an empty build folder (the run
record "Views SDC reference at SS, and make signoff from an empty build
folder"). The grade's steps passed: the sign-off command with ``SIGNOFF
PASS`` and 30 checks passed (size 50,008 cells of at most 78,000; lock and
record compared), every own check with its planted fault, and the grade's
LEF pins and supply shapes equal to 1.1's. ``signoff run
signoff/limonite_map_1ghz.toml --release`` on the same build gave
``SIGNOFF PASS`` with release true. ``signoff/pending`` is empty.

Figures
~~~~~~~

=================================  ===========================  ============================
figure                             limit                        2.0, run at 56f108c
=================================  ===========================  ============================
setup slack, functional SS         0 or more at 1.000 ns        +23.6 ps (TT +138.7, FF +186.1)
hold slack, SS / TT / FF           0 or more                    +25.7 / +18.1 / +9.3 ps, both modes
setup slack, shift SS              0 or more at 5.0 ns          +2,206 ps
port skew at SS                    at most 50 ps                30.1 ps
static drop, VDD / VSS             at most 3%                   1.39% / 1.52%
SLVT cells                         at most 32%                  0.6% (353 of 59,822)
fill at the floorplan, routed      at most 60%, 70%             52.0%, 58.5%
router violations, DRC             none, none beyond stock      0, 0
power on the workload                                           70.4 mW
=================================  ===========================  ============================

What the grade changes in the implementation, and why, is in the back-end
guide (synthesis, threshold plan, released scripts under the grade's
settings) and the physical design guide (reset tree, fill ceilings, chain
ends). The runs that decided it are runs records 11 to 14.

Known weaknesses of 2.0
~~~~~~~~~~~~~~~~~~~~~~~

- Setup has 23.6 ps to spare at SS, on ``rst_n`` into the enable of
  ``u_branch_rf.g_entry[22]``'s clock gate. The flow's own extraction reads
  that path 14 ps better than sign-off, so the flow's figures are optimistic
  there.
- Hold at FF has 9.3 ps to spare, in both modes.
- The acquisition read port lost 41 ps between the global route and the
  extraction (+95.4 to +53.9 ps), more than any other group.
- The ECO round found one slew violation after routing and took 39 minutes
  to route the two nets of its buffer, since each routing session passes
  over the whole die.
- The released views check prints the released mode SDC's name in two of
  its progress lines, although the grade's wrapper gives it the grade's
  SDC, as its first line says.



Rebuilding 2.0
~~~~~~~~~~~~~~

``make grade-signoff`` rebuilds and signs off 2.0 alone from a clean
checkout: the 1.0 synthesis, floorplan and power grid (the database that
the grade's ``[frozen]`` table starts from), 1.1's source, every grade stage
under ``build/limonite_map_1ghz``, the views, ``signoff run
signoff/limonite_map_1ghz.toml`` and the grade's own checks with their
planted faults. ``make signoff`` runs it after 1.0 and 1.1, and then
compares the grade's LEF with 1.1's. The hand-off views of 2.0
have the names of those of 1.x and are in ``build/limonite_map_1ghz/views``.

Release 1.1
-----------

Release 1.1 adds one configuration register to release 1.0, as a functional
ECO on the routed 1.0 database that keeps its layout:

=======  ================  ======  =======  ================================================
address  name              access  reset    contents
=======  ================  ======  =======  ================================================
0x06     ``FRAME_COUNT``   RO/WC   0        frame starts since reset or the last write,
                                            saturating at 0xFFFF
=======  ================  ======  =======  ================================================

Address 0x06 is no longer a bad address. Nothing else changes: ports,
latency, LLRs, the other registers and reset behave as in 1.0. The
Limonite-MAP interface document gives the register's rules and its rows in
the table of where requests meet.

Status
~~~~~~

Release 1.1 is signed off against the same limits by the same run at
commit 56f108c. ``make signoff`` ran the 1.1 ECO stage on the routed 1.0
database, filled it, streamed the GDS, wrote the views, and signed 1.1 off
with ``signoff/limonite_map-1.1.toml``: ``SIGNOFF PASS``, 30 checks passed
(size 50,008 cells of at most 78,000; lock and record among them). Every
own check of 1.1 passed, with its planted fault. ``signoff run
signoff/limonite_map-1.1.toml --release`` on the same build gave ``SIGNOFF
PASS`` with release true. The figures below come from that run.

ECO figures
~~~~~~~~~~~

================================  ===========================  ==========================
figure                            limit or goal                1.1
================================  ===========================  ==========================
registers changed, added          as the patch needs           18 changed, 17 new
cells added, removed, resized     at most 289, 151, none       259, 79, 0
start cells moved                 none                         0
nets rerouted                     at most 740                  634
router and check markers          none                         0, 0
ECO stage                                                      80 min, 74 of it routing
setup slack, functional SS        0 or more at 1.176 ns        +48.1 ps (1.0: +45.7)
hold slack, functional SS / FF    0 or more                    +24.2 / +6.8 ps (1.0: +7.3)
hold slack, shift SS / FF         0 or more                    +21.1 / +6.8 ps
static drop, worst rail           at most 3%                   1.30%
power on the workload                                          59.8 mW
scan chains                       full scan                    8, chain 1 of 716 flops
================================  ===========================  ==========================

The bound on rerouted nets is what the patch needs: the 572 nets that the
stage takes up, the output nets of the 79 removed gates, and up to about 70
that the routing-check rounds may take up (``signoff/limonite_map-1.1.toml``
gives the count).

Sign-off's ``[frozen]`` check compares the layout with the released routed
database: ports, pins, pin order and outline are kept, no start cell moved,
and the clock tree differs only by the new clock gate and flops. ``equiv``
proved the ECO netlist equal to the patched RTL's synthesis netlist, register
by register, and ``rtl`` compared it with the patched RTL.

Known weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF is +6.8 ps, 0.5 ps less than in 1.0, on
  ``u_input.data_q[15]`` to ``u_config.frame_length_q[15]``. That register
  did not change, but the net from ``data_q[15]`` now also feeds the new
  cones and was rerouted. The ECO's extra hold margin of 10 ps covers only
  the new and changed registers and the next flop on the scan chain.
- The ECO stage routes with every kept wire FIXED. The router does not check
  its own wires against FIXED ones in full (it left a via on a kept wire and
  corner spacing to kept wires unreported), so the stage checks the whole die
  with the router's checker afterwards and counts only markers that the
  released database lacks and that a check of the 6 um box around them
  reports again. On the released database that checker reports 27 markers
  that sign-off does not, and a real fault at one of those places, or one
  that only the whole-die check reports, would go unseen until sign-off.
- The routing sessions do not repeat exactly: builds of the stage on clean
  1.0 builds have left different markers after their first session, and so
  need different numbers of check rounds and sessions. A session can stop on
  a pin without access point (DRT-1231); the next one then takes up that
  pin's net as well. A round allows three sessions, and the stage three
  rounds.
- Each routing session makes one pass over the whole die, about 20 to 30
  minutes for any patch, and a session that stops on DRT-1231 spends about
  20 minutes before it stops.
- The mutant scores of the main bench on the patched RTL are 96.7% and 70%,
  as in 1.0, exactly at the control-logic bar.
- The ``rst_n`` fan-out still gives the worst setup path, +48.1 ps at SS to
  the enable of ``u_branch_rf.g_entry[47]``'s clock gate, and the new clock
  gate adds one more enable on it.

Rebuilding 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~

The 1.0 RTL and flow scripts are unchanged, and ``make signoff`` from a
clean checkout still rebuilds and signs off 1.0 in ``build/limonite_map``
first. It then makes 1.1 in ``build/limonite_map-1.1``: it copies the
checkout, applies ``eco/frame_count.patch`` to the copy (RTL, reference
model, case generator and one more testbench run), synthesizes the patched
RTL with the 1.0 synthesis script, runs the ECO stage on the routed 1.0
database, fills, streams the GDS, writes the views and signs off 1.1 with
``signoff/limonite_map-1.1.toml`` and the project's own checks on the ECO
netlist. ``make eco-views`` and ``make eco-checks`` build and check 1.1
alone, after a 1.0 build. The tracked RTL stays that of 1.0, so
``tb/run_bench.sh`` and ``signoff/limonite_map.toml`` judge 1.0, and the
copy in ``build/limonite_map-1.1/source`` holds the 1.1 RTL and cases.

The hand-off views of 1.1 have the names of those of 1.0 and are in
``build/limonite_map-1.1/views``.

Release 1.0
-----------

Release 1.0 hands the PHY top the ``limonite_map`` detector as a flat ASAP7
hard macro: one 4D symbol per cycle in, 15 saturated 5-bit LLRs per symbol
out, 850 MHz at SS, 180.846 by 91.530 um, with eight SRAMs and about 57,000
placed cells. The Limonite-MAP integration document tells you how to place,
power, clock, time and test it.

Status
~~~~~~

Release 1.0 is signed off against the same limits by the same run at
commit 56f108c, which built every 1.0 stage from an empty build folder and
ran 1.0's steps first. The sign-off command gave ``SIGNOFF PASS`` with 29
checks passed (size 49,851 cells of at most 78,000; lock and record among
them), and frozen, antenna, rebuilt, levels and faults not applicable, and
every one of the project's own checks passed, each of them also failing as
it should on its planted fault. ``signoff run signoff/limonite_map.toml
--release`` on the same build gave ``SIGNOFF PASS`` with 29 checks passed
and release true.

===================================  ==========================  ===========================
figure                               limit                       run at 56f108c
===================================  ==========================  ===========================
setup slack, functional, SS          0 or more at 1.176 ns       +45.7 ps
hold slack, functional, SS / FF      0 or more                   +24.2 / +7.3 ps
hold slack, shift, SS / FF           0 or more                   +21.0 / +7.3 ps
static drop VDD / VSS                at most 3%                  1.19% / 1.30%
placed cells, utilization            about 52,000, 52% at start  58,733, 57.9%
SLVT share                           at most 32%                 0.1%
router violations, DRC beyond        none                        0, 0, clean
stock, LVS
power on the workload                                            59.8 mW
===================================  ==========================  ===========================

The README gives the whole table of targets, and the run record "Closure:
hold at the SRAM inputs and a local ECO round" gives how these figures were
reached. Figures that touch an SRAM rest on the fakeram's typical-only model
and are estimates.

Contents
~~~~~~~~

The hand-off views are built from a checkout by ``make views`` into
``build/limonite_map/views`` and read back by ``make check-views``:

========================================  ===================================================
view                                      file under ``build/limonite_map/views``
========================================  ===================================================
layout                                    ``limonite_map.gds``
abstract                                  ``limonite_map.lef``
netlist                                   ``limonite_map.v``
constraints, functional and shift         ``limonite_map.func.sdc``, ``limonite_map.shift.sdc``
late timing models at SS, TT and FF       ``limonite_map_ss.lib`` and so on
early timing models at SS, TT and FF      ``limonite_map_ss_early.lib`` and so on
parasitics at SS, TT and FF               ``limonite_map_ss.spef`` and so on
========================================  ===================================================

The GDS holds the SRAMs as empty cells, since the platform has no layout for
them. Through a one-instance top, the models gave every timed port within
1.3 ps of flat timing at each corner in the closing run.

The repository holds the RTL and its testbench, the constraints by mode, the
flow scripts, the sign-off configuration, the project's own checks and these
documents:

==================================  ===================================================
document                            contents
==================================  ===================================================
Limonite-MAP specification          line code, arithmetic, window schedule, latency,
                                    reset, clocking and test
Limonite-MAP interface              ports, slots, port timing, configuration registers
                                    and reset, as the testbench checks them
Limonite-MAP physical design        outline, pins, macros, placement by unit, power grid,
                                    scan and clock plan
Limonite-MAP back end               clock tree, routing, ECO, finishing, views and the
                                    project's own checks
Limonite-MAP verification           the testbench runs and what they check
Limonite-MAP integration            what the PHY top needs to use the macro
Design review                       faults found in the plan, their fixes and the tests
                                    that cover them
Runs                                the table of runs and a record of each run that
                                    decided something
==================================  ===================================================

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

With ``FLOW_HOME`` naming the OpenROAD flow scripts and the tools of the
README installed, run from a clean checkout::

    make signoff

It builds every stage from synthesis to GDS and the views, runs the sign-off
command and then the project's own checks with their planted faults. It
prints ``N passed, M failed`` at the end and fails if any step failed. A
``build`` link to a larger disk may be made before the first run.

Detailed routing takes most of the time and memory: 93 minutes with 12
threads for 1.0 and 91 for 2.0 in the run at 56f108c from an empty build
folder, each session holding about 24 GB, and the 1.1 ECO's routing
sessions about 25 GB. Two routing sessions do not fit in the machine's
48 GB together. The stage times of that run, from
``reports/stage_times.txt``, in seconds:

========================  ============  ============
stage                     1.0           2.0
========================  ============  ============
synthesis                 59            59
floorplan, power grid     29            29
global placement          71            72
placement                 36            37
clock tree                86            80
global routing            272           259
detailed routing          5,586         5,479
ECO round                 42            2,290
finish                    144           150
views                     174           183
========================  ============  ============

1.1 took 5,382 s from its source copy to its views, 4,806 of them in the
ECO stage (4,423 in three routing sessions). The sign-off steps are the
three sign-off runs and the project's own checks with their planted faults.
In that run the grade's stages were built beside ``make signoff``'s 1.0
and 1.1 steps, in the same build folder, and the whole took
5 hours 47 minutes; run alone, ``make signoff`` needs about 7 hours, an
estimate from the stage times.

Known weaknesses
~~~~~~~~~~~~~~~~

- Hold at FF has 7.3 ps to spare. A top that times the macro flat may see a
  few ps less.
- ``rst_n`` fans out unregistered over the die and gives the worst setup
  path, from the pin to a register-file clock-gate enable.
- The mutant scores that bind at a release are those of the main bench:
  96.7% of all mutants and 70% of control-logic mutants, exactly at that bar.
  The clock-gate bench that kills the other seven reaches inside the design,
  so it counts only as an extra bench.
- An ECO round costs about 20 minutes of detailed routing for any patch,
  because the router's first pass covers the whole die, and twice that when
  a kept net must be taken up and routed again. Its kept wires stay FIXED in
  the database.
- The timing models are written in the functional mode and hold no scan
  timing. Scan shift must be timed flat.
- The SRAMs are the platform's fakeram macros. Their timing is typical only,
  their power is assumed at 2 mW each and they have no layout, so the timing
  around them, the power and the static drop are estimates, and DRC and LVS
  took them as black boxes.
- Sign-off ran the DRC deck on 38 of the die's 190 windows. ASAP7 has no LVS
  deck, so LVS traced the metal and vias of the GDS to the cells' pins and
  extracted no device. Equivalence and the RTL comparison ran with
  ``scan_en`` at 0, and the scan chains are covered by the project's scan
  flush alone.
