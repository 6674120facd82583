Release 1.1: FRAME_COUNT as a functional ECO
=============================================

This record covers the ECO that adds ``FRAME_COUNT`` (0x06) to the routed
1.0 database, its first attempt, which failed LVS, and the run that passed.
The start is ``build/limonite_map/eco.odb`` of the 1.0 closing build, whose
stages were built at commits 2e84a63 to 5ec0c38 and are unchanged since. The
1.1 stages ran with ``make`` in that build at commit b837f89 (scripts) and
with the sign-off configuration of the commit that adds this record.

What the patch changed
----------------------

``eco_generic.tcl`` proved the generic netlists of both RTLs equal net by net.
It left 17 nets unproven: ``u_config.read_value[15:0]`` and
``u_config.bad_address``. Technology mapping would have hidden this, since
2,201 register inputs of the two synthesis netlists differ in structure.

===========================================  ==================================================
registers                                    change
===========================================  ==================================================
``u_config.frame_count_q[15:0]``             new, on the new clock gate
``u_config.u_frame_count_gate``              new clock gate, enable from frame starts, writes
                                             to 0x06 and reset
``u_config.slot_word_q[15:0]``               read multiplexer with 0x06
``u_config.status_q[2]``                     bad address now above 0x06
``u_config.u_status_gate``                   enable through the bad-address decode
===========================================  ==================================================

::

    cones: 17 new registers and clock gates
    cones: 656 endpoints of different structure, 18 registers behind a changed net
    cones: 238 gates in the cones of 18 changed and 17 new registers, 327 nets

The stage copied those cones (255 cells with the registers), hung the clock
gate on ``clknet_leaf_44_clk``, the leaf net of the nearest clock gate, and put
the 16 flops on scan chain 1 after ``u_branch_rf.g_entry[35].inverted_q[21]``.
Hold repair with 10 ps of extra margin at the new and changed registers added
4 buffers, all on the chain hop into ``u_branch_rf.g_entry[34].inverted_q[21]``
(-38.4 ps on the estimate before repair). Sign-off's ``[frozen]`` check gives:

=====================  ======  =================================================
figure                 value   goal in ``signoff/limonite_map-1.1.toml``
=====================  ======  =================================================
cells added            259     at most 289: the 255 cone cells and 2 hold
                               buffers for each new flop and the clock gate
cells removed          79      at most 151, the changed registers' cones in the
                               released database
cells resized          0
start cells moved      0       0
nets rerouted          623     at most 660
=====================  ======  =================================================

First attempt: LVS shorts
-------------------------

The first run of the stage rerouted only the nets on new cells and the nets
that lost a pin (379), with every other wire FIXED as in the 1.0 ECO round.
Its router ended with no violation, and sign-off then failed ``lvs``,
``routing`` and ``frozen`` (the last only for want of the ``except`` list)::

    FAIL  lvs  fail shorts: 4 shorts: the inside of u_config.frame_count_q[8]$_SDFFE_PP0P_ to
          u_subset_metric.above_outer_a[3], ..., _00042_ to clknet_1_1__leaf_u_subset_metric.stage_clock to
          clknet_2_0__leaf_u_branch_rf.g_entry[36].entry_clock to net3334, ...
    FAIL  routing  fail rules/Short/M2: 7 ... _00042_ and net3334 at 47.754 6.435 um, ...

There were two causes:

- Kept FIXED wires ran where the new flops now stand, through their M1 and M2.
  The router does not check a FIXED wire against a cell's own metal.
- The rerouted scan-enable net ``net3334`` got a new VIA23 at (47.385,
  6.435) um, on the kept M2 wire of ``_00042_``. The router did not report
  this short of its own wire against a FIXED one. ``drt::check_drc`` on the
  saved database does report it.

Fixes, in ``eco_functional.tcl`` and ``eco_check.tcl``:

- Every kept net whose wires cross a new cell on M1 or M2 is rerouted with the
  patch, which gave 193 nets more (572 in all). ``eco_overlaps.py`` reads the
  wires from a DEF of the patched database.
- After the routing sessions, the router's checker runs over the whole die in
  eight strips, on a gcell grid of 1.8 um. With the routing grid of 0.57 um
  it gave 794 markers on the released database, which sign-off passed, and
  with 1.8 um it gives 27. Markers that the released database lacks are new,
  and their nets are taken up for one more routing round. A last check must
  find none.

The run that passed
-------------------

::

    eco: 259 cells added, 79 removed, 0 resized, 0 moved
    eco: 193 kept nets more, whose wires cross new or resized cells
    eco: 572 nets to reroute
    eco route: first pass left 1127 violations
    eco route: repair pass 2 left 0 violations
    eco check: 2 markers that the released database lacks, of 29
    eco check: taking up 2 nets for another routing session: net2652, u_branch_rf.entry\[1166\]
    eco route: first pass left 53 violations
    eco route: repair pass 1 left 0 violations
    eco check: 0 markers that the released database lacks, of 27

=====================================  ===========
ECO stage                              seconds
=====================================  ===========
patched copy, synthesis, cones         273
functional edit, placement, repair     98
first routing session                  1,767
checks against the released database   130
second routing session (2 nets)        1,154
last check                             63
=====================================  ===========

That is 58 minutes, 49 of them in the two routing sessions with 12 threads,
because each routing session makes one pass over the whole die. Fill, GDS and
views took 6 minutes, and the sign-off command 7 minutes with 10 processes.

Sign-off of this database with ``signoff/limonite_map-1.1.toml`` passed 29
checks, ``frozen``, ``equiv``, ``lvs`` and ``routing`` among them, and failed
only ``record``, since ``runs/signoff.csv`` had no row for 1.1 yet::

    PASS  equiv        6 of 6 items passed, 85 s
    PASS  frozen       7 of 7 items passed, 112 s
    PASS  lvs          7 of 7 items passed, 166 s
    PASS  routing      6 of 6 items passed, 322 s
    PASS  goals        7 of 7 items passed, 0 s

With ``--record`` the same run gave ``SIGNOFF PASS`` with 29 checks passed and
wrote the 1.1 row of ``runs/signoff.csv``. ``--release`` then gave
``SIGNOFF PASS`` with 30 checks passed, the record compared.

Timing before and after, from sign-off (1.0 from its closing run):

==========================  ====================  ====================
figure (ps)                 1.0                   1.1
==========================  ====================  ====================
setup, functional SS/TT/FF  +45.7/+182.4/+246.3   +48.1/+183.0/+248.2
hold, functional SS/TT/FF   +24.2/+16.1/+7.3      +24.2/+16.1/+6.2
setup, shift SS/TT/FF       +2,227/+2,295/+2,332  +2,227/+2,295/+2,330
hold, shift SS/TT/FF        +21.0/+16.1/+7.3      +21.2/+16.1/+6.2
port skew                   26.5                  26.4
power on the workload       59.8 mW               59.8 mW
static drop, worst rail     1.30%                 1.30%
==========================  ====================  ====================

The project's own checks on the ECO layout (``make eco-checks``) passed: the
scan flush of all eight chains, chain 1 with 716 flops (``pass chain 1: 716
flops, 781 bits compared, 0 wrong, 0 unknown``), and its planted cut chain
failed as it should; the four-state reset check on the patched RTL and the ECO
netlist; the layout targets; and the read-back of every 1.1 view, with the
models within 1.26 ps of flat timing.

The reset path, and what was not run
------------------------------------

The worst setup path at SS is still from ``rst_n`` to the register file's
clock-gate enables (``u_branch_rf.g_entry[47]``, +48.1 ps). The new clock gate
takes ``~rst_n`` into its enable as ``DROP_COUNT``'s does, on the ``rst_n``
branch ``net4846``, and sign-off gives its enable +108.1 ps at SS, against
+95.3 ps for ``DROP_COUNT``'s gate and +80.9 ps for ``FRAME_LENGTH``'s.

``make signoff`` at commit 79df271 on the same build, where no stage was out
of date, then ran every sign-off step of both releases in 36 minutes::

    SIGNOFF PASS limonite_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS limonite_map-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    9 passed, 0 failed

Neither was one ``make signoff`` from a clean checkout of one commit:
1.0 comes from the closing build of the earlier release, and the 1.1 stages
ran on it with the scripts of b837f89.
