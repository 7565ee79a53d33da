Clean build of both levels
==========================

``make signoff`` on a clean checkout, with ``build/`` linked to an empty
folder: both levels from synthesis to GDS through the committed stages, the
whole sign-off run of each level with ``--record``, and the own scripts on
the final databases (``scripts/signoff.sh``).

Attempts
--------

Three starts from an empty folder were stopped before the one that counts.
The first (commit ``ae5a0a4``) was stopped in the tile's routing to drop a
hold margin of 35 ps from the top's route stage, which had taken 3,659
endpoints into repair in a trial of the same stage. The second (``3ed1df2``)
was stopped in the tile's routing once the trial's top route had stopped with
DRT-0222 on two buffers that drove nothing (runs/dm_top-clock-skew.rst), and
the tree stage was changed to clear its global routes' guides.

The third start (commit ``dd6315e``) built the tile to its views in 100
minutes and passed its sign-off run, and the top up to its route stage. The
top's ECO stage then trimmed 16 branches of the clock tree on the extracted
parasitics and stopped in the round's detailed route, 40 minutes in::

    [ERROR DRT-1231] Pin u_feeder.frame_low\[39\]_reg/D does not have access point
    [ERROR DRT-1231] Pin u_feeder.u_lookup.g_store\[4\].stored\[47\]_reg/D does not have access point
    Error: eco.tcl, 25 DRT-1231
    release: exit 1

The trim was not needed: the routed tree read a flat skew of about 61 ps by
the ECO stage's own estimate. Commit ``508aad8`` trims only above an estimate
of 80 ps, and a detailed route that stops with DRT-1231 destroys the wires
on the named pins' cells and runs again. ``make signoff`` was then run again
on a clean checkout of ``508aad8`` in the same build folder. Every stage of
the tile and of the top up to routing had the same input hashes there and was
not run again, and the ECO stage ran at ``508aad8``. Its detailed route met
DRT-1231 on the same two pins, destroyed the wires of their cells' nine nets
and ran again::

    detailed route: DRT-1231 on 2 pins, wires of 9 nets destroyed, attempt 2

It was still routing, 60 minutes into the stage, when it was stopped, so
the top's final database, its sign-off run and the own scripts on the new
databases were not made. The build folder keeps every stage up to ``5_route.odb``, and the next
``make signoff`` at ``508aad8`` starts at the ECO stage.

``make signoff`` at commit ``728da00`` in the same folder (the stages up to
the top's routing again not run, with the same hashes) ran the tile's whole
sign-off run beside the top's ECO stage, now with the locked limits beside
the checkout, in 85 minutes::

    SIGNOFF PASS dm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's ECO stage split 10 clock leaves on 6 nets again and added 78 hold
buffers for 72 endpoints. Its detailed route ran over an hour without
DRT-1231, at a lower priority than the run below, and was stopped once the
tree stage had changed, since its database would not match the commit.

The tree stage at commit ``10a8233`` splits the clock leaves again after the
tree builder (doc/clocking.rst, The top's tree). It ran in a second folder
that started from the clean build's placed databases of both levels, with
the same hashes: 53 parent nets, 235 leaves before and 300 after, 82 leaf
buffers added; padding added 118, 12 and 0 delay buffers in its three rounds
and put the top's 2,366 core sinks at 479.1 to 535.9 ps on global routes,
the tile pins at 267.5 to 272.9 ps and the tiles' latest flops at 510.2 ps.
The route stage read +35.2 ps of setup and +10.0 ps of hold at global route
and ended with 0 violations at +57.1 ps and +5.6 ps (55 minutes).

``make signoff`` at commit ``4488be7`` in that folder then ran the ECO
stage. Its clock split found 3 nets with a clock pin over 60 ps at SS, none
with a load beyond 10 um, and added nothing; ``repair_design`` resized 22
cells and added 15 buffers, and hold repair added 63 buffers for 63
endpoints. The detailed route stopped on DRT-1231 about 30 minutes into
each attempt, each time on other pins::

    [ERROR DRT-1231] Pin u_feeder.u_lookup.u_clean.first_k1\[6\]_reg/SE does not have access point
    detailed route: DRT-1231 on 1 pins, wires of 5 nets destroyed, attempt 2
    [ERROR DRT-1231] Pin u_feeder.u_lookup.g_store\[3\].stored\[19\]_reg/D does not have access point
    detailed route: DRT-1231 on 2 pins, wires of 5 nets destroyed, attempt 3

The tile's sign-off run beside it passed again (27 passed, 84 minutes).
The third attempt was stopped. Commit ``a5e47db`` destroyed, before the
first attempt, the wires of the 795 nets of the 429 cells beside the 100 new
or resized ones; that route stopped 30 minutes in on the same SE pin.
Commit ``3bec969`` destroys every wire and keeps
the global routes' guides, so that the detailed route is a whole one, and
the run below is ``make signoff`` at that commit in the second folder.

Stage times
-----------

Wall times from the stage logs, with 12 threads at both levels. The tile's
stages are those of the build from an empty folder at ``dd6315e``; the
top's tree and route stages ran at ``10a8233`` and its ECO and finish
stages at ``3bec969``, each beside other runs for part of the time:

========== ===== ====================================================
Stage      Tile  Top
========== ===== ====================================================
synthesis  0.5   1.8
floorplan  0.5   1.5
placement  2.7   2.3
tree       2.3   4
routing    88.5  55
ECO        1.3   48 (38 of them in the whole detailed route)
finish     1.2   4
views      1.5   \
sign-off   84    see below
========== ===== ====================================================

Results
-------

``make signoff`` at commit ``3bec969`` (the second folder) built the top's
ECO and finish stages and ran the tile's sign-off run with ``--record``::

    SIGNOFF PASS dm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures in runs/signoff.csv are those of the ``dd6315e`` run, unchanged.
The ECO stage destroyed the wires of 13,441 nets and routed the whole top
again in 38 minutes to 0 violations (``reports/7_eco.rpt``)::

    before: setup_ps 57.1 hold_ps 5.6 slew 8 capacitance 0
    round 1: setup_ps 51.5 hold_ps 8.8 slew 0 capacitance 0
      router violations: 0

To fit the session, the script's own order was then broken: ``scripts/signoff.sh``
waits for the tile's run before it starts the top's, and it was stopped by
hand and the top's run (``signoff run signoff/dm_top.toml -j 10 --record``)
and the own scripts were started beside the tile's run, 30 minutes before it
ended. The top's ``levels`` check ran first, found no passing tile run on
the GDS and failed; the rest passed (55 minutes)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dm_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL dm_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Once the tile's run had passed, ``signoff run signoff/dm_top.toml --only
levels`` (its own ``--out``) gave ``PASS levels 1 of 1 items passed``. The
same missing tile run also left the tiles out of the top's power, which
counted them only as far as their Liberty states: the run's 34.1 mW (and the
drop of 1.22% on VSS, 0.73% on VDD, that follows from it) is not the
block's, against 99.3 mW with the tiles on the earlier build. So the top is
not signed off by this build: a whole top run after the tile's, as the
script orders it, is still to be made.

================================ ===================== =====================
Figure (dm_top, sign-off)        Earlier build         Clean build
                                 (``c400e44``)         (``3bec969``)
================================ ===================== =====================
setup, func, SS                  +62.4 ps              +49.8 ps
hold, worst corner               +4.7 ps               +7.2 ps
cells at synthesis               9,520                 9,512
cell area                        1,903.1 um2           1,890.5 um2
wire length                      146,520 um            144,520 um
power (workload)                 99.3 mW               34.1 mW, tiles left out
================================ ===================== =====================

The own scripts on the final databases (``SOURCE=final JOBS=4 make -k
own-checks``, then ``make check`` at both levels):

- flat clock skew: ``PASS clock_skew SS: 66.8 ps over 35822 flops (at most
  100), insertion 432.2 to 499.0 ps`` and 59.7 ps at FF (265.0 to 324.7
  ps); insertion at most 499.0 ps (SS) against 595 ps;
- flat timing: setup passes in both modes (+16.0 ps at SS in func, inside
  a tile), and hold fails in both modes::

    FAIL flat_hold func_SS: worst slack -9.4 ps, TNS -45.6 ps, 8 endpoints failing, worst at u_feeder.in_data_q[24]_reg/D
    FAIL flat_hold func_FF: worst slack -3.0 ps, TNS -22.3 ps, 13 endpoints failing, worst at u_reorder.u_write.event_data[404]_reg/D

  At SS the feeder's input registers, clocked at about 494 ps in the west
  column, take ``in_data`` whose minimum delay counts from the mean register
  arrival, which the flat netlist takes over the tiles' flops too (the
  reference register's early arrival is 389.6 ps); the sign-off run, which
  counts the mean over the top's own registers, read hold at +7.2 ps. The
  enable report passed (runs/enable-report.rst);
- SLVT share 3.5% (tile), 2.9% (top), 3.5% over the whole block;
- the four-state reset run on the RTL and the final netlists passed;
- scan shift: both tile chains passed, and the top's failed at first
  because the second folder lacked the placed stage's scan report
  (``reports/scan_chains.rpt``), which had not been copied with the
  databases; with it copied from the first folder (same stage hashes),
  ``SOURCE=final make sim-scan`` passed all nine top chains;
- back-pressure on the RTL and the final netlists passed
  (runs/backpressure.rst);
- the targets of both levels (``make check``) passed.

So ``own-checks`` ended with exit 2 (flat hold, and the scan run before the
report was copied).

Flat hold repair and the whole sign-off (commit ``50d6dd5``)
------------------------------------------------------------

The two flat hold misses have causes that were read off the paths in sta
sessions on the ``3bec969`` final databases (doc/clocking.rst, Flat hold):
the flat mean register arrival, over the tiles' flops as well, lies 19.3 ps
before the top's at SS, and the tile views' clock-to-output arcs carry the
late derate. Commit ``50d6dd5`` has the top's ECO stage judge hold with
both corrections. ``make signoff`` at that commit, in the same second
folder, found every stage up to the top's routing with the same input
hashes, ran the top's ECO and finish stages (46 minutes), the tile's whole
sign-off run beside them, then the top's whole run, the own scripts and the
targets, in the script's order. From ``build/release/times.txt``::

    release: tile_flow exit 0, 0 min
    release: top_flow exit 0, 46 min
    release: tile_signoff exit 0, 72 min
    release: own_checks exit 0, 43 min
    release: targets_tile exit 0, 0 min
    release: targets_top exit 0, 0 min
    release: top_signoff exit 0, 55 min

The ECO stage (``reports/7_eco.rpt``; its hold is the corrected one)::

    before: setup_ps 57.1 hold_ps -14.1 slew 8 capacitance 0
    round 1: setup_ps 33.1 hold_ps 7.1 slew 0 capacitance 0
      router violations: 0

It resized 22 cells and added 15 buffers for slew, and 445 hold buffers for
341 endpoints (63 at ``3bec969``); the clock split found nothing, and the
flat skew estimate (63.1 ps) called for no trim. The sign-off runs::

    SIGNOFF PASS dm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ===================== ===================== =====================
Figure (dm_top, sign-off)        Earlier build         Clean build           Clean build
                                 (``c400e44``)         (``3bec969``)         (``50d6dd5``)
================================ ===================== ===================== =====================
setup, func, SS                  +62.4 ps              +49.8 ps              +29.1 ps
hold, worst corner               +4.7 ps               +7.2 ps               +8.2 ps (FF)
cells at synthesis               9,520                 9,512                 9,512
cell area                        1,903.1 um2           1,890.5 um2           1,918.4 um2
wire length                      146,520 um            144,520 um            145,168 um
power (workload)                 99.3 mW               34.1 mW, tiles left   99.3 mW
                                                       out
static IR drop                   1.23%                 1.22%, tiles left out 1.23% (8.6 mV)
clock slew at clock pins (TT)    36.6 ps               not read              56.7 ps
================================ ===================== ===================== =====================

The top's clock slew of 56.7 ps, at ``u_feeder.frame_high[122]_reg/CLK``,
lies 3.3 ps inside the 60 ps limit. An sta session at TT on the final
database read its leaf net: a BUFx8 driving 15 flops and the feeder's even
SRAM's clock pin (25 fF), 35.7 fF in all. The SRAMs' clock pins are hung
on the register tree after the tree builder, and the leaf split counts
loads, not capacitance. The tile's figures equal those of ``dd6315e``.

The own scripts (``build/release/own-checks.log``), all passing:

- flat timing, 18 checks: hold +25.9 ps at SS (``load_data[0]_reg``) and
  +8.2 ps at FF (the composition table's ``wdata_in[62]``), setup +16.0 ps
  at SS inside a tile, shift setup +361.7 ps; the enable report
  (runs/enable-report.rst);
- flat clock skew ``PASS clock_skew SS: 68.1 ps over 35822 flops (at most
  100), insertion 432.5 to 500.6 ps`` and 60.8 ps at FF (265.0 to 325.8
  ps); insertion at most 500.6 ps (SS) against 595 ps;
- SLVT share 3.5% (tile), 2.9% (top), 3.5% over the whole block;
- the four-state reset run, RTL and final netlists;
- scan shift through all nine top chains (4,476 flops in chain 0 and 4,477
  in chains 1 to 7, 103 in chain 8) and both tile chains (2,091 each);
- back-pressure, RTL (14 runs, 3 seeds) and final netlists
  (runs/backpressure.rst);
- ``make check`` at both levels (outline, channels, halos, tile
  utilization, scan chains).

The folder still held the tile's stages from the build of ``dd6315e`` from
an empty folder and the top's from ``dd6315e`` (synthesis to placement) and
``10a8233`` (tree and routing), so no build of one commit from an empty
folder has been made: ``signoff/pending`` keeps that row.

From an empty folder (commit ``d9a48b5``)
-----------------------------------------

``make signoff`` on a clean clone of commit ``d9a48b5``, on a new machine,
with ``build/`` linked to a new empty folder: both levels from synthesis to
GDS through the committed stages, the ECO stages included and nothing
copied in, then the sign-off runs and the own scripts in the script's
order. It began at 01:17 UTC and ended at 03:18 with ``release: exit 0``.
From ``build/release/times.txt``::

    release: tile_flow exit 0, 34 min
    release: top_flow exit 0, 43 min
    release: tile_signoff exit 0, 52 min
    release: own_checks exit 0, 28 min
    release: targets_tile exit 0, 0 min
    release: targets_top exit 0, 0 min
    release: top_signoff exit 0, 33 min

The script of ``d9a48b5`` asked for each level's sign-off run with
``--release`` and ``--record`` together. The command refused the pair at
both levels, at once and before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and the script's fallback then made the whole run with ``--record`` alone,
as every earlier clean build had. Commit ``312cf92`` changes the script to
run ``--record`` first and ``--release`` after it, each in its own folder.
The release runs of this build were started by hand with those commands
(doc/release.rst). The sign-off runs::

    SIGNOFF PASS dm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` came out byte for byte as committed from the runs at
``50d6dd5``. Stage times, from the modification times of the stage logs (12 threads; the
tile's sign-off run at ``-j 4`` went beside the top's flow), in minutes:

========== ===== =====
Stage      Tile  Top
========== ===== =====
synthesis  0.2   0.3
floorplan  0.3   1.0
placement  1.2   1.4
tree       1.0   1.6
routing    29.7  18.4
ECO        0.5   18.2
finish     0.5   2.3
views      0.5   \
========== ===== =====

The tile's ECO stage read ``worst slack max 13.6`` and ``worst slack min
9.9``, and the top's (``reports/7_eco.rpt``) the same lines as at
``50d6dd5``::

    before: setup_ps 57.1 hold_ps -14.1 slew 8 capacitance 0
    round 1: setup_ps 33.1 hold_ps 7.1 slew 0 capacitance 0
      router violations: 0

Every figure of the sign-off runs and of the own scripts equals that of the
``50d6dd5`` build, and the layout pictures drawn from the new GDS
(``flow/common/gds_image.py``, 1,600 and 1,200 pixels wide) equal the
committed ones byte for byte. The own scripts (``build/release/own-checks.log``),
all passing:

- flat timing, 18 checks: setup +16.0 ps at SS (``u_tile5``), hold +25.9
  ps at SS (``load_data[0]_reg``) and +8.2 ps at FF (the composition
  table's ``wdata_in[62]``), shift setup +361.7 ps; the enable report
  (runs/enable-report.rst);
- ``PASS clock_skew SS: 68.1 ps over 35822 flops (at most 100), insertion
  432.5 to 500.6 ps`` and ``PASS clock_skew FF: 60.8 ps``; insertion at
  most 500.6 ps (SS) against 595 ps;
- SLVT share 3.5% (tile), 2.9% (top), 3.5% over the whole block;
- the four-state reset run, RTL and final netlists;
- scan shift through all nine top chains and both tile chains;
- back-pressure, RTL (14 runs, 3 seeds) and final netlists
  (runs/backpressure.rst);
- ``make check`` at both levels.

This is a build of one commit from an empty folder, with every stage run,
so ``signoff/pending`` no longer lists its absence. ``make handoff`` on
its databases then wrote 49 files in 2 minutes 7 seconds and the load test
passed all eight sessions with the same slacks as at ``50d6dd5``
(doc/integration.rst, Hand-off views).

The release runs on the same databases, started by hand with the commands
of ``scripts/signoff.sh`` at ``312cf92`` once each level's ``--record`` run
had passed (the tile's at ``-j 2`` beside the top's sign-off run and own
scripts, 70 minutes; the top's at ``-j 10``, 36 minutes)::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures behind the flat hold view
---------------------------------

The flat timing of the ``3bec969`` final databases (``scripts/flat_timing.tcl``,
``SOURCE=final``) read the arc from ``u_tile6``'s clock pin to its
``amp_data[20]`` pin at 172.3 ps through the FF view and 158.8 ps flat. The
path from there to the reorder's event register read hold +10.4 ps with the
views and -3.0 ps flat. With the ECO stage's early derate of
0.95 x 0.95 / 1.05 the arc reads 155.9 ps.

The flat mean register arrival, taken over the tiles' 33,456 flops as well
as the top's 2,464, read 422.3 ps at SS and 267.0 ps at FF, against 441.7
and 270.5 ps with the views. The feeder's input registers read hold +10.1 ps
with the views and -9.4 ps flat at SS. The ECO stage counts the core_clk
inputs' minimum delay from 20 ps earlier at both corners, so at FF they are
repaired for 16.6 ps more than the flat mean asks.

A whole detailed route of the top, as the ECO stage now runs it after
destroying every net's wires, takes about 35 minutes at 12 threads.

Leaf clusters at the top
------------------------

The tree builder's stock clusters of 15 sinks spread over up to 30 um, and
their far clock pins broke the 60 ps slew limit once routed. The builder
also reports the cluster diameter as met (CTS-0204) when it is not. On the
clean build's tree stage the reorder's channel gate had 35 leaves over a
strip of registers 150 um long and 7 um tall, one of them spanning 109 um,
and the ECO stage split such leaves after routing. The tree stage now pools
and splits the leaves itself.
