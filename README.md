# Lacebark-DM

Lacebark-DM is the distribution matcher of a coherent DSP's transmit path. It
maps scrambled payload bits to PAM8 amplitude indices with a set composition,
one 128-amplitude block per 256-bit frame, at eight amplitudes per cycle. It is
an ASAP7 hard macro for 1.1 GHz at SS: eight copies of the hardened tile
`dm_tile` (three arithmetic-decoding matchers each) and the top level `dm_top`
with the feeder, broadcast, reorder, composition table, AHB-Lite slave and five
SRAMs.

![dm_top, finished layout, metals M3 to M7](doc/images/dm_top_final.png)

*The finished `dm_top` of the earlier build's release run (commit `c400e44`), drawn by `flow/common/gds_image.py` as `make final-image LEVEL=dm_top` does (here 1,600 pixels wide):
the eight tiles in two rows, the feeder's SRAMs and the composition table on
the west edge, the reorder's SRAMs on the east edge, the top's logic in the
central channel and the side columns. M1, M2 (the rails) and M8, M9 (power only) are not drawn.*

**Status: not signed off as a whole.** The clean build of both levels
(`make signoff` on a clean checkout, `runs/clean-build.rst`) has finished the
tile: `SIGNOFF PASS dm_tile: 26 passed` with `--record` at commit `dd6315e`,
and `SIGNOFF PASS dm_tile: 28 passed` with `--release` at `c106a64`. The top
was routed with 0 violations (setup +61.1 ps), and its ECO stage at commit
`508aad8` was stopped in its detailed routing before it finished, so the top's
sign-off run and the own scripts have not run on the new databases. The
earlier build of both levels (before the RTL change of review R3-1) passed
sign-off at both levels and missed the flat clock skew (110.7 ps against
100 ps); the tree is now padded on global routes, and the ECO stage
estimated 61.2 ps on the clean build's routed top. `signoff/pending` lists
what is open. The RTL is frozen (see below).

![dm_tile, finished layout of the clean build, metals M3 to M5](doc/images/dm_tile_final.png)

*The finished `dm_tile` of the clean build (commit `dd6315e`), drawn by
`flow/common/gds_image.py` at 1,200 pixels wide: M3 (green) and M4 (red)
signal wires and the M5 straps. The inputs enter on the west half of the
north edge, where the wiring is densest.*

## Targets and results

Figures name the run that made them: *tile clean* is the clean build's
`signoff run signoff/dm_tile.toml --record` at commit `dd6315e`
(`runs/clean-build.rst`), *tile release* the earlier whole `signoff run
signoff/dm_tile.toml --record` at commit `5c2a53b` (`runs/dm_tile-release.rst`),
*top release* the second whole `signoff run signoff/dm_top.toml --record` at
commit `af8aec6`, on the database of the ECO stage of commit `c400e44`
(`runs/dm_top-release.rst`), *own checks* is `SOURCE=final make -k
own-checks` on the same databases of both levels, *place* is `make place`
at commit `0a70335`, *sizing* is `runs/sizing.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, func, SS | 909 ps, slack >= 0 | dm_tile +13.6 ps; dm_top +62.4 ps (the tiles by their views; +61.1 ps routed in the clean build, before its ECO stage) | tile clean; top release |
| hold, FF | slack >= 0 | dm_tile +9.9 ps; dm_top +4.7 ps | tile clean; top release |
| flat timing, both levels' netlists and SPEF | slack >= 0 | setup +23.9 ps (SS), hold +4.7 ps (FF); shift +391.0 / +4.7 ps; all 16 checks pass; the advance enable reaches the tiles within 137.1 ps of each other at SS, setup +404.6 ps, hold +174.4 ps | own checks |
| fab_clk | 2.5 ns | met in the top's func mode (within the 62.4 ps above) | top release |
| shift mode setup | 10 ns | dm_tile +6,775 ps, dm_top +394 ps at the 909 ps bound between the clocks | tile release, top release |
| port budgets (in 364 ps, out 455 ps, AHB 1.1 ns, others 30%) | against the mean clock arrival | `sdc` and `constrained` pass at both levels | tile release, top release |
| clock skew, flat | 100 ps | **110.7 ps at SS on the earlier build (fails by 10.7 ps)**, 85.0 ps at FF; the clean build's ECO stage estimated 61.2 ps on its routed top, not yet measured by the flat check | own checks; clean build |
| clock insertion, corner pin to any flop, flat | 595 ps | 537.2 ps (SS), 340.4 ps (FF) | own checks |
| clock slew | 60 ps at TT | dm_tile 26.9 ps; dm_top 36.6 ps | tile clean; top release |
| SLVT share | 25% of cells | 3.9% (dm_tile), 3.0% (dm_top), 3.8% over the whole block | own checks |
| tile utilization | 60% | 59.9% after scan replacement (outline sized from it), 64.3% routed | place, tile release |
| top outline | 1.6:1, channels <= 12 um | 326.592 x 204.120 um (1.600), channels 11.88 and 4.32 um | place |
| routing layers | tile M1-M5, top to M7, M8/M9 power | `routing` passes at both levels | tile release, top release |
| static IR drop | tile 1%, top 2% | dm_tile 0.27% (1.87 mV); dm_top 1.23% (8.6 mV) | tile clean; top release |
| power (workload) | - | dm_tile 8.14 mW; dm_top 99.3 mW (eight tiles and the SRAMs' stated 3 mW and 1 mW included) | tile clean; top release |
| DRC, LVS | clean | 0 markers beyond those stock blocks carry, LVS clean, at both levels (top: 139 of 693 windows, as the command draws them) | tile release, top release |
| reset: no unknown control output | DR-02 | no X or Z on in_ready, out_valid, ahb_hreadyout, ahb_hresp, RTL and final netlists (Icarus) | own checks |
| scan shift through every chain | all chains | all 9 top chains (4,477 flops each for chains 0 to 7, 103 for chain 8) and both tile chains (2,091 each) return the stream | own checks |
| throughput | 8 amplitudes per cycle | 8.0 | tile release, top release |
| coverage | 90% lines and branches | 99.8% / 99.7% (dm_top), 100% / 100% (dm_tile) | top release, tile release |
| mutants | 26 of 30, 14 of 20 | 30/30, 17/20 (dm_top); 30/30, 20/20 (dm_tile) | top release, tile release |
| cells | about 182,000 | 180,608 at synthesis on the earlier build (8 x 21,386 + 9,520); the clean build's tile has 21,370 at synthesis and 19,491 logic cells | tile release, top release; tile clean |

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

- The clean build of `dm_top` is not finished: its ECO stage at commit
  `508aad8` was stopped in its detailed routing before it finished, after the
  first attempt's detailed route stopped on DRT-1231 (`runs/clean-build.rst`).
  The build folder keeps every stage up to the routed top, so the next
  `make signoff` at that commit starts at the ECO stage. Until it passes,
  the top's figures above are the earlier build's, made before the RTL
  change of review R3-1, and release 1.0 is not made.
- The flat clock skew was 110.7 ps at SS on the earlier build. The tree
  stage now pads on global routes toward the tiles' latest flops
  (doc/clocking.rst, `runs/dm_top-clock-skew.rst`), and the clean build's ECO
  stage estimated 61.2 ps, but `make check-clock-tree` has not run on it.
- The top's ECO stage still splits clock leaves (10 buffers on 6 nets on the
  clean build), mostly behind the reorder's channel gate, although the tree
  stage asks for clusters of at most 15 um; the cause is not found.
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
- `make handoff` was run on the earlier build only (doc/integration.rst,
  Hand-off views).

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
