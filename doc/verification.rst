Limonite-MAP verification
=========================

The top-level testbench ``limonite_map_tb`` checks ``limonite_map`` at its
ports against the reference model, cycle by cycle. It is written from the
interface document and the specification, and it knows nothing of the RTL
beyond its port list. The one exception is the clock-gate watch, which stands
in a file of its own and is described below. The design stands once as
``dut`` with its own parameters. The testbench drives no scan traffic, so
``scan_en`` and ``scan_in`` stay at 0 and ``scan_out`` is not checked.

Each run replays one case from ``tests/cases``. The stimulus file gives the
input ports for each rising edge, and the expected file gives the outputs that
the receiver samples at that edge. The reference model writes both files. The
first line of each file is the cycle count N in hex, followed by N words.

============================  ======  ======================================================================
file                          digits  word, most significant bit first
============================  ======  ======================================================================
``NAME.stim.hex``             9       ``{rst_n, in_valid, in_type, in_frame_start, in_data[31:0]}``
``NAME.expect.hex``           20      ``{check, 1'b0, out_valid, out_type, out_frame_start, out_llr[74:0]}``
============================  ======  ======================================================================

Running the testbench
---------------------

Run every test, or name the ones that you want::

    tb/run_bench.sh
    tb/run_bench.sh workload reset

The script builds the testbench with Verilator into ``build/bench`` from the
design files and testbench files listed in ``design.json``, together with
behavioural clock-gate cells and the clock-gate watch. It runs each test with its log in
``build/bench/run.NAME.log``, prints the result, run time and figures of each
test, and ends with ``N passed, M failed``. It exits with 1 if any test fails.
Every flop and memory of the design starts at a random value, as in the
gate-level runs, so an output that depends on state that reset does not set
shows up as a mismatch.

The sign-off command builds the testbench from ``design.json`` alone, without
the clock-gate watch, and runs it once for each ``+test=NAME`` entry there.
The clock period comes from ``+period_ns`` (1.176 ns if absent).

How a cycle is checked
----------------------

The testbench drives stimulus word ``i`` a quarter period after rising edge
``i - 1`` and samples the outputs a quarter period before edge ``i``. That is
the value that the receiver samples at edge ``i``. Where ``check`` is 1, every
bit of ``out_valid``, ``out_type``, ``out_frame_start`` and ``out_llr`` must
equal the expected word, whether the slot is valid or not. The first 20
mismatches are printed with the cycle number and each field that differs (for
an LLR word, the LLR index and both signed values).

From the first reset on, the testbench also checks the output rules of the
interface document by itself:

* With ``out_valid`` low, ``out_type``, ``out_frame_start`` and ``out_llr`` are 0.
* Read data has ``out_frame_start`` low and ``out_llr[74:24]`` at 0.
* No LLR is -16.
* The k-th configuration read sampled at the input meets the k-th output
  word with ``out_type`` high, and the k-th symbol with ``in_frame_start``
  high meets the k-th word with ``out_frame_start`` high. The distance between
  the two is the latency of that slot. Every latency must be the same, and
  ``4*WINDOW + 16`` once ``WINDOW`` has been read. A reset empties both
  queues, because it discards every slot in flight.
* A read or frame start that is older than the latency at the end of the run
  must have reached the output.

A run passes when its last line is ``BENCH PASS``. It fails with
``BENCH FAIL`` on any mismatch or broken rule, on a missing, empty or
malformed case file, on stimulus that never asserts reset, and when the
watchdog expires 1,000 cycles after the end of the case.

Runs
----

========================  ==============================================================  ===================================
run                       stimulus                                                        figures
========================  ==============================================================  ===================================
``+test=workload``        Sustained traffic in long frames with a few idle slots and      ``window``, ``latency_cycles``,
                          configuration reads, including a read of ``WINDOW`` and at      ``symbols_per_kcycle``,
                          least 1,000 consecutive symbol slots. It gives the activity     ``throughput_start_ns``,
                          for power.                                                      ``throughput_end_ns``, ``cycles``
``+test=window_edges``    Idle slots and configuration words at positions 0 and           ``cycles``
                          ``WINDOW - 1`` of many windows, where the acquisition hands
                          over to the backward recursion.
``+test=frames``          Frame starts at varied spacing, short frames, symbols before    ``cycles``
                          the first frame start and after ``FRAME_LENGTH``, changes of
                          ``FRAME_LENGTH`` inside a frame, reads of ``STATUS`` and
                          ``DROP_COUNT``.
``+test=config``          Reads and writes of every register, writes to read-only         ``cycles``
                          registers, unknown addresses, a read in the slot after a
                          write, and ``LLR_SCALE`` changes between symbols.
``+test=reset``           Resets of one cycle and longer in mid-traffic, with a word in   ``cycles``
                          the first cycle after each reset ends.
``+test=extremes``        Samples at the ends of the 8-bit range and on constellation     ``cycles``
                          points, and ``LLR_SCALE`` values from 1 to 15, so that
                          metrics and LLRs reach their limits.
========================  ==============================================================  ===================================

Figures
-------

The workload run prints the figures that the sign-off command reads.

=========================  ===========================================================================
figure                     how the testbench measures it
=========================  ===========================================================================
``window``                 value of the first read of address 0x01 (``WINDOW``) seen at the output.
                           The run fails if no such read is seen.
``latency_cycles``         largest latency between a matched input slot and its output word, as
                           above. It must equal ``4*WINDOW + 16``.
``symbols_per_kcycle``     LLR words (``out_valid`` high, ``out_type`` low) in the 1,000 output
                           cycles that follow, one latency later, the first 1,000 slots of the
                           first run of at least 1,000 consecutive accepted symbol slots. The run
                           fails if the stimulus has no such run.
``throughput_start_ns``,   simulation times that bound those 1,000 output cycles. They can serve
``throughput_end_ns``      as the window for power.
``cycles``                 length of the case, printed by every run.
=========================  ===========================================================================

Clock-gate checks
-----------------

Some clock-gate enables and reset values show at no output, so the port
checks cannot see a fault in them. ``tb/clock_gate_watch.sv`` binds a small
module into every clock-gate cell of the kit (``ICGx1_ASAP7_75t_L`` to
``ICGx8DC_ASAP7_75t_L``). Each one gives the testbench its instance name at
time 0 and its ``ENA`` value a quarter period before every rising edge, while
the clock is low and the cell's latch is open. The testbench holds the enables
to these rules of the specification:

* While ``rst_n`` is low, every clock gate is enabled (Reset, clocking and
  test).
* The state registers of the acquisition and backward units, behind
  ``u_acquisition.u_metrics_gate`` and ``u_backward.u_metrics_gate``, are
  enabled on the first slot of every period and on every in-frame symbol that
  they step, and on no other slot (Hand-off).
* After reset, the gates of the seven LLR combiner stages
  (``u_combiner.g_stage1`` to ``u_combiner.g_stage7``) stay off until slot 0
  reaches their stage. Every slot that a stage takes before then was
  discarded by the reset, and reset clears its tags (Reset, clocking and
  test).
* From slot 0 on, each combiner stage gate is enabled in exactly the cycles in
  which its stage takes an in-frame symbol (Reset, clocking and test).

For the state-register and combiner rules the testbench finds the in-frame
symbols of the stimulus by the frame rules of the interface document, and
takes ``WINDOW`` from the latency of the first read or frame start in the
case. Edge ``e`` after reset loads reverse index ``r = (e - 5) mod WINDOW``,
which is slot ``e - 6 - 2r`` for the acquisition and slot
``e - 2*WINDOW - 6 - 2r`` for the backward unit, as the cycle schedule gives.
Combiner stage ``k``, from the input register (``k = 1``) to the LLR register
(``k = 7``), takes slot ``n`` at edge ``n + 4*WINDOW + 4 + k - 2j``. At edge
``e`` after reset it therefore holds reverse index
``r = (e - 5 - k) mod WINDOW`` and slot ``e - 2*WINDOW - 6 - k - 2r``, and a
negative slot falls under the rule for the combiner gates after reset. The frame tracking
must agree with ``out_valid`` and ``out_type`` of the expected file for every
slot that no reset discards, or the run fails.

The watch finds its gates by instance name, so it runs only where those
names exist. Every run prints which case applied, either ``clock-gate checks
ran on 183 gate cells ...`` or ``clock-gate checks not run ...``. Where they
ran, a second line gives the enables of the 44 combiner stage gates that were
compared under each of the two combiner rules and how many were wrong. A run
with the watch fails when no state-register gate or no gate of one of the
combiner stages is among the cells, when the case shows no latency, or when it
leaves either combiner rule with no cycle to check.

=====================================================  ==========================================================
build                                                  clock-gate checks
=====================================================  ==========================================================
``tb/run_bench.sh``                                    run on all 183 gates
sign-off bench and gate-level runs (``design.json``)   not run, because the watch is not among the bench files
sign-off mutants and coverage, as an extra bench       run, because the mutant netlist keeps the cell instance names
a flattened gate-level netlist                         not run, because it has no cell instances
=====================================================  ==========================================================

The sign-off command fails a bench in ``design.json`` that reaches inside the
design, and the bind does, so the watch can only serve as an extra bench.
``signoff/limonite_map.toml`` lists it as one, and the mutant and coverage
checks count it through this entry::

    [[extra_bench]]
    top = "limonite_map_tb"
    files = ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram7_256x32.sv",
             "tb/models/fakeram_32x46.sv", "tb/limonite_map_tb.sv",
             "tb/clock_gate_watch.sv"]
    plusargs = ["+test=workload", "+test=window_edges", "+test=frames",
                "+test=config", "+test=reset", "+test=extremes"]

Note that an extra bench does not count at a release, where the scores of the
bench in ``design.json`` alone apply.

Mutant survivors
~~~~~~~~~~~~~~~~

The mutant check of the sign-off command left seven survivors. The table
gives each one, the check that now catches it, and the runs in which that
check was seen to fail:

* A: ``tb/run_bench.sh`` on a copy of the sources outside the repository, with
  the mutant written into its RTL, on 2026-12-25. All six runs fail.
* B: ``signoff run signoff/limonite_map.toml --only design,bench,coverage,mutants -j 4``
  on a copy of the repository whose configuration carries the extra-bench
  entry above, on 2026-12-25. The mutant is caught in ``test=config``.
* C: ``tb/run_bench.sh`` with the combiner checks, on a copy of the sources
  outside the repository with the mutant written into its RTL, on 2026-12-25.
  All six runs fail, and the testbench without the combiner checks passes all
  six on the same copy.
* D: ``signoff run signoff/limonite_map.toml --only design,bench,coverage,mutants -j 4``
  on the repository with the combiner checks, on 2026-12-25. All four checks
  pass, and the mutant is caught in ``test=config`` of the extra bench.

.. list-table::
   :header-rows: 1
   :widths: 6 26 34 20 14

   * - mutant
     - place
     - change
     - caught by
     - seen in
   * - 31
     - ``rtl/branch_metric_rf.sv:166``
     - ``rst_n`` inverted in the enable of ``u_branch_rf.u_backward_gate``
     - reset rule
     - A, B
   * - 92
     - ``rtl/acs_recursion.sv:98``
     - enable of ``u_backward.u_metrics_gate`` stuck at 1
     - state-register rule
     - A, B
   * - 102
     - ``rtl/llr_combiner.sv:244``
     - enable of ``u_combiner.g_stage2[4].u_gate`` stuck at 1
     - combiner gates by slot, and after reset
     - C, D
   * - 104
     - ``rtl/acs_recursion.sv:197``
     - ``period_first_q[2]`` stuck at 1 in the enable of the acquisition's
       state registers
     - state-register rule
     - A, B
   * - 105
     - ``rtl/llr_combiner.sv:631``
     - ``rst_n`` stuck at 1 in ``!rst_n`` of the enable of
       ``u_combiner.g_stage7[0].u_gate``
     - reset rule
     - A, B
   * - 108
     - ``rtl/slot_tag_store.sv:140``
     - reset of the combiner tags ``combiner_q`` inverted
     - combiner gates after reset
     - C, D
   * - 109
     - ``rtl/llr_combiner.sv:244``
     - ``rst_n`` inverted in the enable of ``u_combiner.g_stage2[8].u_gate``
     - reset rule
     - A, B

Mutants 102 and 108 show only at the combiner's clock gates, and they
survived B because the specification did not yet say when a combiner stage is
clocked. Mutant 102 clocks one stage-2 group in every slot. In C every run
finds that group on after reset (55 times, 495 in the reset run) and on for
133 to 659 slots without an in-frame symbol. Mutant 108 sets the combiner's
tags at reset, so every stage gate opens for slots that the reset discarded.
It breaks only the rule for the combiner gates after reset, as this line of
its workload run in C shows::

    combiner stage gates after reset: 2466 enables compared, 220 wrong; against the symbol tag: 173314 compared, 0 wrong

The frame-tracking check and the search for the state-register and combiner
stage gates were also seen to fail once, in copies of the testbench with a
planted fault (a frame that never ends by count, and a misspelt gate name).

=========================  ==================  ===================  ============================
mutant draw                without the watch   with the watch (B)   with the combiner checks (D)
=========================  ==================  ===================  ============================
all modules                29 of 30 (96.7%)    30 of 30 (100%)      30 of 30 (100%)
control logic              14 of 20 (70%)      18 of 20 (90%)       20 of 20 (100%)
=========================  ==================  ===================  ============================

The column without the watch is the configuration before it listed the extra
bench, ``signoff run signoff/limonite_map.toml --only bench,coverage,mutants -j 4``
on 2026-12-25, which reports all seven survivors. It counts the bench in
``design.json`` alone. Columns B and D count that bench together with the
extra bench, which catches every mutant of the draw in D. For the bench in
``design.json`` alone, D reports 96.7% and 70% again, and those are the scores
that apply at a release. Line and branch coverage are 100% and 99.4% in every
run.

Memory and clock-gate models
----------------------------

The SRAM models in ``tb/models`` have the pin names, widths and depths of the
kit's macros and serve the RTL and the gate-level runs alike. On a rising edge
with ``ce_in`` high, a write replaces the addressed word and ``rd_out`` takes
that word as it was before the edge. On an edge with ``ce_in`` low,
``rd_out`` changes to alternating ones and zeros, inverted at each such edge,
so that a design that uses data from a read it did not enable fails the
comparison.

``tb/models/asap7_icg.sv`` holds behavioural models of the ASAP7 clock-gate
cells for your own runs. A latch that is transparent while ``CLK`` is low
captures ``ENA | SE``, and ``GCLK`` is ``CLK`` and the latch. The sign-off
command brings its own cell models, so this file is not in ``design.json``.

Release 1.1
-----------

Release 1.1 adds ``FRAME_COUNT`` through the patch ``eco/frame_count.patch``,
which changes the RTL, the reference model, its self-checks and the case
generator, and adds one run to ``design.json``. ``make eco-source`` applies
it to a copy of the checkout in ``build/limonite_map-1.1/source``,
regenerates the cases there and writes ``build/limonite_map-1.1/design.json``,
which names the copy's files and gives every run
``+cases=build/limonite_map-1.1/source/tests/cases``. The testbench itself is
unchanged. ``signoff/limonite_map-1.1.toml`` judges that copy, and its extra
bench runs the new case too.

``+test=frame_count`` checks ``FRAME_COUNT``. It counts frames that start
normally, early and inside a frame of length 0, and it reads the count in the
slot after a start. Idle slots, configuration reads and writes, and symbols
sampled during reset carry ``in_frame_start`` high and must not count, and
dropped symbols must not count either. The count is cleared by writes of
several values, with a read or a frame start in the next slot, and by resets
in mid-frame, with a read or a frame start in the first cycle after. The run
reads 0x06 and 0x07 and checks that only 0x07 sets ``STATUS.BAD_ADDRESS``.

Saturation is reached with 65,537 one-symbol frames in consecutive slots. The
first 0x8000 run at ``FRAME_LENGTH`` = 1, and the rest are starts inside a
frame of length 0. Reads on the way up check the carries (0xFF, 0x100, 0xFFF,
0x1000, 0x7FFF, 0x8000) and the last three counts before 0xFFFF, and three
later starts must leave the count there. The run has 65,948 cycles and takes
about 3.3 s on the RTL under Verilator, so the seven runs together stay near
4 s of the 40 s that the sign-off command allows. In ``config``, the seven
random reads of 0x06 now return the count instead of 0, and the case's other
bad addresses are unchanged.

These figures come from ``signoff run signoff/limonite_map-1.1.toml`` on the
patched copy, whose extra bench runs ``frame_count`` too, on 2026-12-26. A
run of ``signoff/limonite_map.toml`` on a checkout with the patch applied
gave the same scores.

==========================  ===================  ==========================
figure                      main bench alone     with the clock-gate watch
==========================  ===================  ==========================
mutants, all modules        29 of 30 (96.7%)     30 of 30 (100%)
mutants, control logic      14 of 20 (70%)       20 of 20 (100%)
coverage, lines             100% (493 of 493)    100%
coverage, branches          99.4% (179 of 180)   99.4%
==========================  ===================  ==========================

The seven survivors of the main bench are those of release 1.0 under other
numbers. The one branch that no run reaches is the one of 1.0, the "not
saturated" arm of ``DROP_COUNT``, because no run saturates that count. The
draw holds one mutant in the new code (``write_frame_count`` stuck at 1),
which is caught. Draws with ``--seed 2`` and ``--seed 3`` caught every
mutant in the new code, one of them (bit 8 of the cleared count stuck at 0)
only in ``frame_count``, through its read at 0x100.

A copy in which the count wraps instead of saturating fails only
``frame_count``, with ``read data address 0x06 value 0x0000 (expected address
0x06 value 0xffff)``. Copies that count every configuration word, count
drops, reset the count to 1, or keep 0x06 a bad address fail it as well.
