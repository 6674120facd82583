# Limonite-MAP

Limonite-MAP is the soft-output Max-log-MAP detector for the 4D, eight-state
trellis code of a 10GBASE-T-class PHY. It takes one 4D symbol per clock from
the equalizer (four 8-bit PAM-16 samples) and gives the LDPC decoder 15
saturated 5-bit LLRs per symbol, in arrival order, at a fixed latency. It is a
flat ASAP7 hard macro, `limonite_map`, clocked at 850 MHz at the SS corner,
with eight SRAMs and 58,733 placed cells.

This README describes releases 1.0 and 1.1. Release 1.1 adds the
`FRAME_COUNT` register (0x06) to 1.0 as a functional ECO on the routed 1.0
database, whose layout it keeps (`doc/release.rst`).

Both releases are signed off. Every figure below comes from one run of
`make signoff` from a clean checkout of commit 336a896 with an empty build
folder (`runs/10_closing_run.rst`). In 3 hours 35 minutes it rebuilt every
1.0 stage from RTL to the views, signed 1.0 off (`SIGNOFF PASS`, 29 checks
passed, lock and record among them), made 1.1 by its ECO on the routed 1.0
database, signed that off with `signoff/limonite_map-1.1.toml`
(`SIGNOFF PASS`, 30 passed), and ran every one of the project's own checks of
both releases with their planted faults (`9 passed, 0 failed`). `signoff run
--release` then passed on both configurations at the same commit, and
`signoff/pending` is empty. Every 1.0 figure equals those of the two earlier
closing runs to the last digit that the sign-off command reports.

![routed limonite_map](runs/limonite_map.route.png)

## Targets and results

Figures come from the sign-off command and the project's checks in that run,
unless the row says otherwise. Figures that touch an SRAM rest on the
fakeram's typical-only Liberty and are estimates.

| target | limit | measured, 1.0, clean run at 336a896 |
|---|---|---|
| clock, SS 0.63 V 100 C | 1.176 ns (850 MHz) | setup slack +45.7 ps at SS, +182.4 at TT, +246.3 at FF, TNS 0 |
| setup uncertainty, OCV | 35 ps, 5% derates | applied in every mode and corner |
| hold at SS, TT and FF, 8 ps uncertainty | 0 or more | functional +24.2 / +16.1 / +7.3 ps, shift +21.0 / +16.1 / +7.3 ps |
| hold at the SRAM inputs | 0 or more | at least +11.7 ps at FF (flow extraction) |
| read-port path groups | met at SS | +292.3 / +211.5 / +255.9 ps (forward / acquisition / backward, flow extraction) |
| scan shift mode | 5.0 ns | setup +2,227 ps at SS |
| input and output budgets | 530 ps in, 590 ps out | met, port skew 26.5 ps against 58.8 ps |
| latency | at most 4 x WINDOW + 20 (84) | 80 cycles (WINDOW 16) |
| throughput | 1 symbol per cycle | 1,000 symbols per 1,000 cycles |
| placed cells | about 52,000 | 51,906 after synthesis, 58,733 after the clock tree and repair |
| outline | 2:1 at 52%, die 16,550 to 16,556 um2 | die 180.846 x 91.530 um (16,552.8 um2), 52.0% at the floorplan, 57.9% routed |
| pins | all south, in order | 132 of 132 |
| routing layers | signals M1 to M7, power M8 and M9 | met |
| SLVT share | at most 32% | 0.1% (52 cells) |
| static IR drop | at most 3% per rail | 1.19% VDD, 1.30% VSS |
| DRC, LVS | no marker beyond a stock block's | 0 beyond stock, LVS clean (metal traced to the cells' pins) |
| router violations | 0 | 0 |
| clock | 60 ps clock-pin slew at TT | 47.3 ps, insertion 214 to 279 ps, skew 64.6 ps |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% / 99.4%, 100% / 100% with the clock-gate bench (96.7% / 70% by the main bench alone) |
| power on the workload | none | 59.8 mW |

Release 1.1 changes these figures, from the same run; every other row holds
as for 1.0:

| target | limit | measured, release 1.1 |
|---|---|---|
| clock, SS | 1.176 ns | setup slack +51.9 ps at SS, +183.6 at TT, +246.9 at FF |
| hold at SS, TT and FF | 0 or more | functional +24.2 / +16.1 / +6.6 ps, shift +24.2 / +16.1 / +6.6 ps |
| layout kept | no start cell moved, ports, pins and outline kept | 0 moved, `[frozen]` passed |
| ECO size | at most 289 cells added, 151 removed, 740 nets rerouted | 259 added (16 flops, a clock gate, 238 gates, 4 hold buffers), 79 removed, 0 resized, 622 rerouted, in 40 minutes with one routing session |
| equivalence | ECO netlist equal to the patched RTL's synthesis | passed |
| scan | full scan | 8 chains, chain 1 of 716 flops, flush passed |
| coverage, mutants | as for 1.0 | 100% / 99.4%, 100% / 100% with the clock-gate bench (96.7% / 70% by the main bench alone) |

## Status

Release 1.0 is signed off. The clean run at 336a896 rebuilt every stage
from RTL to the views in 2 hours 4 minutes, 107 of them in detailed routing
with 12 threads (peak 23.6 GB). The ECO round found nothing to repair, since
hold at FF was +7.3 ps after extraction. The sign-off command gave
`SIGNOFF PASS` with 29 checks passed, and the project's own checks passed
(the floorplan and scan targets, the scan flush of all eight chains, the
four-state reset check, the layout targets, the register file, the
clock-tree slew, and the read-back of every hand-off view), each of their
planted-fault runs failing as it should. `signoff run --release` on the same
database gave `SIGNOFF PASS` with 29 checks passed. RTL is frozen at commit
bb55d70.

Release 1.1 is signed off from the same run. The ECO stage found the 18
changed and 17 new registers by proof on generic netlists of both RTLs,
copied their cones from the patched synthesis into the routed 1.0 database,
removed 79 gates left without a load, put the 16 new flops on scan chain 1
and rerouted 622 nets with no other cell moved, in 40 minutes. Its one
routing session ended with 0 violations, and the whole-die check after it
confirmed no new marker. `signoff run signoff/limonite_map-1.1.toml` gave
`SIGNOFF PASS`, `frozen`, `equiv`, `lvs`, `drc` and `goals` among the checks,
and `make eco-checks` passed: the scan flush with chain 1 at 716 flops and
its planted cut chain, the four-state reset check on the patched RTL and the
ECO netlist, the layout targets, the clock slew, the read-back of the 1.1
views and the routing check's planted short. `signoff run
signoff/limonite_map-1.1.toml --release` gave `SIGNOFF PASS` with 30 checks
passed.

Closed: the specification and reference model, the full RTL at WINDOW 16,
the testbench with six runs (seven in 1.1) and a clock-gate bench, coverage
and mutants of both releases, constraints for both modes, the flow from
synthesis to GDS, the ECO stages of both releases, the hand-off views and
their read-back, the power grid, routing with no violation, the project's own
checks, CI (`make ci`, both configurations), the integration notes
(`doc/integration.rst`), and one `make signoff` from a clean checkout that
rebuilds and signs off both releases.

Open: nothing that a release needs.

Known weaknesses:

- Hold at FF has 7.3 ps to spare in 1.0 and 6.6 ps in 1.1, where a register
  whose launching net the ECO rerouted lost 0.7 ps. A top level that times
  the block flat may see a few ps less.
- The mutant scores that bind at a release are the main bench's, 96.7% of
  all mutants and 70% of control-logic mutants, exactly at that bar, in both
  releases. The clock-gate bench that kills the last seven reaches inside the
  design, so it runs only as an extra bench.
- The ECO's routing sessions are not repeatable: on the same clean 1.0 build
  three runs left different markers after their first session (two of them
  stopped the ECO stage before commit b590c83, this one none). The check
  rounds of b590c83, which take up the neighbours of a confirmed marker for
  up to three more sessions, were not needed in the closing run and have only
  been run by hand as one check on a planted fault, so whether they converge
  on a real marker is not shown.
- An ECO round costs about 20 to 35 minutes of detailed routing for any
  patch, since the router's first pass covers the whole die. The kept wires
  of a database that went through a round stay FIXED, and the router does
  not check its own wires against them in full, so the 1.1 ECO checks the
  whole die with the router's checker afterwards and counts only markers
  that the released database lacks and that a check of the 6 um box around
  them reports again. Two such markers, which the local check does not
  report, stay in the 1.1 database at one 18 by 3 nm router patch of
  `net2652` on M3; sign-off's drc and routing checks passed there.
- `rst_n` fans out unregistered over the die and gives the worst setup path.
- The timing models hold no scan timing, since they are written in the
  functional mode. Time scan shift flat.

The block is flat, so the project has no flat-timing script across levels.

## Using the repository

The test command, run by CI, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of both releases (1.1 on the patched copy that `make eco-source` writes), the
flow through global placement, the sign-off command's early checks on the
placed database and the floorplan check. CI took 7 minutes from a
clean clone. `make signoff` rebuilds every stage of both releases from RTL to
GDS and runs both sign-off configurations and the project's own checks. It
took 3 hours 35 minutes on this machine at 336a896: 2 hours 4 minutes for
the 1.0 stages, 107 minutes of it in detailed routing, which needs 24 GB of
memory with 12 threads, 51 minutes for the 1.1 stages (the ECO's routing
session 26.5 GB), and about 41 minutes for both sign-offs and the own
checks. Run nothing heavy beside it. The 1.1 ECO adds up to three more
routing sessions of about 25 minutes each when its check confirms a marker.
`build/` may be a link to a larger disk.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | the front of the flow, a database per stage under `build/limonite_map` |
| `make cts`, `global_route`, `detail_route`, `eco`, `finish` | clock tree, routing, the ECO round, fill, final database and GDS |
| `make views` | the hand-off views: GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode |
| `make unit-picture` | draws the placement with each unit in its own colour, `doc/limonite_map.units.png` |
| `make check-views` | reads every hand-off view back against the layout and flat timing |
| `make eco-source`, `eco-synth`, `eco-cones`, `eco-functional`, `eco-finish`, `eco-views` | release 1.1 in `build/limonite_map-1.1`: the patched copy, its synthesis, the changed cones, the ECO on the routed 1.0 database, fill and GDS, and the views |
| `make eco-checks` | the project's own checks on the 1.1 layout |
| `make signoff` | every stage of both releases, both sign-off configurations and the project's own checks |
| `tb/run_bench.sh` | the six testbench runs on the 1.0 RTL |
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
- `doc/integration.rst`: what the PHY top needs to place, power, clock, time and test the macro.
- `doc/release.rst`: releases 1.0 and 1.1, their contents, how to rebuild them and their known weaknesses.
- `runs/`: the runs table and a record of each run that decided something.
