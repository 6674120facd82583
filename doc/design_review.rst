Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row below is a fault that they showed with a
failing case, the fix that the plan and the specification now carry, and the
test or run that covers it. Rows S1 to S4 come from a second review of the
plan against the requirements.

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
