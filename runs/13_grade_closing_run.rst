1 GHz grade: closing run
========================

``make grade-signoff`` ran once from a clean clone of commit 2110b9f beside
the repository under ``/work``, with an empty build folder linked to
``/var/cache``, under ``/usr/bin/time -v``. It built the 1.0 synthesis,
floorplan and power grid, 1.1's source, every grade stage to the views, and
then ran the sign-off command and the grade's own checks. Commit 3cf3943 was
pulled into the clone during detailed routing, before any sign-off step
had started. It changed only the check-only settings
(``flow/limonite_map_1ghz/check_settings.tcl``, the skew target at a tenth
of the period), the grep of one planted-fault recipe, and documents, none of
them an input of a stage, so no stage was redone.

The run took 3 h 2 min 29 s and ended with ``6 passed, 1 failed``
(``exit 2``). Its largest process held 24.9 GB (detailed routing, 24.3 GB
by the router's own count), and the machine's memory in use, sampled every
20 s, peaked at 25.1 GB, side jobs included. The failed step was the
sign-off command, on its ``record`` check alone (below). Every stage, every
other sign-off check and every own check with its planted fault passed.

Stages
------

================================  ========  =============================================
stage                             seconds   result
================================  ========  =============================================
1.0 synthesis, floorplan, grid    about 98  the ``[frozen]`` start, ``build/limonite_map/pdn.odb``
grade synthesis                   65        52,099 cells, 7,972.9 um2, as 1.1's
floorplan, power grid             32        fill 52.0%
global placement and reset tree   75        31 repair buffers removed, 61 tree cells for
                                            397 loads
placement                         39        255 flops and clock gates made SLVT, +71.8 ps
                                            with ideal clocks
clock tree                        96        +17.3 ps after repair, skew 69.5 ps
global route                      317       +20.2 ps (SS and FF session), hold +13.8 ps at
                                            FF, overflow 0, fill 58.8%
detailed route                    5,933     0 violations, 12 threads, 24.3 GB
ECO round                         74        one slew violation (13 pins of net
                                            ``_34522_``) mended by one buffer
ECO routing                       2,543     2 nets, 60,200 kept as routed, 0 violations
finish                            152       fill, GDS, SPEF
views                             208       six sessions
================================  ========  =============================================

The ECO round's routing took 42 minutes for two nets, since the session
makes one pass of the whole die, as in 1.x.

Sign-off
--------

``signoff run signoff/limonite_map_1ghz.toml -j 8`` in the run::

    PASS  frozen       4 of 4 items passed, 60 s
    PASS  slack        36 of 36 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  lvs          7 of 7 items passed, 142 s
    PASS  clocks       10 of 10 items passed, 186 s
    PASS  power        3 of 3 items passed, 344 s
    PASS  ir           2 of 2 items passed, 408 s
    PASS  drc          3 of 3 items passed, 432 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL limonite_map_1ghz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The one failure was ``record``: "runs/signoff.csv has no row for
limonite_map_1ghz: run once with --record, and commit it". A configuration's
first run cannot compare its figures, so this step of the closing run fails
by design.

``signoff run signoff/limonite_map_1ghz.toml --record`` on the same build
then wrote the grade's 19 figures to ``runs/signoff.csv``, committed in
780c8c5::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS limonite_map_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/limonite_map_1ghz.toml --release`` at 780c8c5 on the
same build::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS limonite_map_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

with release true in its report and ``signoff/pending`` empty.

``make grade-signoff`` was then run once more in the same clone at d908fbf,
on the same build, with the record committed. It rebuilt no stage, since no
stage input had changed since 2110b9f, and ran every step again in 22 min
37 s::

    SIGNOFF PASS limonite_map_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    grade-check-views-fails: the moved strap was rejected
    7 passed, 0 failed

Figures, sign-off unless marked flow:

=====================================  ============================  ===============================
figure                                 2.0 (this run)                1.1 (850 MHz, runs record 10)
=====================================  ============================  ===============================
setup, func SS / TT / FF (ps)          +23.6 / +138.7 / +186.1       +51.9 / +183.6 / +246.9
hold, func SS / TT / FF (ps)           +25.7 / +18.1 / +9.3          +24.2 / +16.1 / +6.6
setup, shift SS / TT / FF (ps)         +2,206 / +2,270 / +2,305      +2,224 / +2,294 / +2,331
hold, shift SS / TT / FF (ps)          +25.7 / +18.1 / +9.3          +24.2 / +16.1 / +6.6
worst setup path, SS                   ``rst_n`` to the enable of    register-file gate enable
                                       ``u_branch_rf.g_entry[22]``
                                       's gate
port skew, SS / TT / FF (ps)           30.1 / 31.0 / 32.0 (limit 50) 26.4 (limit 58.8)
clock-pin slew at TT (ps)              38.3 (limit 60)               47.6
power on the workload                  70.4 mW, 1.11 mW leakage      59.8 mW
static drop VDD / VSS                  1.39% / 1.52% (limit 3%)      1.19% / 1.30%
placed cells, utilization              59,822, 58.8%                 58,913, 58.0%
SLVT cells                             353, 0.6% (limit 32%)         0.1%
router violations, DRC                 0, 0 beyond stock             0, 0
=====================================  ============================  ===============================

Worst setup slack by group, before (measuring run, trial global route) and
after (final database, flow extraction), in ps at SS, one corner a session:

===========================  ======================  =====================
group                        before                  after
===========================  ======================  =====================
``rst_n``                    -49.9                   +37.5 (sign-off +23.6)
``u_forward`` loop           +140.6                  +169.6
``u_acquisition`` loop       +129.1                  +122.3
``u_backward`` loop          +183.0                  +194.7
``u_backward`` hand-off      +12.9                   +27.3
``rf_read_forward``          +147.6                  +117.5
``rf_read_acquisition``      +100.7                  +53.9
``rf_read_backward``         +174.7                  +143.6
SRAM inputs (estimate)       +496.8                  +491.4
SRAM outputs (estimate)      +468.8                  +466.3
sample inputs                +227.9                  +235.4
LLR outputs                  -31.0                   +94.2
===========================  ======================  =====================

The flow's extraction reads the reset path 14 ps better than sign-off's
own. The acquisition read port lost 41 ps between the global route and
the extraction, the largest change of any group.

Reset tree: 61 cells in four levels below the pin (root, 4, 16 and 40
leaves), worst reset path +23.6 ps at SS in sign-off.

Hold at the SRAM inputs, worst of each SRAM at FF (ps), from
``scripts/report_macro_hold.tcl`` under the grade's settings:

====================================  ============  ============
SRAM, FF                              global route  extracted
====================================  ============  ============
``u_forward_metric.u_forward_bank0``  +25.3         +22.4
``u_forward_metric.u_forward_bank1``  +26.5         +25.0
``u_reorder.u_reorder_bank0``         +25.1         +28.1
``u_reorder.u_reorder_bank1``         +27.7         +25.8
``u_reorder.u_reorder_bank2``         +23.1         +27.0
``u_reorder.u_reorder_bank3``         +27.9         +27.2
``u_sample_delay.u_sample_bank0``     +25.3         +18.0
``u_sample_delay.u_sample_bank1``     +26.0         +23.3
====================================  ============  ============

At SS they are +90.4 to +111.1 ps extracted.

Own checks
----------

The steps of ``make grade-signoff`` after the sign-off command, all passed:

- ``grade-check-floorplan``: die and core equal to the 1.0 power-grid
  database, fill 52.0% at the floorplan (at most 60%) and 58.8% routed (at
  most 70%), and every verdict of the released check (macros, keep-outs,
  132 pins in order on the south edge, layers, 5,613 scan flops, 8 chains of
  701 or 702 flops).
- ``grade-check-floorplan-fails``: the die one site narrower was rejected
  (``FAIL die``).
- ``grade-checks``: scan flush of the 8 chains, the four-state reset check
  on 1.1's RTL and the grade's netlist, the layout targets (SLVT 0.6%,
  utilization 58.8%, insertion 211.6 to 281.4 ps, skew 69.8 ps against
  100 ps, 15.5 ps under any gate), the register file (no overflow over it,
  read ports +117.5 / +53.9 / +143.6 ps), and the clock slew (no SDC sets a
  clock-path limit, so clock-pin slew is left to sign-off's ``clocks``).
- The planted faults of those checks, each rejected: the cut chain, the
  unknown ``out_valid``, the SLVT copy, the overflowed gcell and the 5 ps
  clock-path limit.
- ``grade-check-views``: every view read back, each model within 1.26 ps of
  flat timing at SS, TT and FF, and the LEF's size, 132 signal pins and 34
  supply shapes equal to those of the LEF written from the 1.0 power-grid
  database. In this target alone 1.1's LEF was not built; ``make signoff``
  compares with it.
- ``grade-check-views-fails``: the VDD strap moved by 0.108 um was rejected.

``make grade-check-views`` was also run on this build at 81971dd with
``GRADE_RELEASED_LEF`` set to 1.1's LEF from the 1.x closing build (runs
record 10), as ``make signoff`` sets it: size, 132 signal pins and 34 supply
shapes equal, and every view read back (``PASS views``).
``make signoff`` with all three releases, which would take about 3 h 35 min
for 1.x and 3 h for the grade and which makes that comparison in its views
check, was not run.
