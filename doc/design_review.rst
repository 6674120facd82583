Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row below is a fault that they showed with a
failing case, the fix that the plan and the specification now carry, and the
test or run that covers it. Rows S1 to S4 come from a second review of the
plan against the requirements, and rows G1 to G5 from the review of the plan
of the 1 GHz grade (release 2.0), which read the requirements, the released
repository and the grade's locked limits and plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An idle slot or configuration word on the first slot of a period, with
       the ACS state registers gated by the slot's symbol flag, loses the
       acquisition-to-backward hand-off and the acquisition's all-zero start.
       At line rate with one idle slot in 17 this recurs every 17 windows.
     - serious
     - The acquisition and backward state registers are enabled on the first
       slot of every period as well as on in-frame symbols. Tag and valid flops
       are never gated by their own slot's symbol flag.
     - Bench runs ``window_edges`` (idle slots and configuration words at
       positions 0 and WINDOW-1, and early frame starts behind an idle slot)
       and ``workload`` (one slot in 17), compared bit for bit with the
       model. Both pass.
   * - R2
     - With ``scan_en`` held at 1 in the flow's shift analysis, no clock edge
       passes the clock gates, so the gated flops get no hold repair on their
       scan paths.
     - serious
     - The flow's SDC leaves ``scan_en`` free. Only the sign-off mode SDCs hold
       it by case analysis.
     - First whole sign-off run: shift-mode hold at FF is timed on 11,765
       endpoints, gated register-file flops included (runs record 04). In the
       complete run of the committed flow, shift hold is timed on 11,765
       endpoints at FF and passes at SS and TT (+4.5 and +6.0 ps). At FF it
       misses by 6.5 ps on three fakeram inputs, the same paths as in the
       functional mode, before the ECO round (runs record 06).
   * - R3
     - A fakeram turned by 90 degrees has its M4 pins inside its M4
       obstruction and its M4 supply stripes parallel to the M5 straps, so
       neither pin access nor the grid connection works.
     - serious
     - No macro is turned by 90 degrees. The sample banks stand upright on the
       west edge, mirrored toward the input stage.
     - Floorplan check in CI (macro orientation, and a copy with a sample
       bank turned R90 that it rejects), the flow's unconnected-supply check,
       sign-off's macros and grid checks (both pass in runs record 04).
   * - R4
     - Symbols before the first frame start would raise ``out_valid`` with
       LLRs built from forward metrics that no frame start has set.
     - minor
     - Slots carry an in-frame tag, and a dropped symbol gives ``out_valid``
       low.
     - Bench run ``frames`` (symbols before the first start and after
       FRAME_LENGTH), which passes, and the four-state simulation after reset
       (``make check-reset-x``).
   * - R5
     - One step of WINDOW adds about 450 cells, not 220, and the reverse-order
       tag store was missing from the size table.
     - minor
     - Size table corrected, WINDOW confirmed by a second synthesis.
     - Synthesis counts by unit and at WINDOW 15, 16 and 17 (runs record
       01). The measured step is about 680 cells, above the corrected 450.
   * - R6
     - An ICGx1 cannot drive a 40-flop register-file entry within the 60 ps
       clock-pin slew, and the platform bars ICGs from repair.
     - minor
     - The RTL sizes each gate for its load, and each SRAM clock pin gets a
       strong leaf buffer.
     - Every gate is ICGx8DC or ICGx4 for 40 to 80 flops. Worst clock-pin
       slew 46 ps at SS after the tree, 55 ps in sign-off's clocks check,
       which passes (runs records 03 and 04). In the complete runs of the
       committed flow the clocks check passes with 45.7 and 47.3 ps at TT
       (runs record 06).
   * - R7
     - Outputs driven straight from registers fail sign-off's port-buffer
       rule on 78 stream and 8 scan outputs.
     - minor
     - One buffer on every stream and scan port.
     - Sign-off's electrical check: the port-buffer items pass in the early
       run in CI and in runs record 04.
   * - S1
     - The shift sign-off SDC holds ``scan_en`` at 1 on every clock gate's test
       enable, which may leave the gated flops without a clock in shift, so
       their scan hold would never be checked.
     - serious
     - None needed. The sign-off command times ICGs with a mended Liberty
       arc, so gated flops are clocked in shift with ``scan_en`` held at 1.
       The case is wrong for this sign-off, though right for the kit's own
       Liberty (9,298 endpoints unconstrained there).
     - Runs record 04: the worst shift hold path ends on the scan input of
       the gated flop ``u_branch_rf.g_entry[17].inverted_q[25]``, and
       ``constrained`` passes in shift.
   * - S2
     - Uncoded-bit LLRs read from one type of the decided subset give
       confident wrong bits when both types are nearly as likely (all samples
       0 between AAAA and BBBB of D0).
     - serious
     - The specification takes each point-bit LLR as the difference of minima
       over both types of the decided subset, and the type bit from the two
       type metrics.
     - Model self-check on noiseless frames, and the all-zero-sample symbols
       of the ``extremes`` run, which passes on the RTL.
   * - S3
     - Clock-gate drives sized at TT can exceed the 60 ps clock-pin slew at SS,
       and the flow cannot resize ICGs.
     - minor
     - Gate drives were chosen from SS slews (ICGx8DC for most groups).
       Clock-pin slew is read at SS straight after clock-tree synthesis.
     - The clock-tree report by gate, read at SS right after the tree:
       worst 46 ps, no gate over 60 ps (runs record 03).
   * - S4
     - A frame's last symbol at the end of a window, followed by dropped
       symbols, gives the backward unit two loads in one slot (hand-off and
       restart), and dropped symbols would move the acquisition metrics.
     - minor
     - Only in-frame symbols step the recursions, and the frame-last restart
       takes precedence over the hand-off.
     - Bench run ``window_edges`` (a frame ending at every window position,
       followed by dropped symbols), which passes.
   * - G1
     - The 1.x floorplan check holds the fill to 52% within one point. In the
       fixed outline (core 15,955 um2, macros 1,696.9 um2) it fails once the
       cells pass 6,759 um2, 2.4% above 1.0's 6,599.7 um2, which a delay
       mapping of the same RTL can exceed.
     - serious
     - The grade has its own floorplan check: die and core exactly 1.x's, fill
       at most 60% at the floorplan and 70% after routing, ceilings derived
       in the physical design guide. A delay mapping's area was measured
       before it was considered.
     - ``grade-check-floorplan`` in CI and its planted fault
       (``grade-check-floorplan-fails``, a die one site narrower). Runs
       record 11 gives the delay mapping's area.
   * - G2
     - A ``[frozen]`` start at the floorplan has no M9 supply straps, so the
       check cannot show that the supply pins stayed.
     - serious
     - The start is the 1.0 power-grid database, and the grade's views check
       compares its LEF's pins and supply shapes with 1.1's LEF (with one
       written from that database when 1.1 has not been built).
     - The grade's sign-off (``frozen``), ``grade-check-views`` and its
       planted fault (a VDD strap moved by 0.108 um).
   * - G3
     - 1.x takes 3 h 35 min and the grade about 2.5 h more, one detailed
       routing at a time since two need more than 48 GB. Over six hours
       cannot land within a session.
     - serious
     - The grade has its own sign-off target, ``make grade-signoff``, which is
       its release run. ``make signoff`` still runs every release.
     - The runs of ``make grade-signoff`` from clean checkouts of 2110b9f
       and a1db706, with their times and peak memory (runs records 13 and
       14); the second passed every step in 3 h 0 min.
   * - G4
     - The flow SDC gives ``scan_en`` four cycles, 4.7 ns at 1.176 ns within
       the 5 ns shift period. At 1.0 ns that is 4.0 ns, and the integration
       figure changes.
     - minor
     - The grade's SDC restates every carried exception's reason for its
       clock, and the integration notes give the 4.0 ns figure.
     - The sign-off ``exceptions`` check of the grade, and the integration
       notes' scan section.
   * - G5
     - The plan counted ``rst_n``'s 889 flops and 183 gates from 1.0, while
       1.1 adds the ``FRAME_COUNT`` gate and flops.
     - minor
     - The reset tree is planned from 1.1's netlist: 905 flop inputs and 184
       gate enables, 97 loads of ``rst_n`` and 300 of its inverse.
     - Runs record 11 (the counts) and the reset tree report of each run.
