Runs
====

Each row is a run that reached the stage given. Slack is at SS with 5% OCV
and 35 ps of setup uncertainty, hold is the worst of SS and FF with 8 ps.
Figures of runs before routing use estimated wires. Every figure that
touches an SRAM rests on the fakeram's typical-only Liberty and is an
estimate. The record of each run that decided something is beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - flow commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router / DRC
     - cells, utilization
     - record
   * - synthesis, WINDOW 15, 16, 17
     - 309955a
     - synthesis
     -
     -
     -
     -
     -
     - 51,202 / 51,914 / 52,564
     - ``01_synthesis_window.rst``
   * - placement, density 0.62
     - before 309955a
     - detailed placement
     - +41.9
     - 0
     -
     - 0 (trial)
     -
     - 51,382, 53.2%
     - ``02_placement.rst``
   * - placement, density 0.70
     - 309955a
     - detailed placement
     - +19.4
     - 0
     -
     - 0 (trial)
     -
     - 51,545, 53.5%
     - ``02_placement.rst``
   * - back end on the density 0.62 placement
     - back-end scripts before their commit
     - routed, filled, GDS
     - +28.8
     - 0
     - -0.8 (FF)
     - 0
     - 2 / 0
     - 56,201, 56.7%
     - ``03_first_back_end.rst``
   * - first whole sign-off, on that database
     - same
     - sign-off
     - +24.0
     - 0
     - -0.8 (FF)
     - 0
     - 2 / 0
     - 56,201, 56.7%
     - ``04_first_signoff.rst``
   * - back end on the density 0.70 placement
     - this commit
     - global route, then detailed routing stopped
     - +14.0
     - 0
     - +4.6 (FF)
     - 0
     -
     - 55,775, 56.9%
     - ``05_route_memory.rst``
   * - committed back end, first complete ``make signoff``
     - 6208e8f
     - sign-off (PASS), own reset check failed
     - +42.6
     - 0
     - +0.9 (FF)
     - 0
     - 0 / 0
     - 56,620, 56.9%
     - ``06_complete_signoff.rst``
   * - committed back end, chains ending on reset flops
     - 32a20dd
     - sign-off and own checks, on the database before the ECO round
     - +39.7
     - 0
     - -6.5 (FF)
     - 0
     - 0 / 0
     - 56,766, 57.0%
     - ``06_complete_signoff.rst``
   * - closing ``make signoff`` from a clean checkout, hold margins 15 ps and 25 ps at the SRAM inputs
     - f9a8241
     - sign-off (PASS) and every own check, no ECO round needed
     - +45.7
     - 0
     - +7.3 (FF)
     - 0
     - 0 / 0
     - 58,733, 57.9%
     - ``07_closure.rst``
   * - ECO proof on the routed database of 32a20dd, its three hold misses repaired
     - 5381c13, supply rules of 5ec0c38
     - ECO round, finish, sign-off (PASS)
     - +39.7
     - 0
     - +2.4 (FF)
     - 0
     - 0 / 0
     - 56,771, 57.0%
     - ``07_closure.rst``
   * - release 1.1, FRAME_COUNT ECO on the 1.0 closing build, first attempt
     - ECO scripts before their commit in f57481d
     - ECO, finish, sign-off (FAIL: LVS shorts, routing)
     - +48.2
     - 0
     - +7.5 (FF)
     - 0
     - 0 / 0, 4 LVS shorts
     - 58,913, 58.0%
     - ``08_release_1_1.rst``
   * - release 1.1, kept wires over new cells rerouted, routing checked against 1.0
     - b837f89
     - ECO, finish, views, sign-off (PASS) and own checks
     - +48.1
     - 0
     - +6.2 (FF)
     - 0
     - 0 / 0
     - 58,913, 58.0%
     - ``08_release_1_1.rst``
   * - ``make signoff`` on the 1.0 closing build with the 1.1 stages, nothing out of date
     - 79df271
     - both sign-off configurations (PASS) and every own check, 9 of 9 steps
     - +48.1 (1.1)
     - 0
     - +6.2 (FF, 1.1)
     - 0
     - 0 / 0
     - 58,913, 58.0%
     - ``08_release_1_1.rst``
   * - ``make signoff`` from a clean checkout, every 1.0 stage rebuilt
     - 687e626
     - 1.0 stages to the views, then stopped in the 1.1 ECO's last routing check (4 markers inside one M5 wire)
     - +45.7 (1.0)
     - 0
     - +7.3 (FF, 1.0)
     - 0
     - 0 / 0
     - 58,733, 57.9%
     - ``09_closing_run.rst``
   * - the 1.0 sign-off steps of ``make signoff`` on that build, then ``--release``
     - 687e626
     - sign-off (PASS, 27 checks; 28 with ``--release``) and every own check, 7 of 7 steps
     - +45.7
     - 0
     - +7.3 (FF)
     - 0
     - 0 / 0
     - 58,733, 57.9%
     - ``09_closing_run.rst``
   * - release 1.1 on that build, last check counting only locally confirmed markers
     - 7368c13
     - ECO, then stopped in its last routing check (one confirmed M2 corner-spacing marker)
     -
     -
     -
     - 0
     - 0 / 1 marker of the router's checker
     - 58,913
     - ``09_closing_run.rst``
   * - ``make signoff`` from a clean checkout under ``/work``, 1.0 rebuilt and signed off
     - 336a896
     - sign-off (PASS, 29 checks, lock and record among them; 29 with ``--release``)
     - +45.7
     - 0
     - +7.3 (FF)
     - 0
     - 0 / 0
     - 58,733, 57.9%
     - ``10_closing_run.rst``
   * - the same run: release 1.1 by its ECO, signed off, every own check of both releases
     - 336a896
     - sign-off (PASS, 30 checks; 30 with ``--release``), 9 of 9 steps passed, 3 h 35 min in all
     - +51.9
     - 0
     - +6.6 (FF)
     - 0
     - 0 / 0
     - 58,913, 58.0%
     - ``10_closing_run.rst``
   * - 1 GHz grade: measuring run, released synthesis and flow at 1.000 ns
     - 2110b9f's wrappers, before the reset tree
     - trial global route, stopped by the flow's gate
     - -68.8 (-49.9 one corner)
     - -10,259
     - +10.4 (FF)
     - 0
     -
     - 59,669, 58.7%
     - ``11_grade_measure.rst``
   * - 1 GHz grade: delay mapping (ABC speed script)
     - beside the measuring run
     - detailed placement
     - +22.7 (ideal clocks)
     - 0
     -
     -
     -
     - 49,754 after synthesis, 54.1%
     - ``11_grade_measure.rst``
   * - 1 GHz grade: reset tree, no input buffer of its own
     - 2110b9f before its commit
     - trial global route
     - -0.3 (+18.9 one corner)
     - -0.4
     - +8.5 (FF)
     - 0
     -
     - 59,774, 58.8%
     - ``12_grade_means.rst``
   * - 1 GHz grade: reset tree with its input buffer
     - 2110b9f before its commit
     - trial global route
     - +14.8 (+21.3 one corner)
     - 0
     - +9.0 (FF)
     - 0
     -
     - 59,802, 58.8%
     - ``12_grade_means.rst``
   * - 1 GHz grade: and fast-flavour flops and clock gates under 100 ps
     - 2110b9f before its commit
     - trial global route
     - +20.2 (+6.7 one corner, at a chain's last flop)
     - 0
     - +8.8 (FF)
     - 0
     -
     - 59,815, 58.8%
     - ``12_grade_means.rst``
   * - 1 GHz grade: ``make grade-signoff`` from a clean checkout
     - 2110b9f (sign-off steps at 3cf3943)
     - every stage and own check passed, sign-off 29 of 30 (``record`` had no row yet), 6 of 7 steps, 3 h 2 min
     - +23.6
     - 0
     - +9.3 (FF)
     - 0
     - 0 / 0
     - 59,822, 58.8%
     - ``13_grade_closing_run.rst``
   * - the same build: ``--record``, then ``--release``
     - 3cf3943, 780c8c5
     - sign-off PASS (29 checks), then PASS with ``--release`` (30, record compared)
     - +23.6
     - 0
     - +9.3 (FF)
     - 0
     - 0 / 0
     - 59,822, 58.8%
     - ``13_grade_closing_run.rst``
   * - ``make grade-signoff`` again on that build, record committed
     - d908fbf
     - no stage redone; sign-off PASS (30 checks, record compared) and every own check, 7 of 7 steps, 22 min
     - +23.6
     - 0
     - +9.3 (FF)
     - 0
     - 0 / 0
     - 59,822, 58.8%
     - ``13_grade_closing_run.rst``
   * - ``make grade-signoff`` from a clean checkout, record committed
     - a1db706
     - every stage and step, 7 of 7 in 3 h 0 min; sign-off PASS (30 checks, lock and record compared); ``--release`` PASS; databases equal to those of 2110b9f
     - +23.6
     - 0
     - +9.3 (FF)
     - 0
     - 0 / 0
     - 59,822, 58.8%
     - ``14_grade_release_run.rst``
   * - ``make signoff`` on the clean builds of 336a896 (1.x) and a1db706 (grade)
     - a1db706
     - no stage redone; SIGNOFF PASS for 1.0 (29 checks), 1.1 (30) and 2.0 (30), grade LEF equal to 1.1's, every own check, 10 of 10 steps, 57 min
     - +23.6 (2.0)
     - 0
     - +9.3 (2.0, FF)
     - 0
     - 0 / 0
     -
     - ``14_grade_release_run.rst``
   * - limits with ``cells = 52000``: 1.0 rebuilt from a clean checkout, its ``make signoff`` steps one by one
     - 94e745e, 38160c0
     - sign-off (PASS, 29 checks, size 49,851 of at most 78,000 cells, lock and record compared; 29 with ``--release``), 7 of 7 steps; figures equal to 336a896's
     - +45.7
     - 0
     - +7.3 (FF)
     - 0
     - 0 / 0
     - 58,733, 57.9%
     - ``15_restored_size_bar.rst``
   * - the same build: 1.1 by its ECO
     - 94e745e
     - ECO stage failed twice: check round 1 confirmed 2 markers, then 1, and its routing session stopped on DRT-1231 at the same flop pin each time; size check of the 1.1 netlist passed (50,008 cells, PARTIAL)
     -
     -
     -
     -
     -
     -
     - ``15_restored_size_bar.rst``
   * - limits with ``cells = 52000``: 1 GHz grade from a clean checkout to the global route
     - 94e745e, 38160c0
     - size and lock checks only (PARTIAL, both passed, 50,008 of at most 78,000 cells); later stages not run
     -
     -
     -
     -
     -
     - 52,091 after synthesis
     - ``15_restored_size_bar.rst``
   * - limits with ``cells = 52000``: 1 GHz grade, the build of record 15 from the global route on
     - 4644235
     - sign-off (PASS, 30 checks, size 50,008 of at most 78,000 cells, lock and record compared; 30 with ``--release``), ``make grade-signoff`` 7 of 7 steps; figures equal to a1db706's
     - +23.6
     - 0
     - +9.3 (FF)
     - 0
     - 0 / 0
     - 59,822, 58.8%
     - ``16_grade_signoff_52000.rst``
   * - the 1.x build of record 15: 1.1 ECO stage, third attempt
     - 4644235
     - ECO stage failed: check round 1 confirmed 1 marker, took up 8 nets, and its routing session stopped on DRT-1231 at the same flop pin as before
     -
     -
     -
     -
     -
     -
     - ``16_grade_signoff_52000.rst``
   * - limits with ``cells = 52000``: 1.0 ECO round redone after the ECO routing mend, on the 1.x build of record 15
     - aef64e7
     - ``make signoff`` steps of 1.0 (PASS, 29 checks, size 49,851 of at most 78,000, lock and record compared; 29 with ``--release``), own checks and planted faults passed; database unchanged, figures equal to 336a896's
     - +45.7
     - 0
     - +7.3 (FF)
     - 0
     - 0 / 0
     - 58,733, 57.9%
     - ``17_eco_pin_access.rst``
   * - limits with ``cells = 52000``: 1.1 ECO stage after the mend, on the same build
     - aef64e7
     - ECO stage finished in three check rounds (two stopped once on DRT-1231 and routed clean after taking up ``net2841``); sign-off PASS, 30 checks, size 50,008 of at most 78,000, lock and record compared (30 with ``--release``); ``make eco-checks`` failed on the views' functional SDC (outputs' hold 5.22 ps from the source SDC, check allows 5 ps)
     - +48.1
     - 0
     - +6.3 (FF)
     - 0
     - 0 / 0
     - 58,913, 58.0%
     - ``17_eco_pin_access.rst``
   * - limits with ``cells = 52000``: 2.0 ECO round redone after the mend, on the grade's build of record 16
     - aef64e7
     - ``make signoff``'s grade steps, 7 of 7 (PASS, 30 checks, size 50,008 of at most 78,000, lock and record compared; 30 with ``--release``), LEF pins and supply shapes equal to 1.1's; database unchanged, figures equal to a1db706's
     - +23.6
     - 0
     - +9.3 (FF)
     - 0
     - 0 / 0
     - 59,822, 58.5%
     - ``17_eco_pin_access.rst``
   * - limits with ``cells = 52000``: 1.0 from an empty build folder, views SDCs written at SS alone
     - 56f108c
     - ``make signoff`` steps of 1.0 (PASS, 29 checks, size 49,851 of at most 78,000, lock and record compared; 29 with ``--release``), own checks and planted faults passed; views check's func SDC within 0.10 ps (4.66 at aef64e7)
     - +45.7
     - 0
     - +7.3 (FF)
     - 0
     - 0 / 0
     - 58,733, 57.9%
     - ``18_views_reference_and_empty_build.rst``
   * - limits with ``cells = 52000``: 1.1 ECO stage on that 1.0 build
     - 56f108c
     - ECO stage in two check rounds (one routed, after a DRT-1231 stop that took up ``net2841``); PASS, 30 checks, size 50,008 of at most 78,000, lock and record compared (30 with ``--release``); ``make eco-checks`` passed, func SDC within 0.64 ps (5.22 at aef64e7)
     - +48.1
     - 0
     - +6.8 (FF)
     - 0
     - 0 / 0
     - 58,913, 58.0%
     - ``18_views_reference_and_empty_build.rst``
   * - limits with ``cells = 52000``: 2.0 from the same empty build folder
     - 56f108c
     - ``make signoff``'s grade steps, 7 of 7 (PASS, 30 checks, size 50,008 of at most 78,000, lock and record compared; 30 with ``--release``), LEF pins and supply shapes equal to 1.1's; func SDC within 0.34 ps (4.35 at aef64e7); databases equal to record 17's
     - +23.6
     - 0
     - +9.3 (FF)
     - 0
     - 0 / 0
     - 59,822, 58.5%
     - ``18_views_reference_and_empty_build.rst``
