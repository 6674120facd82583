Views SDC reference at SS, and make signoff from an empty build folder
======================================================================

This record follows the run record "Sign-off of all three releases after
the ECO routing mend for DRT-1231". The limits are the locked files of
commit 94e745e (``cells = 52000``, so the size check bars a synthesized
netlist of more than 78,000 cells).

The mend
--------

In the run at aef64e7, ``make signoff`` passed 9 of its 10 steps. The step
that failed was 1.1's own checks, in the views check::

    FAIL sdc func timing: 114 ports timed, at most 5.22 ps from the source SDC

``constraints/limonite_map.ports.sdc`` budgets the ports against
``at_mean_arrival clk``, which names the register nearest the mean clock
arrival over every corner loaded in the session. The views stage wrote the
func and shift SDCs with SS, TT and FF loaded; the views check times the
source SDC with SS alone, as sign-off's SS session does. The two sessions
named different registers, whose clock arrivals at SS differ, so every
port budget of the written SDC counted from another arrival.

Commit 56f108c changes ``flow/limonite_map/views.tcl``: the func and shift
sessions load SS alone. The grade's views stage sources the same script.
It also changes a comment in ``flow/backend.mk`` and adds the row
``make-signoff`` to ``signoff/pending``. No RTL, constraint, placement,
routing or other stage changed.

The views check before and after
--------------------------------

Before: the views checks of the run at aef64e7 (``make signoff``'s log).
After: a clone of 56f108c whose build folder held copies of that run's
three builds; the func and shift view sessions of each release were run
again with the mended script (``VIEW=func`` and ``VIEW=shift``, 4 threads),
and then each release's views check, by hand, not through make. The
databases, netlists, SPEF and other views are that run's.

=======  ======================  ================  ================
release  item                    before, aef64e7   after, 56f108c
=======  ======================  ================  ================
1.0      ``sdc func timing``     4.66 ps           0.10 ps
1.0      ``sdc shift timing``    0.95 ps           0.42 ps
1.1      ``sdc func timing``     5.22 ps (FAIL)    0.64 ps
1.1      ``sdc shift timing``    0.86 ps           0.31 ps
2.0      ``sdc func timing``     4.35 ps           0.34 ps
2.0      ``sdc shift timing``    1.03 ps           0.00 ps
=======  ======================  ================  ================

1.1's lines, before and after::

    before:
    FAIL sdc func timing: 114 ports timed, at most 5.22 ps from the source SDC
    pass sdc shift timing: 125 ports timed, at most 0.86 ps from the source SDC

    after:
    pass sdc func timing: 114 ports timed, at most 0.64 ps from the source SDC
    pass sdc shift timing: 125 ports timed, at most 0.31 ps from the source SDC

Every other item of the three views checks passed after the mend, as
before it. The written func SDCs now name these registers; the check's
session, which reads the hand-off netlist and SPEF into OpenSTA, names its
own:

=======  ==========================================  ==========================================
release  written SDC, before / after                 check's session (source SDC at SS)
=======  ==========================================  ==========================================
1.0      ``u_forward.first_q[2]`` /                  ``u_combiner.g_stage2[2].value_q[11]``
         ``u_combiner.g_stage2[2].value_q[1]``
1.1      ``u_acquisition.g_reverse.restart_q`` /     ``u_branch_rf.g_entry[28].inverted_q[37]``
         ``u_combiner.g_stage2[2].value_q[20]``
2.0      ``u_input.data_q[6]`` /                     ``u_branch_rf.g_entry[30].inverted_q[6]``
         ``u_subset_metric.entry_q[34]``
=======  ==========================================  ==========================================

The written SDC and the check still name different registers. Timed in the
check's session at SS on the 1.1 views, the two registers of the 1.1 row
have mean arrivals of 231.374 and 231.405 ps, 0.03 ps apart, and late
arrivals of 252.366 and 253.005 ps, 0.64 ps apart, which is the figure of
the check; the old register, ``u_acquisition.g_reverse.restart_q``, has a
mean arrival of 230.888 ps and a late arrival of 247.786 ps, 5.22 ps
before that of the check's register. The views session reads the final database and the check
reads the hand-off netlist, and several registers lie within a few
hundredths of a ps of the mean, so the two can rank them differently.

The run
-------

The build
---------

A clean clone of 56f108c under ``/work``, beside the repository, with
``build`` a link to a new, empty folder under ``/var/cache``. ``make
signoff`` started at 20:03. Beside it, in the same checkout and build
folder, two more make runs built the grade's stages, so that one detailed
routing ran at a time and the grade's routing overlapped 1.0's and 1.1's
sign-off steps:

- ``make grade-global-route`` once 1.0's synthesis had ended (20:05 to
  20:14). It also built 1.1's source copy, which the grade reads.
- ``make grade-views grade-picture`` once the 1.1 ECO stage had saved its
  database (from 23:15).

While the second ran, ``make signoff``'s step loop was held (SIGSTOP) after
it started 1.1's own checks, and let go (SIGCONT) when the grade's stages
were built, so that two makes never built the same stage. ``make
signoff``'s grade step then found every grade stage up to date. OpenROAD
ran with 8 threads and detailed routing with 12, as the make files pin.

Every database of 1.0 and of the grade, from the floorplan to the final
database, is the same byte for byte as in the build of record 17 (``cmp``
of each ``.odb``), so their sign-off figures are as before. 1.1's ECO and
final databases differ, since the ECO's routing sessions do not repeat
exactly.

Stage times
-----------

From ``reports/stage_times.txt`` of each build:

==================================  =========  =========
stage                               1.0        2.0
==================================  =========  =========
synthesis                           59         59
floorplan, power grid               29         29
global placement, placement         107        109
clock tree                          86         80
global routing                      272        259
detailed routing                    5,586      5,479
ECO round                           42         2,290
finish                              144        150
views                               174        183
==================================  =========  =========

1.1, from its source copy to its views: source 7, synthesis 58, cones 160,
ECO edit 124, routing sessions 4,423, checks 259, finish 151 and views
198 s. The ECO stage took 4,806 s.

1.1's ECO stage
---------------

========================================  ========  ==============================================
step                                      seconds   what it did
========================================  ========  ==============================================
edit, placement, repair                   124       259 cells added, 79 removed, 572 nets to reroute
first routing session                     1,688     1,164 violations after the first pass, 0 after
                                                    repair pass 4
check of the released database            57        27 markers
check round 1                             89        4 new markers, 2 confirmed; 15 nets taken up
round 1, session                          1,141     stopped on DRT-1231; took up ``net2841``
round 1, ``_again``                       1,594     16 nets, 257 violations after the first pass, 0
                                                    after repair pass 5
check round 2                             56        0 new markers: no more rounds
last check                                56        0 new markers
========================================  ========  ==============================================

The confirmed markers were corner spacing on M2 between ``net2652`` and
``u_branch_rf.entry[1167]``, and on M4 between ``net2506`` and
``net3264``. Round 1's session stopped at the D pin of
``u_branch_rf.g_entry[10].inverted_q[7]``, as in record 17, and the next
session routed with ``net2841`` taken up. Sessions held up to about 25 GB.
The grade's ECO round added its one buffer and routed the two nets in one
session (61 violations after the first pass, 0 after repair pass 3).

Sign-off
--------

``make signoff``'s ten steps, in order: 1.0's sign-off run, its floorplan
check and planted fault, its own checks, their planted faults, its views
check and its planted views; 1.1's sign-off run and ``make eco-checks``;
and ``make grade-signoff`` with 1.1's LEF. The sign-off command's verdicts::

    SIGNOFF PASS limonite_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS limonite_map-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS limonite_map_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock and record passed in each (record 21 of 21, against the committed
``runs/signoff.csv`` of 56f108c), and the size check read 49,851, 50,008
and 50,008 cells against at most 78,000. 1.0's and 2.0's figures equal
their rows in ``runs/signoff.csv``. 1.1's::

    synth_cells=52091 cell_area_um2=7506.5 wire_length_um=2.9677e+05 power_mw=59.821
    period_ns=1.176 setup_slack_ns=0.048069 hold_slack_ns=0.006831 timed_endpoints=23752

against +48.1 ps, +6.3 ps and 296,763 um in the run at aef64e7. ``signoff
run signoff/limonite_map-1.1.toml --record`` from a second clone of 56f108c
on the same build wrote the new setup slack, hold slack, power and wire
length into ``runs/signoff.csv``. 1.1's ECO limits, from the ``frozen`` and
``goals`` checks: 259 cells added (at most 289), 79 removed (151), 0 moved,
634 nets rerouted (740).

The views checks' SDC lines::

    1.0  pass sdc func timing: 114 ports timed, at most 0.10 ps from the source SDC
         pass sdc shift timing: 125 ports timed, at most 0.42 ps from the source SDC
    1.1  pass sdc func timing: 114 ports timed, at most 0.64 ps from the source SDC
         pass sdc shift timing: 125 ports timed, at most 0.31 ps from the source SDC
    2.0  pass sdc func timing: 114 ports timed, at most 0.34 ps from the source SDC
         pass sdc shift timing: 126 ports timed, at most 0.00 ps from the source SDC

Every own check passed, and each planted fault was rejected. 1.1's
routing check confirmed the moved flop's shorts and failed as it should.
The grade's views check, given 1.1's LEF of this run, found the LEF's
size, 132 pins and 34 supply shapes as released.

``make signoff`` ended ``10 passed, 0 failed`` at 01:50, 5 hours 47 minutes after it started. Beside it, from the same
checkout and build, ``signoff run --release`` for each configuration gave
``SIGNOFF PASS`` with release true (29, 30 and 30 checks passed). The
machine's memory in use peaked at 38.8 GB, with the grade's detailed
routing beside 1.1's sign-off run. ``.ci/run`` from a clean clone of
56f108c with an empty HOME: 13 passed, 0 failed, 724 s.
