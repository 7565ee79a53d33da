# Lacebark-DM

Lacebark-DM is the distribution matcher of a coherent DSP's transmit path. It
maps scrambled payload bits to PAM8 amplitude indices with a set composition,
one 128-amplitude block per 256-bit frame, at eight amplitudes per cycle. It is
an ASAP7 hard macro for 1.1 GHz at SS: eight copies of the hardened tile
`dm_tile` (three arithmetic-decoding matchers each) and the top level `dm_top`
with the feeder, broadcast, reorder, composition table, AHB-Lite slave and five
SRAMs.

![dm_top after placement](doc/images/dm_top_place.png)

**Status: not signed off.** The RTL, the testbench, the model and the
constraints are complete, and both levels are placed on their designed
floorplans at 909 ps. `dm_tile` is built to a released GDS and its whole
sign-off run ends SIGNOFF OPEN: 24 checks pass (timing, clocks, routing, DRC,
LVS, power, IR drop 0.26%), and gatesim (the top's RTL assertions fire before
reset from two of the random starts) and structure (`bc_recip[16]` unread) are
open (`runs/dm_tile-release.rst`). `dm_top` has its clock tree and power
grid and is not routed yet. What is open is listed in `signoff/pending` and
below. The RTL is frozen at commit `4c61d23`; a later RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

Figures name the run that made them: *sign-off tile* is `signoff run
signoff/dm_tile.toml` on the first routed tile (`runs/dm_tile-signoff-names.rst`),
*bench* is `signoff run signoff/dm_top.toml --only lock,design,bench,coverage,mutants`
at commit `9496893` and later, *place* is `make place` at commit `0a70335`
(`build/LEVEL/reports/3_place_*.rpt`), *sizing* is `runs/sizing.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, dm_tile, SS, func | 909 ps, slack >= 0 | +28.8 ps | sign-off tile |
| hold, dm_tile, FF | slack >= 0 | +8.9 ps | sign-off tile |
| core_clk setup, dm_top, SS | slack >= 0 | +61.9 ps (placed, ideal clocks) | place |
| fab_clk | 2.5 ns | timed in the top's func mode; not routed yet | place |
| shift mode setup, dm_tile | 10 ns | +6,775 ps | sign-off tile |
| port budgets (in 364 ps, out 455 ps, AHB 1.1 ns, others 30%) | against the mean clock arrival | `sdc` passes at both levels | `--early` |
| clock skew | 100 ps | dm_tile 37.5 ps; flat not yet measured | sign-off tile |
| clock insertion, corner pin to any flop | 595 ps | dm_tile 203 ps inside the tile; flat not yet measured | sign-off tile |
| SLVT share | 25% of cells | 3.4% (dm_tile), 3.3% (dm_top) | sign-off tile, place |
| tile utilization | 60% | 59.9% after scan replacement, 64.3% routed | place, sign-off tile |
| top outline | 1.6:1, channels <= 12 um | 326.592 x 204.120 um (1.600), channels 11.88 and 4.32 um | place |
| routing layers | tile M1-M5, top to M7 | tile: 0 nets above M5 | sign-off tile |
| static IR drop | tile 1%, top 2% | dm_tile 0.26%; top not measured yet | sign-off tile (release run) |
| DRC, LVS | clean | dm_tile 0 DRC markers beyond a stock block's, LVS clean | sign-off tile |
| throughput | 8 amplitudes per cycle | 8.0 | bench |
| coverage | 90% lines and branches | 99.8% / 99.7% (dm_top), 100% / 100% (dm_tile) | bench |
| mutants | 26 of 30, 14 of 20 | 30/30, 17/20 (dm_top); 30/30, 20/20 (dm_tile) | bench |
| cells | about 182,000 | 179,696 at synthesis (8 x 21,272 + 9,520) | sizing |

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
