Synthesis and the window length
===============================

The first flat synthesis of the complete RTL at ``WINDOW`` = 16 gave 51,914
cells (7,970.6 um2 with the macros), against the plan's estimate of 44,000.
The hierarchical counting pass (``make synth``, ``reports/synth_units.txt``)
shows where the difference lies. It optimizes nothing across unit boundaries,
so its total of 65,849 is larger than the flat count.

===================  ============  ===============
unit                 cells (units  plan estimate
                     pass)
===================  ============  ===============
``u_combiner``       16,328        12,000
``u_branch_rf``      14,566        7,000
``u_forward``        9,776         18,000 for the
``u_backward``       9,693         three ACS units
``u_acquisition``    9,372
``u_tag_store``      2,381         1,000
other units          3,329         6,000
===================  ============  ===============

The register file and the three ACS units are about 10,000 cells over the
plan. The register file keeps each entry inverted, because the kit's flops
have only an inverted output, which saves about 900 inverters.

Window length
-------------

Two more flat syntheses were run on copies of the RTL with only ``WINDOW``
changed, to measure the cost of one step.

==========  ============  ===================
WINDOW      flat cells    placed cells
==========  ============  ===================
15          51,202
16          51,914        51,382 to 51,545
17          52,564
==========  ============  ===================

One step of ``WINDOW`` costs about 680 synthesized cells, more than the 450
of the plan's review, because each register-file entry carries its own clock
gate and each tag-store slot its own read multiplexer inputs. At 16 the
placed design holds 51,382 to 51,545 cells over the placement runs, within 1%
of the 52,000 of the requirements. At 17 it would be about 52,150, a gain
smaller than the spread between placement runs, so ``WINDOW`` stays at 16, a
power of two that keeps the position counters and address mirroring simple.
The second synthesis at 16 repeated the first within 0.1% (51,936 and 51,914
cells).

Clock-tree and hold buffers add about 4,500 cells after placement (56,201
after the clock tree, in the first back-end run), so the routed design is
about 8% over the 52,000 placed cells.
