# Lacebark-DM

Lacebark-DM is the distribution matcher of a coherent DSP's transmit path. It
maps scrambled payload bits to PAM8 amplitude indices with a set composition,
one 128-amplitude block per 256-bit frame, at eight amplitudes per cycle. It is
an ASAP7 hard macro for 1.1 GHz at SS: eight copies of the hardened tile
`dm_tile` (three arithmetic-decoding matchers each) and the top level `dm_top`
with the feeder, broadcast, reorder, composition table, AHB-Lite slave and five
SRAMs, 326.592 x 204.120 um. From release 1.3 both levels carry spare cells
for metal-only fixes.

<img src="doc/images/dm_top_1.5.png" alt="dm_top of release 1.5, metals M3 to M7" width="480">

*The finished `dm_top` of release 1.5 (`make signoff` on a clean checkout of
commit `86e57cb` with an empty build folder, runs/handoff-reset-constraints.rst),
drawn by `flow/common/gds_image.py`, metals M3 to M7.*

## Status

**Release 1.5 (commit `86e57cb`) is signed off: SIGNOFF PASS `dm_tile`
and SIGNOFF PASS `dm_top`, with `--record` and with `--release`, and every
own script passes, all from one `make signoff` on a clean checkout of that
commit with `build/` linked to an empty folder. `make handoff` on that build
passes its load test in 8 of 8 sessions, and its views are the ones handed
off.** Release 1.5 has the design of release 1.4: the same RTL, constraints
and flow settings, and final netlists equal to 1.4's file for file. In the hand-off,
the written constraints now keep the bound from `core_rst_n` to `in_ready`
and `out_valid`, and the load test compares slack lists that do not depend
on when the timer builds its endpoint list (doc/integration.rst, Hand-off
views). Every 1.2 goal is met at both levels.

Release 1.4 (commit `8b5daba`) gave SIGNOFF PASS at both levels, but its
views failed the load test and its build was not one clean build. Release
1.3 (commit `ebcd004`) is not signed off, since the project's spare check
failed its reach at the top.

## Targets and results

Release 1.5. *tile* and *top* are the sign-off runs with `--record` within
`make signoff` at commit `86e57cb` from an empty folder
(runs/handoff-reset-constraints.rst, The clean build), *own* the project's
own scripts in the same run. The goals are release 1.2's;
earlier releases' tables are in doc/release.rst.

| Target | Limit or goal | Measured | Run |
|---|---|---|---|
| dm_tile power (workload) | at most 7.717 mW | 7.492 mW | tile |
| dm_top power (workload) | at most 94.18 mW | 93.65 mW | top |
| dm_top own cells | at most 4.383 mW | 4.175 mW | top |
| cell area, dm_tile | at most 3,464.41 um2 | 3,437.07 um2, spares included (24 islands, 12 with flops) | tile |
| cell area, dm_top | at most 1,957.54 um2 | 1,928.44 um2, spares included (25 islands, 10 with flops, one on fab_clk) | top |
| workload time | 3,396.627 ns | 3,396.627 ns at both levels | tile; top |
| mean clock arrival, core_clk | 437.9 to 447.9 ps (SS), 266.2 to 276.2 ps (FF) | 445.0 ps, 270.4 ps | top |
| mean clock arrival, fab_clk | 137.3 to 147.3 ps (SS), 78.7 to 88.7 ps (FF) | 146.2 ps, 85.8 ps | top |
| frozen interface | 1.1's ports, pins, pin order, outline | `frozen` passes at both levels | tile; top |
| setup | slack >= 0 | dm_tile +11.5 ps, dm_top +32.3 ps | tile; top |
| hold | slack >= 0 | dm_tile +9.9 ps, dm_top +3.2 ps | tile; top |
| flat timing | slack >= 0 | 18 of 18: setup +13.1 ps (SS), hold +21.8 ps (SS), +3.2 ps (FF) | own |
| flat clock skew, insertion | 100 ps, 595 ps | 72.3 ps (SS), 58.9 ps (FF); 514.7 ps | own |
| clock slew | 60 ps at TT | dm_tile 35.1 ps, dm_top 42.8 ps | tile; top |
| static IR drop | tile 1%, top 2% | 0.22%, 1.23% | tile; top |
| DRC, LVS | clean | pass at both levels | tile; top |
| equivalence, crossings | final netlist equal to synthesis; every crossing listed | pass at both levels | tile; top |
| spare islands | the plan's cells, ties, open outputs, flops gated and on chains, no function net | pass at both levels, and the check fails on its three planted faults | own |
| distance to an island | about 15 um (tile), 25 um (top) | 13.61 um, 24.38 um (column channels' cells apart) | own |
| SLVT share | 25% | 3.7%, 3.1% | own |
| scan shift | every chain | tile 2 x 2,103; top chains 0 to 7 of 4,507 or 4,508, chain 8 of 106 | own |
| reset, back-pressure | no unknown control output; no amplitude lost | pass on RTL and final netlists | own |
| bench, coverage, mutants | 12 runs; 90% lines and branches; 26 of 30 and 14 of 20 | pass at both levels; top 99.8% and 99.7%, 30 of 30 and 17 of 20 | tile; top |
| cells | about 182,000 | 8 x 21,370 + 9,801 = 180,761 at synthesis (spares are added in placement) | tile; top |

## Releases

A released build is made again from a stand-alone clean checkout of its own
commit, with `build/` linked to an empty folder. Tags have not always reached
other checkouts, so the commits are named here.

| Release | Commit (tag) | What it is | Rebuild from a clean checkout of the commit |
|---|---|---|---|
| 1.0 | `d9a48b5` (tag `v1.0` at `515e534`) | the tile and the top, first release | `make signoff`, then `make handoff` |
| 1.1 | `718e9a8` (tag `v1.1`) | 1.0 with `STAT_STALLS` added by ECO on the 1.0 top | `make signoff`, then `make handoff TOP_ECO=stat_stalls` |
| 1.2 | `290d12a` (tag `v1.2` at `7408540`) | 1.1's function from synthesis, for less power and area, with the 1.1 interface | `make signoff`, then `make handoff` |
| 1.3 | `ebcd004` (tag `v1.3` on the commit that records it) | 1.2 with spare islands in both levels; not signed off, since the top's spare reach failed | `make signoff`, then `make handoff` |
| 1.4 | `8b5daba` (tag `v1.4` on the commit that records it) | 1.3 with the payload ports closed from the assertion of `core_rst_n` and the AHB-Lite slave deaf to the bus while `fab_rst_n` is low; its views failed the load test | `make signoff`, then `make handoff` |
| 1.5 | `86e57cb` (tag `v1.5` on the commit that records it) | 1.4's design from one clean build, with the hand-off's written constraints and load test mended | `make signoff`, then `make handoff` |

## Open items

`signoff/pending` is empty. No check of the sign-off command, no own script of `make signoff` and no session of the hand-off's load test fails in the release build. The bench has not been run at W = 18. Known limits:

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
- `core_rst_n` closes `in_ready` and `out_valid` through a gate, within 545
  and 454 ps of the pin at SS, so an edge at the framer or the encoder that
  comes sooner after the assertion can still see the port high. In scan
  shift the pin is held high (doc/integration.rst, Core reset).
- The slave reads `fab_rst_n` itself to ignore the bus, so a fall inside an
  edge's setup window can leave its bus-side flops disagreeing for the one
  or two edges before the synchronized reset takes them. A `TABLE_HI`
  commit then still writes the whole old or the whole new entry; the
  holding register is undefined after a fabric reset.
- The top's DRC covers the 139 of 693 windows that the command draws.
- Three mutants of `dm_top` (104, 105 and 111 in the draw on the 1.4 RTL)
  survive, argued unobservable in doc/verification.rst.
- The Liberty views carry one value for each arc, with the late derate.
- The SRAM views are typical only, with 10% derates in the constraints.

The limits of earlier releases are in doc/release.rst. The RTL changed for
1.4, for two failing bench checks (doc/release.rst, RTL freeze), and not
since.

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
| `make handoff-faults` | the load test on two planted faults in a copy of a passing `build/handoff` |
| `make cases` | regenerates `tests/cases/` from the model |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (the plan), interface, floorplan, clocking, integration notes, release notes (with the RTL freeze and the tables of earlier releases), verification plan, design review, sign-off scripts |
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, the testbench, the reference model and its generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow: `flow/common/` stage scripts, `flow/dm_tile/` and `flow/dm_top/` setup, floorplan, spare sites, clock and ECO files |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels, `signoff/pending` |
| `eco/` | scripts of the 1.1 functional ECO, which run at commit `718e9a8` (`make handoff TOP_ECO=stat_stalls` there); no later build or CI step uses them |
| `scripts/` | the project's own checks and the CI driver |
| `runs/` | run table and records of the runs that decided something |
