Power and area recovery (release 1.2)
=====================================

Release 1.2 builds the 1.1 function again from synthesis at the same clock,
corners, modes and locked limits, for 5% less power and no more cell area,
with the interface of 1.1 kept (architecture, "Release 1.2: power and area
recovery at 1.1 GHz"). This record starts from a baseline of the 1.1
databases measured with the testbench of 1.2, and follows each lever from
the stage that shows it to the final database.

Baseline
--------

The 1.1 databases are the 1.0 tile and the ECO'd top of the clean build of
commit ``427e6ff`` (its stage inputs equal those of ``718e9a8``). They were
laid out as a 1.2 build folder (``dm_tile`` and ``dm_top`` holding the tile
and the ECO's folder) and measured from a checkout of ``e6895b3``, whose
``tb/`` and ``tests/cases/`` equal the locked testbench, with the power
settings of 1.1 (mode ``func``, corner TT, the ``test=workload`` run, no
window, the SRAMs' stated 3 mW and 1 mW)::

    signoff run signoff/dm_tile.toml --only power -j 4 --out build/signoff/dm_tile
    signoff run signoff/dm_top.toml --only power -j 6 --out build/signoff/dm_top

The top's power counts each tile with the power of a tile run that says
PASS. The tile's ``--only power`` run says PARTIAL, so the top's first run
counted the tiles at the nothing their Liberty states (34.155 mW, "the power
of ... dm_tile is only what Liberty and power.macro_mw state"). The whole
tile run on the same database (``signoff run signoff/dm_tile.toml -j 3``,
``SIGNOFF PASS dm_tile: 28 passed``, 8.1231 mW, record 16 of 16) was then
made, and the top's ``--only power`` again gave 99.139 mW ("each dm_tile
counts with the 8.123 mW of its own run").

.. list-table::
   :header-rows: 1

   * - Figure
     - dm_tile
     - dm_top
   * - ``power_mw``
     - 8.1231 (8.1419 with the 1.1 bench)
     - 99.139 (34.1545 without the tiles)
   * - ``macro_power_mw``
     - 0
     - 29.5407 (SRAMs by Liberty 16.5407, stated 13.0)
   * - own cells, ``power_mw - macro_power_mw``
     - 8.1231
     - 4.6138
   * - ``clock_power_mw``
     - 2.3305
     - 2.1828
   * - ``sequential_power_mw``
     - 2.6655
     - 1.4123
   * - ``combinational_power_mw``
     - 3.1271
     - 1.0187
   * - ``leakage_power_mw``
     - 0.0424
     - 0.6691 (SRAMs 0.6445)
   * - ``internal_power_mw``
     - 4.9475
     - 18.8694
   * - ``switching_power_mw``
     - 3.1331
     - 1.6161
   * - ``workload_ns``
     - 3396.627 (3376.627 with the 1.1 bench)
     - 3396.627
   * - ``workload_energy_nj``
     - 27.591
     - 116.010 (without the tiles)

The locked testbench ends its workload run with one more exact register
read, 20 ns later, so the tile's power falls by 0.23% against the 1.1
record. The top's own figures equal the 1.1 record, whose run already used
the patched testbench.

The clock network was split with ``scripts/power_estimate.tcl`` from each
run's ``power/instances.tsv`` (``INSTANCES``), classing every instance on
the final database. Tree buffers are the buffers on clock nets; delay
buffers are the builder's ``delaybuf`` cells in the tile and the padding
chains (``clock_delay``) in the top; dummy loads are the builder's
``clkload`` cells. The registers' clock pins are the registers' power with
their data pins held (activity 0 on every pin but CLK), from a second pass
of the same session. The sums equal the tables' totals (8.1231 and
21.1545 mW).

.. list-table:: Baseline by part (mW)
   :header-rows: 1

   * - Part
     - dm_tile
     - dm_top
   * - tree buffers
     - 1.9394 (566 cells: 554 BUFx12f, 12 BUFx8)
     - 1.6585 (394 cells)
   * - delay buffers
     - 0.2026 (24 BUFx12f)
     - 0.4327 (132 cells, BUFx4 chains that end in a BUFx12f)
   * - dummy loads
     - 0.1235 (294)
     - 0.0671 (125)
   * - clock gates
     - 0.0650 (47)
     - 0.0244 (34)
   * - registers
     - 2.6655 (4,182), of it 1.7267 at the clock pins
     - 1.4123 (2,497), of it 1.1258 at the clock pins
   * - SRAMs
     - 0
     - 16.5407
   * - other logic
     - 3.1271
     - 1.0187
   * - total
     - 8.1231
     - 21.1545

Leakage is 0.5% of the tile and, without the SRAMs, 0.5% of the top's own
cells, so a Vt swap can win next to nothing and is not taken. The tile's
tree buffers are the largest part that placement and the tree builder set:
the builder used BUFx12f for every leaf of the 47 gated trees and for its
delay chains. At the top, the padding chains cost 0.43 mW, 9% of the top's
own cells, for delay alone.

Targets
-------

Each goal is 95% of its baseline, in the levels' configurations:

.. list-table::
   :header-rows: 1

   * - Goal
     - Baseline
     - Release 1.2
   * - dm_tile ``power_mw``
     - 8.1231
     - at most 7.717
   * - dm_top ``power_mw``
     - 99.139
     - at most 94.18
   * - dm_top ``power_mw - macro_power_mw``
     - 4.6138
     - at most 4.383
   * - ``cell_area_um2``
     - 3,464.41 and 1,957.54
     - at most the same
   * - ``workload_ns``
     - 3,396.627
     - the same
   * - mean clock arrival at the top, core_clk SS and FF, fab_clk SS and FF
     - 442.9, 271.2, 142.3 and 83.7 ps
     - within 5 ps of each

The plan gives about 21.15 mW for the top's own cells. That is the sum of
the top's instance table, which holds the SRAMs at their Liberty power
(16.54 mW); ``macro_power_mw`` counts them, so the top's own cells are
4.61 mW and their goal is 4.383 mW, not 20.1 mW.

Tile tree
---------

The tile's tree stage was run again on the placed database of the 1.2
build (identical to 1.1's, since neither the tile's RTL nor its placement
scripts changed) with the tree cells as settings (``flow/dm_tile/setup.tcl``,
``SET`` on ``flow/common/cts.tcl`` in folders of their own, 4 threads).
Arrivals are the stage's own report (``logs/4_cts.log``, after the repair,
placement parasitics, every register); power is ``scripts/power_estimate.tcl``
on the stage's database with the baseline workload's activity.

.. list-table::
   :header-rows: 1

   * - Run
     - Root, tree, leaf cells
     - SS min / mean / max (ps)
     - Spread SS / FF (ps)
     - Estimate (mW)
   * - 1.1
     - BUFx12f, builder's choice (BUFx12f), BUFx8
     - 219.6 / 236.0 / 259.6
     - 39.9 / 26.9
     - 8.134
   * - A
     - BUFx12f, BUFx4, BUFx4
     - 240.2 / 260.7 / 280.6
     - 40.4 / 26.9
     - 7.993
   * - B
     - BUFx12f, BUFx8, BUFx4
     - 233.1 / 251.1 / 271.7
     - 38.6 / 29.1
     - 8.032
   * - C
     - BUFx4 throughout
     - 294.3 / 325.9 / 366.9
     - 72.6 / 41.0
     - not run
   * - D
     - BUFx8, BUFx8, BUFx4
     - 236.6 / 272.8 / 300.5
     - 63.8 / 37.4
     - 7.584
   * - E
     - as 1.1, then every leaf resized to BUFx6f
     - 207.9 / 232.2 / 282.8
     - 74.9 / 39.5
     - 7.701
   * - H
     - BUFx6f throughout
     - 219.1 / 238.3 / 263.4
     - 44.3 / 28.0
     - 7.464

Runs A and B showed the cause. The builder sizes the root and the leaves
of every gated tree, and its latency-balancing delay cells, with the root
buffer, so that 334 of A's leaves were still BUFx12f. Smaller cells
throughout (C, D) made the tree slower and its spread wider. Resizing the
leaves after the builder (E) left its balance behind: the port registers,
balanced to the old leaves, came 50 ps late. BUFx6f has about the speed of
BUFx12f at a leaf's load (26.0 against 21.3 ps at SS for 11.5 fF in the
kit's tables) with half its input capacitance and internal power, so
throughout (H) it keeps the tree as it was: the insertion to the latest flop
grows by 3.8 ps at the stage and the spread by 4.4 ps, for 0.67 mW less.
The 1.2 tile is built with H. Its SS view gives a ``max_clock_tree_path`` of
219.50 ps against 217.59 ps in 1.1 (+1.9 ps), and 161.52 against 160.76 ps
for the shortest; at FF 126.25 against 134.98 ps.

Top padding and register trees
------------------------------

The top's tree stage was run on the 1.2 top's placed database (the folded
RTL synthesized afresh), with the 1.1 tile views, in folders of their own.
The mean arrival is over the top's flops at the end of the stage, on
placement parasitics; on the 1.0 top's tree-stage database the same
measure reads 492.8 ps (``core_clk``) and 163.0 ps (``fab_clk``), for final
figures of 442.9 and 142.3 ps. The own-cell estimate is the stage's total
less the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against 1.1's flow
     - Padding cells
     - core_clk / fab_clk mean (ps)
     - Own cells (mW)
   * - ref
     - none
     - 167
     - 522.9 / 152.4
     - 4.800
   * - T1
     - HB1xp67 chains, one tile stage
     - 105
     - 478.0 / 147.0
     - 4.507
   * - T2
     - T1, reorder's channel gate on its region's feed
     - 168
     - 479.0 / 147.0
     - 4.554
   * - T3
     - T2, BUFx6f register trees, chain ends sized
     - 147
     - 474.6 / 138.1
     - 4.144
   * - T4
     - T3, core target fixed at 510.2 ps
     - 198
     - 468.6 / 138.1
     - not run
   * - T5
     - T4 with BUFx4 chains, fab_clk target 177.8 ps
     - 141
     - 479.8 / 161.9
     - 4.357
   * - T6
     - T5 with BUFx2 chains
     - 189
     - 480.3 / 157.5
     - 4.259
   * - T7
     - T5 with 1.1's round targets (527.0, 510.2, 510.2 ps)
     - 183
     - 491.4 / 161.8
     - 4.415

Run ref is the 1.1 flow on the 1.2 top. Its latest unpadded branch, the
reorder's channel gate, came 63 ps after the tiles' latest flops (569.2
against 506.3 ps on global routes), against 47 ps in 1.1, so the first
round delayed the tiles by two stages instead of one, and every padded
branch with them: the mean moved 30 ps later. A 5 ps goal on the mean
(design review, PR-2) rules that out.

The HB1xp67 delay cell costs a ninth of a BUFx4's internal power per
picosecond, but its chains read faster on placement parasitics than on the
global routes that the padding aims on: with the same fixed target the mean
came out 11.2 ps earlier than with BUFx4 (T4 against T5), and where the
routed delay would fall between the two estimates is not known without a
route, so the chains stay BUFx4 (T5, T7). BUFx2 (T6) saved 0.1 mW more but moved
the ``fab_clk`` mean by 4.4 ps. Hanging the reorder's channel gate on its
region's feed takes it ahead of the target, so it is padded like the other
branches and no longer sets the tiles' padding (T2). The BUFx6f register
trees (T3) are the largest step at the top, 0.41 mW. The leaf that takes an
SRAM's clock pin is kept at BUFx12f for the slew limit.

What is left is to hold the mean. Padded to the tiles' latest flops as
measured in each run, the target moved by up to 14 ps between runs of one
placement (tiles' latest 505.6 to 527.9 ps), through the global-route
estimate of the tile stage. With 1.1's round targets fixed (T7), the mean
lands within 1.4 ps of 1.0's at both clocks. The 1.2 top is built with T7.

Sizing, Vt and RTL
------------------

Sizing was tried on the 1.1 tile's routed database: the ECO stage with
``recover_power_percent=100`` (``repair_timing -recover_power 100
-setup_margin 20`` at SS and FF, then the stage's usual repairs, 4 threads).
The recovery downsized 705 cells for 0.2% less area and took the worst
setup slack from +13.6 to +8.0 ps, below the 20 ps margin it was given.
The incremental route of the moved cells then started from 5,162
violations and stopped with DRT-1231 after about an hour, so no power
figure was read. The tree levers meet every power goal without it,
so the stage keeps the round (``recover_power_percent``, 0 by default) and
1.2 does not use it.

Leakage is 0.5% of the tile's power and of the top's own cells at the power
corner (TT), so no Vt swap is made.

In the tile, 4,095 of the 4,182 registers sit behind the 47 clock gates.
The 87 ungated port registers take about 0.04 mW at their clock pins (87 of
the registers' 1.73 mW). No register bank was found that is clocked while
its value holds, and the RTL is not changed for power.

Final tile
----------

The 1.2 tile (``make finish views LEVEL=dm_tile`` at commit ``dca2411``,
then ``signoff run signoff/dm_tile.toml -j 4 --record``) passed sign-off with
every goal met: ``SIGNOFF PASS dm_tile: 28 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (1.1)
     - 1.2
   * - ``power_mw``
     - 8.1231
     - 7.4579 (-8.2%, goal 7.717)
   * - ``clock_power_mw``
     - 2.3305
     - 1.6590
   * - ``sequential_power_mw``
     - 2.6655
     - 2.6638
   * - ``combinational_power_mw``
     - 3.1271
     - 3.1351
   * - ``internal_power_mw`` / ``switching_power_mw``
     - 4.9475 / 3.1331
     - 4.3900 / 3.0270
   * - ``leakage_power_mw``
     - 0.0424
     - 0.0409
   * - ``workload_ns`` / ``workload_energy_nj``
     - 3396.627 / 27.591
     - 3396.627 / 25.332
   * - ``cell_area_um2``
     - 3,464.41
     - 3,387.30
   * - setup / hold slack (ps)
     - +13.6 / +9.9
     - +6.5 / +9.9
   * - ``clock_skew_ns`` / ``clock_slew_ps``
     - 45.1 ps / 26.9
     - 45.2 ps / 39.5
   * - SS view ``max_clock_tree_path``
     - 217.59 ps
     - 219.50 ps

.. list-table:: Tile by part (mW), from each run's instance table
   :header-rows: 1

   * - Part
     - Baseline
     - 1.2
   * - tree buffers
     - 1.9394 (554 BUFx12f, 12 BUFx8)
     - 1.3848 (566 BUFx6f)
   * - delay buffers
     - 0.2026 (24 BUFx12f)
     - 0.1287 (26 BUFx6f)
   * - dummy loads
     - 0.1235
     - 0.0920
   * - clock gates
     - 0.0650
     - 0.0535
   * - registers (of it at the clock pins)
     - 2.6655 (1.7267)
     - 2.6638 (1.7266)
   * - other logic
     - 3.1271
     - 3.1351

First 1.2 top
-------------

The first top with the tile of 1.2 (``make finish LEVEL=dm_top`` at commit
``dca2411``) came out of the tree stage with its means on placement
parasitics at 493.0 ps (``core_clk``) and 160.7 ps (``fab_clk``), against
492.8 and 163.0 ps for 1.0, and the ECO stage estimated the flat skew at
62.0 ps (``reports/7_eco_clock.rpt``; 63.1 ps in 1.1), so no trim. Its one
repair round then failed setup::

    before: setup_ps 65.6 hold_ps -13.4 slew 4 capacitance 0
    round 1: setup_ps -24.6 hold_ps 5.0 slew 0 capacitance 0
    still open after 1 rounds

The hold repair, timed with the flat correction (inputs' minimum delay from
20 ps before the mean), put four BUFx2 on ``out_ready``'s fanout for a miss
of 13.4 ps at FF, and once they were placed and routed the path from
``out_ready`` to ``u_reorder.u_skid.entry_count[1]_reg`` missed setup at SS
by 24.6 ps. The top's round had no setup repair, since 1.0 never needed
one. Its hold repair now keeps 30 ps of setup slack, a setup repair follows
it, and the stage has two rounds.

A partial sign-off run on a copy of that database (``--only
power,clocks,slack,frozen,goals``) gave the first figures of the 1.2 top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - First 1.2 top
   * - ``power_mw``
     - at most 94.18
     - 93.567
   * - own cells
     - at most 4.383
     - 4.3633
   * - ``core_clk`` mean, SS / FF (ps)
     - 437.9 to 447.9 / 266.2 to 276.2
     - 443.5 / 266.8
   * - ``fab_clk`` mean, SS / FF (ps)
     - 137.3 to 147.3 / 78.7 to 88.7
     - 138.5 / 78.5 (fails)
   * - setup / hold (ps)
     - at least 0
     - -27.0 / +5.0
   * - ``frozen``
     - 
     - 4 of 4

The means at FF came out 4.4 ps (``core_clk``) and 5.2 ps (``fab_clk``)
early while those at SS were within 3.8 ps: the BUFx6f register trees gain
more at FF than the BUFx12f trees of 1.1. A first correction moved the
padding targets 2.5 ps (``core_clk``) and 4.0 ps (``fab_clk``) later. At the
tree stage it moved the ``core_clk`` mean on placement parasitics by 4.2 ps
(to 497.2 ps, which would put the final SS mean near its upper bound) and
the ``fab_clk`` mean not at all, because every ``fab_clk`` branch already
lay within one stage of either target and got the same single stage. That
run was stopped after its tree stage. The ``core_clk`` targets now lie
1.5 ps after 1.1's, and ``fab_clk``'s tree buffers are changed to BUFx12f
after the builder, as 1.1 had them, and padded to 1.1's target. A builder
run of its own for ``fab_clk`` was tried first and stopped with CTS-0065.

Second 1.2 top
--------------

The top was built again with those changes (``make finish final-image
LEVEL=dm_top`` at commit ``aa9e3b0``, on the tile of Final tile). Its tree
stage put the means on placement parasitics at 494.6 ps (``core_clk``) and
160.4 ps (``fab_clk``) at SS and 294.9 and 92.9 ps at FF, against 492.8,
163.0, 300.1 and 94.2 ps on 1.0's tree-stage database. The ECO stage
estimated the flat skew at 56.7 ps and needed both rounds::

    before: setup_ps 56.7 hold_ps -15.2 slew 3 capacitance 0
    round 1: setup_ps 13.2 hold_ps 4.2 slew 2 capacitance 0
    round 2: setup_ps 14.3 hold_ps 9.4 slew 0 capacitance 0

``signoff run signoff/dm_top.toml -j 10 --record`` on it gave ``SIGNOFF FAIL
dm_top: 30 passed; failed: goals``: every check passed, and of the 15 goals
only the top's own cells missed, by 0.6%. The run wrote the top's rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Baseline (1.1)
     - Second 1.2 top
   * - ``power_mw``
     - at most 94.18
     - 99.139
     - 93.614 (-5.6%)
   * - own cells
     - at most 4.383
     - 4.6138
     - 4.4093 (-4.4%, misses)
   * - ``cell_area_um2``
     - at most 1,957.54
     - 1,957.54
     - 1,911.45
   * - ``core_clk`` mean, SS / FF (ps)
     - 437.9 to 447.9 / 266.2 to 276.2
     - 444.4 / 271.9
     - 444.6 / 266.6
   * - ``fab_clk`` mean, SS / FF (ps)
     - 137.3 to 147.3 / 78.7 to 88.7
     - 142.4 / 83.8
     - 139.8 / 82.3
   * - setup / hold (ps)
     - at least 0
     - +8.5 / +9.2
     - +12.2 / +9.4
   * - ``clock_skew_ns`` / ``clock_slew_ps``
     -
     - 56.3 ps / 56.8
     - 52.9 ps / 34.9
   * - static drop
     - 2%
     - 1.23%
     - 1.23% (8.6 mV)

.. list-table:: Top's own cells by part (mW), from each run's instance table
   :header-rows: 1

   * - Part
     - Baseline
     - Second 1.2 top
   * - tree buffers
     - 1.6585 (394)
     - 1.3935 (407)
   * - delay buffers
     - 0.4327 (132)
     - 0.5057 (205)
   * - dummy loads
     - 0.0671
     - 0.0477
   * - clock gates
     - 0.0244
     - 0.0219
   * - registers (of it at the clock pins)
     - 1.4123 (1.1258)
     - 1.4057 (1.1247)
   * - other logic
     - 1.0187
     - 1.0348
   * - own cells
     - 4.6138
     - 4.4093

The register trees gave back 0.27 mW, but the padding cost 0.07 mW more
than in 1.1: 205 chain cells against 132, because the reorder's channel gate
is now padded up to the target like every other branch instead of standing
after it, and because the targets lie 1.5 ps after 1.1's. The first 1.2 top,
with 1.1's targets and 186 chain cells, read 4.3633 mW. The ``core_clk``
mean at FF is 0.4 ps inside its goal.

The project's own scripts on these databases (``SOURCE=final JOBS=4 make -k
own-checks``, then ``make check`` at both levels) all passed:

- flat timing 18 of 18: setup +8.2 ps at SS (inside a tile), hold +21.6 ps
  at SS and +9.4 ps at FF, in both modes;
- flat skew 59.6 ps at SS and 51.9 ps at FF over 35,855 flops, insertion
  498.6 ps (SS) and 312.6 ps (FF);
- SLVT share 3.9% (dm_tile) and 3.0% (dm_top);
- no X or Z on the control outputs after reset, RTL and final netlists;
- scan shift through both tile chains and all nine top chains, chains 0
  to 7 of 299 top flops each (the 33 counter flops stitched by the normal
  flow);
- back-pressure and starvation on the RTL (14 runs) and the final netlists
  (3 seeds);
- both target checks.

``make handoff`` on the same databases wrote the views and loaded them in
8 of 8 sessions ("handoff load test: PASS, 8 sessions, 0 failures", 2 min
8 s). These are views of a working build, not the release's.

Third attempt
-------------

The second 1.2 top missed the own-cell goal by 0.027 mW. Each candidate
was judged at the tree stage on the second top's placement (its
``3_place.odb``): ``flow/common/cts.tcl`` with ``VARIANT`` and ``SET``,
then ``scripts/power_estimate.tcl`` for the own cells (placement
parasitics, sign-off's workload activity) and the mean clock arrival at
the top's own flops at SS and FF, on placement parasitics (PL) and on
global routes (GR). The chain cells by clock and the dummy-load setting
came with commit ``e74faec``; the runs before the last two set
``tree_dummy_loads=1``.

.. list-table:: Tree stage of the top (own cells in mW, means in ps)
   :header-rows: 1

   * - Run
     - Change (``SET``)
     - Chain cells
     - Own cells
     - ``core_clk`` mean PL, SS / FF
     - ``core_clk`` mean GR, SS / FF
   * - second top
     - none
     - 203
     - 4.3954
     - 494.6 / 294.9
     - 508.2 / 301.6
   * - x2a
     - ``pad_cell`` BUFx2, first step 20 ps
     - 196
     - 4.2932
     - 496.5 / 291.5
     - 514.1 / 302.2
   * - x2b
     - ``pad_cell`` BUFx2, first step 23 ps
     - 271
     - 4.3747
     - 478.2 / 281.4
     - not run
   * - x2c
     - ``pad_cell`` HB1xp67, first step 30 ps
     - 172
     - 4.2084
     - 475.1 / 275.2
     - 493.8 / 288.0
   * - x2e
     - x2c, ``core_clk`` targets 8 ps later
     - 209
     - 4.2766
     - 482.2 / 278.9
     - 503.9 / 288.7
   * - x2d
     - x2c, ``core_clk`` targets 14 ps later
     - 198
     - 4.2278
     - 488.2 / 282.2
     - 513.5 / 293.8
   * - x2f
     - ``tree_dummy_loads=0``
     - 166
     - 4.3303
     - 496.1 / 295.9
     - 509.3 / 303.7
   * - x2g
     - x2f, ``core_clk`` targets 3 ps later
     - 173
     - 4.3197
     - 497.7 / 296.8
     - 507.3 / 301.7

The ``core_clk`` goals leave the SS mean at most 181.7 ps above the FF mean
(447.9 against 266.2 ps), and the second top had it 178.0 ps above. Cheaper
chain cells widen that gap, since their delay falls more from SS to FF than
a BUFx4's: with the same targets, BUFx2 chains moved the SS mean 5.9 ps
later and the FF mean 0.6 ps later on global routes (x2a), and 14 ps of
later targets with HB1xp67 chains moved SS by 19.7 ps and FF by 5.8 ps
(x2c to x2d). With BUFx2 the FF mean would stay 0.4 ps inside its goal only
if the SS mean went 5 ps past its own; with HB1xp67 no target meets both.
``fab_clk`` was unchanged in all of them (its chains stayed BUFx4). These
chains stay BUFx4 (``pad_cell``, ``pad_fab_cell``, ``pad_tile_cell``).

The builder's dummy loads, which even out its leaf buffers' loads before
the padding evens out the branches anyway, took 0.049 mW in 127 cells.
Without them (x2f) the own cells were estimated 0.065 mW lower, the tree
had 403 buffers instead of 406 and the chains 166 cells instead of 203, and
the means came 1.1 to 2.1 ps later at both corners, with the gap between SS
and FF 1.0 ps narrower on global routes. The tree stage's hold repair added
1,832 buffers against 1,719. Later targets (x2g) gained nothing that the
estimate can tell apart. The top is built with ``tree_dummy_loads 0``.

Sizing was tried at the top as well, with ``repair_timing -recover_power
100 -setup_margin 20`` at SS and FF:

- on the second top's routed and repaired database (``7_eco.odb`` with its
  SPEF), the command stopped with signal 11 at its first iteration;
- on its tree-stage database with global routes, it resized 550 cells for
  no area change and took the worst setup slack from +15.3 to +8.6 ps, and
  the estimate of the own cells on global routes moved from 4.5050 to
  4.5059 mW, so it gives nothing here.

The tree stage does not repeat exactly at a fixed thread count. Run again
with the same scripts and 12 threads, its last detailed placement mirrored
4,351 and 4,353 cells where the second top's had mirrored 4,349, with every
padding round alike; the stages after it then differ a little between
builds of one commit.

Clean build of e74faec
----------------------

``make signoff`` on a clean clone of commit ``e74faec``, with ``build/``
linked to an empty folder, took 45 minutes for the tile's flow, 35 for the
tile's two sign-off runs (beside the top's flow), 45 for the top's flow, 15
for the own scripts and 21 for the top's sign-off run:

- ``SIGNOFF PASS dm_tile: 28 passed`` with ``--record``, then ``SIGNOFF
  PASS dm_tile: 29 passed`` with ``--release``: 7.4580 mW, 3,387.30 um2,
  setup +6.5 ps, hold +9.9 ps, every goal met. The tile read as the working
  build's but for 0.00007 mW and 1 um of wire.
- ``SIGNOFF FAIL dm_top: 30 passed; failed: goals`` with ``--record``. Of
  the goals only ``clock_arrival_core_clk_func_FF_ns`` failed: 265.04 ps
  against at least 266.2. The own cells met theirs with room to spare.
  ``scripts/signoff.sh`` runs ``--release`` only after a passing record, so
  the top's release run did not run.
- Every own script passed (``SOURCE=final JOBS=4 make -k own-checks``, then
  ``make check`` at both levels).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Second 1.2 top
     - Clean build of ``e74faec``
   * - ``power_mw``
     - at most 94.18
     - 93.614
     - 93.405
   * - own cells
     - at most 4.383
     - 4.4093
     - 4.2002 (-9.0% against 1.1)
   * - ``cell_area_um2``
     - at most 1,957.54
     - 1,911.45
     - 1,901.73
   * - ``core_clk`` mean, SS / FF (ps)
     - 437.9 to 447.9 / 266.2 to 276.2
     - 444.6 / 266.6
     - 441.7 / 265.0 (FF fails)
   * - ``fab_clk`` mean, SS / FF (ps)
     - 137.3 to 147.3 / 78.7 to 88.7
     - 139.8 / 82.3
     - 140.7 / 82.6
   * - setup / hold (ps)
     - at least 0
     - +12.2 / +9.4
     - +16.2 / +4.9
   * - ``clock_skew_ns`` / ``clock_slew_ps``
     -
     - 52.9 ps / 34.9
     - 51.0 ps / 34.7

Own scripts on the same databases: flat timing 18 of 18 (setup +8.2 ps at
SS, hold +21.5 ps at SS and +4.9 ps at FF at ``u_regs.u_table.u_macro/ren_in``);
flat skew 67.5 ps (SS) and 50.0 ps (FF), insertion 493.8 ps (SS); SLVT
3.9% (dm_tile) and 2.5% (dm_top); no X or Z after reset; all nine top chains
and both tile chains shift; back-pressure on the RTL (14 runs) and the final
netlists (3 seeds); both target checks.

Without the dummy loads the ``core_clk`` means came out 2.9 ps (SS) and
1.6 ps (FF) earlier than the second top's, where the tree stage had
estimated them 1 to 2 ps later on both kinds of parasitics. The gap between
SS and FF narrowed by 1.3 ps, as estimated. A preview of the same top at 7
threads (the second top's placement, stages run by hand) gave the same
sign-off figures to the last digit.

Mean arrival after the clean build
----------------------------------

The padding's ``core_clk`` targets were moved by 3.0, 4.5 and 6.0 ps, and
each top was built from the clean build's placement to the end (stages run
by hand at 5 threads in a folder of its own, ``SET pad_targets=...``), then
measured with ``signoff run signoff/dm_top.toml --only
power,clocks,slack,goals`` (the area goal needs runs this leaves out, so
those runs end in FAIL on ``goals`` however the means fall).

.. list-table:: Targets against the mean arrivals (ps) and own cells (mW)
   :header-rows: 1

   * - Targets (round 1, rounds 2 and 3)
     - Chain cells
     - ``core_clk`` SS / FF
     - ``fab_clk`` SS / FF
     - Own cells
     - Setup / hold
   * - 528.5, 511.7 (clean build of ``e74faec``)
     - 166
     - 441.7 / 265.0 (FF fails)
     - 140.7 / 82.6
     - 4.2002
     - +16.2 / +4.9
   * - 531.5, 514.7
     - 173
     - 445.1 / 266.6
     - 140.6 / 82.6
     - 4.2287
     - +2.7 / +9.4
   * - 533.0, 516.2
     - 145
     - 450.3 (SS fails) / 270.2
     - 140.7 / 82.6
     - 4.1779
     - +12.7 / +9.8
   * - 534.5, 517.7
     - 156
     - 449.6 (SS fails) / 269.6
     - 140.8 / 82.7
     - 4.1985
     - +5.9 / +8.7

The gap between the SS and FF means grew from 176.6 to 180.0 ps with the
later targets, against at most 181.7 ps that the goals leave, and the means
do not move smoothly with the target: a branch's count is a whole stage of
about 34 ps, and a stage more on a branch leaves its sub-branches a stage
less (4.5 ps later gave fewer chain cells than 3.0). Only the 3.0 ps step
meets both windows, with the FF mean 0.35 ps inside its goal and the SS
mean 2.8 ps. The top is built with those targets (531.5 and 514.7 ps).
The previews at 7 threads had given the clean build's figures to the last
digit, so this top was expected again from a clean build of the commit
that sets them, and the clean build of ``290d12a`` gave it (Clean build of
290d12a).

A whole sign-off run on that top (``signoff run signoff/dm_top.toml -j 12``
from a checkout of ``e74faec`` whose ``build/`` held it, with the tile of the
clean build) gave ``SIGNOFF FAIL dm_top: 31 passed; failed: record``: every
check passed, ``goals`` 15 of 15 among them, and ``drc``, ``lvs``, ``ir``,
``frozen`` and ``faults`` too; setup +2.7 ps, hold +9.4 ps, 1,904.1 um2,
93.433 mW. ``record`` failed on one figure, since that checkout's
``runs/signoff.csv`` still held the second top's own cells (4.4093 mW, and
4.2287 lies more than 2% below it). Main's rows are the clean build's
(4.2002 mW), and the release runs compare with rows that the clean build's
own ``--record`` run writes first. It is a preview, not the release.

Clean build of 290d12a
----------------------

This is the release build of 1.2. ``make signoff`` on a clean clone of
commit ``290d12a`` (the padding targets of 531.5 and 514.7 ps), with
``build/`` linked to an empty folder, ran from 13:50 to 16:13 (2 h 23 min):
38 minutes for the tile's flow, 30 for the tile's two sign-off runs (beside
the top's flow), 54 for the top's flow, 15 for the own scripts and 48 for
the top's two sign-off runs (``build/release/times.txt``):

- ``SIGNOFF PASS dm_tile: 28 passed`` with ``--record``, then ``SIGNOFF
  PASS dm_tile: 29 passed`` with ``--release`` (``record`` 16 of 16).
- ``SIGNOFF PASS dm_top: 31 passed`` with ``--record``, then ``SIGNOFF
  PASS dm_top: 32 passed`` with ``--release`` (``record`` 18 of 18);
  ``goals`` 15 of 15, ``frozen`` 4 of 4 and ``faults`` 1 of 1 in both.
- Every own script passed (``SOURCE=final JOBS=4 make -k own-checks``, then
  ``make check`` at both levels).

The top's figures equal those of the preview built with the same targets
from the clean build of ``e74faec``'s placement (Mean arrival after the
clean build) to the last digit, so the stages before the tree did not
change the top. The ``--record`` run rewrote ``runs/signoff.csv`` with
this build's figures; those rows are committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Baseline (1.1)
     - Release 1.2
   * - dm_tile ``power_mw``
     - at most 7.717
     - 8.1231
     - 7.4579 (-8.2%)
   * - dm_top ``power_mw``
     - at most 94.18
     - 99.139
     - 93.433 (-5.8%)
   * - dm_top own cells
     - at most 4.383
     - 4.6138
     - 4.2287 (-8.3%)
   * - ``cell_area_um2``, dm_tile / dm_top
     - at most 3,464.41 / 1,957.54
     - 3,464.41 / 1,957.54
     - 3,387.30 / 1,904.15
   * - ``workload_ns``
     - 3,396.627
     - 3,396.627
     - 3,396.627 at both levels
   * - ``core_clk`` mean, SS / FF (ps)
     - 437.9 to 447.9 / 266.2 to 276.2
     - 444.4 / 271.9
     - 445.06 / 266.55
   * - ``fab_clk`` mean, SS / FF (ps)
     - 137.3 to 147.3 / 78.7 to 88.7
     - 142.4 / 83.8
     - 140.61 / 82.59
   * - setup / hold (ps), dm_tile
     - at least 0
     - +13.6 / +9.9
     - +6.5 / +9.9
   * - setup / hold (ps), dm_top
     - at least 0
     - +8.5 / +9.2
     - +2.7 / +9.4
   * - ``clock_skew_ns`` / ``clock_slew_ps``, dm_top
     -
     - 56.3 ps / 56.8
     - 60.4 ps / 34.5
   * - static drop, dm_tile / dm_top
     - 1% / 2%
     - 0.27% / 1.23%
     - 0.20% (1.43 mV) / 1.23% (8.58 mV)
   * - ``leakage_power_mw``, dm_tile / dm_top
     -
     - 0.0424 / 0.6691
     - 0.0409 / 0.6663

The top's worst setup path is the input from ``out_ready`` to
``u_reorder.u_skid.write_index[1]_reg/D`` (+2.7 ps at SS), whose 455 ps
budget counts from the ``core_clk`` mean; its worst hold is +9.4 ps at FF,
at the scan input of ``u_reorder.u_write.event_data[263]_reg``.

Each level was split by part with ``scripts/power_estimate.tcl`` from the
run's ``power/instances.tsv`` on the final database and SPEF; the sums equal
the runs' totals (7.4579 mW, and 20.7697 mW for the top with its SRAMs at
16.541 mW by Liberty, so 4.2287 mW for its own cells).

.. list-table:: By part (mW), baseline against release 1.2
   :header-rows: 1

   * - Part
     - dm_tile, 1.1
     - dm_tile, 1.2
     - dm_top own, 1.1
     - dm_top own, 1.2
   * - tree buffers
     - 1.9394 (566)
     - 1.3848 (566)
     - 1.6585 (394)
     - 1.3212 (404)
   * - delay buffers
     - 0.2026 (24)
     - 0.1287 (26)
     - 0.4327 (132)
     - 0.4425 (175)
   * - dummy loads
     - 0.1235 (294)
     - 0.0920 (294)
     - 0.0671 (125)
     - 0 (0)
   * - clock gates
     - 0.0650
     - 0.0535
     - 0.0244
     - 0.0219
   * - registers (of it at the clock pins)
     - 2.6655 (1.7267)
     - 2.6638 (1.7266)
     - 1.4123 (1.1258)
     - 1.4059 (1.1251)
   * - other logic
     - 3.1271
     - 3.1351
     - 1.0187
     - 1.0372
   * - total
     - 8.1231
     - 7.4579
     - 4.6138
     - 4.2287

The gains by lever, on the final databases: the tile's BUFx6f tree and
delay cells gave 0.67 mW a tile (0.55 in the tree buffers, 0.07 in the
delay buffers, 0.03 in the dummy loads, 0.01 in the clock gates), 5.3 mW
over the eight tiles; at the top, the BUFx6f register
trees gave 0.34 mW and dropping the dummy loads 0.07 mW, while the padding
cost 0.01 mW more than in 1.1 (175 chain cells against 132, the reorder's
channel gate now padded like every other branch). No sizing, Vt or RTL
lever was used (Sizing, Vt and RTL; Third attempt).

``make handoff`` on the same databases wrote the 1.2 views (49 files in
the manifest, ``run/commit`` reading ``290d12a``) and loaded them in 8 of
8 sessions in 1 min 49 s (doc/integration.rst, Hand-off views). Its first
run, before ``runs/signoff.csv`` of that checkout was restored to the
commit, had written ``290d12a...-dirty`` into the manifest, for the rows
that ``--record`` rewrites; the second run's load test gave the same table.

Padding cells
-------------

At the tree stage, BUFx2 and HB1xp67 padding chains took 0.10 and 0.19 mW
less than BUFx4 chains, but they moved the core_clk mean later at SS and
earlier at FF, out of the goals' 5 ps windows. All three chain kinds stay
BUFx4. When a spare gate on a leaf made the leaf's flops a group of their
own, the padding put 34 more delay buffers ahead of them.
