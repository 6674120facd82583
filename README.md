# Limonite-MAP

Limonite-MAP is the soft-output Max-log-MAP detector for the 4D, eight-state
trellis code of a 10GBASE-T-class PHY. It takes one 4D symbol per clock from
the equalizer (four 8-bit PAM-16 samples) and gives the LDPC decoder 15
saturated 5-bit LLRs per symbol, in arrival order, at a fixed latency. It is a
flat ASAP7 hard macro, `limonite_map`, clocked at 850 MHz at the SS corner,
with eight SRAMs and about 52,000 placed cells.

![routed limonite_map](runs/limonite_map.route.png)

## Targets and results

Figures come from the sign-off command and the project's checks on the
routed database of commit 32a20dd, before its ECO round
(`runs/06_complete_signoff.rst`), unless the row says otherwise. Figures that
touch an SRAM rest on the fakeram's typical-only Liberty and are estimates.

| target | limit | measured | where |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 1.176 ns (850 MHz) | setup slack +39.7 ps at SS, +180.6 at TT, +244.8 at FF, TNS 0 | run 06 |
| setup uncertainty, OCV | 35 ps, 5% derates | applied in every mode and corner | constraints |
| hold at SS, TT and FF, 8 ps uncertainty | 0 or more | +21.7 / +9.7 / **-6.5 ps** functional, +4.5 / +6.0 / **-6.5 ps** shift (3 fakeram inputs) | run 06 |
| read-port path groups | met at SS | +289.1 / +218.1 / +255.7 ps (forward / acquisition / backward) | run 06 |
| scan shift mode | 5.0 ns | setup +2,269 ps at SS | run 06 |
| input and output budgets | 530 ps in, 590 ps out | met, port skew 28.9 ps against 58.8 ps | run 06 |
| latency | at most 4 x WINDOW + 20 (84) | 80 cycles (WINDOW 16) | bench |
| throughput | 1 symbol per cycle | 1,000 symbols per 1,000 cycles | bench |
| placed cells | about 52,000 | 51,906 after synthesis, 56,766 after the clock tree and repair | run 06 |
| outline | 2:1 at 52% | core 178.686 x 89.370 um, 52.0% at the floorplan, 57.0% routed | run 06 |
| pins | all south, in order | 132 of 132 | floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | met | run 06 |
| SLVT share | at most 32% | 0.1% | run 06 |
| static IR drop | at most 3% per rail | 1.19% VDD, 1.30% VSS | run 06 |
| DRC, LVS | no marker beyond a stock block's | 0 beyond stock, LVS clean | run 06 |
| router violations | 0 | 0 | run 06 |
| clock | 60 ps clock-pin slew at TT | 47.3 ps, insertion 214 to 282 ps, skew 68.1 ps | run 06 |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% / 99.4%, 96.7% / 70% | run 06 |
| power on the workload | none | 59.6 mW | run 06 |

## Status

The design is not signed off. The first complete run of `make signoff`, at
commit 6208e8f, gave `SIGNOFF PASS`, but the project's four-state reset check
failed on it, because a scan chain ended on a data flop. Commit 32a20dd ends
every chain on a flop with a reset. Its routed database then missed hold at
FF by 6.5 ps at three fakeram inputs, the ECO round that repairs them was
stopped for time during its detailed route, and the rest passed: every other
check of the sign-off command, and all of the project's own checks. The miss
stands in `signoff/pending`. RTL is frozen at commit bb55d70 with the outline
above (die 180.846 x 91.530 um, 16,553 um2). Later RTL changes need a reason
from a report, a review or a failing test.

Closed: the specification and reference model, the full RTL at WINDOW 16,
the testbench (six runs, all passing, bit for bit with the model), coverage
and mutants, constraints for both modes, the flow from synthesis to GDS and
the hand-off views, the power grid (static drop 1.2% against 3%), routing
with no violation, the project's own checks, and CI (`make ci`).

Open:

- hold at FF, -6.5 ps on three fakeram input paths of the final database
  before its ECO round (`signoff/pending`). Either the ECO round runs to the
  end (its detailed route covers the whole die, about an hour), or global
  routing keeps a larger hold margin at the SRAM inputs.
- `make signoff` has not yet run to the end on one commit with every check
  passing.
- `make check-views` fails on the Liberty models. Through a one-instance top
  they read output hold 12 to 14 ps better than flat timing at every corner,
  because each clock-to-output arc holds the slowest path, and at SS they
  differ from flat timing by up to 11 ps at the inputs and at output setup.
  Every other view reads back clean (`doc/backend.rst`).

Known weaknesses:

- Hold margins are thin where they pass: +0.9 ps at FF in the first complete
  run. A top level that times the block flat may see a few ps less.
- Seven mutants survive, all on clock-gate enables or reset terms that no
  output shows. The control-logic score sits exactly at its 70% bar.
- `rst_n` fans out unregistered over the die and gives the worst setup path
  (`rst_n` to a register-file clock-gate enable).
- The ECO stage has not yet run a repair round to the end. Its attempts made
  the router work over the whole die, with about 1,000 spacing violations an
  iteration, and one stopped on DRT-1231 (`doc/backend.rst`).

The block is flat, so the project has no flat-timing script across levels.

## Using the repository

The test command, run by CI, is:

    make ci

It runs the sign-off command's lock, design and bench checks with mutants,
the flow through global placement, the sign-off command's early checks on the
placed database and the floorplan check. `make signoff` rebuilds every stage
from RTL to GDS and runs the whole sign-off and the project's own checks. It
took about two hours on this machine, 86 minutes of it in detailed routing,
which needs 24 GB of memory with 12 threads, so run nothing heavy beside it.
`build/` may be a link to a larger disk.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | the front of the flow, a database per stage under `build/limonite_map` |
| `make cts`, `global_route`, `detail_route`, `eco`, `finish` | clock tree, routing, the ECO round, fill, final database and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make check-views` | reads every hand-off view back against the layout and flat timing |
| `make signoff` | every stage, the sign-off command and the project's own checks |
| `tb/run_bench.sh` | the six testbench runs on the RTL |
| `python3 model/check_model.py` | the reference model's self-check |
| `python3 model/make_cases.py` | regenerates the bench cases in `tests/cases` |

Tools that the project needs, all used where they are installed: the
`signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy, and the ORFS ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
`.ci/run` installs the Debian packages it needs when they are missing.

## Documents

- `doc/specification.rst`: the line code, the arithmetic, the window schedule and the latency.
- `doc/interface.rst`: ports, slots, port timing, configuration registers and reset.
- `doc/physical.rst`: outline, pins, macros, power grid, scan and placement.
- `doc/backend.rst`: clock tree, routing, finishing and the project's own checks.
- `doc/verification.rst`: the testbench runs and what they check.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/`: the runs table and a record of each run that decided something.
