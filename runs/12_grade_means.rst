1 GHz grade: reset tree, fast flops and chain ends
==================================================

These runs took the measuring run's placement (runs record 11) through
placement repair, the clock tree and a trial global route with one change
at a time, in a build folder outside the project, to find what closes the
paths that the measuring run showed. Figures are worst setup slack at SS in
ps, from ``measure.tcl`` (one SS session) and from the released
global-route report (SS and FF loaded), with estimated wires.

Reset tree
----------

``flow/limonite_map_1ghz/reset_tree.tcl`` runs at the end of global
placement. It follows ``rst_n`` through the buffers and inverters that
synthesis and timing-driven placement put on it (31 here), notes each of
the 397 loads with its polarity, removes those cells and builds a tree by
recursive bisection of the loads' positions: a leaf buffer (rst_n) or
inverter (its inverse) for each group of at most 16 loads, branch buffers
over groups of at most ``reset_fanout`` nodes, and the input buffer on the
core's edge beside the pin. The regions and levels are derived in the
physical design guide.

At placement, with estimated wires, the leaf outputs were reached 136 ps
after the pin with four nodes a branch, and 175 ps with eight, since the
longer branch wires of the wider tree cost more than its saved level. Four
was kept.

.. list-table::
   :header-rows: 1

   * - tree, as built
     - clock tree
     - trial global route, one corner
     - trial global route, released report
   * - none (measuring run)
     - -45.9
     - -49.9
     - -68.8
   * - every tree net kept from repair
     - stopped: ``ODB-0372 Attempt to disconnect iterm _92157_/B of dont_touch net reset_leaf_7_net``
     -
     -
   * - tree cells and branch nets kept, leaf nets free
     - stopped: ``ODB-0373 Attempt to connect iterm to dont_touch net reset_branch_2_15_net``
     -
     -
   * - nothing kept, no input buffer of its own
     - +7.8
     - +18.9
     - -0.3
   * - an input buffer of its own, kept with the port's net or not (two runs, the same figures)
     - +14.3 (released report)
     - +21.3
     - +14.8

Repair's pin swaps and buffering ignore a net's dont-touch mark and stop
the session, so the grade keeps only the root and the port's net, which
repair left alone in both runs, against a later removal. Without an input
buffer of its own the tree lost it: port buffering leaves a port that drives
only buffers as it is (``bufferInput``, "dont buffer, buffers"), and the pin
drove the four branch buffers through 29.4 fF::

     4   29.4  141.8   77.3  864.3 v rst_n (in)

With the kept root the same point reads::

     1    2.8   21.2    8.7  794.0 ^ rst_n (in)
     4   29.5   27.4   22.8  816.8 ^ reset_root/Y (BUFx16f_ASAP7_75t_SL)

The worst reset path then ended on a flop (+35.4) and no longer on a gate
enable, and the clock-tree stage took 87 s instead of 221 s. The worst path
of the design moved to ``u_combiner.g_stage3[13].value_q[31]`` (+21.3) and
the backward hand-off (+23.5).

Fast flavour
------------

The flops and clock gates are on the flow's dont-use list (``SDF*``,
``ICG*``), so repair's own flavour swap reaches only the gates between
them, and at the trial global route above only 133 cells (0.2%) were SLVT.
Two rules were tried on that database:

- every cell on the worst path to each endpoint under a threshold, swapped
  after the global route: 1,231 cells under 40 ps gave +3.9 ps and 2,712
  under 80 ps +10.8 ps, while hold at FF fell from 8.5 to 5.3 ps;
- every flop and clock gate on the worst path to each endpoint under
  100 ps at placement, swapped before the clock tree
  (``fast_flops.tcl``): 256 cells, placement +37.1 to +45.7 ps with ideal
  clocks, and at the trial global route +20.2 ps in the released report,
  hold at FF +8.8 ps, 354 SLVT cells (0.6%).

The second was kept, since it reaches the cells that repair cannot and
leaves repair's swaps to the gates. Its one-corner worst path was then an
LLR output at +6.7 ps (below).

Chain ends
----------

That worst path started at ``out_llr_q[6]``, the last flop of scan chain 7,
whose output drives the output path and the chain's ``scan_out`` wire::

                37.6    0.0  298.5 ^ out_llr_q[6]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_SL)
     2   19.7  223.4  126.5  424.9 ^ out_llr_q[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
     1   12.9   91.4   76.4  501.4 ^ place4099/Y (BUFx2_ASAP7_75t_L)
     ...
                               6.7   slack (MET)

The grade's stitching now ends a chain only on a reset flop whose output
reaches no port through buffers and inverters. Chains 4 and 7 moved their
ends from ``out_frame_start_q`` and ``out_llr_q[6]`` to
``u_window.slot_window_q[1]`` and ``u_reorder.read_pair_q``. This went into
the closing run untried at the global route.

Not tried
---------

Placement fences for the ACS units beside the read ports, and useful skew,
were not tried: every ACS loop kept over 128 ps and every read port over
92 ps at the trial global route, and the worst register path, the backward
hand-off, is not a self-loop but lies inside one unit whose flops share
leaf buffers.
