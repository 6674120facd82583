Limonite-MAP release 1.0
========================

Release 1.0 hands the PHY top the ``limonite_map`` detector as a flat ASAP7
hard macro: one 4D symbol per cycle in, 15 saturated 5-bit LLRs per symbol
out, 850 MHz at SS, 180.846 by 91.530 um, with eight SRAMs and about 57,000
placed cells. The Limonite-MAP integration document tells you how to place,
power, clock, time and test it.

Status
------

Release 1.0 is not signed off. Its figures come from the flow at commit
32a20dd, whose routed database was judged before its ECO round. On that
database the sign-off command gave ``SIGNOFF FAIL`` with 28 checks passed
and one failed:

::

    fail hold/func/FF: -0.006537 ns (at least 0), u_forward_metric.write_q[0]$_SDFF_PN0_/QN to u_forward_metric.u_forward_bank0/we_in; 3 of 11757 endpoints miss, by 0.00929 ns in all
    fail hold/shift/FF: -0.006537 ns (at least 0), u_forward_metric.write_q[0]$_SDFF_PN0_/QN to u_forward_metric.u_forward_bank0/we_in; 3 of 11765 endpoints miss, by 0.00929 ns in all

The project's own checks passed on the same database: the scan flush of all
eight chains, the four-state reset check, the layout targets, the register
file and the clock-tree slew. Their planted-fault runs were not repeated on
it. The hold miss at FF stands in ``signoff/pending``, and ``make signoff``
has not yet run to the end on one commit with every check passing. The
earlier complete run, with the flow at 6208e8f, gave ``SIGNOFF PASS`` but
failed the four-state reset check, which 32a20dd fixed.

===================================  ==========================  ===========================
figure                               limit                       flow at 32a20dd, before ECO
===================================  ==========================  ===========================
setup slack, functional, SS          0 or more at 1.176 ns       +39.7 ps
hold slack, functional, SS / FF      0 or more                   +21.7 / -6.5 ps
static drop VDD / VSS                at most 3%                  1.19% / 1.30%
placed cells, utilization            about 52,000, 52% at start  56,766, 57.0%
SLVT share                           at most 32%                 0.1%
router violations, DRC beyond        none                        0, 0, clean
stock, LVS
power on the workload                                            59.6 mW
===================================  ==========================  ===========================

The README gives the whole table of targets, and the run record "Complete
sign-off of the committed flow" gives how these figures were reached.
Figures that touch an SRAM rest on the fakeram's typical-only model and are
estimates.

Contents
--------

The hand-off views are built from a checkout by ``make finish`` and
``make views``:

========================================  ===============  ======================================
view                                      target           file under ``build/limonite_map``
========================================  ===============  ======================================
layout                                    ``make finish``  ``final.gds``, ``final.def``
abstract                                  ``make views``   ``views/limonite_map.lef``
netlist                                   ``make views``   ``views/limonite_map.v``
constraints                               ``make views``   ``views/limonite_map.sdc``
timing models at SS, TT and FF            ``make views``   ``views/limonite_map_ss.lib`` and so on
parasitics                                ``make views``   ``views/limonite_map_ss.spef`` and so on
========================================  ===============  ======================================

The GDS holds the SRAMs as empty cells, since the platform has no layout for
them. The views last written come from the database of the flow at 6208e8f,
because the run at 32a20dd stopped in its ECO round.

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
----------------------

With ``FLOW_HOME`` naming the OpenROAD flow scripts and the tools of the
README installed, run from a clean checkout::

    make signoff

It builds every stage from synthesis to GDS and the views, runs the sign-off
command and then the project's own checks with their planted faults. It
prints ``N passed, M failed`` at the end and fails if any step failed. A
``build`` link to a larger disk may be made before the first run.

Detailed routing takes most of the time and memory: 88 minutes with 12
threads and a peak of 23.8 GB at 32a20dd. Run nothing heavy beside it. The
stage times on this machine, from ``reports/stage_times.txt``:

========================  =================  =================
stage                     flow at 6208e8f    flow at 32a20dd
========================  =================  =================
synthesis                 63 s
floorplan                 6 s
power grid                26 s
global placement          75 s               93 s
placement                 38 s               46 s
clock tree                87 s               114 s
global routing            168 s              270 s
detailed routing          5,159 s            5,270 s
ECO round                 57 s               stopped
finish                    169 s
views                     130 s
sign-off command          614 s              530 s
========================  =================  =================

The run at 32a20dd started from global placement. Its ECO round inserted five
hold buffers and then had to route the whole die again, which would have
taken about an hour, so it was stopped, and the routed database was finished
and judged as it stood. The ECO round at 6208e8f found nothing to repair. The
times of the project's own checks were not recorded. From synthesis to the
views the flow took about 100 minutes, and about two hours with the sign-off
command and the checks.

Known weaknesses
----------------

- Hold at FF misses by 6.5 ps at three endpoints of the database before its
  ECO round, the worst at a fakeram write enable. The misses came from about
  16 ps of hold lost between global routing and extraction, more than the
  10 ps margin kept at global routing. Either the ECO round runs to the end,
  or global routing keeps a larger hold margin at the SRAM inputs.
- The ECO round has not yet run a repair to the end. Each attempt made the
  router work over the whole die, with about 1,000 M1 and M2 spacing
  violations an iteration, and one stopped on DRT-1231.
- Hold margins are thin where they pass: +0.9 ps at FF in the run at
  6208e8f, and +0.9 ps on the sample inputs at FF at 32a20dd. A top that
  times the macro flat may see a few ps less.
- ``rst_n`` fans out unregistered over the die and gives the worst setup
  path, from the pin to a register-file clock-gate enable.
- Seven mutants survive, all on clock-gate enables or reset terms that no
  output shows. The control-logic score sits exactly at its 70% bar.
- The scan flush compares each pattern for 64 cycles beyond the chain's
  length, and under Icarus its per-chain count of compared bits is that
  window, not the chain's length.
- The SRAMs are the platform's fakeram macros. Their timing is typical only,
  their power is assumed at 2 mW each and they have no layout, so the timing
  around them, the power and the static drop are estimates, and DRC and LVS
  took them as black boxes.
- Sign-off ran the DRC deck on 38 of the die's 190 windows. ASAP7 has no LVS
  deck, so LVS traced the metal and vias of the GDS to the cells' pins and
  extracted no device. Equivalence and the RTL comparison ran with
  ``scan_en`` at 0, and the scan chains are covered by the project's scan
  flush alone.
