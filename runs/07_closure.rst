Closure: hold at the SRAM inputs and a local ECO round
======================================================

This record covers the two changes that followed the hold miss of
``06_complete_signoff.rst`` and the closing run of ``make signoff``.

Hold at the SRAM inputs
-----------------------

On the routed database of commit 32a20dd, ``u_forward_metric.u_forward_bank0/we_in``
had +10.4 ps of hold at FF with the global-route estimate and -6.5 ps with the
extracted wires. ``scripts/report_macro_hold.tcl`` gave the path at both
stages, with ``scan_en`` at 0:

==============================================  ============  ==========  ======
at ``u_forward_bank0/we_in``, FF (ps)           global route  extracted   change
==============================================  ============  ==========  ======
launch clock at ``write_q[0]/CLK``              173.4         148.6       -24.8
clock to Q and data path                        76.7          68.7        -8.0
data arrival                                    250.1         217.3       -32.8
SRAM clock at ``u_forward_bank0/clk``           193.2         176.5       -16.7
required (with uncertainty, CRPR, 50 ps hold)   239.7         223.8       -15.9
slack                                           +10.4         -6.5        -16.9
==============================================  ============  ==========  ======

Both clocks arrive earlier once the wires are extracted, because the estimate
overstates wire load. The launching flop sits on a clock leaf with 20 sinks
(26.3 fF estimated, 21.0 fF extracted), and the SRAM on a buffer of its own
that drives one pin, so the launch side gains more than the capture side.
Over all 776 SRAM inputs the loss at FF was 1.4 ps at the median and 16.9 ps
at most. Over every endpoint within 40 ps of a hold miss it was 0.6 ps at the
median, 7.3 ps at the 99th percentile and up to 14 ps on scan hops into the
register file, which the sign-off command also showed (two register-file
scan inputs at -1.4 and -1.3 ps).

Global routing now repairs hold to 15 ps everywhere and to 25 ps at the SRAM
inputs, the worst loss measured plus 8 ps. The SRAM margin is extra hold
uncertainty on the SRAM clock pins, which replaces the clock's 8 ps there
during the repair and is taken off before the reports. The repair inserted
2,869 hold buffers (1,350 before), and the stage ended with 58,733 placed
cells.

Worst hold of each SRAM's inputs (ps), over both ``scan_en`` states, with the
global-route estimate (GR) and with the extracted wires of detailed routing
(extracted), from ``scripts/report_macro_hold.tcl``:

====================================  ============  ============  ============  ============
SRAM, FF                              32a20dd GR    extracted     closing GR    extracted
====================================  ============  ============  ============  ============
``u_forward_metric.u_forward_bank0``  +9.9          -6.5          +25.1         +11.7
``u_forward_metric.u_forward_bank1``  +10.2         +6.2          +26.5         +14.2
``u_reorder.u_reorder_bank0``         +10.8         +7.8          +26.0         +27.4
``u_reorder.u_reorder_bank1``         +10.5         +9.1          +27.0         +30.0
``u_reorder.u_reorder_bank2``         +12.3         +9.6          +26.0         +26.5
``u_reorder.u_reorder_bank3``         +12.4         +11.1         +27.2         +30.4
``u_sample_delay.u_sample_bank0``     +10.7         +6.2          +25.5         +20.2
``u_sample_delay.u_sample_bank1``     +10.7         +3.1          +25.3         +21.1
====================================  ============  ============  ============  ============

====================================  ============  ============  ============  ============
SRAM, SS                              32a20dd GR    extracted     closing GR    extracted
====================================  ============  ============  ============  ============
``u_forward_metric.u_forward_bank0``  +70.2         +43.2         +104.7        +76.1
``u_forward_metric.u_forward_bank1``  +74.2         +66.9         +99.3         +81.6
``u_reorder.u_reorder_bank0``         +87.4         +79.4         +120.6        +113.3
``u_reorder.u_reorder_bank1``         +85.9         +82.0         +119.3        +115.6
``u_reorder.u_reorder_bank2``         +88.5         +80.6         +121.0        +114.7
``u_reorder.u_reorder_bank3``         +89.8         +82.2         +122.3        +116.3
``u_sample_delay.u_sample_bank0``     +79.6         +67.7         +105.2        +90.9
``u_sample_delay.u_sample_bank1``     +71.7         +56.0         +101.7        +87.6
====================================  ============  ============  ============  ============

The write enable of ``u_forward_bank0`` lost 13.4 ps again, as the margin
expected. Every SRAM input now keeps at least 11.7 ps at FF after extraction.

The local ECO round
-------------------

The ECO stage's repair rounds on the routed database of 32a20dd had added
five hold buffers and then rerouted the whole die, with about 1,000 M1 and
M2 spacing violations in each 16-minute iteration, and one round had stopped
on DRT-1231 at SE pins of flops that it had not touched. Three causes were
found.

- The round took up 38 nets for 5 buffers: those of the new cells, those of
  the cells abutting them in their rows and every net in the router's report.
- The wires that it kept were read back from the database as ordinary
  routed wires, which the router checks and rips up like its own. Given the
  unchanged routed database of 32a20dd, ``detailed_route`` reported 348
  violations by 30% of its first pass (10 minutes, 16.6 GB with 8 threads),
  although the same wires had ended their own routing with none.
- The router's schedule makes its first three passes over every tile of the
  die, whatever is open, before it turns to its markers.

The round now takes up only the nets of new and resized cells, writes the
design as DEF with every other wire marked FIXED, and routes it in a second
session one pass at a time (``detailed_route -single_step_dr``): one pass
over the die that routes the open nets, then repair passes around the
markers only. Where a marker remains on a kept wire, the session takes up
that net too and routes once more in a third session.

The proof ran the stage (``eco.tcl`` and ``eco_route.tcl`` of commit
5381c13, 12 threads) on the routed database of 32a20dd, whose FF hold
missed by 6.5 ps at three endpoints, with the closing run's sign-off beside
it for part of the time:

==========================================  ========================================
figure                                      proof on the routed database of 32a20dd
==========================================  ========================================
hold at FF before, functional / shift       -6.5 ps (TNS -9.3 ps, 3 endpoints) / -6.5 ps
cells added or resized                      5 hold buffers
unchanged cells moved                       0
nets rerouted, first session                10 (the 5 nets that the buffers split and
                                            the 5 new ones)
router passes, first session                1 over the die, 12 around the marker,
                                            1,132 s, 1 Short left on M2 against the
                                            kept scan-enable net ``net3331``
nets rerouted, second session               1 (``net3331``, taken up)
router passes, second session               1 over the die, 2 around markers (32, 6, 0
                                            violations), 1,153 s
stage time                                  83 s + 1,147 s + 1,233 s, about 41 minutes
router violations after                     0
hold at FF after, functional / shift        +2.4 ps / +2.4 ps
setup at SS after                           +43.1 ps, unchanged
wiring of the other 57,182 nets             unchanged (DEF compared net by net with
                                            the database finished without the round)
sign-off verdict after                      SIGNOFF PASS, 29 checks (hold at FF +2.4 ps,
                                            setup at SS +39.7 ps, DRC 0, LVS clean)
==========================================  ========================================

The finish stage first refused the repaired database, with 124,238 supply
pins of fill on no supply net: the routing session reads its design from
DEF, which does not carry the power grid stage's supply connection rules.
Commit 5ec0c38 adds them to that session. The proof's saved database got the
same two rules and a ``global_connect`` in a short session of its own rather
than a second 41-minute run, and was then finished and judged. Its shift hold
and every figure above come from the stage's own report.

The first pass over the die costs about 19 minutes at 12 threads with other
runs beside it, so a round with a second session takes about 40 minutes,
against 116 minutes for detailed routing of the whole design.

The closing run
---------------

``make signoff`` ran from a clean clone of commit 2e84a63 through detailed
routing, and then, with ``git pull`` to f9a8241, on to the end: the commits
between changed only the ECO scripts, the testbench, the views, the checks and
the documents, so every stage through detailed routing kept its digest and
the ECO stage ran again. Global routing inserted 2,869 hold buffers and ended
with +20.9 ps of setup at SS, +14.3 ps of hold at FF and no overflow.
Detailed routing took 116 minutes with 12 threads (15,380 violations after the
first pass, 0 after the eighth), with the ECO experiments and a CI run beside
it for part of the time. The ECO stage found nothing to repair::

    hold (ff): WNS 7.3 ps, TNS 0.0 ps, 0 failing
    eco: scan_en at 1 (shift)
    hold (ff): WNS 11.7 ps, TNS 0.0 ps, 0 failing
    eco: 0 slew and 0 capacitance violations, 0 router violations
    eco: nothing to repair, database unchanged

The sign-off command, with ``--record``::

    PASS  slack        36 of 36 items passed, 98 s
    PASS  drc          3 of 3 items passed, 597 s
            note: 25487 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 603 s
            note: control: 70.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS limonite_map: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks, then their planted faults::

    PASS scan flush: 8 chains, 5597 flops, each pattern out after exactly its chain's length
    PASS reset x: out_valid, out_type, out_frame_start and scan_out known in every cycle after reset, in the RTL and the netlist
    PASS views: GDS, LEF, netlist, SDC and models of build/limonite_map/views read back
    FAIL chain 3: 700 flops, 765 bits compared, 359 wrong, 0 unknown, first wrong in cycle 700
    check-scan-fails: the cut chain was rejected
    check-views-fails: the swapped pins, the FF models in place of SS and the missing TT early model were rejected
    7 passed, 0 failed

The scan flush now counts, for each chain, the bits that it compared (765 or
766 for chains of 699 and 700 flops), where it printed its compare window
before. ``signoff run signoff/limonite_map.toml --release`` on the same
database then gave ``SIGNOFF PASS`` with 28 checks passed, the record
included.

==============================  ===============================  ==================
figure (sign-off)               32a20dd, before its ECO round    f9a8241
==============================  ===============================  ==================
setup, functional, SS/TT/FF     +39.7 / +180.6 / +244.8 ps       +45.7 / +182.4 / +246.3 ps
hold, functional, SS/TT/FF      +21.7 / +9.7 / -6.5 ps           +24.2 / +16.1 / +7.3 ps
hold, shift, SS/TT/FF           +4.5 / +6.0 / -6.5 ps            +21.0 / +16.1 / +7.3 ps
hold TNS at FF                  -9.3 ps, 3 endpoints             0
setup, shift, SS                +2,269 ps                        +2,227 ps
static drop VDD / VSS           1.19% / 1.30%                    1.19% / 1.30%
placed cells, utilization       56,766, 57.0%                    58,733, 57.9%
router violations, DRC, LVS     0, 0 beyond stock, clean         0, 0 beyond stock, clean
power on the workload           59.6 mW                          59.8 mW
skew (flow), clock-pin slew TT  68.1 ps, 47.3 ps                 64.6 ps, 47.3 ps
verdict                         FAIL (slack)                     PASS
==============================  ===============================  ==================

Commits 5381c13 and 5ec0c38 then changed the ECO stage again (the second
routing session and the supply rules). ``make signoff`` at 5ec0c38, in the
same build folder, reran the ECO stage (nothing to repair, so the database
and every later stage kept their digests) and every sign-off step::

    SIGNOFF PASS limonite_map: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    7 passed, 0 failed

Not checked in this run: the lock, since the clone has no lock beside it
(``signoff lock`` in the repository passed), and the DRC deck on the 152 of
190 windows that the sign-off command did not draw.
