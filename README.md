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
is 78,000 synthesized cells, 1.5 times the planned 52,000. All three
releases are signed off against them at commit aef64e7
(`runs/17_eco_pin_access.rst`), in one clean checkout of aef64e7 whose
build folder held the stages of a clean checkout of 94e745e, none of whose
inputs aef64e7 changes. There make redid the ECO stages of all three
releases, whose routing script aef64e7 mends, and every stage after them,
and `make signoff` ran all its steps. The sign-off command gave `SIGNOFF
PASS` for 1.0 (29 checks), 1.1 (30) and 2.0 (30), lock and record compared
in each; 9 of the 10 steps passed, with every own check of 1.0 and 2.0 and
its planted fault, and the grade's LEF pins and supply shapes equal to
1.1's. The step that failed is 1.1's own checks (`make eco-checks`), on one
item: the functional SDC written with the 1.1 views gives every output's
hold slack 5.22 ps below what the source SDC gives, against the check's
5 ps (Open, below). The size check
counted 49,851 cells for 1.0 and 50,008 for 1.1 and 2.0 (buffers and ties
aside) against the bar of 78,000. `signoff run --release` passed for each
release at the same commit. 1.0's and 2.0's ECO stages made the same
databases as before, so their figures equal those of the clean runs at
336a896 and a1db706 (`runs/10_closing_run.rst`,
`runs/14_grade_release_run.rst`); 1.1's stage took three check rounds, and
its figures below are this run's.

| 1.0 | 2.0 |
|---|---|
| ![routed limonite_map 1.0](runs/limonite_map.route.png) | ![routed limonite_map 2.0](runs/limonite_map_1ghz.route.png) |

## Targets and results

Figures come from the sign-off command and the project's checks in the run
at aef64e7, unless the row says otherwise. Figures that touch an SRAM rest on the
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
| clock, SS | 1.176 ns | setup slack +48.1 ps at SS, +183.5 at TT, +246.0 at FF |
| hold at SS, TT and FF | 0 or more | functional +24.2 / +16.1 / +6.3 ps, shift +21.1 / +16.1 / +6.3 ps |
| layout kept | no start cell moved, ports, pins and outline kept | 0 moved, `[frozen]` passed |
| ECO size | at most 289 cells added, 151 removed, 740 nets rerouted | 259 added (16 flops, a clock gate, 238 gates, 4 hold buffers), 79 removed, 0 resized, 643 rerouted, in 2 hours 5 minutes with five routing sessions (three check rounds) |
| equivalence | ECO netlist equal to the patched RTL's synthesis | passed |
| scan | full scan | 8 chains, chain 1 of 716 flops, flush passed |
| coverage, mutants | as for 1.0 | 100% / 99.4%, 100% / 100% with the clock-gate bench (96.7% / 70% by the main bench alone) |

Release 2.0 against its own locked limits (`signoff/limonite_map_1ghz.limits.toml`),
beside 1.1. The 2.0 figures come from the sign-off command and the project's
checks in the run at aef64e7, which gave the figures of the grade's clean
runs at 2110b9f and a1db706 (`runs/13_grade_closing_run.rst`,
`runs/14_grade_release_run.rst`), unless the row says otherwise:

| target | limit, 2.0 | measured, 2.0 | measured, 1.1 |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 1.000 ns (1 GHz) | setup slack +23.6 ps at SS, +138.7 at TT, +186.1 at FF, TNS 0 | +48.1 / +183.5 / +246.0 ps at 1.176 ns |
| hold at SS, TT and FF, 8 ps uncertainty | 0 or more | functional and shift +25.7 / +18.1 / +9.3 ps | functional +24.2 / +16.1 / +6.3 ps, shift +21.1 / +16.1 / +6.3 ps |
| hold at the SRAM inputs | 0 or more | at least +18.0 ps at FF (flow extraction) | at least +11.7 ps (1.0) |
| read-port path groups | met at SS | +117.5 / +53.9 / +143.6 ps (forward / acquisition / backward, flow extraction) | +292.3 / +211.5 / +255.9 ps (1.0) |
| scan shift mode | 5.0 ns | setup +2,206 ps at SS | +2,227 ps |
| input and output budgets | 530 ps in (`rst_n` too), 590 ps out | met, worst `rst_n` +23.3 ps, port skew 32.0 ps against 50 ps | met, port skew 26.4 ps against 58.8 ps |
| latency, throughput | 84 cycles, 1 symbol per cycle | 80 cycles, 1,000 symbols per 1,000 cycles | the same |
| outline, pins | 1.1's die, pins and pin order | `[frozen]` against the 1.0 power-grid database: ports, pins, pin order and outline unchanged; LEF pins and supply shapes equal to 1.1's | |
| fill | at most 60% at the floorplan, 70% routed (grade's floorplan check) | 52.0% and 58.5% | 52.0% and 58.0% |
| SLVT share | at most 32% | 0.6% (353 of 59,822 cells) | 0.1% |
| static IR drop | at most 3% per rail, 2.36 mW per SRAM | 1.39% VDD, 1.52% VSS | 1.19% / 1.30% at 2 mW per SRAM |
| clock | 60 ps clock-pin slew at TT | 38.3 ps, insertion 212 to 281 ps at SS (flow), skew 64.5 ps | 47.8 ps |
| DRC, LVS, router violations | as for 1.x | 0 beyond stock, LVS clean, 0 | the same |
| power on the workload | none | 70.4 mW (1.11 mW leakage) | 59.8 mW |
| coverage, mutants | as for 1.x | 100% / 99.4%, 100% / 100% with the clock-gate bench (1.1's RTL and bench) | the same |

## Status

All three releases are signed off against the limits in force, by the run
at aef64e7 (top of this README). RTL is frozen at commit bb55d70.

Release 1.0: every stage from RTL to the views was built from a clean
checkout of 94e745e, in 2 hours 52 minutes, 145 of them in detailed routing
with 12 threads; at aef64e7 the ECO round ran again, found nothing to
repair (hold at FF +7.3 ps after extraction) and left the database as it
was. The sign-off command gave `SIGNOFF PASS` with 29 checks passed, and the
project's own checks passed (the floorplan and scan targets, the scan flush
of all eight chains, the four-state reset check, the layout targets, the
register file, the clock-tree slew, and the read-back of every hand-off
view), each of their planted-fault runs failing as it should.

Release 1.1: the ECO stage found the 18 changed and 17 new registers by
proof on generic netlists of both RTLs, copied their cones from the patched
synthesis into the routed 1.0 database, removed 79 gates left without a
load, put the 16 new flops on scan chain 1 and routed with no other cell
moved, in 2 hours 5 minutes. Its first routing session ended with 0
violations. The whole-die check after it confirmed two corner-spacing
markers; the first check round took up 17 nets, and its routing session
stopped on DRT-1231 at the D pin of `u_branch_rf.g_entry[10].inverted_q[7]`,
so the next session took up that pin's net, `net2841`, as well and routed
the 18 nets clean. The second round confirmed one more corner-spacing
marker, took up 11 nets, stopped on the same pin, and routed 12 nets clean
in its next session. The third check found no new marker, nor did the last.
`signoff run signoff/limonite_map-1.1.toml` gave `SIGNOFF PASS` with 30
checks passed, `frozen`, `equiv`, `lvs`, `drc` and `goals` among them. Of
`make eco-checks`, the scan flush with chain 1 at 716 flops and its planted
cut chain, the four-state reset check on the patched RTL and the ECO
netlist, the layout targets and the clock slew passed, and the read-back of
the 1.1 views passed but for the functional SDC's timing (Open, below). The
routing check's planted short, which make did not reach after that
failure, was run alone on the same build and passed.

Release 2.0 implements 1.1's RTL, bench and cases from synthesis at
1.000 ns with the released synthesis settings and the released stage
scripts, plus a reset buffer tree from `rst_n`'s input buffer (61 cells in
four levels for 397 loads), the fast flavour on the 255 flops and clock
gates of the paths under 100 ps at placement, and scan chains that end off
the port registers. At aef64e7 its ECO round added one buffer for a slew
violation and routed its two nets clean in one session, as before.
Sign-off's `[frozen]` check held ports, pins, pin order and outline to the
1.0 power-grid database, and the grade's views check held its LEF's pins
and supply shapes to a LEF of that database and to 1.1's LEF. `make
grade-checks` and the grade's floorplan and views checks passed with their
planted faults.

Closed: the specification and reference model, the full RTL at WINDOW 16,
the testbench with six runs (seven in 1.1) and a clock-gate bench, coverage
and mutants of every release, constraints for both modes of both grades, the
flow from synthesis to GDS, the ECO stages of 1.0, 1.1 and 2.0, the 2.0
grade's flow with its reset tree, threshold plan and chain ends, the
hand-off views and their read-back, the power grid, routing with no
violation, the project's own checks (but one item of 1.1's, under Open),
CI (`make ci`, all three configurations), the integration notes (`doc/integration.rst`), and the
sign-off of all three releases against the limits in force.

Open:

- The read-back of the 1.1 views fails on one item, `sdc func timing`:
  timed flat at SS on the same netlist and parasitics, the written
  `limonite_map.func.sdc` gives every output's hold slack 5.22 ps less than
  `constraints/limonite_map.func.sdc`, and the check allows 5 ps. The source
  SDC takes its port budgets against `at_mean_arrival clk`, which picks the
  register nearest the mean clock arrival at every corner loaded in the
  session. `flow/limonite_map/views.tcl` writes the SDC with the SS, TT and
  FF libraries loaded, where it picks `u_acquisition.g_reverse.restart_q`;
  the check times the source SDC with SS alone, where it picks
  `u_branch_rf.g_entry[28].inverted_q[37]`, and the two registers' clock
  arrivals differ by 5.22 ps where the hold check reads them. The written
  SDC errs on the safe side for hold. 1.0's and 2.0's
  views pass the same item at 4.66 and 4.35 ps. A fix changes the views
  stage or the check, which this work did not.
- One `make signoff` from an empty build folder, which would rebuild every
  stage of all three releases (about six and a half hours, an estimate),
  has not been run. The run at aef64e7 redid only the ECO stages and what
  follows them; the stages before them come from clean checkouts of 94e745e
  (1.0, 1.1's front, the grade to its global route) and 4644235 (the
  grade's detailed routing), and no input of theirs changed since.

Known weaknesses:

- Hold at FF has 7.3 ps to spare in 1.0 and 6.3 ps in 1.1, where a register
  whose launching net the ECO rerouted lost 1.0 ps. A top level that times
  the block flat may see a few ps less.
- The mutant scores that bind at a release are the main bench's, 96.7% of
  all mutants and 70% of control-logic mutants, exactly at that bar, in both
  releases. The clock-gate bench that kills the last seven reaches inside the
  design, so it runs only as an extra bench.
- The ECO's routing sessions are not repeatable: runs of the 1.1 stage on
  clean 1.0 builds have left different markers after their first session,
  and the router reports corner spacing against a FIXED wire only when the
  whole-die check runs. The check rounds take up a confirmed marker's nets
  and their neighbours, and a session that stops on a pin without access
  point takes up that pin's net; the stage allows three rounds of up to
  three sessions. In the run at aef64e7 both rounds that routed stopped once
  on the same pin, whose net the round before had routed and kept FIXED.
- An ECO routing session costs about 20 to 30 minutes for any patch, since
  the router's first pass covers the whole die, and a session that stops on
  DRT-1231 costs about 20 minutes before it stops. The kept wires of a
  database that went through a round stay FIXED, and the router does not
  check its own wires against them in full, so the 1.1 ECO checks the whole
  die with the router's checker afterwards and counts only markers that the
  released database lacks and that a check of the 6 um box around them
  reports again. In the run at aef64e7 the last check found no marker that
  the released database lacks.
- `rst_n` fans out unregistered over the die and gives the worst setup path
  of every release. In 2.0 it has +23.6 ps at SS, and the flow's own
  extraction reads it 14 ps better than sign-off does.
- 2.0 has 23.6 ps of setup and 9.3 ps of hold to spare (SS and FF), and its
  acquisition read port lost 41 ps from the global route to the extraction.
  Its ECO round mended one slew violation and spent 39 minutes routing the
  two nets in one whole-die pass (run at aef64e7).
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
the floorplan checks of both with their planted faults. It took 11 minutes
34 seconds, 13 steps passed, from a clean clone of aef64e7 with an empty
HOME.

`make grade-signoff` rebuilds and signs off release 2.0 alone from a clean
checkout. Measured at a1db706: 3 hours 0 minutes, 99 minutes of it in
detailed routing with 12 threads (24.2 GB by the router's count), 42
minutes in the ECO round's routing (the largest process, 25.7 GB), and 21
minutes for the sign-off command and the own checks; the machine's memory
in use peaked at 25.8 GB. `make signoff` rebuilds and signs off
every release, one detailed routing at a time, since two need more than the
machine's 48 GB. Its 1.x part took 3 hours 35 minutes at 336a896 (the ECO's
routing session 26.5 GB); with the grade it needs about six and a half
hours, an estimate from the two measured runs, since the whole has not
been run from an empty build folder. At aef64e7, with every stage before
the ECO stages already built, the 1.1 ECO stage took 2 hours 5 minutes
(five routing sessions of about 24 GB) and the ten steps 54 minutes. Run nothing heavy beside either. `build/` may be a link to a
larger disk.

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
