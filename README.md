# Limonite-MAP

Limonite-MAP is the soft-output Max-log-MAP detector for the 4D, eight-state
trellis code of a 10GBASE-T-class PHY. It takes one 4D symbol per clock from
the equalizer (four 8-bit PAM-16 samples) and gives the LDPC decoder 15
saturated 5-bit LLRs per symbol, in arrival order, at a fixed latency. It is a
flat ASAP7 hard macro, `limonite_map`, clocked at 850 MHz at the SS corner,
with eight SRAMs and about 52,000 placed cells.

![routed limonite_map](runs/limonite_map.route.png)

## Targets and results

Figures come from commit e2fc743 unless the row says otherwise. The sign-off
figures are from the first whole `signoff` run (`runs/04_first_signoff.rst`),
on a routed database that the back-end scripts made before their commit from
an earlier placement (density 0.62), so they are not yet the sign-off of what
`make` rebuilds. Figures that touch an SRAM rest on the fakeram's
typical-only Liberty and are estimates.

| target | limit | measured | where |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 1.176 ns (850 MHz) | setup slack +24.0 ps at SS, +14.0 ps at global route of the committed flow | run 04, run 05 |
| setup uncertainty, OCV | 35 ps, 5% derates | applied in every mode and corner | constraints |
| hold at SS and FF, 8 ps uncertainty | 0 or more | +4.3 ps at SS, -0.8 ps at FF (one scan-in path) | run 04 |
| read-port path groups | met at SS | +209 / +284 / +268 ps (forward / acquisition / backward) | run 03 |
| scan shift mode | 5.0 ns | setup +2,190 ps, hold as func | run 04 |
| input and output budgets | 530 ps in, 590 ps out | met, port skew 44 ps | run 04 |
| latency | at most 4 x WINDOW + 20 (84) | 80 cycles (WINDOW 16) | bench |
| throughput | 1 symbol per cycle | 1,000 symbols per 1,000 cycles | bench |
| placed cells | about 52,000 | 51,545 after placement, 56,201 after clock tree and repair | runs 02, 04 |
| outline | 2:1 at 52% | core 178.686 x 89.370 um, 52.0% at the floorplan, 56.7% routed | run 04 |
| pins | all south, in order | 132 of 132 | floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | met | floorplan check, run 04 |
| SLVT share | at most 32% | 0.1% | run 03 |
| static IR drop | at most 3% per rail | 7.44% VDD, 3.71% VSS | run 04 |
| DRC, LVS | no marker beyond a stock block's | 0 markers, LVS clean | run 04 |
| router violations | 0 | 2 (M4, at two fakeram pins) | run 04 |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% / 99.4%, 96.7% / 70% | run 04 |
| power on the workload | none | 59.8 mW | run 04 |

## Status

The design is not signed off. RTL is frozen at commit bb55d70 with the
outline above (die 180.846 x 91.530 um, 16,553 um2). Later RTL changes need a
reason from a report, a review or a failing test.

Closed: the specification and reference model, the full RTL at WINDOW 16,
the testbench (six runs, all passing, bit for bit with the model), coverage
and mutants, constraints for both modes, the flow from synthesis through routing, fill
and GDS, the floorplan and scan checks, and CI (`make ci`). The ECO stage and
the hand-off views are scripted but have not yet run to the end.

Open, each with its figure in `signoff/pending`:

- hold at FF misses by 0.8 ps on one scan-in path;
- 13 SE pins on the `scan_en` tree exceed the 0.32 ns slew limit at FF by up to 6 ps;
- two M4 spacing markers at fakeram read-data pins after detailed routing;
- static IR drop of 7.44% on VDD and 3.71% on VSS against 3%;
- `make signoff` has not yet run to the end from a clean checkout: the
  committed flow's detailed routing takes about two hours in 20 GB, and its
  first attempt was stopped by memory (`runs/05_route_memory.rst`), so
  `runs/signoff.csv` is not recorded.

The block is flat, so the project has no flat-timing script across levels.

## Using the repository

The test command, run by CI, is:

    make ci

It runs the sign-off command's lock, design and bench checks with mutants,
the flow through global placement, the sign-off command's early checks on the
placed database and the floorplan check. `make signoff` rebuilds every stage
from RTL to GDS and runs the whole sign-off and the project's own checks.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | the front of the flow, a database per stage under `build/limonite_map` |
| `make cts`, `route`, `finish` | clock tree, routing, fill, final database and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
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
