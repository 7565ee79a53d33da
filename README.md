# Lacebark-DM

Lacebark-DM is the distribution matcher of a coherent DSP's transmit path. It
maps scrambled payload bits to PAM8 amplitude indices with a set composition,
one 128-amplitude block per 256-bit frame, at eight amplitudes per cycle. It is
an ASAP7 hard macro for 1.1 GHz at SS: eight copies of the hardened tile
`dm_tile` (three arithmetic-decoding matchers each) and the top level `dm_top`
with the feeder, broadcast, reorder, composition table, AHB-Lite slave and five
SRAMs, 326.592 x 204.120 um.

<img src="doc/images/dm_top_final.png" alt="dm_top, finished layout, metals M3 to M7" width="640">

*The finished `dm_top` of release 1.0 (`make signoff` at commit `d9a48b5`
from an empty build folder), drawn by `flow/common/gds_image.py` as `make final-image
LEVEL=dm_top` does (here 1,600 pixels wide): the eight tiles in two rows,
the feeder's SRAMs and the composition table on the west edge, the
reorder's SRAMs on the east edge, the top's logic in the central channel
and the side columns. M1, M2 (the rails) and M8, M9 (power only) are not
drawn.*

**Status: release 1.2 (commit `290d12a`; tag `v1.2` on the commit that
records it) is the signed-off release.** Release 1.2 implements the 1.1 function again from synthesis for
less power and no more cell area, with the 1.1 interface kept
(doc/release.rst, Release 1.2; runs/power-recovery.rst). The `STAT_STALLS`
counter of 1.1 is folded into `rtl/` and `tb/`, each level's configuration
keeps the 1.1 interface in a `[frozen]` table and carries the power, area,
workload and mean clock arrival goals, and the tree and padding levers are in
the flow. `make signoff` on a clean clone of commit `290d12a`, with `build/`
linked to an empty folder, built both levels from synthesis to GDS in 2 h 23
min (stage times in runs/power-recovery.rst, Clean build of 290d12a) and gave
`SIGNOFF PASS dm_tile: 28 passed` and `SIGNOFF PASS dm_top: 31 passed` with
`--record`, then 29 and 32 passed with `--release`, every goal met (15 of 15
at the top): the tile draws 7.458 mW against 8.123 mW, the top 93.43 mW
against 99.14 mW and its own cells 4.229 mW against 4.614 mW, with every
mean clock arrival within 5 ps of 1.1's. Every own script passed on that
build, and `make handoff` on it wrote the 1.2 views and loaded them in 8 of
8 sessions (doc/integration.rst, Hand-off views). `signoff/pending` is
empty.

<img src="doc/images/dm_top_1.2.png" alt="dm_top of release 1.2, metals M3 to M7" width="640">

*The finished `dm_top` of release 1.2 (`make signoff` on a clean clone of
commit `290d12a` from an empty build folder), drawn by
`flow/common/gds_image.py` at 1,600 pixels wide. The floorplan and the
pins are those of 1.0 and 1.1.*

Release 1.1 added the `STAT_STALLS` counter (0x020) as a functional ECO on
the released 1.0 top (doc/specification.rst, Release 1.1). `make signoff` on
a clean checkout of commit `427e6ff`, with `build/` linked to an empty
folder, built the tile, the 1.0 top and the ECO to GDS and gave `SIGNOFF
PASS dm_tile: 27 passed`, `SIGNOFF PASS dm_top: 29 passed` and `SIGNOFF PASS
dm_top_stat_stalls: 31 passed`, each with `--record`, then 28, 30 and 32
passed with `--release`; every own script passed on the 1.1 database
(runs/eco-stat-stalls.rst, From an empty folder). The 1.1 hand-off views
were written from that build and loaded (8 of 8 sessions).

Release 1.0: `make
signoff` on a clean checkout of commit `d9a48b5`, with `build/` linked to an
empty folder, built both levels from synthesis to GDS through the committed
stages and gave `SIGNOFF PASS dm_tile: 27 passed` and, after it,
`SIGNOFF PASS dm_top: 29 passed`, both with `--record`, and every one of
the project's own scripts passed (`runs/clean-build.rst`, From an empty
folder). `signoff run --release` on the same databases then gave
`SIGNOFF PASS dm_tile: 28 passed` and `SIGNOFF PASS dm_top: 30 passed`
(doc/release.rst). The hand-off views of both levels were written and
loaded as an integrator would (`make handoff`, 8 of 8 sessions passed;
doc/integration.rst, Hand-off views), and the release notes are in
doc/release.rst. `signoff/pending` is empty; the release's known limits
are listed below. The RTL is frozen (see below).

![dm_tile, finished layout of the clean build, metals M3 to M5](doc/images/dm_tile_final.png)

*The finished `dm_tile` of release 1.0 (commit `d9a48b5`, from an empty
build folder; the same picture as from the build at `dd6315e`), drawn by
`flow/common/gds_image.py` at 1,200 pixels wide: M3 (green) and M4 (red)
signal wires and the M5 straps. The inputs enter on the west half of the
north edge, where the wiring is densest.*

## Targets and results

### Release 1.2

Figures name the run that made them. *tile* is `signoff run
signoff/dm_tile.toml --record` within `make signoff` on a clean clone of
commit `290d12a` from an empty build folder, *top* the top's run after it,
*own* the project's own scripts in the same `make signoff` on the final
databases of both levels, *release* the `--release` runs of both levels on
the same databases (runs/power-recovery.rst, Clean build of 290d12a). The
baseline of the goals is the 1.1 databases measured with the 1.2 testbench
(runs/power-recovery.rst, Baseline).

| Target | Limit or goal | Measured | Run |
|---|---|---|---|
| dm_tile power (workload) | at most 7.717 mW (95% of 8.1231) | 7.458 mW | tile |
| dm_top power (workload) | at most 94.18 mW (95% of 99.139) | 93.43 mW (eight tiles and the SRAMs' stated 3 mW and 1 mW included) | top |
| dm_top own cells, `power_mw - macro_power_mw` | at most 4.383 mW (95% of 4.614) | 4.229 mW | top |
| cell area | at most 3,464.41 (dm_tile) and 1,957.54 um2 (dm_top) | 3,387.30 and 1,904.15 um2 | tile; top |
| workload time | 3,396.627 ns, as the baseline | 3,396.627 ns at both levels | tile; top |
| mean clock arrival at the top's registers | within 5 ps of 1.1's: core_clk 442.9 (SS) and 271.2 ps (FF), fab_clk 142.3 and 83.7 ps | core_clk 445.1 and 266.6 ps, fab_clk 140.6 and 82.6 ps | top |
| frozen interface | the ports, pins, pin order and outline of 1.1 | `frozen` 4 of 4 at both levels; the hand-off LEF's pin centres equal doc/integration.rst, Pins | tile; top |
| core_clk setup, func, SS | 909 ps, slack >= 0 | dm_tile +6.5 ps; dm_top +2.7 ps (`out_ready` to the reorder's skid buffer, the tiles by their views) | tile; top |
| hold | slack >= 0 | dm_tile +9.9 ps; dm_top +9.4 ps (FF) | tile; top |
| flat timing, both levels' netlists and SPEF | slack >= 0 | setup +8.2 ps (SS, inside a tile), hold +16.6 ps (SS) and +9.4 ps (FF), in both modes; shift setup +350.3 ps; the advance, reciprocal and group-start enables reach the tiles with setup +327.6 ps and hold +162.3 ps at SS (18 of 18 checks) | own |
| fab_clk | 2.5 ns | met in the top's func mode (within the slack above) | top |
| shift mode setup | 10 ns | dm_tile +6,783 ps, dm_top +350 ps at the 909 ps bound between the clocks | tile; top |
| port budgets (in 364 ps, out 455 ps, AHB 1.1 ns, others 30%) | against the mean clock arrival | `sdc` and `constrained` pass at both levels | tile; top |
| clock skew, flat | 100 ps | 67.9 ps at SS, 53.2 ps at FF | own |
| clock insertion, corner pin to any flop, flat | 595 ps | 499.3 ps (SS), 308.7 ps (FF) | own |
| clock slew | 60 ps at TT | dm_tile 39.5 ps; dm_top 34.5 ps | tile; top |
| SLVT share | 25% of cells | 3.9% (dm_tile), 2.6% (dm_top), 3.8% over the whole block | own |
| tile utilization | 60% | 60.2% after scan replacement, 63.1% routed | own; tile |
| top outline | 1.6:1, channels <= 12 um | 326.592 x 204.120 um (1.600), channels 11.88 and 4.32 um | own (`make check`) |
| routing layers | tile M1-M5, top to M7, M8/M9 power | `routing` passes at both levels | tile; top |
| static IR drop | tile 1%, top 2% | dm_tile 0.20% (1.43 mV); dm_top 1.23% (8.58 mV) | tile; top |
| DRC, LVS | clean | 0 markers beyond those stock blocks carry, LVS clean, at both levels (top: 139 of 693 windows, as the command draws them) | tile; top |
| reset: no unknown control output | DR-02 | no X or Z on in_ready, out_valid, ahb_hreadyout, ahb_hresp, RTL and final netlists (Icarus) | own |
| scan shift through every chain | all chains, shares within one | all 9 top chains (4,481 flops in chains 0 to 7, of them 299 top flops each, and 103 in chain 8) and both tile chains (2,091 each) return the stream | own |
| back-pressure and starvation | no amplitude lost or repeated; at most 3 steps after a fall, skid fill at most 4 | 14 runs on the RTL; 3 seeds, 400 frames and 51,200 amplitudes each, 3 steps, fill 4, on the final netlists | own |
| throughput | 8 amplitudes per cycle | 8.0 | tile; top |
| coverage | 90% lines and branches | 99.8% / 99.7% (dm_top), 100% / 100% (dm_tile) | top; tile |
| mutants | 26 of 30, 14 of 20 | 30/30, 17/20 (dm_top); 30/30, 20/20 (dm_tile) | top; tile |
| cells | about 182,000 | 8 x 21,370 + 9,735 = 180,695 at synthesis; 8 x 22,109 + 13,315 = 190,187 placed | tile; top; own |
| release bars | nothing open; main figures within 2% of `runs/signoff.csv` | `SIGNOFF PASS dm_tile: 29 passed`, `SIGNOFF PASS dm_top: 32 passed`; `record` 16 of 16 and 18 of 18 | release |

### Release 1.0

Figures name the run that made them. *tile* is `signoff run
signoff/dm_tile.toml --record` within `make signoff` at commit `d9a48b5`
from an empty build folder, *top* the top's run after it, *own* the
project's own scripts in the same `make signoff`, on the final databases of
both levels (`runs/clean-build.rst`, From an empty folder), *release* the
`--release` runs of both levels on the same databases (doc/release.rst),
*place* is `make place` at commit `0a70335`, *sizing* is `runs/sizing.rst`.
The build at `50d6dd5` gave every one of these figures too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, func, SS | 909 ps, slack >= 0 | dm_tile +13.6 ps; dm_top +29.1 ps (the tiles by their views) | tile; top |
| hold | slack >= 0 | dm_tile +9.9 ps; dm_top +8.2 ps (FF) | tile; top |
| flat timing, both levels' netlists and SPEF | slack >= 0 | setup +16.0 ps (SS), hold +25.9 ps (SS) and +8.2 ps (FF), in both modes; shift setup +361.7 ps; the advance enable reaches the tiles within 111.8 ps of each other at SS, setup +422.0 ps, hold +189.7 ps (runs/enable-report.rst) | own |
| fab_clk | 2.5 ns | met in the top's func mode (within the slack above) | top |
| shift mode setup | 10 ns | dm_tile +6,758 ps, dm_top +362 ps at the 909 ps bound between the clocks | tile; top |
| port budgets (in 364 ps, out 455 ps, AHB 1.1 ns, others 30%) | against the mean clock arrival | `sdc` and `constrained` pass at both levels; mean `core_clk` arrival 442.9 ps (SS), 271.2 ps (FF) | tile; top |
| clock skew, flat | 100 ps | 68.1 ps at SS, 60.8 ps at FF | own |
| clock insertion, corner pin to any flop, flat | 595 ps | 500.6 ps (SS), 325.8 ps (FF) | own |
| clock slew | 60 ps at TT | dm_tile 26.9 ps; dm_top 56.7 ps | tile; top |
| SLVT share | 25% of cells | 3.5% (dm_tile), 2.9% (dm_top), 3.5% over the whole block | own |
| tile utilization | 60% | 59.9% after scan replacement (outline sized from it), 64.5% routed | place, tile |
| top outline | 1.6:1, channels <= 12 um | 326.592 x 204.120 um (1.600), channels 11.88 and 4.32 um | own (`make check`) |
| routing layers | tile M1-M5, top to M7, M8/M9 power | `routing` passes at both levels | tile; top |
| static IR drop | tile 1%, top 2% | dm_tile 0.27% (1.87 mV); dm_top 1.23% (8.6 mV) | tile; top |
| power (workload) | - | dm_tile 8.14 mW; dm_top 99.3 mW (eight tiles and the SRAMs' stated 3 mW and 1 mW included) | tile; top |
| DRC, LVS | clean | 0 markers beyond those stock blocks carry, LVS clean, at both levels (top: 139 of 693 windows, as the command draws them) | tile; top |
| reset: no unknown control output | DR-02 | no X or Z on in_ready, out_valid, ahb_hreadyout, ahb_hresp, RTL and final netlists (Icarus) | own |
| scan shift through every chain | all chains | all 9 top chains (4,476 flops in chain 0, 4,477 in chains 1 to 7, 103 in chain 8) and both tile chains (2,091 each) return the stream | own |
| back-pressure and starvation | no amplitude lost or repeated; at most 3 steps after a fall, skid fill at most 4 | 3 seeds, 400 frames and 51,200 amplitudes each, 3 steps, fill 4, RTL and final netlists (runs/backpressure.rst) | own |
| throughput | 8 amplitudes per cycle | 8.0 | tile; top |
| coverage | 90% lines and branches | 99.8% / 99.7% (dm_top), 100% / 100% (dm_tile) | top; tile |
| mutants | 26 of 30, 14 of 20 | 30/30, 17/20 (dm_top); 30/30, 20/20 (dm_tile) | top; tile |
| cells | about 182,000 | 8 x 21,370 + 9,512 = 180,472 at synthesis; 19,491 logic cells in the tile | tile; top |
| release bars | nothing open; main figures within 2% of `runs/signoff.csv` | `SIGNOFF PASS dm_tile: 28 passed`, `SIGNOFF PASS dm_top: 30 passed`; `record` 16 of 16 and 17 of 17 | release |

### Release 1.1

*ECO* is `signoff run signoff/dm_top_stat_stalls.toml --record` on the
ECO's database within `make signoff` at commit `427e6ff` from an empty build
folder (runs/eco-stat-stalls.rst, From an empty folder), *own 1.1* the own
scripts with `TOP_ECO=stat_stalls SOURCE=final` in the same run. The earlier
build of runs/eco-stat-stalls.rst gave every figure too. The tile is release
1.0's; every target not listed here reads as above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, func, SS | slack >= 0 | dm_top +8.5 ps (the new counter's bit 31) | ECO |
| hold | slack >= 0 | dm_top +9.2 ps (FF) | ECO |
| flat timing | slack >= 0 | setup +8.5 ps (SS), hold +23.7 ps (SS) and +9.2 ps (FF), both modes | own 1.1 |
| clock skew, flat | 100 ps | 68.6 ps at SS, 60.8 ps at FF | own 1.1 |
| clock insertion, flat | 595 ps | 501.7 ps (SS) | own 1.1 |
| clock slew | 60 ps at TT | 56.8 ps | ECO |
| scan chains | shares within one | chains 0 to 7 of 299 top flops each, all nine shift | own 1.1 |
| SLVT share | 25% | 3.6% (dm_top) | own 1.1 |
| static IR drop, power | 2%; - | 1.23% (8.6 mV); 99.3 mW | ECO |
| ECO size | no 1.0 cell moved; net cells 223 to 446 | 0 moved; 701 added, 336 removed (365) | ECO |
| equivalence | the ECO's netlist against the patched synthesis | `equiv` passes | ECO |
| coverage, mutants | as 1.0 | 99.8% / 99.7%; 30/30, 17/20 | ECO |
| release bars | nothing open; main figures within 2% of `runs/signoff.csv` | `SIGNOFF PASS dm_top_stat_stalls: 32 passed`; `record` 18 of 18 | `--release` after ECO |

## RTL freeze

The RTL was declared frozen at commit `4c61d23`. Since then it changed once,
for a failing check: the gate-level runs of the tile's sign-off start every
register at random, and the top's RTL assertions fired in the first edges,
before the reset had passed the synchronizers and the reset pipeline
(gatesim, 11 of 11 tests from two starts). Each check is now qualified by
the reset pin of its clock (commits `9d9b888`, then `5c2a53b`, which replaced
a simulation-only form that the design check refused); only assertions read
the qualifier, so the synthesized netlists carry none of it
(doc/verification.rst). It changed a second time for the review finding
R3-1 (commit `461acc1`): the broadcast reciprocal `bc_recip`, the reciprocal
ROM and the tile's port are `W` bits wide, since bit `W` was set only in
`r(1)`, which only a forced step would use, and no tile read it
(doc/design_review.rst).

Release 1.1 left `rtl/` and `tb/` as they were. Its change was the patch
`eco/stat_stalls/rtl.patch` (with `eco/stat_stalls/tb.patch` for the
bench), which `make eco-sources` applied to a copy. Release 1.2 folds that
patch into `rtl/` and the bench patch into `tb/` (commit `e6895b3`), so the
RTL changed a third time. The reason for it is release 1.1 itself, in which
the counter was specified, reviewed (E1-1 to E1-5 in doc/design_review.rst)
and signed off, and 1.2 keeps its function and its interface. The
testbench and `tests/cases/` are locked for release 1.2. A later RTL change
still needs a reason from a report, a review or a failing test.

## Open items

`signoff/pending` is empty: no check of the sign-off command or of the
project's own scripts fails on release 1.2. These are the release's known
limits, each with its figure:

- Every 1.2 goal is met, two of them narrowly. The `core_clk` mean arrival
  at FF is 266.6 ps against at least 266.2 ps (0.35 ps inside), with the SS
  mean at 445.1 ps against at most 447.9 ps. The goals leave the SS mean at
  most 181.7 ps above the FF mean and the design uses 178.5 ps, and the
  padding moves the means in whole stages of about 34 ps on a branch, so no
  padding target gives more room (runs/power-recovery.rst, Mean arrival
  after the clean build). The top's setup slack at SS is +2.7 ps, on the
  input path from `out_ready` to the reorder's skid buffer, whose budget
  counts from that mean.
- The Liberty views carry one value for each arc, written with the late 5%
  derate, so hold read through them is about 10% of a clock-to-output arc
  better than flat timing reads it. The top's ECO stage corrects its hold
  repair for the tile views (doc/clocking.rst, Flat hold); an integrator
  who times hold against `dm_top_ff.lib` needs the same correction
  (doc/integration.rst, Hand-off views).
- Three mutant survivors of `dm_top` (103, 104, 110) are argued unobservable
  at the ports in doc/verification.rst. The sign-off command refuses a listed
  bench that reaches inside the design, so the assertions that check those
  arguments run in `make sim-backpressure` over the whole bench list, not in
  the command's bench runs.
- The SRAM and register-file views are typical only: every top figure that
  rests on them (paths into and out of the SRAMs, their power, the drop at
  their pins) is an estimate, with 10% derates in the top's constraints.
  In 1.0 the worst flat hold at FF (+8.2 ps) was such a path. In 1.2 the
  worst hold at FF is +9.4 ps, at a scan input of the reorder, and the
  worst at an SRAM pin +9.7 ps (`u_feeder.u_odd_sram.u_macro/wd_in[55]`,
  the top's sign-off run).
- The top's DRC ran on the 139 of 693 windows that the command draws, not on
  the whole die.
- The power recovery round of the ECO stage, tried on the 1.1 tile, stopped
  with DRT-1231 in its route and is not used; on a 1.2 top's routed
  database `repair_timing -recover_power` stopped with signal 11, and at
  its tree stage it gave no power back (runs/power-recovery.rst, Third
  attempt).
- The tree stage's last detailed placement does not repeat exactly (4,348
  to 4,353 cells mirrored in runs of one placement), and the tile's power
  read 7.45796 mW in the build of `e74faec` and 7.45789 mW in that of
  `290d12a`, with the same inputs. The top's sign-off figures repeated to
  the last digit between the preview built from the earlier placement and
  the clean build of `290d12a`.

For release 1.0 and 1.1:

- The top's clock slew (56.7 ps at TT in 1.0, 56.8 ps in 1.1, at
  `u_feeder.frame_high[122]_reg/CLK`) lay 3.3 ps inside its limit: its
  leaf buffer (a BUFx8) drove 15 flops and the feeder's even SRAM's clock
  pin, 35.7 fF in all, and the leaf split counts loads, not capacitance.
  In 1.2 the worst is 34.5 ps.
- The ECO's detailed route of 1.1 is a whole one on incremental global
  routes: the route of the changed nets alone stopped three times with
  DRT-1231 on untouched flops' pins (runs/eco-stat-stalls.rst).
- The top's setup slack at SS fell from +29.1 ps in 1.0 to +8.5 ps in 1.1,
  at the new counter's bit 31.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (the plan), interface, floorplan, clocking, integration notes, release notes, verification plan, design review, sign-off scripts |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds simulation models of the SRAM views |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking `dm_top` testbench (eleven runs, the `STAT_STALLS` reads included), locked for release 1.2 |
| `tests/` | model tests, generated test cases, Icarus and scan-shift benches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `eco/` | scripts for a functional ECO on a finished top: netlist comparison (`netlists.tcl`, `cones.py`), transfer and placement (`functional.tcl`) and the frozen exceptions (`frozen_except.py`); the Makefile rules that drove them for release 1.1 are at commit `718e9a8` |
| `flow/` | the Tcl flow: `flow/common/` stage scripts, `flow/dm_tile/` and `flow/dm_top/` setup, floorplan, clock and ECO files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels, each with a `[frozen]` table against the release 1.1 interface in `signoff/interface/` (DEF); `signoff/pending` lists what is open |
| `scripts/` | the project's own checks (targets the sign-off command does not measure) and the CI driver |
| `runs/` | run table and records of the runs that decided something |

## Tools

The flow needs yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and OpenROAD-flow-scripts' ASAP7 platform at
`$FLOW_HOME/platforms/asap7`, all used where they are installed. Sign-off is
the installed `signoff` command; only its `SIGNOFF PASS` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, `dm_tile` through placement with its floorplan and scan target check, and `signoff run --early` at both levels; `.ci/run` on a clean clone of `4985ed4` with an empty HOME took 8 min 40 s (7 of 7 steps; runs/ci-time.rst has the earlier figures) |
| `make place LEVEL=dm_tile` | one level through a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `views`) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off runs of `dm_tile` and `dm_top`, each with `--record` and then with `--release` (own folders), and the project's own checks with the target checks of both levels on the final databases |
| `make finish LEVEL=dm_top` | the top to GDS (with `make finish views LEVEL=dm_tile` first) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make handoff` | writes the hand-off views of both levels from `build/dm_tile` and `build/dm_top` into `build/handoff` and loads them in fresh OpenROAD sessions (doc/integration.rst, Hand-off views) |
| `make sim-backpressure` | the back-pressure and starvation run (`test=pressure`, three seeds) on the RTL, with the mutant-argument assertions over the whole bench list, and on the final netlists |

## Releases

A released build is made again from a stand-alone clean checkout of its own
commit, not from main, with `build/` linked to an empty folder. Tags have
not always reached other checkouts, so the commits are named here.

| Release | Commit (tag) | What it is | Rebuild from a clean checkout of the commit |
|---|---|---|---|
| 1.0 | `d9a48b5` (records and tag `v1.0` at `515e534`) | the tile and the top, first release | `make signoff`, then `make handoff` |
| 1.1 | `718e9a8` (tag `v1.1`; built at `427e6ff`, whose stage inputs are the same) | 1.0 with `STAT_STALLS` added by ECO on the 1.0 top | `make signoff` (tile, 1.0 top and the ECO), then `make handoff TOP_ECO=stat_stalls` |
| 1.2 | `290d12a` (tag `v1.2` on the commit that records it) | 1.1's function from synthesis, for 5.8% less power at the top (8.2% in the tile) and less cell area, with the 1.1 interface | `make signoff`, then `make handoff` |
