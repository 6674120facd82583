Limonite-MAP release 1.0
========================

Release 1.0 hands the PHY top the ``limonite_map`` detector as a flat ASAP7
hard macro: one 4D symbol per cycle in, 15 saturated 5-bit LLRs per symbol
out, 850 MHz at SS, 180.846 by 91.530 um, with eight SRAMs and about 57,000
placed cells. The Limonite-MAP integration document tells you how to place,
power, clock, time and test it.

Status
------

Release 1.0 is signed off. Its figures come from one run of ``make signoff``
from a clean checkout of commit f9a8241. The sign-off command gave
``SIGNOFF PASS`` with 27 checks passed and lock, frozen, antenna, rebuilt,
levels, faults and record not applicable, and every one of the project's own
checks passed, each of them also failing as it should on its planted fault.
``signoff/pending`` is empty, and ``signoff run signoff/limonite_map.toml
--release`` on the same database gave ``SIGNOFF PASS`` with 28 checks passed
(record included). Both runs were made in a clean clone beside the
repository, where the lock check had nothing to compare and was not
applicable. ``signoff lock`` in the repository passed.

===================================  ==========================  ===========================
figure                               limit                       commit f9a8241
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
--------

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
----------------------

With ``FLOW_HOME`` naming the OpenROAD flow scripts and the tools of the
README installed, run from a clean checkout::

    make signoff

It builds every stage from synthesis to GDS and the views, runs the sign-off
command and then the project's own checks with their planted faults. It
prints ``N passed, M failed`` at the end and fails if any step failed. A
``build`` link to a larger disk may be made before the first run.

Detailed routing takes most of the time and memory: 116 minutes with 12
threads and a peak of 24.1 GB in the closing run, part of it with other runs
beside it. Run nothing heavy beside it. The stage times of the closing run,
from ``reports/stage_times.txt``:

========================  ============
stage                     commit f9a8241
========================  ============
synthesis                 67 s
floorplan                 6 s
power grid                27 s
global placement          128 s
placement                 45 s
clock tree                109 s
global routing            427 s
detailed routing          6,974 s
ECO round                 48 s (nothing to repair)
finish                    166 s
views                     224 s
sign-off steps            1,551 s
========================  ============

The sign-off steps are the sign-off command and the project's own checks
with their planted faults. From synthesis to the views the flow took about
2 hours 15 minutes, and 2 hours 43 minutes with the sign-off steps.

Known weaknesses
----------------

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
