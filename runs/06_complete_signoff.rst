Complete sign-off of the committed flow
=======================================

This record covers the changes that took the committed flow from the misses
of ``04_first_signoff.rst`` to ``SIGNOFF PASS``, the first complete run of
``make signoff`` on the result, and the run that followed the one miss of the
project's own checks.

Changes and what they gained
----------------------------

Static drop
~~~~~~~~~~~

The first whole run measured 7.44% on VDD and 3.71% on VSS, all of it at the
four reorder banks on the east edge. Their VDD current reached the M9 pins
through 13 um of M8, since the east-most VDD strap of the 21.6 um mesh stood
at x = 160 um, and entered the grid through a single M5 strap and the macros'
M4 stripes (5 ohm/um). The M7 to M9 mesh now has a 10.8 um pitch, its M9
straps start so that the last VDD and VSS pair lies over the reorder banks,
and those banks get M5 and M6 stripes of their own. The flow's own analysis
on the placed database (2 mW for each SRAM, activity 0.2, 34 mW in all) gave:

========================================  ==========  ==========
grid                                      VDD         VSS
========================================  ==========  ==========
as in record 04                           7.03%       3.57%
mesh at 10.8 um                           3.91%       2.21%
and the reorder banks' own M5 and M6      0.93%       1.54%
========================================  ==========  ==========

Router markers
~~~~~~~~~~~~~~

The two M4 spacing markers lay at the top pin of each lower bank of an
abutting pair, between the pin wire and the obstruction of the bank above
(``u_sample_bank1`` under ``u_sample_bank0`` at y = 48.432 um,
``u_forward_bank1`` under ``u_forward_bank0`` at y = 68.832 um). Stacked banks
are now 0.96 um apart, and detailed routing ends with no violation.

Routing time
~~~~~~~~~~~~

With the global-route adjustments of 35% and 30% on M2 and M3, M2 was half
full and M5 to M7 nearly empty, and detailed routing met 18,000 violations in
its first iteration. Adjustments of 55%, 45% and 30% on M2 to M4 and 10 to
15% above moved a quarter of the M2 demand to M4 to M6:

=====  ==================  ==================
layer  demand, 35% on M2   demand, 55% on M2
=====  ==================  ==================
M2     158,888 (50.6%)     115,551 (55.6%)
M3     152,389 (32.5%)     137,106 (39.6%)
M4     135,565 (34.1%)     144,355 (41.0%)
M5     23,565 (5.9%)       44,446 (10.1%)
M6     39,549 (12.9%)      65,175 (18.8%)
M7     538 (0.2%)          1,819 (0.5%)
=====  ==================  ==================

Detailed routing then took 86 minutes with 12 threads (first iteration 12
minutes and 15,651 violations, none left after the sixth), against 2.6 hours
with 8 threads before. Peak memory was 23.8 GB.

Hold, slew and the ECO
~~~~~~~~~~~~~~~~~~~~~~

Global routing repairs slew with a 10% margin and hold with a 10 ps margin.
After detailed routing the worst slew at sign-off was 0.304 ns against 0.32.
The ECO stage found one hold miss at FF (-1.6 ps), on a path from
``scan_en`` to an SE pin, which the flow SDC leaves free and sign-off holds
constant in both modes. Repairing it with five hold buffers made the router
work over the whole die again, with about 1,000 M1 and M2 spacing violations
in each 16-minute iteration, and it stopped on DRT-1231 at the SE pins of two
untouched flops. That round was stopped after 40 minutes. The ECO stage now
judges hold with ``scan_en`` held at 0 and at 1, and on this database it
found nothing to repair (worst hold +0.9 ps at FF in both states).

First complete run (flow at 6208e8f)
------------------------------------

``make signoff`` ran the ECO, finish, views and the whole sign-off with
``--record`` on that database. The sign-off command gave ``SIGNOFF PASS``
(28 passed, 6 not applicable). The project's scan flush, floorplan check and
the planted-fault floorplan check passed. The four-state reset check failed:

::

    netlist: unknown at cycle 1: out_valid 0 out_type 0 out_frame_start 0 scan_out 1x111110
    FAIL netlist: 936 cycles checked after reset, 79 with an unknown control output

Chain 6 ended on ``u_combiner.g_stage6[0].value_q[21]``, a data flop with no
reset, which stays unknown until the data read from the unwritten SRAMs is
replaced. The stitcher now ends each chain on a flop with an ``rst_n`` reset.
A first version that took any flop named as resettable by synthesis ended
chain 0 on ``u_subset_metric.entry_q[7]`` (``$_SDFF_PP1_``), which has no
reset in the RTL and was unknown in the first cycle. With only ``_PN`` names,
the check passed on the netlist of the new global placement before the run
below was started. The remaining own checks did not run in this run, since
``make`` stops at the first failure of a step.

Final run (flow at 32a20dd)
---------------------------


The stitch change reran the flow from global placement. Global routing gave
+20.1 ps of setup at SS and +9.7 ps of hold at FF, with no overflow and
56,766 placed cells (57.0%). Detailed routing took 88 minutes and ended with
no violation. The ECO stage then found three hold misses at FF, the worst
-6.5 ps at a fakeram write enable, which global routing had put at +9.7 ps or
more:

::

    hold (ff): WNS -6.5 ps, TNS -9.3 ps, 3 failing
    0 |  0 |  0 |  0 |  +0.0% |  -6.537 |  -9.290 | u_forward_metric.u_forward_bank0/we_in

Its round inserted five hold buffers, and its detailed route of the whole die
would have taken about an hour, so it was stopped to leave time for the
records. The routed database was then finished as it stood, in a separate
folder, and judged by the sign-off command and the project's own checks.
These figures are of that unrepaired database, not of what ``make`` rebuilds,
which runs the ECO round.

The sign-off verdict was ``SIGNOFF FAIL`` with 28 checks passed and one
failed:

::

    fail hold/func/FF: -0.006537 ns (at least 0), u_forward_metric.write_q[0]$_SDFF_PN0_/QN to u_forward_metric.u_forward_bank0/we_in; 3 of 11757 endpoints miss, by 0.00929 ns in all
    fail hold/shift/FF: -0.006537 ns (at least 0), u_forward_metric.write_q[0]$_SDFF_PN0_/QN to u_forward_metric.u_forward_bank0/we_in; 3 of 11765 endpoints miss, by 0.00929 ns in all

Every other check passed, the record too (within 2% of the first complete
run). The project's scan flush (8 chains, every pattern out after exactly the
chain's length), four-state reset check (936 cycles, none with an unknown
control output), target check, register-file check and clock-slew check all
passed. The planted-fault runs of the own checks were not repeated.

==========================================  ==========================  ==========================
figure                                      first complete run          final run, unrepaired
==========================================  ==========================  ==========================
setup slack func SS / TT / FF               +42.6 / +184.5 / +248.0 ps  +39.7 / +180.6 / +244.8 ps
hold slack func SS / TT / FF                +22.5 / +11.9 / +0.9 ps     +21.7 / +9.7 / -6.5 ps
setup, hold slack shift SS                  +2,270 / +3.2 ps            +2,269 / +4.5 ps
hold slack shift FF                         +0.9 ps                     -6.5 ps
port skew at SS                             30.1 ps                     28.9 ps
clock-pin slew at TT                        45.7 ps                     47.3 ps
insertion, skew (SS, all registers)         213 to 281 ps, 67.3 ps      214 to 282 ps, 68.1 ps
placed cells, utilization                   56,620, 56.9%               56,766, 57.0%
SLVT share                                  0.1%                        0.1%
router violations, DRC beyond stock, LVS    0, 0, clean                 0, 0, clean
static drop VDD / VSS                       1.19% / 1.30%               1.19% / 1.30%
power on the workload                       59.56 mW                    59.57 mW
wire length                                 292.6 mm                    292.6 mm
==========================================  ==========================  ==========================

What is left
------------

The hold misses are at SRAM inputs, whose fakeram timing views are typical
only and derated by 10%, and they lost about 16 ps between global routing and
extraction, more than the 10 ps margin. Two ways are open: let the ECO round
finish its detailed route (about an hour at this size), or keep a larger hold
margin on the SRAM input pins at global routing, so that no repair follows
detailed routing. The miss stands in ``signoff/pending``.
