1 GHz grade: release run from a clean checkout of a1db706
=========================================================

``make grade-signoff`` ran once from a clean clone of commit a1db706 beside
the repository under ``/work`` (so the lock check ran), with an empty build
folder linked to ``/var/cache``, under ``/usr/bin/time -v``, with nothing
pulled into the clone during the run. At a1db706 the grade's record is in
``runs/signoff.csv``, so the sign-off command compares its figures with it.
No stage input changed between 2110b9f, the commit of the closing run (runs
record 13), and a1db706.

The run took 2 h 59 min 50 s and ended with ``7 passed, 0 failed``
(``exit 0``). Its largest process held 25.7 GB (the ECO round's routing
session, 25.1 GB by the router's own count; detailed routing 24.2 GB), and
the machine's memory in use, sampled every 20 s, peaked at 25.8 GB.

Stages
------

==================================  ========  ===========================================
stage                               seconds   result
==================================  ========  ===========================================
1.0 synthesis, floorplan, grid      96        the ``[frozen]`` start, ``build/limonite_map/pdn.odb``
grade source and synthesis          62        52,091 cells
floorplan, power grid               31        fill 52.0%
global placement and reset tree     74
placement                           39
clock tree                          90
global route                        285       overflow 0, hold +29.5 ps (SS) and +13.8 ps
                                              (FF), ready for detailed routing
detailed route                      5,916     12 threads
ECO round                           72        one buffer, as in runs record 13
ECO routing                         2,522     0 violations
finish                              148       fill, GDS, SPEF
views                               202       six sessions and the route picture
sign-off command and own checks     1,237     7 of 7 steps
==================================  ========  ===========================================

The grade's synthesis netlist, every database from the floorplan to
``final.odb``, the 1.0 power-grid database, and the LEF, netlist and SS
model of the views equal those of the closing run of 2110b9f byte for byte
(``cmp``). The views' GDS has the same size and differs in 672 bytes, the
time stamps of its structure headers. The route picture equals the
committed one. Every layout figure of runs record 13 therefore stands for
this run too. The stages ran at
the pinned thread counts (8, and 12 for routing).

Sign-off
--------

``signoff run signoff/limonite_map_1ghz.toml -j 8`` in the run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 64 s
    PASS  slack        36 of 36 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  lvs          7 of 7 items passed, 139 s
    PASS  clocks       10 of 10 items passed, 256 s
    PASS  drc          3 of 3 items passed, 434 s
    PASS  ir           2 of 2 items passed, 435 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS limonite_map_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/limonite_map_1ghz.toml --release -j 8`` at a1db706 on
the run's build, after the run: ``SIGNOFF PASS limonite_map_1ghz: 30
passed``, release true in its report, ``signoff/pending`` empty.

Figures of the sign-off command, equal to those of runs record 13:

==================================  =============================================
figure                              2.0, this run
==================================  =============================================
setup, func SS / TT / FF (ps)       +23.6 / +138.7 / +186.1, TNS 0
hold, func SS / TT / FF (ps)        +25.7 / +18.1 / +9.3
setup, shift SS / TT / FF (ps)      +2,206 / +2,270 / +2,305
hold, shift SS / TT / FF (ps)       +25.7 / +18.1 / +9.3
worst setup path, SS                ``rst_n`` to the enable of ``u_branch_rf.g_entry[22]``'s gate
port skew (ps)                      32.0 (limit 50)
clock-pin slew at TT (ps)           38.3 (limit 60), skew 64.5
power on the workload               70.4 mW, 1.11 mW leakage
static drop                         1.52% (limit 3%), the worse rail
placed cells, utilization           59,822, 58.8%
router violations, DRC              0, 0 beyond stock (25,632 stock markers not judged)
==================================  =============================================

Own checks
----------

The steps after the sign-off command, each passed, with their planted
faults rejected:

- ``grade-check-floorplan``: die and core equal to the 1.0 power-grid
  database, fill 52% at the floorplan and 58.8% routed, 8 chains of 701 or
  702 flops, 5,613 scan flops. Its planted fault, the die one site narrower,
  failed (``FAIL die``).
- ``grade-checks``: scan flush of 8 chains, the four-state reset check on
  the RTL and the netlist, SLVT 353 of 59,822 cells (0.6%), insertion 211.6
  to 281.4 ps, skew 69.8 ps, 15.5 ps under any of the 184 gates, no overflow
  over the register file, read ports +117.5 / +53.9 / +143.6 ps at SS. Their
  planted faults failed: the cut chain 4, the unknown ``out_valid``, the SLVT
  copy at 50.3%, the overflowed gcell and the 5 ps clock-path limit.
- ``grade-check-views``: the LEF's size, 132 pins and 34 supply shapes equal
  to those of the LEF written from the 1.0 power-grid database, and every
  view read back; worst ``rst_n`` +23.28 ps flat and through the SS model.
  Its planted fault, the VDD strap moved by 0.108 um, failed.

``make signoff`` on the two clean builds
----------------------------------------

``make signoff`` was then run at a1db706 in a third clone, on one build
folder made of the two clean runs' builds put together by copy: 1.0 and 1.1
from the clean run of 336a896 (runs record 10; its 1.0 power-grid database
equals this run's byte for byte) and the grade from this run. It redid no
stage, since no stage input had changed, and ran every sign-off step of the
three releases in 57 min 10 s, the largest process 8.6 GB::

    SIGNOFF PASS limonite_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS limonite_map-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS limonite_map_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    views: comparing build/limonite_map_1ghz/views/limonite_map.lef with build/limonite_map-1.1/views/limonite_map.lef
    pass released lef pins: 132 pins with 132 shapes, each as released
    pass released lef supply: 2 supply with 34 shapes, each as released
    10 passed, 0 failed

Every own check of the three releases passed, and each planted fault was
rejected. This shows the steps of ``make signoff`` with all three releases
and the grade's LEF compared with 1.1's; it is not a rebuild. One
``make signoff`` that rebuilds all three releases from a clean checkout,
about 3 h 35 min for 1.x and 3 h for the grade, has not been run.
