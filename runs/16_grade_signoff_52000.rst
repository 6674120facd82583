Sign-off under the planned size of 52,000 cells: 2.0, and a third 1.1 attempt
=============================================================================

This record continues the run record "Sign-off under the planned size of
52,000 cells". The limits are the locked files of commit 94e745e
(``cells = 52000``, so the size check bars a synthesized netlist of more
than 78,000 cells). The builds of that record were still on the machine:
the grade's to its global route in one folder, 1.0's whole and 1.1's up to
its failed ECO stage in another. The two clones of 94e745e beside the
repository under ``/work`` took commit 4644235 before this run. The commits
between change documents and run records only, so no stage's inputs
changed and make redid nothing that had been built. Only one detailed
routing or ECO routing session ran at a time.

2.0
---

``make grade-detail-route``, then ``make grade-eco``, then ``make
grade-finish grade-views grade-picture`` and ``make grade-signoff`` at a
lower priority beside the 1.1 ECO stage. Every stage after the global route
ran:

=======================  ============  =====================
stage                    seconds       a1db706 run
=======================  ============  =====================
detailed routing         8,228         5,916
ECO round                112           72 (one buffer)
ECO routing              3,307         2,522
finish                   207           148
views                    380           202 (with the picture)
route picture            3
``make grade-signoff``   3,150         1,237
=======================  ============  =====================

Detailed routing left 0 violations after its stubborn-tiles pass; its
process held 24.3 GB at most. The ECO round found what the earlier runs
found (hold +25.7 ps at SS and +9.3 ps at FF after extraction, 13 slew
violations) and added one cell, with two nets to reroute::

    eco: 1 cells added or resized, 0 unchanged cells moved, 2 nets to reroute
    eco route: 2 nets to route, 60200 kept as routed
    eco route: first pass left 61 violations
    eco route: repair pass 3 left 0 violations
    eco route: detailed routing took 3216 s

``make grade-signoff`` ended with ``7 passed, 0 failed`` in 52 min 30 s;
its largest process held 8.6 GB. The sign-off command's lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 70 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 50008 cells (at most 78000), buffers and ties aside; 52000 planned
    PASS  frozen       4 of 4 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  slack        36 of 36 items passed, 276 s
    PASS  lvs          7 of 7 items passed, 309 s
    PASS  drc          3 of 3 items passed, 1414 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS limonite_map_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other 21 checks passed too. Its figures::

    synth_cells=52091 die_area_um2=16553 core_area_um2=15969 cell_area_um2=7639.1
    wire_length_um=3.0213e+05 power_mw=70.396 period_ns=1 setup_slack_ns=0.023612
    hold_slack_ns=0.009317 timed_endpoints=23752 exceptions=4 excepted_endpoints=8

Each of the 19 figures in ``runs/signoff.csv`` for ``limonite_map_1ghz``
equals this run's to the digits recorded, so its rows stand as committed.
The route picture that the run wrote equals the committed file. The own
steps that followed passed: the grade's floorplan check and its narrower
die rejected, ``grade-checks``, the planted fault of each, the views check
and its planted faults. The layout targets read as in runs records 13 and
14: SLVT 353 of 59,822 cells, utilization 58.8%, insertion 211.6 to
281.4 ps, skew 69.8 ps. The floorplan check's own line for the routed fill,
without fill and decap, reads 58.5%::

    PASS fill           52.0% of the core at the floorplan (at most 60%)
    PASS routed-fill    58.5% of the core after routing, without fill and decap (at most 70%)

Runs records 13 and 14 gave 58.8% for that line, the figure of the layout
targets' utilization line; the README and the release notes now give
58.5%.

``signoff run signoff/limonite_map_1ghz.toml --release -j 6``, at a lower
priority beside the 1.1 ECO stage, in 15 min 34 s: ``SIGNOFF PASS``, 30
passed, release true, the same figures.

``make grade-signoff`` compares the grade's LEF with
``build/limonite_map_1ghz/released_pdn.lef``, a LEF of the 1.0 power-grid
database. ``make signoff`` compares it with 1.1's LEF instead, which this
run did not write (below). ``make grade-check-views`` with
``GRADE_RELEASED_LEF`` set to the LEF of 1.0's views from the same machine
passed: every LEF pin and supply shape equal, every timed port within 5 ps
of flat timing.

1.1, third attempt
------------------

``make eco-finish eco-views eco-picture`` ran the 1.1 ECO stage again from
the edit on, after the grade's ECO routing had ended:

========================================  ============
stage                                     seconds
========================================  ============
edit, placement, repair                   144
routing session                           2,560 by the router's timer
check of the released database            108
check round 1                             162
routing session of check round 1          stopped
========================================  ============

::

    eco route: 572 nets to route, 58721 kept as routed
    eco route: first pass left 1128 violations
    eco route: repair pass 4 left 0 violations
    eco check: 7 markers that the released database lacks, of 34
    eco check: violation type: Corner Spacing srcs: net:net2506 net:net3264 bbox = (51.7610, 8.5680) - (51.7930, 8.5920) on Layer M4
    eco check: 1 of 7 confirmed by a check of the 6 um box around them
    eco check: taking up 8 nets for another routing session, 3 of them other signal nets with a wire within 0.25 um of a confirmed marker: eco_net_138, net2652, u_branch_rf.entry\[1166\], net2506, net3264, net2561, net3153, net8463

The six markers that the local check did not confirm are those of the
second attempt: ``net2652`` on M3 and ``eco_net_138`` on M5. The round's
routing session::

    eco route: 8 nets to route, 59285 kept as routed
    eco route: first pass left 162 violations
    [ERROR DRT-1231] Pin u_branch_rf.g_entry\[10\].inverted_q\[7\]$_DFF_P_/D does not have access point

So the stage failed a third time, on the same pin. That D pin is on
``net2841``, a net of 49 pins (a placement buffer to the D pins of bit 7
of all 48 register-file entries) that the stage's first session routed and that the
check round then kept FIXED. None of the three rounds took it up: they took
22, 14 and 8 other nets. With every other wire FIXED, a first pass over 8
open nets left 162 violations, so the round's session starts from a
database that is not clean where it is routed again. The sign-off
command's help on closing ("closing: tool traps between a stock flow and
sign-off", section "asap7, at 20,000 cells and more") describes the same
failure in an ECO's routing on a routed block, on nets that were not
touched, and the same cure: take up those nets' wires too and route again. That is a change to the ECO stage's
routing script, which this work did not make. 1.1 stays open against these
limits.
