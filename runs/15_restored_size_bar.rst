Sign-off under the planned size of 52,000 cells
===============================================

Both locked limits files set ``cells = 52000``, the planned size, so the
sign-off command's size check bars a synthesized netlist of more than
78,000 cells (1.5 times the plan), buffers and ties aside. This record
covers the runs at commit 94e745e, the first that holds them, that were to
judge the three configurations against those limits. 1.0 was judged in
full; 1.1 and 2.0 only by their size and lock checks.

The builds of the earlier runs were not on this machine, so every database
was rebuilt from a clean checkout. Two clones of 94e745e stood beside the
repository under ``/work`` (so the lock check had the lock to compare), each
with an empty build folder linked to ``/var/cache``: one for 1.0 and 1.1,
one for the grade. Only one detailed routing or ECO routing session ran at
a time, since two need more than the machine's 48 GB. Before their sign-off
steps the clones took commit 38160c0, which changes two documents and no
stage input.

What ran
--------

- 1.x: ``make build/limonite_map/final.odb views runs/limonite_map.route.png
  eco-finish eco-views eco-picture``, every stage of 1.0 and then of 1.1.
  Once 1.0's views were written, the 1.0 steps of ``make signoff`` ran one by
  one in a script, in the order of the Makefile (``make signoff`` itself
  would have started 1.1's stages as its prerequisites beside the ``make``
  that was running them), with ``-j 6`` for the sign-off command instead of
  the Makefile's ``-j 8``, beside the 1.1 ECO stage; then ``signoff run
  signoff/limonite_map.toml --release``. The 1.1 ECO stage failed, twice
  (below), so no 1.1 step after it ran other than the size and lock checks
  on the 1.1 synthesis netlist.
- Grade: ``make build/limonite_map/pdn.odb grade-global-route``, every stage
  to the global route, then ``signoff run signoff/limonite_map_1ghz.toml
  --only size,lock`` on its synthesized netlist. The grade's detailed
  routing and everything after it did not run (see "2.0" below).

This machine routes more slowly than the one of the earlier runs: 1.0's
detailed routing took 8,689 s against 6,435 s, with the same result. Its
memory in use, sampled every 20 s, peaked at 41.5 GB, while the 1.1 ECO
routing session (26.2 GB) and the 1.0 ``--release`` run went side by side.
A CI run (``.ci/run`` from a clean clone of 38160c0, empty HOME, at the
lowest priority beside the second ECO attempt) passed 13 of 13 steps in
23 min 44 s.

1.0
---

========================  ============  =====================
stage                     seconds       336a896 run
========================  ============  =====================
synthesis                 88            65
floorplan                 9             6
power grid                39            27
global placement          112           75
placement                 58            38
clock tree                126           89
global routing            627           307
detailed routing          8,689         6,435
ECO round                 61            43 (nothing to repair)
finish                    219           152
views                     280           203
route picture             3             2
========================  ============  =====================

The synthesis and global route ran beside the grade's, which slowed both.
The ECO round found nothing to repair, as before (hold +7.3 ps at FF after
extraction, read ports +292.3 / +211.5 / +255.9 ps at SS).

``signoff run signoff/limonite_map.toml -j 6``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
            pass cells: 49851 cells (at most 78000), buffers and ties aside; 52000 planned
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS limonite_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the sign-off command equals that of the run of 336a896
(runs record 10) to the last digit that it reports: setup +45.732 ps at SS,
hold +7.288 ps at FF, 59.807 mW, 51,906 synthesized cells, 58,733 placed,
295,231 um of wire. The record check compared its 21 figures with
``runs/signoff.csv`` and passed, so the 1.0 rows stand as committed. The
route picture that the run wrote equals the
committed file. The project's own steps (floorplan check and its planted
fault, ``checks``, the planted faults of each, ``check-views`` and its
planted fault) passed: 7 of 7 steps, 2,476 s. ``signoff run
signoff/limonite_map.toml --release -j 6``: ``SIGNOFF PASS``, 29 passed,
release true.

1.1
---

The 1.1 stages ran after 1.0's views, from the patched copy to the ECO
stage. The cones were built first, beside 1.0's detailed routing.

========================================  ============  =====================
stage                                     seconds       336a896 run
========================================  ============  =====================
patched copy (``eco_source``)             8             7
synthesis of the patched RTL              88            63
generic netlists and proof, JSON          249 + 14      156 + 11
cones                                     15            8
edit, placement, repair                   203           110
routing session                           2,799         2,087
second session for router markers         0 (none)      0 (none)
check of the released database            92            65
check round 1                             175           75
routing session of check round 1          stopped       not needed
========================================  ============  =====================

The stage's report::

    eco route: 572 nets to route, 58721 kept as routed
    eco route: first pass left 1150 violations
    eco route: repair pass 1 left 42 violations
    eco route: repair pass 2 left 0 violations
    eco route: detailed routing took 2702 s
    eco check: 4 markers that the released database lacks, of 31
    eco check: violation type: Corner Spacing srcs: net:net2652 net:u_branch_rf.entry\[1167\] bbox = (39.8930, 10.1160) - (39.9100, 10.1340) on Layer M2
    eco check: not confirmed by the local check: violation type: Min Width srcs: net:net2652 ... on Layer M3
    eco check: not confirmed by the local check: violation type: Lef58EolKeepOut srcs: net:net2652 net:u_branch_rf.entry\[1166\] ... on Layer M3
    eco check: violation type: Corner Spacing srcs: net:net2519 net:u_branch_rf.entry\[1901\] bbox = (46.4940, 11.7410) - (46.5120, 11.7550) on Layer M3
    eco check: 2 of 4 confirmed by a check of the 6 um box around them
    eco check: taking up 22 nets for another routing session, 17 of them other signal nets with a wire within 0.25 um of a confirmed marker

and the log of that routing session::

    eco route: first pass left 343 violations
    [INFO DRT-0195] Start 1st optimization iteration.
    [ERROR DRT-1231] Pin u_branch_rf.g_entry\[10\].inverted_q\[7\]$_DFF_P_/D does not have access point
    Error: eco_route.tcl, 57 DRT-1231

So the 1.1 ECO stage failed. This is the first run in which a check round
of commit b590c83, which takes up the neighbours of a confirmed marker,
confirmed a marker and routed. The M2 corner-spacing marker at ``net2652``
is the one confirmed in the second attempt of runs record 09; the M3 one at
``net2519`` is new. The round took up the two nets of each marker and 17
neighbours, and the router, given those 22 nets with every other wire
FIXED, found no access point for the D pin of one register-file flop and
stopped. The check rounds therefore do not converge on this marker as they
stand. No flow change was made under this work.

A second attempt ran the 1.1 ECO stage again on the same build (``make
eco-finish eco-views eco-picture``, from the edit on), as the stage's
routing sessions do not repeat:

========================================  ============
stage                                     seconds
========================================  ============
edit, placement, repair                   167
routing session                           2,229
second session for router markers         0 (none)
check of the released database            84
check round 1                             127
routing session of check round 1          1,543, stopped
========================================  ============

::

    eco route: first pass left 1157 violations
    eco route: repair pass 1 left 34 violations
    eco route: repair pass 2 left 7 violations
    eco route: repair pass 3 left 7 violations
    eco route: repair pass 4 left 0 violations
    eco route: detailed routing took 2131 s
    eco check: 7 markers that the released database lacks, of 34
    eco check: violation type: Corner Spacing srcs: net:_34271_ net:net2865 bbox = (43.3340, 8.5200) - (43.3690, 8.5440) on Layer M4
    eco check: 1 of 7 confirmed by a check of the 6 um box around them
    eco check: taking up 14 nets for another routing session, 9 of them other signal nets with a wire within 0.25 um of a confirmed marker

The six unconfirmed markers are those of ``net2652`` on M3 seen in every
run, and four end-of-line markers of ``eco_net_138`` on M5, the net of the
attempts of runs record 09. The round's routing session left 201
violations after its first pass and stopped in its first repair iteration
on the error of the first attempt at the same pin::

    eco route: first pass left 201 violations
    [INFO DRT-0195] Start 1st optimization iteration.
    [ERROR DRT-1231] Pin u_branch_rf.g_entry\[10\].inverted_q\[7\]$_DFF_P_/D does not have access point
    Error: eco_route.tcl, 57 DRT-1231

So the stage failed again. In both attempts the check round's session
stops on the D pin of the same flop, though the nets it takes up differ,
so the fault lies in how the check rounds set up their sessions, not in one
marker. It is open; no flow change was made under this work.

1.1's synthesized netlist (``build/limonite_map-1.1/synth.v``), which the
stage had written, passes the size check: ``signoff run
signoff/limonite_map-1.1.toml --only size,lock``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 18 s
            pass cells: 50008 cells (at most 78000), buffers and ties aside; 52000 planned
    figures: synth_cells=52091 logic_cells=50008 registers=5613
    SIGNOFF PARTIAL limonite_map-1.1 (not signed off): 2 passed; not run: ...

2.0
---

The grade's stages to the global route ran in 20 min 18 s (largest process
2.1 GB). ``signoff run signoff/limonite_map_1ghz.toml --only size,lock`` on
its synthesized netlist::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 20 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 50008 cells (at most 78000), buffers and ties aside; 52000 planned
    figures: synth_cells=52091 logic_cells=50008 registers=5613
    SIGNOFF PARTIAL limonite_map_1ghz (not signed off): 2 passed; not run: ...

The grade's whole sign-off under these limits has not been run. Its
detailed routing (5,916 s on the earlier machine, about 8,000 s here) and
ECO routing (2,522 s there) could not start until the 1.1 ECO stage had
finished its routing, and would have ended after the session's time. The
netlist that the size check judged has the 52,091 cells of the netlist that
the 2.0 release run signed off (runs record 14).
