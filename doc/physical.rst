Limonite-MAP physical design
============================

``limonite_map`` is built as one flat ASAP7 hard macro. Its data enter at the
south-west, pass through the register file and the three recursion units in
the middle, and leave along the south-east, so the floorplan is laid out west
to east. The flow is the project's own Tcl, run by Yosys and OpenROAD from
``make``, and it reads the ORFS ASAP7 platform where it is installed
(``FLOW_HOME``). This guide gives the floorplan, the power grid, the scan
chains and the clock plan, with the sizes and margins derived from them.

Running the flow
----------------

Each stage reads the database of the stage before it and writes its own
under ``build/limonite_map``. A stage is redone only when the content of one
of its inputs changes (scripts, constraints, the previous database or the
tools), because ``make`` compares a digest of their contents, not their dates.

================================  =============================================  ==================================
target                            what it does                                   writes
================================  =============================================  ==================================
``make synth``                    flat synthesis, and a hierarchical pass that   ``synth.v``,
                                  counts cells by unit                           ``reports/synth_units.txt``
``make floorplan``                outline, pins, macros, taps, scan flops        ``floorplan.odb``
``make pdn``                      power grid and its connectivity check          ``pdn.odb``
``make global_place``             timing-driven global placement, scan chains    ``global_place.odb``
``make place``                    port buffers, repair, detailed placement,      ``place.odb``, ``reports/place.rpt``,
                                  placement picture                              ``runs/limonite_map.place.png``
``make ci-flow``                  the flow through global placement              as above
``make check-floorplan``          the floorplan and scan targets below           (log only)
``make check-floorplan-fails``    the same check on a copy with one sample bank  (log only)
                                  turned by 90 degrees, which must fail
``make ci``                       the sign-off bench, the flow through global    ``N passed, M failed``
                                  placement, the early sign-off and both checks
================================  =============================================  ==================================

OpenROAD always runs with 8 threads and Yosys with 4, so that two runs of
the same inputs give the same database. Logs are in
``build/limonite_map/logs`` and stage times in
``build/limonite_map/reports/stage_times.txt``. The settings of every stage
are in ``flow/limonite_map/config.tcl``.

Outline
-------

The core is a 2:1 rectangle sized so that the standard cells after synthesis
and scan, and the eight macros, fill 52% of it. ``make outline`` measures the
synthesized netlist (with the synthesis buffers removed, as the floorplan
does, and every flop counted as its scan twin) and writes the sizes as fixed
numbers into ``flow/limonite_map/outline.tcl``. The committed outline was
measured on the first complete RTL and stays fixed while the RTL settles. Run
``make outline`` again at RTL freeze and commit the file.

==========================  ======================  ============================================
quantity                    value                   derivation
==========================  ======================  ============================================
standard cells              6,599.7 um2             49,842 cells after scan
macros                      1,696.9 um2             2 x 361.2 + 2 x 351.1 + 4 x 68.1
core                        178.686 x 89.370 um     (6,599.7 + 1,696.9) / 0.52 = 15,955 um2, 2:1,
                                                    on the 0.054 um site and 0.27 um row grid
die                         180.846 x 91.530 um     core plus 1.08 um (4 rows) on every side
fill at the floorplan       52.0%
==========================  ======================  ============================================

Pins
----

All 132 signal pins are on the south edge, on M5, 0.024 um wide and 0.5 um
deep, in the order of the interface document. The script
``flow/limonite_map/pins.tcl`` finds the ports by query, sorts each bus by
its bit order and spreads them evenly on M5 tracks from 12 um east of the
core's west edge (clear of the sample banks and their hold band) to 1 um from
its east edge. The pitch is 1.265 um.

=====================================  ====================
pins                                   x (um, die)
=====================================  ====================
``in_data[31]`` to ``in_frame_start``  13.07 to 56.08
``rst_n``, ``clk``, ``scan_en``        57.32, 58.62, 59.87
``scan_in[0]`` to ``scan_out[7]``      61.16 to 80.12
``out_valid`` to ``out_llr[74]``       81.37 to 178.76
=====================================  ====================

The sample bus therefore enters under the input stage, the control and test
pins sit under the register file, and the LLR bus leaves under the backward
unit, the combiner and the reorder banks.

Macros
------

``flow/limonite_map/macros.tcl`` finds each SRAM by its master name and
places it from the core size. No fakeram is turned by 90 degrees: its pins
are on the left edge in M4 inside a full M4 obstruction, and its supplies are
M4 stripes, which an M5 strap can only cross when the macro is upright.

==========================================  ===============  ======  ===================  ==================================
instances                                   macro            orient  lower left (core)    reason
==========================================  ===============  ======  ===================  ==================================
``u_sample_delay.u_sample_bank0`` and       fakeram7_256x32  MY      0, 47.35 and 4.39    stacked on the west edge from the
``1``                                                                                     north, pins facing the input stage
``u_forward_metric.u_forward_bank0`` and    fakeram7_128x64  R0      100.06, 67.75 and    stacked from the north edge at 56%
``1``                                                                45.19                of the width, pins facing the
                                                                                          forward unit to their west
``u_reorder.u_reorder_bank0`` to ``3``      fakeram_32x46    R0      172.61, 14.04 to     stacked on the east edge above the
                                                                     50.62                pin band, pins facing the combiner
==========================================  ===============  ======  ===================  ==================================

Heights are snapped to the 0.048 um pitch of the macros' M4 pin tracks.
Stacked macros are 0.96 um apart. When they abutted, the router left an M4
spacing marker at the top pin of each lower bank (``rd_out`` bit 0 of
``u_sample_bank1`` and ``u_forward_bank1``), between its wire and the
obstruction of the bank above, in every one of 64 iterations. The
macros obey these rules, which ``scripts/check_floorplan.tcl`` checks:

- Every macro is inside the core, and along the rows it is flush with the
  core edge or at least 14 um from it and from other macros, so that no short
  row segment loses its taps.
- No macro lies in the 14 um pin band above the south edge where pins are.
  The sample bank stack (84.96 um) leaves 4.39 um below it, west of the first
  pin.
- Rows are cut 2 um around every macro, which keeps its pins and grid
  connections reachable.
- A soft blockage on the pin side keeps global placement out of a band where
  hold buffers for the SRAM inputs fit later. Each fakeram input needs about
  50 ps of hold, about five BUFx2 (0.0729 um2 each). At half density the band
  is 2 um plus 5 x inputs x 0.0729 um2 / (0.5 x macro height): 4.46 um for
  fakeram7_128x64 (73 inputs), 2.73 um for fakeram7_256x32 (42 inputs) and
  5.45 um for fakeram_32x46 (53 inputs). Detailed placement and repair may
  still use the band.

Placement
---------

Global placement is timing driven, at a target density of 0.70. At 0.62 the
placer spread the cells evenly over the whole core, and the global route of
that placement was 575 mm long against 359 mm at 0.70, with 31 ps less setup
slack, so the denser target is used.

No region guides are used, since the placer follows the data flow without
them. The register file's flops settle south-west of the middle (median at 52,
21 um), with the acquisition unit east of them, the backward unit north of
them and the forward unit further north beside the forward banks. The
combiner sits in the east and the tag store along the south-east edge. The
register file lies lower than the plan shows, but its read ports keep 290 ps
or more of slack and the global route shows no overflow over it.

After the scan chains are stitched, every port that switches gets one BUFx4
port buffer, then ``repair_design``, detailed placement, ``repair_timing``
for setup at SS with a margin of 20 ps (left for the clock tree) and a second
detailed placement. The FF corner is loaded for the hold repair that follows
the clock tree. SLVT cells come only from the timing repair, and the stage
stops if they exceed 32% of the cells.

Placement by unit
-----------------

The picture shows the placed database of the flow at commit 32a20dd with each
unit in its own colour. North is up, the SRAMs are the white boxes and the
ticks on the south edge are the signal pins. ``make unit-picture`` draws it
from ``build/limonite_map/place.odb`` into ``doc/limonite_map.units.png``
with ``flow/lib/unit_picture.tcl``.

.. image:: limonite_map.units.png
   :width: 100%
   :alt: placed limonite_map with each unit in its own colour

Flat synthesis keeps the hierarchy only in the names of registers, clock
gates and SRAMs (``u_branch_rf.``, ``u_forward.`` and so on). The script
gives every other cell the unit of the nearest named cell that its output
reaches, walking back from the named cells breadth first and never through a
clock pin. The hold buffers in front of the SRAMs therefore count with the SRAM
wrappers. Clock-tree and port buffers are kept apart, and 95 cells that reach
no named cell are counted with them.

=================================  ============  ======  ==========
unit                               colour        cells   area (um2)
=================================  ============  ======  ==========
input stage                        blue          207     34.1
subset metric unit                 teal          474     65.1
branch-metric register file        orange        7,001   1,328.9
slot tag store                     brown         2,063   350.7
forward recursion                  red           7,722   836.3
acquisition recursion              green         7,311   789.7
backward recursion                 purple        8,111   898.9
LLR combiner                       pink          16,214  2,099.2
window control and configuration   olive         568     89.0
output registers                   dark blue     244     45.3
SRAM wrappers                      grey          1,124   173.2
clock tree, port buffers, others   light grey    225     17.9
total                                            51,264  6,728.5
=================================  ============  ======  ==========

The placement follows the data flow from west to east, although no region
guides it. The input stage and the subset metric unit sit along the south
edge above the sample pins (x = 13 to 56 um), and the register file that
they write fills the south-west quarter. The three recursion units that read
it are stacked around it: the acquisition unit to its east, the backward
unit to its north and the forward unit along the north edge, just west of
the forward banks that it writes. The combiner takes the east half between
the forward banks and the reorder banks, the tag store lies on the south edge
between the register file and the combiner, and the output registers stand
beside the reorder banks above the LLR pins. Window control and
configuration are spread thinly along the south edge, because their
addresses and tags go to every unit.

Two things differ from the plan. The register file lies in the south-west
quarter rather than in the middle of the core, with the acquisition unit to
its north-east instead of below it, and the forward unit reaches it past the
backward unit. The forward read port still keeps the most slack of the three
(386.9 ps at placement). The combiner's delayed
samples come from the sample banks on the west edge, across the whole width
of the core, through the pipeline register that the plan provides for them.

Power grid
----------

The grid is built by ``flow/limonite_map/pdn.tcl``. The block's VDD and VSS
pins are its M9 straps, and signals route on M2 to M7 only.

=======  =========  ===========  ========  ====================================
layer    direction  width (um)   pitch     role
=======  =========  ===========  ========  ====================================
M1, M2   H          0.018        0.54      rails on every row
M5       V          0.12         5.4       the platform's straps
M6       H          0.288        5.4       the platform's straps
M7       V          0.544        10.8      ties M6 to M8
M8       H          1.6          10.8      mesh
M9       V          1.6          10.8      mesh and block pins
=======  =========  ===========  ========  ====================================

Via arrays from M6 to M7 and from M7 to M8 use a cut pitch of 0.078 um, and
from M8 to M9 one of 0.114 um, because pdngen's default spacing breaks the
deck's cut spacing there. The M9 straps start 1.35 um from the west core
edge, so that the last VDD and VSS pair lies over the reorder banks at the
east edge. Each SRAM has a macro grid that ties its M4 supply stripes to the
M5 straps crossing it. Every fakeram is at least 6.08 um wide, so at least one
VDD and one VSS strap of the 5.4 um pitch cross each macro.

The reorder banks get M5 stripes at a 1.08 um pitch and M6 stripes at a
2.16 um pitch of their own, tied to the M7 straps above them. With only the
core straps, the first whole sign-off run measured 7.44% of static drop on
VDD and 3.71% on VSS, all of it at these banks: the east-most VDD M9 strap
was 13 um away, and each bank's current reached the grid through a single M5
strap and M4 stripes of 5 ohm/um. The flow's own analysis on the placed
database, with 2 mW for each SRAM and an activity of 0.2 (34 mW in all), gave
these worst drops:

========================================  ==========  ==========
grid                                      VDD         VSS
========================================  ==========  ==========
M7 to M9 at 21.6 um, macro ties only      7.03%       3.57%
M7 to M9 at 10.8 um                       3.91%       2.21%
and the reorder banks' own M5 and M6      0.93%       1.54%
========================================  ==========  ==========

Signals keep M5 to M7 over the other banks.

The platform gives M8 and M9 no resistance, so the flow sets them to the
extraction rules' 8.4e-3 and 8.9e-3 ohm/um for its own power analysis. The
pdn stage stops if ``check_power_grid`` finds a disconnected shape, and the
global placement stage stops if any supply pin is on no supply net.

Scan
----

Synthesis maps every flop to DFFHQN (DFFHQx4 is barred, because it has no
scan twin). After the floorplan, ``flow/limonite_map/scan_swap.tcl`` replaces
each DFFHQNx\ *n* by SDFHx\ *n* under the same name and ties its SE to
``scan_en``. After global placement, ``flow/limonite_map/scan_stitch.tcl``
stitches 8 chains by location. It cuts the core into 8 strips west to east
with equal numbers of flops, and walks each strip in columns about 5 um wide,
up and down, so that every chain starts and ends near the south edge. The
RTL's constant on ``scan_out`` is removed, and chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``. SDFH has only QN, so every chain inverts.
No chain ends on a synchroniser, since the design has none.

The last flop of each chain is the last one in the walk that synthesis names
as a flop with an active-low synchronous reset (``$_SDFF_PN``,
``$_SDFFE_PN``), moved to the end of the chain. ``scan_out`` then has a known
value from the first cycle after reset, which the four-state reset check
requires. A chain that ended on a combiner data flop left ``scan_out[6]``
unknown for 79 cycles, until data from the unwritten SRAMs was replaced. The
``_PP`` names do not serve, because synthesis also gives them to data flops
that load a constant under some condition (``u_subset_metric.entry_q``, whose
end of chain 0 was unknown in the first cycle).

With the RTL at the time of writing the chains hold 699 or 700 of the 5,597
scan flops each. A scan flop's clock comes through one of 183 clock gates for
5,145 of them. Release 1.1 adds 16 flops on a clock gate of their own to
chain 1, which then holds 716 of 5,613 scan flops.

Clocks and modes
----------------

``clk`` is the only clock: 1.176 ns in the functional mode and 5.0 ns in
scan shift. The constraints are split by clock and interface:

=======================================  ==================================================
file                                     contents
=======================================  ==================================================
``constraints/limonite_map.clock.sdc``   clock, uncertainty (35 ps setup, 8 ps hold),
                                         5% derates, 10% on the typical-only SRAMs,
                                         register-file read path groups
``constraints/limonite_map.ports.sdc``   drivers, loads and the stream port budgets,
                                         against the mean clock arrival
``constraints/limonite_map.func.sdc``    functional mode: ``scan_en`` and ``scan_in`` held
                                         low, ``scan_out`` untimed
``constraints/limonite_map.shift.sdc``   shift mode: ``scan_en`` held high, scan ports at
                                         2.5 ns each side of the 5 ns period
``constraints/limonite_map.flow.sdc``    the flow's constraints: functional period,
                                         ``scan_en`` free with four cycles to settle
=======================================  ==================================================

The read-port path groups ``rf_read_forward``, ``rf_read_acquisition`` and
``rf_read_backward`` run from each port's address register in
``u_branch_rf`` to its data register, named by leaf cells because sign-off
reads the layout flat.

The flow leaves ``scan_en`` free. OpenSTA passes no rising edge through an
ICG cell whose ENA or SE is held at 1, since the kit's Liberty then selects a
conditional arc that only falls. With ``scan_en`` free every gate passes the
clock, so shift paths between gated flops get hold repair in the flow. The
flow's constraints give the paths from ``scan_en`` four functional cycles
(one shift period) for setup, because it only switches between shift and
capture. At one cycle, repair built a chain of over 35 buffers across the
die for its 5,780 loads and missed setup by 153 ps.

The sign-off shift mode holds ``scan_en`` at 1, and it does time every
gated flop. The sign-off command reads a copy of the kit's Liberty in which
that condition is removed from the ICG's falling arc, so the gate's default
arc carries both edges. This was checked on the placed database: timed with
the kit's Liberty and the shift constraints, 9,298 endpoints are
unconstrained; timed with the sign-off command's copy, none are, and scan
hold paths into gated flops, such as ``u_config.slot_word_q[16]`` to the SI
pin of ``u_branch_rf.g_entry[0].inverted_q[0]``, are checked. Every scan
flop is therefore clocked and checked in shift, and the shift SDC keeps
``scan_en`` held at 1.

``rst_n`` carries the same 530 ps budget as the sample stream, since it
comes from the same side. In shift the stream ports keep their functional
budgets in ns.

Clock plan
----------

The clock tree stage is still to be written. The plan it follows:

- The clock enters at ``clk`` on the south edge, 58.6 um from the west.
- The tree is built at SS with clock wires estimated on M5 (19 ohm/um,
  against the platform's 51) and BUFx12 buffers.
- The SRAM clock pins are cut from the net before the tree is built and
  joined to the register tree afterwards, each behind a strong leaf buffer of
  its own (a fakeram clock pin is 25 fF), so that the tree builder makes no
  separate macro tree.
- The constraints are read again once the tree is built, so that the port
  budgets count from the mean clock arrival at the registers.

Checks
------

``scripts/check_floorplan.tcl`` holds the floorplan database and the placed
database to the targets above: the fill at the floorplan (52% within one
point), the outline and its 2:1 shape, macro orientation, placement, gaps,
halos and hold bands, the pin edge and order, signals up to M7 with the
supply on M8 and M9, every flop a scan flop, and 8 complete chains whose
lengths differ by one at most, with every flop on exactly one. It prints one
line for each check and fails if any fails.
``make check-floorplan-fails`` turns ``u_sample_delay.u_sample_bank0`` to
R90 in a copy of the placed database and expects the check to reject it.

Results at placement
--------------------

After ``make place`` on the RTL at the time of writing (SS, placement
parasitics, ideal clocks):

======================  =========  ========  ==============================================
path group              WNS (ps)   TNS (ps)  worst path
======================  =========  ========  ==============================================
clk                     26.4       0         ``rst_n`` through its port buffer, seven
                                             buffers and the reset logic of
                                             ``u_config.drop_count_q[13]``
rf_read_forward         292.7      0         address register to data register
rf_read_acquisition     370.8      0         address register to data register
rf_read_backward        352.3      0         address register to data register
======================  =========  ========  ==============================================

The worst register-to-register path is the backward unit's hand-off
(``u_backward.g_reverse.g_handoff.load_q`` through the state multiplexer and
the ACS adders to ``u_backward.metrics_q``), with 153 ps to spare. The sample
inputs have 533 ps and the LLR outputs 210 ps. The fill is 53.6% after
repair, with 51,492 placed cells, of which 2 are SLVT. A trial global route of
this database (0.25 layer adjustment) used 21% of the M2 to M7 resources with
no overflow, and with its parasitics the slack at SS was -11.1 ps on 62
endpoints, all reached from ``rst_n``, whose unregistered fan-out spans the
die. These figures rest on the typical-only fakeram views and are estimates.

The 1 GHz grade
---------------

Release 2.0 implements release 1.1's RTL again at 1.000 ns in the same
outline, with the same pins and the same power grid, so that it can take the
1.x macro's place. It is built under ``build/limonite_map_1ghz`` by the
``grade-*`` targets of ``flow/limonite_map_1ghz.mk`` and set up in
``flow/limonite_map_1ghz/config.tcl``, which is read after the released
settings. Floorplan, power grid, clock tree, routing, ECO, finishing and
views are the released scripts. Three steps differ: the scan chains'
ends, a reset tree after global placement, and the fast flavour on the
flops and clock gates of the critical paths after placement.

Reset tree
~~~~~~~~~~

At 1 GHz the limiting paths run from ``rst_n`` into the reset logic of 905
flops and the enables of all 184 clock gates. The gates are clocked about
100 ps before the mean flop arrival that the port budget counts from, and an
ICG's enable setup is 88 ps at SS, so an enable path has about 244 ps inside
the macro for the 350 ps of a flop's. The RTL cannot register the reset, and
its budget stays 530 ps, so the network is built as a tree:

=====  =======================  ================================================
level  drivers                  derivation
=====  =======================  ================================================
root   1 BUFx16f (SLVT)         at the ``rst_n`` pin (57.3 um), on the core edge
3      4 BUFx12f                one for each quarter of the loads: the die is
                                cut across its longer side, west and east, and
                                each half again across its own
2      16 BUFx12f               four leaves each, a quarter of a quarter
1      8 BUFx6f, 32 INVx8       at most 16 loads each: the 97 loads of
                                ``rst_n`` and the 300 of its inverse
=====  =======================  ================================================

Each cut halves the loads across the longer side of their box, so the
regions follow where the loads lie rather than a fixed grid, and every
driver stands at the centre of the box of its own loads. Sixteen loads of
about 0.6 fF each and the wire of a leaf's box keep a leaf's delay near
20 ps. Four nodes a branch reached the leaves 136 ps after the pin at
placement, eight 175 ps, because the fewer, longer branch wires cost more
than the saved level (runs record 12). The root and the port's net are kept
from repair, so that neither port buffering nor repair puts a buffer of its
own at the pin. The other cells may be resized or moved by repair as for any
logic.

Fill
~~~~

The outline is 1.x's, so the grade's floorplan check
(``flow/limonite_map_1ghz/check_floorplan.tcl``) holds the die and core to
the 1.0 power-grid database to the database unit, and the fill to ceilings
instead of 1.x's 52% within a point:

==========================  =======  ====================================================
fill                        ceiling  derivation
==========================  =======  ====================================================
after routing, without      70%      the global placement density (0.70) and the
fill and decap                       utilization that repair may reach (0.70), at
                                     which 1.x routed without overflow at 58%
at the floorplan            60%      70% less the 24% growth of cell area from the scan
                                     netlist to routing of a run that misses timing,
                                     about 10 points on 6,600 um2 of cells
==========================  =======  ====================================================

The grade starts at 52.0% at the floorplan, since it synthesizes as 1.1
does. Macros, pins, layers and scan are held by the released check, which
the grade's runs and whose every verdict but its fill window must pass.
``make grade-check-floorplan-fails`` narrows the die of a copy of the placed
database by one site and expects the check to reject it.

Scan chain ends
~~~~~~~~~~~~~~~

The grade stitches as 1.x does, with two differences in
``flow/limonite_map_1ghz/scan_stitch.tcl``. A chain ends only on a flop with
a reset whose output reaches no port, since a port register at a chain's end
also drives the ``scan_out`` wire. A strip without such a flop takes the
nearest one of a neighbour in exchange for its own flop nearest that
neighbour, which the new placement needed in chain 1.
