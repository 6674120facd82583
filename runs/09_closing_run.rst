Closing run from a clean checkout of 687e626
============================================

This record covers one ``make signoff`` from a clean clone of commit 687e626
with an empty build folder, meant to rebuild 1.0, sign it off, make 1.1 by
its ECO and sign that off. It rebuilt every 1.0 stage and then stopped in the
1.1 ECO stage's last routing check. The record gives that run, the cause of
the stop, the change to the check, the 1.0 sign-off steps run on that build
at the same commit, and a second attempt at 1.1 on that build at commit
7368c13.

The clone stood under ``/var/cache``, away from the repository, so the lock
check had nothing to compare and was not applicable. ``signoff run
signoff/limonite_map.toml --only lock`` and the same for
``signoff/limonite_map-1.1.toml`` in the repository at 687e626 passed. Both
configurations ran with ``--record``. Run time is from ``/usr/bin/time``, and
the machine's memory in use was sampled every 20 s.

1.0 stages
----------

From ``reports/stage_times.txt`` of the clean build, 12 threads in detailed
routing and 8 elsewhere, nothing else running:

========================  ============
stage                     seconds
========================  ============
synthesis                 64
floorplan                 6
power grid                27
global placement          75
placement                 38
clock tree                88
global routing            315
detailed routing          6,462
ECO round                 43 (nothing to repair)
finish                    150
views                     203
route picture             2
========================  ============

That is 7,473 s, 2 hours 5 minutes, from RTL to the views. The sign-off
command later gave every 1.0 figure of the earlier closing run to the last
digit that it reports: setup +45.732 ps at SS, hold +7.288 ps at FF, 58,733
placed cells, 295,231 um of wire, 59.807 mW, and the route picture is the same
file. As far as these figures and the picture show, detailed routing at 12
threads repeated its earlier result.

1.1 stages, and the stop
------------------------

The patched copy, its synthesis and the cone finder gave the figures of
``08_release_1_1.rst`` (18 changed and 17 new registers, 255 cells, 259 added,
79 removed, 572 nets to reroute). The routing sessions did not repeat those
of the earlier build::

    eco route: first pass left 1118 violations
    eco route: repair pass 2 left 0 violations
    eco check: 6 markers that the released database lacks, of 33
    eco check: taking up 3 nets for another routing session: eco_net_138, net2652, u_branch_rf.entry\[1166\]
    eco route: first pass left 44 violations
    eco route: repair pass 3 left 0 violations
    eco check: 4 markers that the released database lacks, of 31
    eco check: violation type: Lef58SpacingEndOfLine srcs: net:eco_net_138 bbox = (41.8080, 6.0590) - (41.8320, 6.0850) on Layer M5
    eco_check_final: FAILED

The other three markers are end-of-line keep-out markers in the same box.
``make`` stopped after 3 hours 5 minutes 24 seconds (exit status 2) and, by
``.DELETE_ON_ERROR``, removed ``eco.odb``. The largest process held 25.3 GB
(``Maximum resident set size``), and the machine's memory in use peaked at
25.3 GB, in the first ECO routing session.

Cause
-----

In a scratch folder, the second routing session was run again from the DEF
that the first check wrote (3 nets, 1,381 s). The whole-die check of its
database gave the same four markers. Its DEF shows the cause::

    - eco_net_138 ( eco_93429 A ) ( eco_84563 C ) ( eco_84562 Y ) + USE SIGNAL
      ...
      NEW M5 ( 41820 6032 ) ( * 6108 )
      ...
      NEW M4 ( 41820 6108 ) VIA45
      NEW M5 ( 41820 6032 ) VIA56

The markers lie inside this one M5 wire of the net, between the two vias, so
they name no space between shapes. On that database ``drt::check_drc`` of a
box of 6 um around them reported no marker there on the 1.8 um grid, nor on
the routing grid or a 2.4 um grid. On a 1.2 um grid it reported a corner
spacing marker elsewhere in the box (``eco_net_136`` and ``eco_net_191`` on
M4), which the strip check on 1.8 um does not report. The checker's result
depends on the box and grid that it checks, and the router reported no
violation in either session. ``signoff run
signoff/limonite_map-1.1.toml`` on that scratch database, after ``finish.tcl``,
gave ``SIGNOFF PASS`` with 29 checks passed, ``drc``, ``routing``, ``lvs`` and
``frozen`` among them, with setup +48.1 ps at SS and hold +6.2 ps at FF as
at b837f89. That database was made by hand outside ``make`` and is no
release. It was not determined whether the sign-off DRC's windows covered
that place.

Change
------

Commit 7368c13 makes ``eco_check.tcl`` check each new marker again in a box
that reaches 3 um beyond it, on the same grid, and count it only when that
local check reports it with the same type and box. On the scratch database::

    eco check: 4 markers that the released database lacks, of 31
    eco check: not confirmed by the local check: violation type: Lef58SpacingEndOfLine srcs: net:eco_net_138 ...
    eco check: 0 of 4 confirmed by a check of the 6 um box around them

A fault between two shapes lies inside that box with both of them. The new
``make eco-check-route-fails``, part of ``make eco-checks``, moves the first
new ``FRAME_COUNT`` flop two sites over its own wires in a copy of the ECO
database and runs the last check. On the scratch database::

    eco check: 24 markers that the released database lacks, of 51
    eco check: violation type: Short srcs: net:eco_net_154 net:net3334 bbox = (44.8060, 5.4360) - (44.8430, 5.4540) on Layer M2
    eco check: violation type: Cut Short srcs: net:eco_net_154 net:net3334 bbox = (44.8380, 5.4360) - (44.8380, 5.4540) on Layer V1
    eco check: 20 of 24 confirmed by a check of the 6 um box around them
    Error: eco_check.tcl, 156 eco check: 20 new markers left after the last routing session

The four left out are the four of ``eco_net_138``. ``make
eco-check-route-fails`` in the scratch folder, with the ECO database taken as
up to date, printed the same count and ``eco-check-route-fails: the moved
flop's shorts were confirmed and the check failed``, and exited 0.

At 7368c13 a check before the last routing session took up only the nets of
confirmed markers. The commit after this record's run takes up the nets of
every new marker there, confirmed or not, as before 7368c13, and only the last
check counts confirmed markers alone. On the scratch database that check took
up ``eco_net_138``, the last check passed, and on the planted copy it failed
with the same 20 confirmed markers.

1.0 sign-off steps
------------------

In the same clone at 687e626, on the build that the run made, the seven 1.0
steps of ``make signoff`` then ran by a script in the same order, with no
stage rebuilt, in 1,262 s (largest process 8.5 GB)::

    SIGNOFF PASS limonite_map: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    7 passed, 0 failed

The project's own checks passed, and each planted-fault run failed as it
should: the floorplan, scan, reset, targets, register-file, clock-slew and
view checks. ``--record`` wrote the same 1.0 row of ``runs/signoff.csv``.
``signoff run signoff/limonite_map.toml --release`` on the same database then
gave ``SIGNOFF PASS`` with 28 checks passed, the record among them.

1.1 at 7368c13 on that build
----------------------------

In the same clone, pulled to 7368c13 (only the ECO check and ``eco.mk``
changed, so no 1.0 stage was rebuilt), ``make`` ran the 1.1 stages again on
that build. The cones and edit gave the same figures, and the stage stopped
again in its last check, this time on a confirmed marker::

    eco route: first pass left 1136 violations
    eco route: repair pass 4 left 0 violations
    eco check: 4 markers that the released database lacks, of 31
    eco check: violation type: Corner Spacing srcs: net:net2652 net:u_branch_rf.entry\[1167\] bbox = (39.8930, 10.1160) - (39.9100, 10.1340) on Layer M2
    eco check: not confirmed by the local check: violation type: Min Width srcs: net:net2652 bbox = (33.6960, 21.1970) - (33.7140, 21.2000) on Layer M3
    eco check: not confirmed by the local check: violation type: Lef58EolKeepOut srcs: net:net2652 net:u_branch_rf.entry\[1166\] ...
    eco check: violation type: Corner Spacing srcs: net:net2506 net:net3264 bbox = (51.7610, 8.5680) - (51.7930, 8.5920) on Layer M4
    eco check: 2 of 4 confirmed by a check of the 6 um box around them
    eco check: taking up 4 nets for another routing session: net2652, u_branch_rf.entry\[1167\], net2506, net3264
    eco route: first pass left 77 violations
    eco route: repair pass 2 left 0 violations
    eco check: 3 markers that the released database lacks, of 30
    eco check: violation type: Corner Spacing srcs: net:net2652 net:u_branch_rf.entry\[1207\] bbox = (39.9830, 10.1160) - (39.9910, 10.1340) on Layer M2
    eco check: 1 of 3 confirmed by a check of the 6 um box around them
    eco_check_final: FAILED

Routing took 1,948 s and 1,382 s. Rerouted together with the kept net of the
first corner-spacing marker, ``net2652`` came to corner spacing with another
kept M2 wire 0.09 um beside it. The
router reported no violation in either session, so it does not see corner
spacing to a FIXED wire. ``net2652`` was among the taken-up nets of every
routing check so far (b837f89 and both runs here), with the same
unconfirmed M3 markers at 33.70, 21.20 um; at b837f89 its reroute came out
clean.

The script then ran the 1.1 sign-off steps: the sign-off command failed for
want of a database, and ``make eco-checks``, which depends on the ECO
database, started the ECO stage a third time and was stopped. 1.1 was
therefore not made again in this session. Its sign-off figures stay
those of the database made at b837f89 from the earlier 1.0 build, whose 1.0
stages gave the same figures as this clean build. The ECO stage's routing
loop does not converge reliably on this database: one check round after the
first routing session is not enough when the router puts a taken-up net at
corner spacing to a FIXED wire again. Taking up the kept nets around each
confirmed marker, with more than one check round, is the next change to try;
it was not run.
