Sign-off of all three releases after the ECO routing mend for DRT-1231
======================================================================

This record follows the run records "Sign-off under the planned size of
52,000 cells" and its sequel "2.0, and a third 1.1 attempt". The limits are
the locked files of commit 94e745e (``cells = 52000``, so the size check
bars a synthesized netlist of more than 78,000 cells).

The mend
--------

Three rebuilds of the 1.1 ECO stage had stopped in the routing session of
their first check round with::

    [ERROR DRT-1231] Pin u_branch_rf.g_entry\[10\].inverted_q\[7\]$_DFF_P_/D does not have access point

That pin is on ``net2841`` (49 pins), which the stage's first session
routes and which the check rounds kept FIXED. Commit aef64e7 changes
``flow/limonite_map/eco_route.tcl`` and the make files that run it, and
nothing else:

- The routing steps run inside ``catch`` with the log teed to a string,
  since the error that the router raises carries only its code. A session
  that stopped on DRT-1231 reads each named pin from its log, checks that
  the database still holds the patch as read (the router writes its wires
  to the database only when its last step ends), takes up the wires of each
  pin's net beside the nets left open, writes the patch again and ends. It
  stops the stage instead if a named pin's net has no wire to take up, or
  if it is the step's last session.
- Each ECO routing step now runs up to three sessions, ``NAME``,
  ``NAME_again`` and ``NAME_last`` (``ECO_ROUTE_LAST=1``): 1.0's and 2.0's
  ECO rounds, 1.1's first routing and each of its three check rounds. A
  session with no patch ends at once; the last may not leave one.

The change is an input of all three ECO stages, so each was redone. A run
of the session on a copy of the failed round's patch, with
``detailed_route`` replaced by a procedure that raises DRT-1231 for that
pin, took up ``net2841`` and wrote the patch; run again, it stopped with
"has no kept wire to take up", and with ``ECO_ROUTE_LAST=1`` it stopped
with "the stage's last session stopped". Those were runs by hand, not
tests in the tree.

The build
---------

A clone of aef64e7 beside the repository under ``/work``, with ``build``
a link to a folder that held copies of the builds of the earlier records:
1.0 whole and 1.1 up to its failed ECO stage from a clean checkout of
94e745e, and the grade from the global route of that checkout on. No input
of any stage before the ECO stages differs between 94e745e and aef64e7, so
make redid none of them. One detailed routing session ran at a time.

1.0 and 2.0
-----------

``make eco`` (1.0) and ``make grade-eco`` (2.0), then ``make finish views
route-picture`` and ``make grade-finish grade-views grade-picture``:

===========================  ============  ==========================================
stage                        seconds       result
===========================  ============  ==========================================
1.0 ECO round                55            nothing to repair, database unchanged
1.0 routing sessions         0, 0, 0       nothing to route
2.0 ECO round                81            one buffer, two nets
2.0 first routing session    2,441         ``repair pass 3 left 0 violations``
2.0 later sessions           0, 0          nothing to route
===========================  ============  ==========================================

Both ECO databases equal those of the earlier runs byte for byte: the
digests of the finish stages, which hash them, did not change, so make
redid neither finish nor views. 2.0's session::

    eco route: 2 nets to route, 60200 kept as routed
    eco route: first pass left 61 violations
    eco route: repair pass 3 left 0 violations
    eco route: detailed routing took 2366 s

1.1
---

``make signoff`` ran the 1.1 ECO stage first, since its sign-off needs it.
The stage, from ``reports/stage_times.txt`` and ``reports/eco.rpt``:

=================================  ========  ================================================
step                               seconds   what it did
=================================  ========  ================================================
edit, placement, repair            110       259 cells added, 79 removed, 572 nets to reroute
first routing session              1,669     1,161 violations after the first pass, 0 after repair pass 2
``_again``, ``_last``              0, 0      nothing to route
check of the released database     61        27 markers
check round 1                      105       8 new markers, 2 confirmed; 17 nets taken up
round 1, session                   1,177     stopped on DRT-1231; took up ``net2841``
round 1, ``_again``                1,540     18 nets, 295 violations after the first pass, 0 after repair pass 2
round 1, ``_last``                 0         nothing to route
check round 2                      77        2 new markers, 1 confirmed; 11 nets taken up
round 2, session                   1,128     stopped on DRT-1231; took up ``net2841``
round 2, ``_again``                1,508     12 nets, 244 violations after the first pass, 0 after repair pass 2
round 2, ``_last``                 0         nothing to route
check round 3                      57        0 new markers: no more rounds
round 3, sessions                  0, 0, 1   nothing to route
last check                         58        0 new markers
=================================  ========  ================================================

The stage took 7,493 s, 7,022 of them in routing sessions; each session
held about 24 GB. The confirmed markers were corner spacing on M2 between
``net3151`` and ``net6631``, on M4 between ``net2506`` and ``net3264``
(round 1), and on M2 between ``net2652`` and ``u_branch_rf.entry[1167]``
(round 2). Round 1 took up ``eco_net_138``, ``net2652``,
``u_branch_rf.entry[1166]``, ``net3151``, ``net6631``, ``net2506``,
``net3264`` and 10 neighbours; round 2 took up ``net2479``, ``net2641``,
``net2652``, ``u_branch_rf.entry[1167]`` and 7 neighbours, among them
``entry[1207]`` and ``entry[1247]``.

The router's lines in a check round, before the mend (third attempt, at
4644235) and after it (round 1 here)::

    before:
    eco route: 8 nets to route, 59285 kept as routed
    eco route: first pass left 162 violations
    [ERROR DRT-1231] Pin u_branch_rf.g_entry\[10\].inverted_q\[7\]$_DFF_P_/D does not have access point
    Error: eco_route.tcl, 57 DRT-1231

    after:
    eco route: 17 nets to route, 59276 kept as routed
    eco route: first pass left 267 violations
    [ERROR DRT-1231] Pin u_branch_rf.g_entry\[10\].inverted_q\[7\]$_DFF_P_/D does not have access point
    eco route: detailed routing took 1162 s
    eco route: stopped on DRT-1231, no access point at u_branch_rf.g_entry\[10\].inverted_q\[7\]$_DFF_P_/D; taking up net2841 for another session
    eco route: 18 nets to route, 59275 kept as routed
    eco route: first pass left 295 violations
    eco route: repair pass 1 left 6 violations
    eco route: repair pass 2 left 0 violations
    eco route: detailed routing took 1474 s

Round 2 stopped at the same pin, after ``net2841`` had been routed in
round 1's second session and kept FIXED again. Each stop came in the first
repair pass, about 4 minutes into it. The flow's own figures after the
stage (flow extraction): setup at SS +51.2 ps, hold +24.2 ps at SS and
+6.3 ps at FF, 0 slew and 0 capacitance violations, 0 router violations.

Sign-off
--------

``make signoff`` started once the grade's ECO routing had ended, ran the
1.1 ECO stage, fill, GDS, views and picture, and then its ten steps, in
3,247 s for the steps. It ended ``9 passed, 1 failed``. The sign-off
command's verdicts::

    SIGNOFF PASS limonite_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS limonite_map-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS limonite_map_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock and record passed in each (record 21 of 21, against the committed
``runs/signoff.csv``), and the size check read 49,851, 50,008 and 50,008
cells against at most 78,000. 1.0's and 2.0's figures equal their rows in
``runs/signoff.csv`` to the digits recorded. 1.1's::

    synth_cells=52091 cell_area_um2=7506.5 wire_length_um=2.9676e+05 power_mw=59.821
    period_ns=1.176 setup_slack_ns=0.048073 hold_slack_ns=0.006274 timed_endpoints=23752

against +51.9 ps, +6.6 ps and 296,779 um in the 336a896 run. ``signoff run
signoff/limonite_map-1.1.toml --record`` from a second clone of aef64e7 on
the same build wrote the new setup slack, hold slack and wire length into
``runs/signoff.csv``; every other 1.1 row stands. 1.1's ECO limits, from
the ``frozen`` and ``goals`` checks: 259 cells added (at most 289), 79
removed (151), 0 moved, 643 nets rerouted (740).

The failed step is 1.1's own checks, ``make eco-checks``. The scan flush
(chain 1 at 716 flops) and its cut chain, the four-state reset check, the
layout targets (52 of 58,913 cells SLVT, utilization 58.0%, skew 64.6 ps)
and the clock slew passed. The views check failed on one item::

    FAIL sdc func timing: 114 ports timed, at most 5.22 ps from the source SDC
    pass sdc shift timing: 125 ports timed, at most 0.86 ps from the source SDC
    pass models: every timed port within 5 ps of flat timing at SS, TT, FF

Every output's hold slack differs by 5.22 ps, the written SDC's the lower.
The source SDC names its port budgets against ``at_mean_arrival clk``,
which picks the register nearest the mean clock arrival at every corner in
the session: the views stage writes the SDC with SS, TT and FF loaded and
gets ``u_acquisition.g_reverse.restart_q``, and the check times the source
SDC with SS alone and gets ``u_branch_rf.g_entry[28].inverted_q[37]``. The
same item reads 4.66 ps for 1.0 and 4.35 ps for 2.0 in this run, and read
below 5 ps for 1.1 in the 336a896 run. Make stopped ``eco-checks`` there;
``make eco-check-route-fails``, run alone on the same build afterwards,
passed (15 of 15 new markers confirmed on the moved flop, and the check
failed as it should).

1.0's steps passed, each own check with its planted fault. The grade's
seven steps passed, and its views check, given 1.1's LEF of this run,
found the LEF's size, 132 pins and 34 supply shapes as released.

Runs beside it, from the same checkout and build: 1.0's steps one by one
at 3 sign-off cores while the grade routed (7 passed, 0 failed, 2,099 s),
``make grade-signoff`` (7 passed, 0 failed, 1,990 s), and ``signoff run
--release`` for each configuration: ``SIGNOFF PASS`` with release true, 29,
30 and 30 checks passed. ``.ci/run`` from a clean clone of aef64e7 with an
empty HOME: 13 passed, 0 failed, 694 s.
