# Lacebark-DM

Lacebark-DM is the distribution matcher of a coherent DSP's transmit path. It
maps scrambled payload bits to PAM8 amplitude indices with a set composition,
one 128-amplitude block per 256-bit frame, at eight amplitudes per cycle. It is
an ASAP7 hard macro for 1.1 GHz at SS: eight copies of the hardened tile
`dm_tile` (three arithmetic-decoding matchers each) and the top level `dm_top`
with the feeder, broadcast, reorder, composition table, AHB-Lite slave and five
SRAMs.

![dm_top, finished layout, metals M3 to M7](doc/images/dm_top_final.png)

*The finished `dm_top` of the clean build (commit `3bec969`), drawn by
`flow/common/gds_image.py` as `make final-image LEVEL=dm_top` does (here
1,600 pixels wide): the eight tiles in two rows, the feeder's SRAMs and the
composition table on the west edge, the reorder's SRAMs on the east edge,
the top's logic in the central channel and the side columns. M1, M2 (the
rails) and M8, M9 (power only) are not drawn.*

**Status: not signed off as a whole; release 1.0 is not made.** `make
signoff` on a clean checkout of commit `3bec969` (`runs/clean-build.rst`)
gave `SIGNOFF PASS dm_tile: 27 passed` with `--record`. The top's run was
started by hand before the tile's had finished, and it failed only its
`levels` check (`SIGNOFF FAIL dm_top: 28 passed; failed: levels`); a later
`--only levels` run passed, but the top's power and drop of that run left
the tiles out, so a whole top run after the tile's is still to be made. The
build folder held the earlier clean build's stages with the same input
hashes, so the tile's stages and the top's up to placement were not run
again, and no build of this commit from an empty folder has run. The flat
clock skew now passes (66.8 ps at SS, 59.7 ps at FF), and the ECO stage
splits no clock leaf. Also open: the project's flat timing fails hold by
9.4 ps at SS and 3.0 ps at FF, and the `--release` runs and the hand-off of
this build are not made. `signoff/pending` lists what is open. The RTL is
frozen (see below).

![dm_tile, finished layout of the clean build, metals M3 to M5](doc/images/dm_tile_final.png)

*The finished `dm_tile` of the clean build (commit `dd6315e`, the same
database in every later clean-build run), drawn by
`flow/common/gds_image.py` at 1,200 pixels wide: M3 (green) and M4 (red)
signal wires and the M5 straps. The inputs enter on the west half of the
north edge, where the wiring is densest.*

## Targets and results

Figures name the run that made them: *tile clean* is the clean build's
`signoff run signoff/dm_tile.toml --record` (commit `dd6315e`, and again at
`3bec969` with the same figures), *top clean* the clean build's `signoff
run signoff/dm_top.toml --record` at commit `3bec969`, which failed only
`levels` (`runs/clean-build.rst`), *own clean* is `SOURCE=final make -k
own-checks` on the clean build's final databases of both levels at
`3bec969`, *tile release* the earlier whole tile run at commit `5c2a53b`
(`runs/dm_tile-release.rst`), *top release* the earlier build's second
whole top run at commit `af8aec6` on the ECO database of commit `c400e44`
(`runs/dm_top-release.rst`), *place* is `make place` at commit `0a70335`,
*sizing* is `runs/sizing.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, func, SS | 909 ps, slack >= 0 | dm_tile +13.6 ps; dm_top +49.8 ps (the tiles by their views) | tile clean; top clean |
| hold | slack >= 0 | dm_tile +9.9 ps; dm_top +7.2 ps | tile clean; top clean |
| flat timing, both levels' netlists and SPEF | slack >= 0 | setup +16.0 ps (SS); **hold -9.4 ps (SS) and -3.0 ps (FF), fails**; shift setup +360.3 ps; the advance enable reaches the tiles within 93.3 ps of each other at SS, setup +444.2 ps, hold +187.4 ps (runs/enable-report.rst) | own clean |
| fab_clk | 2.5 ns | met in the top's func mode (within the slack above) | top clean |
| shift mode setup | 10 ns | dm_tile +6,775 ps, dm_top +394 ps at the 909 ps bound between the clocks | tile release, top release |
| port budgets (in 364 ps, out 455 ps, AHB 1.1 ns, others 30%) | against the mean clock arrival | `sdc` and `constrained` pass at both levels | tile release, top release |
| clock skew, flat | 100 ps | 66.8 ps at SS, 59.7 ps at FF (110.7 ps at SS on the earlier build) | own clean |
| clock insertion, corner pin to any flop, flat | 595 ps | 499.0 ps (SS), 324.7 ps (FF) | own clean |
| clock slew | 60 ps at TT | dm_tile 26.9 ps; dm_top 36.6 ps | tile clean; top release |
| SLVT share | 25% of cells | 3.5% (dm_tile), 2.9% (dm_top), 3.5% over the whole block | own clean |
| tile utilization | 60% | 59.9% after scan replacement (outline sized from it), 64.3% routed | place, tile release |
| top outline | 1.6:1, channels <= 12 um | 326.592 x 204.120 um (1.600), channels 11.88 and 4.32 um | place |
| routing layers | tile M1-M5, top to M7, M8/M9 power | `routing` passes at both levels | tile release, top release |
| static IR drop | tile 1%, top 2% | dm_tile 0.27% (1.87 mV); dm_top 1.23% (8.6 mV) on the earlier build (the clean top run's 1.22% left the tiles' power out) | tile clean; top release |
| power (workload) | - | dm_tile 8.14 mW; dm_top 99.3 mW on the earlier build (eight tiles and the SRAMs' stated 3 mW and 1 mW included; the clean top run's 34.1 mW left the tiles out) | tile clean; top release |
| DRC, LVS | clean | 0 markers beyond those stock blocks carry, LVS clean, at both levels (top: 139 of 693 windows, as the command draws them) | tile release, top release |
| reset: no unknown control output | DR-02 | no X or Z on in_ready, out_valid, ahb_hreadyout, ahb_hresp, RTL and final netlists (Icarus) | own clean |
| scan shift through every chain | all chains | all 9 top chains (4,477 flops each for chains 0 to 7, 103 for chain 8) and both tile chains (2,091 each) return the stream | own clean (the top's after its scan report was copied in) |
| throughput | 8 amplitudes per cycle | 8.0 | tile release, top release |
| coverage | 90% lines and branches | 99.8% / 99.7% (dm_top), 100% / 100% (dm_tile) | top release, tile release |
| mutants | 26 of 30, 14 of 20 | 30/30, 17/20 (dm_top); 30/30, 20/20 (dm_tile) | top release, tile release |
| cells | about 182,000 | 8 x 21,370 + 9,512 = 180,472 at synthesis on the clean build; 19,491 logic cells in the tile | tile clean; top clean |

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
(doc/design_review.rst). A later RTL change needs a reason from a report, a
review or a failing test.

## Open items

`signoff/pending` holds each with its figure. In short:

- The top is not signed off by the clean build: its run at `3bec969` was
  started before the tile's run had finished, failed `levels` and counted
  the tiles' power only as their Liberty states it (`runs/clean-build.rst`).
  The tile passed. A whole top run after the tile's, in the order that
  `scripts/signoff.sh` keeps, is the next step; no build of one commit from
  an empty folder has run.
- The project's flat timing fails hold: -9.4 ps at SS on eight of the
  feeder's input registers and -3.0 ps at FF on 13 bits of the reorder's
  event register, while the ECO stage (tile views) read +8.8 ps and the
  sign-off run +7.2 ps (doc/clocking.rst, Measured tree).
- Release 1.0: no `--release` run of this build, no `make handoff` of it,
  no release notes and no tag. The back-pressure result on the final
  netlists (runs/backpressure.rst) and the enable report
  (runs/enable-report.rst) come from this build; doc/integration.rst still
  gives the earlier build's figures.
- Three mutant survivors of `dm_top` (103, 104, 110) are argued unobservable
  at the ports in doc/verification.rst. The sign-off command refuses a listed
  bench that reaches inside the design, so the assertions that check those
  arguments run in `make sim-backpressure` over the whole bench list, not in
  the command's bench runs.
- The SRAM and register-file views are typical only: every top figure that
  rests on them (paths into and out of the SRAMs, their power, the drop at
  their pins) is an estimate, with 10% derates in the top's constraints.
- The top's DRC ran on the 139 of 693 windows that the command draws, not on
  the whole die.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (the plan), interface, floorplan, clocking, integration notes, verification plan, design review, sign-off scripts |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds simulation models of the SRAM views |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking `dm_top` testbench (eleven runs) |
| `tests/` | model tests, generated test cases, Icarus and scan-shift benches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow: `flow/common/` stage scripts, `flow/dm_tile/` and `flow/dm_top/` setup, floorplan, clock and ECO files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists what is open |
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
| `make ci` | the test command of CI: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, `dm_tile` through placement with its floorplan and scan target check, and `signoff run --early` at both levels |
| `make place LEVEL=dm_tile` | one level through a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `views`) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off runs and the project's own checks (`make own-checks`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make handoff` | writes the hand-off views of both levels into `build/handoff` and loads them in fresh OpenROAD sessions (doc/integration.rst, Hand-off views) |
| `make sim-backpressure` | the back-pressure and starvation run (`test=pressure`, three seeds) on the RTL, with the mutant-argument assertions over the whole bench list, and on the final netlists |
