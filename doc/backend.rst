Limonite-MAP back end
=====================

The back end takes the placed ``limonite_map`` database through the clock
tree, global and detailed routing and one scripted ECO round to the final
database, GDS and hand-off views. Every stage is an OpenROAD session that runs
one script of ``flow/limonite_map``, reads the database that the stage before
saved in ``build/limonite_map`` and saves its own there. The settings of these
stages are in ``flow/limonite_map/backend_config.tcl``, grouped by stage, and
the make rules in ``flow/backend.mk``. As in the front of the flow, a stage is
redone only when the content of one of its inputs changes.

Running the back end
--------------------

Each stage has a make target, and each target builds the stages before it::

    make finish          # clock tree to final database, DEF, netlist and GDS
    make views           # hand-off views of the final database
    make checks          # the project's own checks on the final layout

==================  ================================  ========================  ===================================
target              script                            saves                     report in build/limonite_map/reports
==================  ================================  ========================  ===================================
``cts``             ``cts.tcl``                       ``cts.odb``               ``cts.rpt``, ``cts_skew.rpt``
``global_route``    ``global_route.tcl``              ``global_route.odb``      ``global_route.rpt``, congestion
``detail_route``    ``detail_route.tcl``              ``detail_route.odb``      ``detail_route.rpt``, violations
``eco``             ``eco.tcl``, ``eco_route.tcl``    ``eco.odb``               ``eco.rpt``, violations
``finish``          ``finish.tcl``                    ``final.odb`` and more    ``finish.rpt``
``views``           ``views.tcl``, four sessions      ``views/``                the stage logs
==================  ================================  ========================  ===================================
                                  
OpenROAD runs with 8 threads, and with 12 for detailed routing and the ECO,
which run alone. Each stage's log is in
``build/limonite_map/logs`` and its run time is added to
``reports/stage_times.txt``. On the machine that the flow was written on, with
other work beside it, the whole back end of the 56,000-cell design took about
three hours, most of it in detailed routing, which needs about 21 GB of
memory. Run one detailed routing at a time.

Clock tree
----------

The tree is built at SS, with the SS and FF libraries loaded and the clock
wires estimated on M5 (19 ohm/um, against the platform's default of 51
ohm/um). It is a tree of LVT buffers: ``BUFx16f`` at the root and ``BUFx12f``
below. Registers are clustered 20 to a leaf buffer within 36 um, which keeps
the clock-pin slew at SS near 50 ps, against the 60 ps that sign-off allows
at TT. The trunk gets a buffer at least every 40 um. Without them, one
``BUFx12f`` drove a dozen leaf buffers across half the core, the slew inside
the tree reached 170 ps at SS and the skew over all registers was 98 ps. With
them, the skew is about 48 ps.

The eight SRAM clock pins (25 fF each) are cut from the clock net before the
tree is built, so that the tree builder makes no separate macro tree for them.
After the tree, each is joined to the register tree on a ``BUFx12f`` of its
own, ``clkbuf_INSTANCE``, placed just outside the row halo beside the macro's
clock pin. That buffer is fed from the net that feeds the register leaf
buffer nearest the pin, so the SRAM is clocked at the depth of the registers
around it.

The clock gates are ``ICG`` cells sized in the RTL and barred from repair. The
tree builder treats them as sinks of a tree of their own, apart from the
tree of the registers under no gate, and builds a subtree below each gate. A gate whose registers see more than 60 ps of clock-pin slew
is marked ``over`` in ``cts.rpt``, and such a gate is a finding for the RTL's
gate sizing, since the flow cannot resize it.

Once the tree is built, the stage sets ``::clock_tree_built`` and reads the
flow's SDC again, so that the port budgets count from the mean clock arrival
at the registers. It then repairs setup, then hold with a margin of 5 ps at
SS and FF, and legalises. Each fakeram input needs about 50 ps of hold, so
most hold buffers stand in the bands that the floorplan keeps free on the pin
side of each macro.

``cts.rpt`` gives the clock tree at SS twice, right after the tree and after
repair:

====================  ==================================================================
row                   contents
====================  ==================================================================
``all``               every register: count, least, mean and largest insertion delay,
                      skew and worst clock-pin slew
``root``              the registers under no clock gate
one row per gate      the registers below that gate, named by the gate's instance
one row per SRAM      the macro's clock arrival and clock-pin slew
port registers        the registers on functional port paths, and how far the farthest
                      is from the mean arrival, which sign-off holds to 5% of the period
====================  ==================================================================

Routing
-------

Global routing uses M2 to M7 for signals, with the pins on M1, and M4 to M7
for the clock. The lower layers keep more of their capacity free (55% on M2,
45% on M3, 30% on M4, 15% on M5 and 10% on M6 and M7) to leave room for
detailed routing. With the earlier 35% and 30% on M2 and M3, M2 was half full
and M5 to M7 nearly empty (6%, 13% and 0.2% of their capacity), and detailed
routing met 18,000 violations in its first iteration and took over two hours.
On the same clock tree the higher adjustments moved a quarter of the M2
demand up to M4 to M6, with no overflow and 5 ps less setup slack at SS. The stage repairs slew, capacitance, setup and hold on global-route
parasitics, legalises what moved, and routes those nets again incrementally.
Slew is repaired with a margin of 10%, hold with a margin of 15 ps, and hold
at the SRAM inputs with a margin of 25 ps. The extracted wires took up to 6 ps
more slew on the long scan-enable nets than the global-route estimate, and at
FF they took hold slack away at every kind of endpoint. On the routed database
of commit 32a20dd, with 10 ps of margin everywhere, the loss against the
estimate was 0.6 ps at the median endpoint, 7.3 ps at the 99th percentile and
up to 14 ps on scan hops into the register file, and 1.4 ps at the median
SRAM input and up to 16.9 ps (``u_forward_metric.u_forward_bank0/we_in``, which
then missed by 6.5 ps).

The SRAM inputs lose most because their clock is built differently from the
clock of the flops that launch into them. The estimate puts more wire load on
a flop's clock leaf (20 sinks, 26.3 fF estimated, 21.0 fF extracted) than on
an SRAM's own clock buffer, which drives one pin beside the macro. At
``we_in`` of ``u_forward_bank0`` the launch clock arrived 24.8 ps earlier after
extraction, the data path was 8.0 ps faster, and the SRAM clock only 16.7 ps
earlier. The stage therefore repairs hold with extra uncertainty on the SRAM
clock pins, which replaces the clock's own 8 ps there, so that every SRAM input
leaves global routing with 25 ps (the worst loss measured plus 8 ps), and
takes it off again before its reports. ``scripts/report_macro_hold.tcl`` lists
the hold of every SRAM input on a database, with the global-route estimate or
with a SPEF.

The stage writes the router's congestion report (empty when there is no
overflow), a picture of the routing congestion,
``reports/global_route_congestion.png``, and the overflow over the whole core
and over the register file. The register file's region is the box that holds
the middle 90% of the centres of ``u_branch_rf``'s cells in each direction, so
that the few cells placed out beside the recursion units do not stretch it
over the core.

The stage goes on to detailed routing only with no overflow anywhere, setup
WNS at SS no worse than -25 ps, no hold violation at SS or FF, and at most 32%
SLVT cells. Otherwise it stops with the reason and keeps its database as
``global_route.rejected.odb`` for inspection.

Detailed routing runs on the global routes with 12 threads and at most 64
iterations, on the same layers. On the first routed database it took 2.6
hours with 8 threads and ended with two M4 spacing markers at fakeram output
pins (``u_sample_delay.bank_data[32]`` and ``u_forward_metric.bank_data[64]``),
which no later iteration removed. They lay where two banks abutted, and the
banks are now stacked with a gap. Its violations are in
``reports/detail_route_drc.rpt``. After the database is saved, the stage
extracts the routed wires into ``detail_route.spef`` for the ECO. The
extraction comes last because it drops the router's patches from the
database in memory.

ECO round
---------

The ECO stage times the routed database at SS and FF on the extracted
parasitics and counts slew and capacitance violations and the router's
markers. It times hold twice, with ``scan_en`` held at 0 and at 1, and setup
with it at 0, because sign-off holds ``scan_en`` so in its functional and
shift modes. The paths from ``scan_en`` to the SE pins, which the flow SDC
leaves free for the hold repair before routing, are timed in neither mode. On
the first routed database of the committed flow the only hold miss at FF
(-1.6 ps) was such a path. When nothing fails, the stage saves the database
unchanged as ``eco.odb``. Otherwise it runs one round in two sessions:

#. Repair slew and capacitance, then setup, then hold with a margin of 2 ps,
   on the extracted parasitics, in each ``scan_en`` state where timing is
   involved.
#. Lock every cell that kept its master and legalise, so that only new and
   resized cells move. The stage stops if any other cell moved.
#. Remove the wires of the nets of new and resized cells, and no others, and
   route those nets globally (``global_route -end_incremental``).
#. Write the design as ``eco_fixed.def``, with every wire that stays marked
   FIXED, and the global routes as ``eco.guide``.
#. In a second session (``eco_route.tcl``), read them back, restore the
   supply connection rules that DEF does not carry, and route in detail step
   by step: one pass over the die that routes the open nets, then up to 12
   repair passes around the router's markers.
#. If a marker is left on a kept wire, which the router may not move, take up
   that net as well, write the DEF again and route once more in the next
   session, once in the stage.
#. If the router stops on a pin without access point (``DRT-1231``), take up
   the wires of that pin's net as well, write the DEF again and route in the
   next session (below). Make runs up to three routing sessions
   (``eco_route``, ``eco_route_again`` and ``eco_route_last``); a session
   with no patch left to route ends at once, and the last one must finish.
#. Save ``eco.odb``, extract it and report the figures after the round.

``eco.rpt`` gives the figures before and after the round, the count of cells
added or resized, the nets rerouted, the router's violations after each pass
and the routing time. The kept wires stay FIXED in ``eco.odb`` and in the
final database, which extraction, the GDS and sign-off read as any other wire.
The hold margin is smaller than those of the earlier stages, because the round
should mend only what the extracted wires miss.

The first version of the round rerouted the whole die. Three things made it
do so, and each is now removed:

- It took up the wires of the new cells' row neighbours and of every net in
  the router's report as well (38 nets for 5 hold buffers), so it had more to
  route and more pins to reach.
- Re-read from the database, the wires that it kept were ordinary routed
  wires, and the router checked and ripped them up like its own. Started on an
  unchanged routed database of commit 32a20dd, its first pass reported 348
  violations by 30% of the die, although the same wires had ended their own
  routing with none. Wires marked FIXED are never ripped up, and the checker
  does not report one fixed shape against another.
- The router's own schedule makes its first three passes over every tile of
  the die, whatever is open, at about 15 minutes each with 12 threads, before
  it works only around markers. The stage now calls the router one pass at a
  time (``detailed_route -single_step_dr`` and ``drt::step_dr``): one pass of
  the first kind, which routes the open nets, and then only repair passes.

The one pass over the die and the router's pin access cost about 20 minutes
at any size of patch. Smaller patches cannot route faster with this router,
since it has no command to route within a region. On the routed database of
commit 32a20dd, with its three hold misses at FF, the round added five hold
buffers, moved no other cell, rerouted the 10 nets of the buffers, then took
up the scan-enable net that one of them shorted against and routed it in a
second session. It ended with no router violation and +2.4 ps of hold at FF,
and every other net's wiring was unchanged, in about 41 minutes
(``runs/07_closure.rst``).

Finishing
---------

The finish stage fills every row with decap and filler cells, keeping the
taps, connects every supply pin and saves what follows. The gaps are filled
with the LVT cells, and the SLVT ones serve beside SLVT cells, since the
placer fills a gap only with cells of its neighbours' implant.

===================  ===========================================================
file                 contents
===================  ===========================================================
``final.odb``        the final database, named by ``signoff/limonite_map.toml``
``final.def``        the same layout in DEF
``final.v``          the final netlist, without taps, fill and decap
``final.gds``        the layout streamed from the DEF
``final.spef``       parasitics extracted from the routed wires
``final.lyt``        the KLayout technology used for streaming
===================  ===========================================================

The GDS is streamed with the platform's layer map and the platform's cell
layouts of both flavours, with the cells kept as instances. The platform has
no layout for the fakeram macros, so they stay empty cells in the GDS, and
sign-off's decks take them as black boxes, checked by their LEF pins.

The database and the DEF are written before extraction, because extraction
drops the router's patches. The stage then times SS, TT and FF on the
extracted wires, reports the clock tree, and estimates the static drop at TT
without activity. The platform gives M8 and M9 no resistance, so the flow
sets them to the extraction rules' 8.4 and 8.9 ohm/um before any power
analysis. This drop
is a guide only: sign-off computes the drop from the workload's activity with
2 mW for each SRAM.

Hand-off views
--------------

The PHY top places ``limonite_map`` four times as a hard macro. ``make views``
writes what it needs into ``build/limonite_map/views``:

=============================  ================================================================
file                           contents
=============================  ================================================================
``limonite_map.gds``           layout, a copy of ``final.gds``
``limonite_map.lef``           abstract, with occupied layers bloated
``limonite_map.v``             netlist, without taps, fill and decap
``limonite_map_ss.lib``        late timing model at SS, likewise ``_tt`` and ``_ff``
``limonite_map_ss.spef``       parasitics of the routed wires, likewise ``_tt`` and ``_ff``
``limonite_map.func.sdc``      functional mode, as OpenSTA writes it from
                               ``constraints/limonite_map.func.sdc``
``limonite_map.shift.sdc``     scan shift mode, likewise from ``limonite_map.shift.sdc``
``limonite_map_ss_early.lib``  early timing model at SS, likewise ``_tt`` and ``_ff``
=============================  ================================================================

Each corner's two timing models are written in an OpenROAD session of its
own with only that corner loaded. With several corners loaded, the fast
model would get the slow corner's clock-to-output and hide hold misses at
the top. ASAP7 has one set of extraction rules, so the three SPEF files hold
the same parasitics.

Read the late model for setup and the early one for hold, as OpenSTA does
with::

    read_liberty -max limonite_map_ss.lib
    read_liberty -min limonite_map_ss_early.lib

The two differ only in their clock-to-output arcs. The late model's arcs
hold the slowest path to each output and the early model's the fastest. The
setup and hold values at the inputs are the same in both. A top must derate
the model's arcs as it derates its own cells and leave the check values as
they are.

The models time the functional mode. The session reads
``constraints/limonite_map.func.sdc`` with the corner's extracted wires,
so ``scan_en`` and ``scan_in`` are held at 0 and the models have no check at
those pins. Time scan shift flat with ``limonite_map.shift.sdc``, which
leaves more than 2 ns of slack at every scan port. The session then replaces
what ``write_timing_model`` gives in three ways:

- ``write_timing_model`` sets the SDC's derates aside while it characterizes
  the block. A top's own derates reach the model's arcs, which are cell
  delays, but not the setup and hold values at its inputs. Each check value
  is therefore the margin that OpenSTA finds with the block's derates in
  force: the data arrival from the port to the register, less the capture
  clock's latency, plus the register's setup or hold time.
- ``write_timing_model`` keeps only the slowest path to each output. Each
  clock-to-output table is measured at every load of its axis, without
  derates, the slowest path for the late model and the fastest for the
  early one.
- Every input keeps the driving cell of the constraints (``BUFx4`` on
  ``clk``, ``BUFx2`` on the others), so the clock tree and the first cells
  inside see the slew that flat timing gives them. A top then adds its own
  driver's delay into the model's pin capacitance, so that delay is measured
  with the port's wire replaced by one lumped load, as the top sees it, and
  taken off the arcs and the check values (21.65 ps on ``clk`` at SS).

Without the driver on ``clk`` the tree inside was timed from an ideal edge,
with a slew of 11 to 29 ps at the first two buffers against 57 to 65 ps in
flat timing, and the model's clock arrived about 10 ps early at SS. A slew
set with ``set_input_transition`` overshot the other way, because OpenSTA
adds the wire's own slew to the port's (84 ps at ``clkbuf_0_clk``). With the
driver in place and its delay taken off again, the clock arrivals inside
equal flat timing.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` runs ``scripts/check_views.py``, which reads every view
back and fails where one does not hold:

=====================  ==========================================================================
check                  what it reads and what it compares
=====================  ==========================================================================
``gds``                the GDS in KLayout: exactly one top cell, with the LEF macro's name, and
                       its bounding box equal to the LEF ``SIZE`` at the origin within 1 nm
``lef pins``           the LEF's signal pins against the ports table of ``doc/interface.rst``:
                       the same 132 names
``lef edge``           every shape of every signal pin touches the south edge, inside the macro
``lef layers``         every signal pin shape on M1 to M7
``lef order``          the pins sorted west to east in exactly the interface's order
``lef VDD``, ``VSS``   each supply pin present, with its use, and every shape on M9
``model`` *corner*     each late and early model's nominal voltage and temperature equal those
                       of the kit's Liberty at that corner
``netlist``            the netlist read into OpenSTA with the kit's SS Liberty and the SRAMs'
                       Liberty: it links, has 132 ports, every cell has a Liberty cell and none
                       is a tap, fill or decap
``sdc`` *mode*         the written SDC has no variable or ``source``, reads against the netlist
                       and the SS SPEF without a warning, and gives every port the slack that
                       the source SDC gives it within the tolerance
``models``             port setup and hold through a one-instance top with the late and early
                       models, against flat timing
=====================  ==========================================================================

Flat timing reads the hand-off netlist into OpenSTA with the corner's
libraries, the corner's SPEF and ``constraints/limonite_map.func.sdc``, one
corner a session, and takes the worst setup and hold slack of every port. The
top is a netlist with one instance of ``limonite_map``, read into OpenROAD
with the technology LEF, the block's LEF, the corner's late model
(``-max``), its early model (``-min``) and the kit's buffers for the driving
cells. It is timed with the hand-off
``limonite_map.func.sdc``, in which the port budgets are moved from the
reference register to the clock port by that register's late and early clock
arrival in the flat session, and the path groups and SRAM derates, which name
cells inside the block, are left out. The differences, model less flat, are
tabled by corner and port group. A positive figure means that the top sees
more slack than flat timing.

The tolerance is 5 ps, for the SDC comparison as well. It stays below the
8 ps hold uncertainty, which the top counts on for its own margin. The models
hold scalar setup and hold values, taken at the slew of the constraints'
drivers, so a top whose drivers give another slew will see an input's slack
move by a ps or two.

The source SDC's port budgets count from the register whose clock arrival
lies nearest the mean arrival over the corners loaded in the session
(``at_mean_arrival``). The views stage writes each mode's SDC with SS alone
loaded, as sign-off's SS session and the views check time it, so the written
SDC names a register nearest the SS mean. It need not be the register that
the check's session names: the views session reads the final database, the
check the hand-off netlist, and several registers lie within a few hundredths
of a ps of the mean but differ in their early and late arrivals by a fraction
of a ps. In the run at 56f108c the written SDCs gave every port the source
SDC's slack within 0.10 ps (1.0), 0.64 ps (1.1) and 0.34 ps (2.0) in the
functional mode, and within 0.42, 0.31 and 0.00 ps in shift. In 1.1 the
views session named ``u_combiner.g_stage2[2].value_q[20]`` and the check's
session ``u_branch_rf.g_entry[28].inverted_q[37]``; on the 1.1 views of the
run at aef64e7 their mean arrivals at SS lay 0.03 ps apart and their late
arrivals 0.64 ps apart.

``make check-views`` on the routed database of run 06 (commit 32a20dd,
before its ECO round), with the views of the flow at this commit, gave these
differences in ps, model less flat, before and after the changes above:

======  ======================================  ================  ================
corner  port group                              setup, before     hold, before
                                                and after         and after
======  ======================================  ================  ================
SS      in_data                                 -11.16 / +0.01    +6.29 / -0.01
SS      in_valid, in_type, in_frame_start       -7.86 / +0.00     +6.27 / +0.00
SS      rst_n                                   -1.30 / +0.00     +3.87 / +0.00
SS      out_valid, out_type, out_frame_start    +8.53 / -1.26     +13.87 / +1.11
SS      out_llr                                 +8.71 / -1.26     +13.75 / +1.16
TT      in_data                                 +0.20 / -0.01     +1.66 / -0.01
TT      in_valid, in_type, in_frame_start       +0.21 / +0.00     +1.64 / -0.01
TT      rst_n                                   +1.47 / +0.00     -0.13 / -0.01
TT      out_valid, out_type, out_frame_start    +3.45 / -0.72     +12.84 / +0.61
TT      out_llr                                 +3.66 / -0.75     +12.78 / +0.65
FF      in_data                                 +1.57 / +0.01     -0.84 / -0.01
FF      in_valid, in_type, in_frame_start       +1.56 / +0.00     -0.83 / -0.01
FF      rst_n                                   +2.09 / +0.00     -1.34 / +0.00
FF      out_valid, out_type, out_frame_start    +0.66 / -0.42     +12.00 / +0.38
FF      out_llr                                 +0.84 / -0.44     +11.81 / +0.40
======  ======================================  ================  ================

The scan ports are untimed in the functional mode, flat and through the
model. Every check passed. The GDS and LEF agree at 180.846 x 91.530 um, the
132 pins are in order on M5 at the south edge, VDD and VSS have 17 M9 shapes
each, the netlist links with 56,774 cells, and the written SDC files give the
source SDC's port slack within 0.79 ps (func, 114 ports timed) and 0.19 ps
(shift, 125 ports). The inputs now agree within 0.01 ps. The outputs keep up
to 1.3 ps at SS, in the direction of a slightly later clock-to-output, which
is about what linear interpolation between the table's loads of 5.76 and
11.52 fF gives at the 10 fF of the constraints.

Before the changes, the output hold was 12 to 14 ps optimistic at every
corner, because the single clock-to-output arc held the slowest path. At SS
the inputs and outputs were off together by about 10 ps, because the model
was written with an ideal edge on ``clk`` (see above). Three inputs
(``in_data[13]``, ``in_data[30]`` and ``in_valid``) were up to 8 ps
pessimistic at SS for another reason: their registers head scan chains 0 to
2, and with ``scan_en`` free, as in the flow's constraints from which the
models were written, OpenSTA took the flop's setup time of 16.4 ps in place
of the 8.4 ps that it takes with ``scan_en`` held at 0.

``make check-views-fails`` gives the check a copy of the views with
``in_data[31]`` and ``in_data[30]`` swapped in the LEF and the FF models,
late and early, in place of the SS ones, and a second copy without the TT
early model. On the views above it rejected both: ``lef order``, ``model SS
corner``, ``model SS early corner`` and ``models`` failed on the first, and
the second stopped on the missing file.

The project's own checks
------------------------

These checks cover what sign-off does not measure. Each prints its progress
and ends with a ``PASS`` or ``FAIL`` line, and each fails when it cannot run:
a missing file, a report that it cannot read, or a simulation that does not
finish. ``make checks`` runs all of them but ``check-views``, which
``make signoff`` runs after them.

=========================  ===================================  ============================================================
target                     script                               passes when
=========================  ===================================  ============================================================
``check-scan``             ``scripts/flush_scan_chains``        every chain of the final netlist shifts a pseudo-random
                                                                pattern out after exactly its stitched length
``check-reset-x``          ``scripts/check_reset_x.py``         no control output is unknown after reset, in the RTL and in
                                                                the final netlist
``check-targets``          ``scripts/check_targets.tcl``        SLVT cells at most 32%, utilization at most 70%, insertion
                                                                delay at most 400 ps, skew at most 118 ps over all
                                                                registers and 30 ps under any gate
``check-register-file``    ``scripts/check_register_file.tcl``  no global-route overflow over the register file, and setup
                                                                met at SS with 5% OCV in each read-port path group
``check-clock-slew``       ``scripts/check_clock_slew.py``      every clock-tree pin within the SDC's clock-path transition
                                                                limit, in every mode and at every corner
``check-views``            ``scripts/check_views.py``           every hand-off view reads back and agrees with the layout
                                                                and with flat timing (see `Reading the views back`_)
=========================  ===================================  ============================================================

Scan flush
~~~~~~~~~~

The flush builds the final netlist in Icarus with the SRAM models of
``tb/models`` and the platform's cell models. The platform ships those only
under the ``_R`` names, so ``build/limonite_map/sim/cells.v`` is a copy of
them under the ``_L`` and ``_SL`` names, with a 10 ps delay on every flop
output so that the zero-delay clock-tree buffers do not race the data. With
``scan_en`` at 1, the bench shifts an independent pseudo-random sequence into
each of the 8 chains for twice the longest chain's length plus 64 cycles, and
writes what enters and leaves every chain in each cycle to
``sim/flush/trace.txt``. The script then compares each chain in Python. An
SDFH flop has only QN, so each stage inverts: the bit sent in cycle ``t``
must leave a chain of ``L`` flops in cycle ``t + L - 1``, inverted when ``L``
is odd. The chain lengths come from the stitching report,
``reports/scan_chains.rpt``, and must add up to the netlist's scan flops.

Every output bit from cycle ``L - 1`` on is compared, so each chain is
filled and then emptied at least once. A bit that is unknown is counted
apart and not as compared. A chain passes with no wrong and no unknown bit
and at least ``L + 64`` bits compared, and the script prints for each chain
its length and the bits that it compared:

.. code-block:: text

    pass chain 0: 699 flops, 766 bits compared, 0 wrong, 0 unknown
    pass chain 1: 700 flops, 765 bits compared, 0 wrong, 0 unknown

The bench used to count inside its own loops, and under Icarus the count that
it printed was its compare window (65 or 66 for every chain), not the bits
that it had compared. Counting from the trace in Python avoids that, and the run
on the routed database of run 06 took 2.5 minutes.

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-state simulation runs in Icarus from power-up, with every flop and
SRAM word unknown, on the RTL and on the final netlist. The SRAM models of
``tb/models`` leave every word unknown until it is written. The bench replays
``tests/cases/config.stim.hex``, a reset followed by symbols and configuration
words, and samples ``out_valid``, ``out_type``, ``out_frame_start`` and
``scan_out`` where the receiver does, just before each rising edge. Every
cycle from the first reset edge on must have all of them at 0 or 1.
``scan_en`` is held at 0, so ``scan_out`` shows the last flop of each chain.

Targets of the layout
~~~~~~~~~~~~~~~~~~~~~

SLVT cells and utilization are counted as sign-off counts them: standard
cells without taps, fill, decap and macros, and cells, taps and macros over
the core. The insertion delay is the clock's late arrival at each register's
clock pin at SS on the extracted wires. The bars on it are the flow's own
targets: a tenth of the period over all registers, since the tree builder
balances the gated branches against the free ones only coarsely and repair
absorbs the rest, and 30 ps under any one gate, whose registers share a local
tree. The check lists every gate's figures.

Register file
~~~~~~~~~~~~~

The overflow comes from the congestion report of the last global route,
against the register file's region as defined above. The read ports' setup is
timed at SS on the extracted wires in the functional mode, with the 5% derates
set again by the check.

Clock-tree slew
~~~~~~~~~~~~~~~

The check reads the flow's SDC, each sign-off mode's SDC and the files that
they source for ``set_max_transition -clock_path``. None of them sets one, so
the check reports that there is no clock-path limit to measure and passes,
and clock-pin slew is left to sign-off's clocks check (60 ps at TT). When an
SDC sets such a limit, the check measures, in a session for each limited mode
and for SS, TT and FF, the slew at every pin of the clock network (buffers,
gates, muxes and the register and macro clock pins) and fails on any pin over
the limit or without a slew. With a planted 5 ps limit it measured 7,745
pins of the tree in the functional mode at SS. Note that the slew inside the
tree is higher than at the clock pins: before the trunk was buffered it
reached 170 ps at the inputs of the leaf buffers and of the SRAM clock
buffers at SS.

Checks shown to fail
~~~~~~~~~~~~~~~~~~~~

Each check has a target that plants a bad input in a copy under ``build`` and
expects the check to fail:

===============================  ===============================================================
target                           planted fault
===============================  ===============================================================
``check-scan-fails``             the first scan flop of the netlist takes its scan input from 0
``check-reset-x-fails``          the output buffer of ``out_valid`` reads an unknown value
``check-targets-fails``          every second standard cell swapped to its SLVT twin
``check-register-file-fails``    one overflowed gcell across the die in the congestion report
``check-clock-slew-fails``       the functional SDC limits clock-path transition to 5 ps
``check-views-fails``            ``in_data[31]`` and ``in_data[30]`` swapped in the LEF, and the
                                 FF model in place of the SS model
===============================  ===============================================================

Functional ECO: release 1.1
---------------------------

Release 1.1 adds the ``FRAME_COUNT`` register as a functional change to the
routed 1.0 database, which keeps its layout. The 1.0 RTL and scripts stay as
released, so ``make`` still rebuilds and signs off 1.0 in
``build/limonite_map``. The change itself is the patch
``eco/frame_count.patch``, and ``flow/eco.mk`` builds 1.1 beside 1.0 in
``build/limonite_map-1.1``:

==================  ======================================  ===============================================
target              script                                  result
==================  ======================================  ===============================================
``eco-source``      ``eco_source.py``                       ``source/``, a copy of the checkout with the
                                                            patch applied and its cases regenerated, and
                                                            ``design.json``, which names the copy's files
``eco-synth``       ``synth.tcl`` (the 1.0 script)          ``synth.v``, the patched RTL synthesized
``eco-cones``       ``eco_generic.tcl``, ``eco_json.tcl``,  ``cones.json``, the changed and new registers
                    ``eco_cones.py``                        and their fan-in cones
``eco-functional``  ``eco_functional.tcl``,                 ``eco.odb``, the patched and routed database
                    ``eco_route.tcl``
``eco-finish``      ``finish.tcl``                          ``final.odb``, ``final.gds``, ``final.v``
``eco-views``       ``views.tcl``                           ``views/``, as for 1.0
``eco-checks``      the project's own checks                scan flush, reset check, targets, clock slew
                                                            and views of 1.1, and the routing check's
                                                            planted short (``eco_plant_short.tcl``)
==================  ======================================  ===============================================

No tool computes a functional patch, so the ECO finds one in three steps.

#. Technology mapping restructures logic across the whole netlist on any
   change: of the released and patched netlists after synthesis, 2,201
   register inputs differ in structure although one configuration register
   was added. The registers that the patch changes are therefore found in
   generic gates, ahead of mapping. ``eco_generic.tcl`` elaborates both RTLs
   as ``synth.tcl`` does up to technology mapping, and Yosys proves every net
   of the same name equal in both (``equiv_make``, ``equiv_simple``). The
   nets left unproven are where the patch changes a function: here the read
   multiplexer's 16 bits and the bad-address decode.
#. ``eco_cones.py`` takes as changed every register whose generic fan-in
   cone holds such a net or a new register: the 16 bits of the read data
   register ``slot_word_q``, ``STATUS.BAD_ADDRESS`` and the clock gate of
   ``STATUS``. The new registers are the 16 bits of ``frame_count_q`` and
   their clock gate. It then walks back from the inputs of these 35
   registers in the patched synthesis netlist to the registers, ports and
   macros that both netlists have, which match the database by name.
#. ``eco_functional.tcl`` copies those cones into the released routed
   database. Registers keep their synthesis names, as scan flops like the
   others, and gates get an ``eco_`` prefix. Each changed register's inputs
   move to its new cone, and the gates that are left without a load are
   removed, then theirs.

The stage then places the new cells at the mean of their pins and legalises
them with every other cell locked, and stops if a kept cell moved. The new
clock gate is hung on the clock leaf net of the nearest clock gate, and the
new flops on the new gate. Reset and scan-enable inputs join the nearest
branch of those ports' buffer trees. The 16 new flops are put on the chain of
the nearest kept scan flop, right after it, in a nearest-neighbour order, and
``reports/scan_chains.rpt`` of the ECO build gives that chain its new length,
which the scan flush reads. Timing repair follows on the released extraction,
with 10 ps of extra hold margin at the clock pins of the new and changed
registers and of the next flop on the chain, whose wires are only estimated
until they are routed. Every other path is repaired only where it fails. The
wires of every net on a new or resized cell and of every net that lost a pin
are taken up, and ``eco_route.tcl`` routes them as in the 1.0 ECO round, with
every other wire kept FIXED.

The router does not check a FIXED wire against a cell's metal, so kept
wires could run through the new flops' own M1 and M2, and it can put a new
via on a kept M2 wire without reporting the short. The stage therefore also
takes up every kept net whose wires cross a new cell on M1 or M2
(``eco_overlaps.py`` reads them from a DEF), and ``eco_check.tcl`` then
checks the whole die with the router's checker (``drt::check_drc``) in eight
strips. The checker's result depends on the gcell grid: on the routing grid
of 0.57 um it reports about 800 markers on the released database, which
sign-off passed, and on a 1.8 um grid 27. The check runs on the 1.8 um grid
and puts the routing grid back, and counts as new only the markers that the
released database lacks at the same place.

The strip check also reports markers that depend on the box checked, such
as end-of-line markers inside one net's own continuous wire with no other
net named, which the router does not report and a check of a small box
around them does not report either. So every new marker is checked again in
a box that reaches 3 um beyond it, and counts as confirmed only if that
local check reports it again with the same type and box. A fault between two
shapes lies inside that box with both of them.

The router does not see corner spacing against a FIXED wire either: a net
taken up for such a marker can come back beside the next kept wire of the
same row. The stage therefore runs up to three rounds, each a check and its
routing sessions, before the last check. A check between sessions that
confirms no marker ends the rounds; otherwise it takes up the nets of every
new marker, confirmed or not, and every other signal net with a wire on a
confirmed marker's layer (both metals of a via layer) within 0.25 um of it,
so that the router routes as its own the neighbours that it would otherwise
miss. The last check stops the stage on any confirmed marker. ``make
eco-check-route-fails`` moves the first new ``FRAME_COUNT`` flop two sites
over its wires in a copy of the ECO database, where the local check confirms
shorts on M1, M2 and V1, and the last check must fail.

A routing session can stop with ``DRT-1231``, a pin without access point,
on a net that it does not route: a net that an earlier session routed stays
FIXED, and a round opens only the nets of its markers and their neighbours.
The sign-off command's notes on closing (asap7, at 20,000 cells and more)
report the same stop in an ECO on a routed block, and its cure: destroy
those nets' wires too and route again. A session that stops so reads the
pins from its own log (the error carries only its code), takes up the wires
of each pin's net beside the nets left open, and writes the patch again for
the next session. The router writes its wires to the database only when its
last step ends, so the database still holds the patch as read; the session
checks that net by net first, and stops the stage if a named pin's net has
no wire to take up or if it is the stage's last session. The same three
sessions serve every ECO routing step: 1.0's and 2.0's ECO rounds, the first
routing of 1.1 and each of its check rounds. The routing sessions do not
repeat exactly, so the markers after the first session, and with them the
rounds and sessions that the stage needs, can differ from one build to the
next.

The sign-off configuration ``signoff/limonite_map-1.1.toml`` includes the
same limits, names the copy's RTL and testbench, and compares the layout with
the released ``build/limonite_map/eco.odb`` in its ``[frozen]`` table: ports,
pins, pin order and outline are kept, no start cell moves, and the clock tree
is kept but for the new clock gate and flops. The removed gates are listed
there with their reason. Its equivalence check compares the final netlist
with the patched synthesis netlist, register by register.

The 1 GHz grade: release 2.0
----------------------------

Release 2.0 is release 1.1's RTL implemented again from synthesis at
1.000 ns, in 1.x's outline and with its pins, so that the PHY top can take
either macro in the same place. Its RTL, testbench and cases are 1.1's as
``make eco-source`` writes them, and ``flow/limonite_map_1ghz/grade_design.py``
writes the grade's ``design.json`` from 1.1's with the clock at 1.0 ns. The
1.x RTL, constraints, scripts and sign-off configurations are unchanged, so
``make signoff`` still rebuilds and signs off 1.0 and 1.1, and then the
grade.

===========================  =================================================  ======================================
target                       what it does                                       writes, under build/limonite_map_1ghz
===========================  =================================================  ======================================
``grade-source``             1.1's source, and the grade's ``design.json``      ``design.json``
``grade-synth`` to           the stages of 1.x in the same order, each          ``synth.v`` to ``final.odb``,
``grade-finish``             redone when the content of its inputs changes      ``final.gds``, ``final.v``
``grade-views``              the hand-off views, a session for each corner      ``views/``
                             and each mode
``grade-ci-flow``            the flow through global placement                  ``global_place.odb``
``grade-measure-STAGE``      the worst path of each group on a stage's          (log only)
                             database, one SS session
``grade-checks``             the project's own checks of the final layout       (logs only)
``grade-signoff``            everything above from a clean checkout, with the   ``N passed, M failed``
                             1.0 power grid that ``[frozen]`` starts from, the
                             sign-off command and every own check with its
                             planted fault
===========================  =================================================  ======================================

OpenROAD runs the grade with 8 threads, and detailed routing and the ECO
round with 12, as for 1.x.

Released scripts under the grade's settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage of the grade is a two-line script in ``flow/limonite_map_1ghz``
that sources ``released.tcl`` and then the released script of the same
stage, unchanged. The released scripts name their settings and mode
constraints by path, so ``released.tcl`` wraps ``source`` and ``read_sdc``:
after ``flow/limonite_map/config.tcl`` (or ``backend_config.tcl``) it reads
the grade's file of the same name, it reads the grade's
``scan_stitch.tcl`` in place of the released one, and it reads
``constraints/limonite_map_1ghz.*.sdc`` wherever a released script or
check reads ``constraints/limonite_map.{flow,func,shift}.sdc``. The grade's
SDCs source the released clock and port files, whose period is a variable,
so the clocks, derates, read-port groups and port budgets are 1.x's
constraints at the grade's period. Three stages add a step after the
released script and save the stage again: global placement builds the reset
tree, placement gives the flops and clock gates of the critical paths the
fast flavour, and the stitching is the grade's (see the physical design
guide).

Synthesis
~~~~~~~~~

The grade synthesizes with the released script, ABC's area script
(``map -B 0.9``, which maps for delay with area recovery) at ``-D 1000``. A
delay mapping with ABC's speed script (``&syn2``, ``&if``, ``&synch2``,
``&nf``) added 1.3% of area at synthesis but none at the floorplan, and
took 87 to 136 ps from the acquisition and backward loops at placement, so
it was not adopted (runs record 11).

Threshold plan
~~~~~~~~~~~~~~

Standard cells are LVT, and SLVT where a path needs it, by two rules:

- after placement repair, every flop and clock gate on the worst path to an
  endpoint with less than 100 ps of setup slack at SS takes its SLVT twin
  (``fast_flops.tcl``), since the flow keeps flops and clock gates from
  repair's sizing (``SDF*``, ``ICG*`` are dont-use) and an LVT ICG's enable
  setup is 77 to 85 ps where the SLVT one's is 59 to 72;
- repair's own flavour swap, on the gates of paths that it repairs, and
  the reset tree's buffers.

``scripts/check_targets.tcl`` counts the share on the final layout against
the specification's 32%.

Constraints
~~~~~~~~~~~

===========================================  ===========================================================
file                                         contents
===========================================  ===========================================================
``constraints/limonite_map_1ghz.flow.sdc``   1.0 ns clock, the stream and scan budgets of 1.x, and
                                             ``scan_en`` free with four functional cycles (4.0 ns) to
                                             settle, within the 5 ns shift period
``constraints/limonite_map_1ghz.func.sdc``   functional mode at 1.0 ns: ``scan_en`` and ``scan_in`` held
                                             low, ``scan_out`` false in this mode only
``constraints/limonite_map_1ghz.shift.sdc``  the released shift mode, whose 5 ns period every grade keeps
===========================================  ===========================================================

The port budgets outside the macro are 1.x's, 530 ps in (``rst_n`` too) and
590 ps out, since the neighbours do not change with the grade.

Checks of the grade
~~~~~~~~~~~~~~~~~~~

The grade runs every own check of 1.x on its layout, each released check
under the grade's settings (``check.tcl``), with the same planted faults,
and two of its own:

==================================  ==========================================================================
target                              passes when
==================================  ==========================================================================
``grade-check-floorplan``           die and core as in the 1.0 power-grid database, fill under its ceilings
                                    at the floorplan and after routing, and every other verdict of the
                                    released floorplan check
``grade-check-views``               every view reads back as for 1.x, and the LEF's size, signal pins and
                                    supply shapes equal those of a released LEF: 1.1's in ``make signoff``,
                                    otherwise one written from the 1.0 power-grid database
``grade-check-floorplan-fails``     rejects a copy of the placed database whose die is one site narrower
``grade-check-views-fails``         rejects a copy of the LEF with one VDD strap moved by 0.108 um
==================================  ==========================================================================

The sign-off configuration ``signoff/limonite_map_1ghz.toml`` includes the
grade's locked limits and has a ``[frozen]`` table whose start is
``build/limonite_map/pdn.odb``, keeping ports, pins, pin order and outline.
