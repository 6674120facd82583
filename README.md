# Limonite-MAP

Limonite-MAP is the soft-output Max-log-MAP detector for the 4D, eight-state
trellis code of a 10GBASE-T-class PHY. It takes one 4D symbol per clock from
the equalizer (four 8-bit PAM-16 samples) and gives the LDPC decoder 15
saturated 5-bit LLRs per symbol, in arrival order, at a fixed latency. It is a
flat ASAP7 hard macro, `limonite_map`, with eight SRAMs and about 59,000
placed cells, in two speed grades of the same outline and pins.

This README describes three releases (`doc/release.rst`):

| release | clock at SS | what it is | use it where |
|---|---|---|---|
| 1.0 | 850 MHz (1.176 ns) | the first release | superseded by 1.1 |
| 1.1 | 850 MHz (1.176 ns) | 1.0 with the `FRAME_COUNT` register (0x06), as a functional ECO on the routed 1.0 database | the PHY clock is 850 MHz |
| 2.0 | 1 GHz (1.000 ns) | 1.1's RTL implemented again from synthesis at 1 GHz, drop-in for the 1.1 macro | the PHY clock is 1 GHz |

The sign-off limits are the locked files at commit 94e745e, whose size bar
is 78,000 synthesized cells, 1.5 times the planned 52,000.

All three releases are signed off against them by one `make signoff` that
rebuilt every stage of all three, ECOs included, from a clean checkout of
commit 56f108c and an empty build folder
(`runs/18_views_reference_and_empty_build.rst`). All 10 steps passed: the
sign-off command gave `SIGNOFF PASS` for 1.0 (29 checks), 1.1 (30) and 2.0
(30), lock and record compared in each, and every own check of each release
passed with its planted fault. `signoff run --release` passed for each on
the same build. The size check counted 49,851 cells for 1.0 and 50,008 for
1.1 and 2.0 (buffers and ties aside) against the bar of 78,000.
`signoff/pending` is empty. The figures below come from that run unless a
row says otherwise.

| 1.0 | 2.0 |
|---|---|
| ![routed limonite_map 1.0](runs/limonite_map.route.png) | ![routed limonite_map 2.0](runs/limonite_map_1ghz.route.png) |

## Targets and results

Figures come from the sign-off command and the project's checks in the run
at 56f108c, unless the row says otherwise. Figures that touch an SRAM rest on the
fakeram's typical-only Liberty and are estimates.

| target | limit | measured, 1.0 |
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
| clock, SS | 1.176 ns | setup slack +48.1 ps at SS, +183.5 at TT, +246.3 at FF |
| hold at SS, TT and FF | 0 or more | functional +24.2 / +16.1 / +6.8 ps, shift +21.1 / +16.1 / +6.8 ps |
| layout kept | no start cell moved, ports, pins and outline kept | 0 moved, `[frozen]` passed |
| ECO size | at most 289 cells added, 151 removed, 740 nets rerouted | 259 added (16 flops, a clock gate, 238 gates, 4 hold buffers), 79 removed, 0 resized, 634 rerouted, in 1 hour 20 minutes |
| equivalence | ECO netlist equal to the patched RTL's synthesis | passed |
| scan | full scan | 8 chains, chain 1 of 716 flops, flush passed |
| coverage, mutants | as for 1.0 | 100% / 99.4%, 100% / 100% with the clock-gate bench (96.7% / 70% by the main bench alone) |

Release 2.0 against its own locked limits (`signoff/limonite_map_1ghz.limits.toml`),
beside 1.1. The 2.0 figures come from the sign-off command and the project's
checks in the run at 56f108c, unless the row says otherwise:

| target | limit, 2.0 | measured, 2.0 | measured, 1.1 |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 1.000 ns (1 GHz) | setup slack +23.6 ps at SS, +138.7 at TT, +186.1 at FF, TNS 0 | +48.1 / +183.5 / +246.3 ps at 1.176 ns |
| hold at SS, TT and FF, 8 ps uncertainty | 0 or more | functional and shift +25.7 / +18.1 / +9.3 ps | functional +24.2 / +16.1 / +6.8 ps, shift +21.1 / +16.1 / +6.8 ps |
| hold at the SRAM inputs | 0 or more | at least +18.0 ps at FF (flow extraction) | at least +11.7 ps (1.0) |
| read-port path groups | met at SS | +117.5 / +53.9 / +143.6 ps (forward / acquisition / backward, flow extraction) | +292.3 / +211.5 / +255.9 ps (1.0) |
| scan shift mode | 5.0 ns | setup +2,206 ps at SS | +2,227 ps |
| input and output budgets | 530 ps in (`rst_n` too), 590 ps out | met, worst `rst_n` +23.3 ps, port skew 32.0 ps against 50 ps | met, port skew 26.4 ps against 58.8 ps |
| latency, throughput | 84 cycles, 1 symbol per cycle | 80 cycles, 1,000 symbols per 1,000 cycles | the same |
| outline, pins | 1.1's die, pins and pin order | `[frozen]` against the 1.0 power-grid database: ports, pins, pin order and outline unchanged; LEF pins and supply shapes equal to 1.1's | |
| fill | at most 60% at the floorplan, 70% routed (grade's floorplan check) | 52.0% and 58.5% | 52.0% and 58.0% |
| SLVT share | at most 32% | 0.6% (353 of 59,822 cells) | 0.1% |
| static IR drop | at most 3% per rail, 2.36 mW per SRAM | 1.39% VDD, 1.52% VSS | 1.19% / 1.30% at 2 mW per SRAM |
| clock | 60 ps clock-pin slew at TT | 38.3 ps, insertion 212 to 281 ps at SS (flow), skew 64.5 ps | 47.6 ps |
| DRC, LVS, router violations | as for 1.x | 0 beyond stock, LVS clean, 0 | the same |
| power on the workload | none | 70.4 mW (1.11 mW leakage) | 59.8 mW |
| coverage, mutants | as for 1.x | 100% / 99.4%, 100% / 100% with the clock-gate bench (1.1's RTL and bench) | the same |

## Status

All three releases are signed off against the limits in force, by the run
at 56f108c (top of this README). RTL is frozen at commit bb55d70.

Views: the views stage writes each mode's SDC in a session with SS alone
loaded, so that the port budgets count from the register nearest the mean
clock arrival at SS, which sign-off met them against. In the run at
56f108c the views checks read the written functional SDCs within 0.10 ps
(1.0), 0.64 ps (1.1) and 0.34 ps (2.0) of the source SDC,
against 5 ps; the run at aef64e7, whose views stage wrote them with SS, TT
and FF loaded, read 4.66, 5.22 (a failure) and 4.35 ps.

Release 1.0 is built by every stage from RTL to the views, with an ECO
round that finds nothing to repair (hold at FF +7.3 ps after extraction).
The sign-off command gave `SIGNOFF PASS` with 29 checks passed, and the
project's own checks passed (the floorplan and scan targets, the scan
flush of all eight chains, the four-state reset check, the layout targets,
the register file, the clock-tree slew, and the read-back of every
hand-off view), each of their planted-fault runs failing as it should.

Release 1.1: the ECO stage finds the 18 changed and 17 new registers by
proof on generic netlists of both RTLs, copies their cones from the patched
synthesis into the routed 1.0 database, removes the gates left without a
load, puts the 16 new flops on scan chain 1 and routes with no other cell
moved. It then checks the whole die with the router's checker and routes
again the nets of any marker that the released database lacks, for up to
three rounds. `signoff run signoff/limonite_map-1.1.toml` gave `SIGNOFF
PASS` with 30 checks passed, `frozen`, `equiv`, `lvs`, `drc` and `goals`
among them, and `make eco-checks` passed: the scan flush with chain 1 at
716 flops and its planted cut chain, the four-state reset check on the
patched RTL and the ECO netlist, the layout targets, the clock slew, the
read-back of the 1.1 views, and the routing check's planted short.

Release 2.0 implements 1.1's RTL, bench and cases from synthesis at
1.000 ns with the released synthesis settings and the released stage
scripts, plus a reset buffer tree from `rst_n`'s input buffer (61 cells in
four levels for 397 loads), the fast flavour on the 255 flops and clock
gates of the paths under 100 ps at placement, and scan chains that end off
the port registers. Its ECO round adds one buffer for a slew violation.
Sign-off's `[frozen]` check holds ports, pins, pin order and outline to the
1.0 power-grid database, and the grade's views check holds its LEF's pins
and supply shapes to a LEF of that database and to 1.1's LEF. The sign-off
command gave `SIGNOFF PASS` with 30 checks passed, and `make grade-checks`
and the grade's floorplan and views checks passed with their planted
faults.

Closed: the specification and reference model, the full RTL at WINDOW 16,
the testbench with six runs (seven in 1.1) and a clock-gate bench, coverage
and mutants of every release, constraints for both modes of both grades, the
flow from synthesis to GDS, the ECO stages of 1.0, 1.1 and 2.0, the 2.0
grade's flow with its reset tree, threshold plan and chain ends, the
hand-off views and their read-back, the power grid, routing with no
violation, the project's own checks, CI (`make ci`, all three
configurations), the integration notes (`doc/integration.rst`), and the
sign-off of all three releases against the limits in force.

Open: nothing.

Known weaknesses:

- Hold at FF has 7.3 ps to spare in 1.0 and 6.8 ps in 1.1, on a path whose
  launching net the ECO rerouted. A top level that times
  the block flat may see a few ps less.
- The mutant scores that bind at a release are the main bench's, 96.7% of
  all mutants and 70% of control-logic mutants, exactly at that bar, in both
  releases. The clock-gate bench that kills the last seven reaches inside the
  design, so it runs only as an extra bench.
- The ECO's routing sessions do not repeat exactly: builds of the 1.1
  stage on clean 1.0 builds have left different markers after their first
  session, and the router reports corner spacing against a FIXED wire only
  when the whole-die check runs. The check rounds take up a confirmed
  marker's nets and their neighbours, and a session that stops on a pin
  without access point takes up that pin's net; the stage allows three
  rounds of up to three sessions.
- An ECO routing session costs about 20 to 30 minutes for any patch, since
  the router's first pass covers the whole die, and a session that stops on
  DRT-1231 costs about 20 minutes before it stops. The kept wires of a
  database that went through a round stay FIXED, and the router does not
  check its own wires against them in full, so the 1.1 ECO checks the whole
  die with the router's checker afterwards and counts only markers that the
  released database lacks and that a check of the 6 um box around them
  reports again.
- `rst_n` fans out unregistered over the die and gives the worst setup path
  of every release. In 2.0 it has +23.6 ps at SS, and the flow's own
  extraction reads it 14 ps better than sign-off does.
- 2.0 has 23.6 ps of setup and 9.3 ps of hold to spare (SS and FF), and its
  acquisition read port lost 41 ps from the global route to the extraction.
  Its ECO round mends one slew violation and spends about 40 minutes
  routing the two nets in one whole-die pass.
- The timing models hold no scan timing, since they are written in the
  functional mode. Time scan shift flat.

The block is flat, so the project has no flat-timing script across levels.

## Using the repository

The test command, run by CI, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of all three configurations (1.1 and 2.0 on the patched copy that
`make eco-source` writes), the flow of 1.0 and of 2.0 through global
placement, the sign-off command's early checks on both placed databases and
the floorplan checks of both with their planted faults. It took 12 minutes
4 seconds, 13 steps passed, from a clean clone of 56f108c with an empty
HOME.

`make signoff` rebuilds and signs off every release, one detailed routing
at a time, since two need more than the machine's 48 GB (a routing session
holds about 25 GB). In the run at 56f108c from an empty build folder, 1.0's
stages to its views took 1 hour 48 minutes, 93 minutes of it in detailed
routing with 12 threads; 1.1's ECO stage took 1 hour 20 minutes, 74 of them
in three routing sessions; and the grade's stages took 2 hours 24 minutes,
91 minutes in detailed routing and 37 in its ECO routing. The grade's
stages were built by `make grade-views grade-picture` in the same build
folder beside `make signoff`'s 1.0 and 1.1 steps, and the whole run took
5 hours 47 minutes. Run alone, `make signoff` needs about 7 hours, an
estimate from those stage times. `make grade-signoff` rebuilds and signs
off release 2.0 alone from a clean checkout, about 3 hours. Run nothing
heavy beside a detailed routing. `build/` may be a link to a larger disk.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | the front of the flow, a database per stage under `build/limonite_map` |
| `make cts`, `global_route`, `detail_route`, `eco`, `finish` | clock tree, routing, the ECO round, fill, final database and GDS |
| `make views` | the hand-off views: GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode |
| `make unit-picture` | draws the placement with each unit in its own colour, `doc/limonite_map.units.png` |
| `make check-views` | reads every hand-off view back against the layout and flat timing |
| `make eco-source`, `eco-synth`, `eco-cones`, `eco-functional`, `eco-finish`, `eco-views` | release 1.1 in `build/limonite_map-1.1`: the patched copy, its synthesis, the changed cones, the ECO on the routed 1.0 database, fill and GDS, and the views |
| `make eco-checks` | the project's own checks on the 1.1 layout |
| `make grade-source`, `grade-synth` to `grade-finish`, `grade-views` | release 2.0 in `build/limonite_map_1ghz`: the design description, every stage and the views |
| `make grade-checks`, `grade-check-floorplan`, `grade-check-views` | the project's own checks on the 2.0 layout |
| `make grade-measure-STAGE` | the worst path of each group on a 2.0 stage's database |
| `make grade-signoff` | every 2.0 stage from a clean checkout, its sign-off configuration and its own checks |
| `make signoff` | every stage of all three releases, their sign-off configurations and the project's own checks |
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
- `doc/physical.rst`: outline, pins, macros, power grid, scan and placement, and the 2.0 grade's reset tree, fill ceilings and chain ends.
- `doc/backend.rst`: clock tree, routing, finishing, the project's own checks, and how the 2.0 grade runs the released scripts, its synthesis and threshold plan.
- `doc/verification.rst`: the testbench runs and what they check.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `doc/integration.rst`: what the PHY top needs to place, power, clock, time and test the macro.
- `doc/release.rst`: releases 1.0, 1.1 and 2.0, their contents, how to rebuild them and their known weaknesses.
- `runs/`: the runs table and a record of each run that decided something.
