Closing run from a clean checkout of 336a896
============================================

This record covers one ``make signoff`` from a clean clone of commit 336a896
with an empty build folder. It rebuilt 1.0, signed it off, made 1.1 by its
ECO, signed that off and ran every one of the project's own checks with their
planted faults. Both sign-off verdicts are ``SIGNOFF PASS``, and the run's
own summary line is ``9 passed, 0 failed``.

The clone stood beside the repository under ``/work``, so the lock check had
the lock to compare and ran in both configurations. Its build folder was a
link to an empty folder under ``/var/cache``. Nothing was pulled during the
run. Run time and the largest process are from ``/usr/bin/time -v``; the
machine's memory in use was sampled every 20 s. Beside it ran only one CI
run from a clean clone (``.ci/run`` at low priority, 6 minutes, from
synthesis to the clock tree) and one short OpenROAD session that wrote a DEF
of the 1.1 ECO database, during the 1.1 finish stage, for the study of its
markers below.

========================================  ==========================================
figure                                    value
========================================  ==========================================
wall clock                                3 h 35 min 18 s (07:29 to 11:04 UTC)
exit status                               0
largest process                           26.5 GB (the 1.1 ECO routing session)
memory in use on the machine, at most     26.6 GB, during the same session
1.0 detailed routing, 12 threads          6,435 s, peak 23.6 GB
========================================  ==========================================

1.0 stages
----------

From ``reports/stage_times.txt`` of the clean build, 12 threads in detailed
routing and 8 elsewhere:

========================  ============
stage                     seconds
========================  ============
synthesis                 65
floorplan                 6
power grid                27
global placement          75
placement                 38
clock tree                89
global routing            307
detailed routing          6,435
ECO round                 43 (nothing to repair)
finish                    152
views                     203
route picture             2
========================  ============

That is 7,442 s, 2 hours 4 minutes, from RTL to the views. The sign-off
command gave every 1.0 figure of the two earlier closing runs to the last
digit that it reports (setup +45.732 ps at SS, hold +7.288 ps at FF,
59.81 mW), the record check compared them with ``runs/signoff.csv`` and
passed, and the route picture is the same file.

1.1 stages
----------

========================================  ============
stage                                     seconds
========================================  ============
patched copy (``eco_source``)             7
synthesis of the patched RTL              63
generic netlists and proof                156 + 11
cones                                     8
edit, placement, repair                   110
routing session                           2,087
second session for router markers         0 (none)
check of the released database            65
check round 1                             75
routing sessions after the checks         0 (none needed)
last check                                75
fill, GDS                                 157
views                                     213
========================================  ============

The ECO stage proper, from the edit to the last check, took 2,413 s (40
minutes), 35 of them in its one routing session. The stage's report::

    eco: 18 changed and 17 new registers, 255 cells in their cones
    eco: 259 cells added, 79 removed, 0 resized, 0 moved
    eco: 193 kept nets more, whose wires cross new or resized cells
    eco: 572 nets to reroute
    eco route: 572 nets to route, 58721 kept as routed
    eco route: first pass left 1173 violations
    eco route: repair pass 1 left 40 violations
    eco route: repair pass 2 left 1 violations
    eco route: repair pass 3 left 1 violations
    eco route: repair pass 4 left 0 violations
    eco route: detailed routing took 2019 s
    eco check: 2 markers that the released database lacks, of 29
    eco check: not confirmed by the local check: violation type: Min Width srcs: net:net2652 bbox = (33.6960, 21.1970) - (33.7140, 21.2000) on Layer M3
    eco check: not confirmed by the local check: violation type: Lef58EolKeepOut srcs: net:net2652 net:u_branch_rf.entry\[1166\] bbox = (33.7140, 21.1990) - (33.7320, 21.1990) on Layer M3
    eco check: 0 of 2 confirmed by a check of the 6 um box around them
    eco check: no confirmed marker, so no more routing sessions

The first check round confirmed no marker, so the two later rounds and the
sessions after them did nothing, and the last check gave the same two
unconfirmed markers. The rounds that commit b590c83 added, which take up
the neighbours of a confirmed marker, were therefore not exercised in this
run. They were run only by hand, as one check on a planted-short copy of the
b837f89 ECO database, where the check confirmed 19 markers and took up 21
nets, 15 of them neighbours; no routing session followed that check.

The two unconfirmed markers lie at one router patch of ``net2652``: a
rectangle of 18 by 3 nm on M3 (``RECT ( -9 17 9 20 )`` at the net's VIA34 at
33.705, 21.180 um in the DEF) that continues the via's M3 enclosure, and the
end of a kept M3 wire of ``u_branch_rf.entry[1166]`` 36 nm to its east,
which ends 13 nm above the patch. Taken alone the patch is narrower than
the minimum width; merged with the via's metal it is not. Sign-off's drc and
routing checks passed on this database. The same two markers were reported
in both earlier attempts on this build.

Sign-off of 1.1, the tool's own lines::

    PASS  frozen       7 of 7 items passed, 103 s
            note: placement: frozen.except allows 79 changes
            note: clock_tree: frozen.except allows 17 changes
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  routing      6 of 6 items passed, 383 s
    PASS  drc          3 of 3 items passed, 455 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS limonite_map-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and of 1.0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS limonite_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``frozen``: ports, pins, pin order, outline, placement and clock tree 0
changes each beyond the listed exceptions, and no exception that matches
nothing. ``equiv``: 78 of 78 outputs, 5,613 of 5,613 registers' next states,
clocks and resets, and 450 of 450 macro inputs proved equal to the patched
synthesis netlist. Goals: cells added 259 (at most 289), removed 79 (at most
151), moved 0 (at most 0), nets rerouted 622 (at most 740).

Timing, sign-off
----------------

=========================  ==========================  ==========================
figure                     1.0                         1.1
=========================  ==========================  ==========================
setup, func SS / TT / FF   +45.7 / +182.4 / +246.3 ps  +51.9 / +183.6 / +246.9 ps
hold, func SS / TT / FF    +24.2 / +16.1 / +7.3 ps     +24.2 / +16.1 / +6.6 ps
setup, shift SS / TT / FF  +2,227 / +2,295 / +2,332    +2,224 / +2,294 / +2,331
hold, shift SS / TT / FF   +21.0 / +16.1 / +7.3 ps     +24.2 / +16.1 / +6.6 ps
TNS                        0                           0
power on the workload      59.81 mW                    59.82 mW
static drop VDD / VSS      1.19% / 1.30%               1.19% / 1.30%
=========================  ==========================  ==========================

Shift setup is the worse of the input and output paths. The worst setup
path of both releases is still ``rst_n`` to the clock-gate enable of
``u_branch_rf.g_entry[47]``. The new ``FRAME_COUNT`` gate's enable from
``rst_n`` has +115.9 ps at SS, the ``DROP_COUNT`` gate's +101.2 ps
(``timing/func/SS/sta.tsv`` of the 1.1 sign-off). Hold at FF, +6.6 ps, is on
``u_input.data_q[15]`` to ``u_config.frame_length_q[15]``, a kept register
whose launching net the ECO rerouted; in the earlier 1.1 database it was
+6.2 ps on the same path.

Own checks
----------

The ten steps of ``make signoff`` after the sign-off command, in the run's
own words: the floorplan check and its planted turned bank, the 1.0 checks
(scan flush of 8 chains, four-state reset check of RTL and netlist, layout
targets, register file, clock slew), their five planted faults, the view
read-back and its planted faults, then for 1.1 the scan flush (chain 1 of
716 flops, 781 bits compared, 0 wrong) and its cut chain (rejected), the
reset check of the patched RTL and the ECO netlist, the layout targets, the
clock slew, the read-back of the 1.1 views (every timed port within 5 ps of
flat timing) and the planted short of the routing check (``eco check: 9 of
11 confirmed``, the check failed as it should). The run ended with
``9 passed, 0 failed``.

Release runs
------------

After the run, in the same clone at the same commit, ``signoff run
--release`` on each configuration:

::

    SIGNOFF PASS limonite_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS limonite_map-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give release true, with nothing left unrun; ``signoff/pending``
is empty. A further ``--release --record`` run of the 1.1 configuration wrote
this run's figures into the 1.1 rows of ``runs/signoff.csv``.
