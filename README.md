# Lacebark-DM

Lacebark-DM is the distribution matcher of a coherent DSP's transmit path. It
maps scrambled payload bits to PAM8 amplitude indices with a set composition,
one 128-amplitude block per 256-bit frame, at eight amplitudes per cycle. It is
an ASAP7 hard macro for 1.1 GHz at SS: eight copies of the hardened tile
`dm_tile` (three arithmetic-decoding matchers each) and the top level `dm_top`
with the feeder, broadcast, reorder, composition table, AHB-Lite slave and five
SRAMs, 326.592 x 204.120 um. From release 1.3 both levels carry spare cells
for metal-only fixes.

<img src="doc/images/dm_top_1.3.png" alt="dm_top of release 1.3, metals M3 to M7" width="480">

*The finished `dm_top` of release 1.3 (`make signoff` on a clean clone of
commit `ebcd004`), drawn by `flow/common/gds_image.py`, metals M3 to M7.*

## Status

**Release 1.3 (commit `ebcd004`) is signed off: SIGNOFF PASS `dm_tile`
and SIGNOFF PASS `dm_top`, with `--record` and with `--release`.** It is
release 1.2 with spare islands in the base layers of both levels, for
metal-only fixes (doc/specification.rst, Release 1.3: spare cells). `make
signoff` ran on a clean clone of `ebcd004`, with `build/` linked to an
empty folder, from synthesis to GDS, the sign-off runs and the project's
own scripts (runs/spare-cells.rst, Clean build of the second attempt). Every
1.2 goal is met at both levels. Every own script passes but one item of the
spare check at the top: a clock buffer that the tree stage adds at the
north-east SRAM's clock pin lies 52.9 um from the nearest island, against
about 25 um (Open items), so `make signoff` exits with 1. `make handoff`
wrote the 1.3 views of that build and loaded them in 8 of 8 sessions.

A third attempt (commit `7e2e9e1`: an island at each SRAM clock pin that
the cover leaves beyond reach, and rows beyond 24.5 um of every island
blocked for placement until the fill) passed the spare check's reach at
24.35 um in its own clean build, with every own script passing and SIGNOFF
PASS `dm_tile`, but its `dm_top` missed the 1.2 area goal: SIGNOFF FAIL,
1,972.81 um2 against 1,957.54, through 651 more hold buffers at the route
stage (runs/spare-cells.rst, Clean build of the third attempt). The release
stays `ebcd004`; the flow on `main` is the third attempt's.

## Targets and results

Release 1.3. *tile* and *top* are the sign-off runs with `--record` within
`make signoff` on a clean clone of commit `ebcd004` from an empty build
folder, *own* the project's own scripts in the same run (runs/spare-cells.rst).
The goals are release 1.2's; earlier releases' tables are in doc/release.rst.

| Target | Limit or goal | Measured | Run |
|---|---|---|---|
| dm_tile power (workload) | at most 7.717 mW | 7.492 mW | tile |
| dm_top power (workload) | at most 94.18 mW | 93.84 mW | top |
| dm_top own cells | at most 4.383 mW | 4.364 mW | top |
| cell area, dm_tile | at most 3,464.41 um2 | 3,437.07 um2: 3,395.5 of function cells and 41.6 of spares (24 islands of 37.1, 12 with flops, and 4.5 of buffers behind their gates) | tile |
| cell area, dm_top | at most 1,957.54 um2 | 1,946.84 um2, of which 30.0 are the spare islands (21 islands, 7 with flops on core_clk and 1 on fab_clk) | top |
| workload time | 3,396.627 ns | 3,396.627 ns at both levels | tile; top |
| mean clock arrival, core_clk | 437.9 to 447.9 ps (SS), 266.2 to 276.2 ps (FF) | 444.9 ps, 271.4 ps | top |
| mean clock arrival, fab_clk | 137.3 to 147.3 ps (SS), 78.7 to 88.7 ps (FF) | 141.7 ps, 83.2 ps | top |
| frozen interface | 1.1's ports, pins, pin order, outline | `frozen` passes at both levels | tile; top |
| setup, func, SS | slack >= 0 | dm_tile +11.5 ps, dm_top +19.0 ps | tile; top |
| hold | slack >= 0 | dm_tile +9.9 ps, dm_top +5.1 ps (FF) | tile; top |
| flat timing | slack >= 0 | 18 of 18: setup +13.1 ps (SS), hold +6.5 ps (SS), +5.1 ps (FF) | own |
| flat clock skew, insertion | 100 ps, 595 ps | 74.9 ps (SS), 59.9 ps (FF); 521.0 ps | own |
| clock slew | 60 ps at TT | dm_tile 35.1 ps, dm_top 38.8 ps | tile; top |
| static IR drop | tile 1%, top 2% | 0.22%, 1.23% | tile; top |
| DRC, LVS | clean | pass at both levels | tile; top |
| equivalence | final netlist equal to synthesis | passes at both levels, the spare gates held open in the compare | tile; top |
| spare islands | the plan's cells, ties, open outputs, flops gated and on chains, no function net | pass at both levels | own |
| distance to an island | about 15 um (tile), 25 um (top) | 13.6 um; top 52.9 um (missed, at the north-east SRAM's clock buffer), 24.8 um when placed | own |
| SLVT share | 25% | 3.7%, 4.2% | own |
| scan shift | every chain | tile 2 x 2,103; top chains 0 to 7 of 4,506 or 4,507, chain 8 of 105 | own |
| reset, back-pressure | no unknown control output; no amplitude lost | pass on RTL and final netlists | own |
| coverage, mutants, bench | as 1.2 | pass at both levels | tile; top |
| cells | about 182,000 | 8 x 21,370 + 9,735 = 180,695 at synthesis (spares are added in placement) | tile; top |

## Releases

A released build is made again from a stand-alone clean checkout of its own
commit, with `build/` linked to an empty folder. Tags have not always reached
other checkouts, so the commits are named here.

| Release | Commit (tag) | What it is | Rebuild from a clean checkout of the commit |
|---|---|---|---|
| 1.0 | `d9a48b5` (tag `v1.0` at `515e534`) | the tile and the top, first release | `make signoff`, then `make handoff` |
| 1.1 | `718e9a8` (tag `v1.1`) | 1.0 with `STAT_STALLS` added by ECO on the 1.0 top | `make signoff`, then `make handoff TOP_ECO=stat_stalls` |
| 1.2 | `290d12a` (tag `v1.2` at `7408540`) | 1.1's function from synthesis, for less power and area, with the 1.1 interface | `make signoff`, then `make handoff` |
| 1.3 | `ebcd004` (tag `v1.3` on the commit that records it) | 1.2 with spare islands in both levels | `make signoff`, then `make handoff` |

## Open items

`signoff/pending` holds one row, `spare_reach_dm_top`: in the release build
the spare check's reach at the top is 52.9 um, at `clock_delay140`, the
padding chain ahead of the buffer that the tree stage puts at the north-east
SRAM's clock pin, where no island stands. The third attempt (`7e2e9e1`)
closes the reach but its clean build misses the top's area goal by 15.3
um2: the hold buffers spread by about 25 um2 between builds that differ
only in their islands, more than the release build's 10.7 um2 under the
goal. Smaller hold buffers at the top (the HB1xp67 delay cell) would give
room; that is not built. In the release build no check of the sign-off
command fails. Known limits:

- The top's column channels hold cells (mostly repeaters) that no island
  reaches, since no island may stand there; the reach counts them apart.
- The spare flops have no reset and stay unknown after reset; they reach no
  control output. The equivalence compare holds the spare gates open
  (`[[inserted]]`), since the spare flops have no register to match.
- The islands are 2.04 um2 with flops and 1.05 without, against the plan's
  1.85, and flops sit in alternate islands only (runs/spare-cells.rst).
- The routed `core_clk` mean does not follow the tree stage's global routes
  within the goals' windows; the ECO stage sets it on the final wires by
  changing clock buffers from LVT to SLVT (doc/clocking.rst). The east half
  of the H-tree leaves the central channel over a tile, around the channel's
  congestion.
- The top's DRC covers the 139 of 693 windows that the command draws.
- Three mutants of `dm_top` (103, 104, 110) survive, argued unobservable in
  doc/verification.rst.
- The Liberty views carry one value for each arc, with the late derate.
- The SRAM views are typical only, with 10% derates in the constraints.

The limits of earlier releases are in doc/release.rst. The RTL is frozen
(doc/release.rst, RTL freeze) and did not change for 1.3.

## Tools

The flow needs yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and OpenROAD-flow-scripts' ASAP7 platform at
`$FLOW_HOME/platforms/asap7`, all used where they are installed. Sign-off is
the installed `signoff` command; only its `SIGNOFF PASS` counts as signed off.
Where the command cannot serve the design, `signoff/pending` says so in a row
that starts with `tool:`, and the named own check stands in.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, `dm_tile` through placement with its floorplan, scan and spare checks and the spare check's planted faults, and `signoff run --early` at both levels |
| `make place LEVEL=dm_tile` | one level through a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `views`) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off runs of `dm_tile` and `dm_top`, each with `--record` and then with `--release`, and the project's own checks on the final databases |
| `make own-checks` | the own scripts alone (doc/signoff.rst), the spare check among them |
| `make check-spares-faults LEVEL=dm_tile STAGE=3_place` | the spare check on a database and on three planted faults |
| `make spare-list` | the islands' places for doc/floorplan.rst, from the final databases |
| `make handoff` | writes the hand-off views of both levels into `build/handoff` and loads them in fresh OpenROAD sessions (doc/integration.rst, Hand-off views) |
| `make cases` | regenerates `tests/cases/` from the model |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (the plan), interface, floorplan, clocking, integration notes, release notes (with the RTL freeze and the tables of earlier releases), verification plan, design review, sign-off scripts |
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, the locked testbench, the reference model and its generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow: `flow/common/` stage scripts, `flow/dm_tile/` and `flow/dm_top/` setup, floorplan, spare sites, clock and ECO files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels, `signoff/pending` |
| `eco/` | scripts of the 1.1 functional ECO |
| `scripts/` | the project's own checks and the CI driver |
| `runs/` | run table and records of the runs that decided something |
