Spare cells for metal-only ECOs
===============================

Release 1.3 adds spare islands to the base layers of both levels
(doc/specification.rst, Release 1.3: spare cells). Every step below was
judged at the stage that shows it, on our work builds, before the clean
build of the release. Tree-stage power is ``scripts/power_estimate.tcl``
at the workload activity of the 1.2 sign-off runs, with the spares held
still as the workload finds them on the final netlist. Unless a step says
otherwise, the top's work builds placed the 1.2 tile views and ran with 7
threads, so their figures compare with each other and not exactly with the
release build's 12.

Islands and the sign-off's constraint checks
--------------------------------------------

The plan tied each spare gate's enable low. On the tile's first placed
database, ``signoff run --early`` then failed ``constrained`` in both modes,
with 30 unconstrained endpoints in each (``amp_data[0]_reg/SI``,
``inner_field[1]_reg/SI`` and others, the scan inputs next to the spare
flops, and the spare flops' own). The timer evaluated the gate's output as
a constant 0 in both modes: with the enable tied low, the kit's model of
ICGx1 ignores the test enable, so even shift mode saw no clock at the spare
flops. We now take the enable from the first spare flop's QN and tie that
flop's D high. The gate then passes at most one edge after power-up or a
shift, and the timer sees a live enable. The same early run passed
``constrained`` (19 of 19 items) and ``sdc`` (20 of 20).

On the top's first placement, ``repair_design`` sized two spare flops up
(to SDFHx2 and SDFHx3) for their long scan wires, and the larger cells
overlapped their gates inside the fixed islands. Made ``dont_touch``, the
flops stopped the repair instead (RSZ-3006, a ``dont_touch`` load pin on a
net it had to buffer). ``restore_spares`` now sets a resized spare back to
its own cell after each repair and puts a BUFx2 behind the flop's QN, which
the next repair then sizes as it needs. One flop of the top's placement
took that buffer.

Top sites
---------

The top's islands are chosen from the placed cells (doc/floorplan.rst,
Spare islands). The first attempts, on the placed databases:

============================================ ======= ================================
Cover rule                                   Islands Largest distance once placed
============================================ ======= ================================
22 um from the island's middle               26      (not placed: area)
24 um to the outline, most bins first        23      26.14 um (``place1092``, a cell
                                                     that global placement had left
                                                     over a tile)
24 um, cells over a macro at its edge,       21      not placed
fewest-reached bin first
23 um, the same                              22      24.41 um
============================================ ======= ================================

Global placement leaves some cells over the tiles, which legalization then
moves to the channel's edge, so such a cell now counts at the nearest edge
of its macro. The cells in the column channels are left out of the reach:
no island may stand there, and they lie up to 105 um from any island (6
logic cells, 8 flops and 63 buffers on the placed database, most of them
long-wire repeaters).

Tree stage
----------

The first tree stage of the tile built the spare gates into the tree as
sinks. The builder balanced each with about one delay buffer ahead of the
gate, and those toggle in every cycle:

============================================== ======== ======== ========= ===========
Tile tree stage                                power    delay    hold      cell area
                                               estimate buffers  buffers   (um2)
============================================== ======== ======== ========= ===========
1.2 (release build of ``290d12a``)             7.468 mW 26       842       3,381.0
every island with flops, gates as tree sinks   7.952 mW 51       \         \
gates hung on the tree afterwards, buffers     7.550 mW 25       1,058     3,458.3
behind them up to the flops' mean
flops in alternate islands, buffers up to the  7.512 mW 25       \         3,433.1
earliest function flop
============================================== ======== ======== ========= ===========

The second row had no spare activity held still yet, so its spares toggled
in the estimate. Hanging the gates on the ungated tree after it is built
keeps the builder's tree as in 1.2. At the flops' mean the spare flops were
later than many of their chain neighbours, and hold repair put 216 more
buffers on the chain into them, on nets that toggle with the data. Brought
only to the earliest function flop (220.7 ps at SS on placement
parasitics), they need 31 buffers behind 12 gates, which stand still while
the gate is shut.

With every island holding flops, the tree stages of both levels came out
over the cell area that 1.2 left: the tile at 3,458.3 um2 before routing,
against 3,381.0 um2 in 1.2 and a final of 3,387.3 um2 under the 3,464.41
um2 goal, and the top's own cells at 1,930.1 against 1,846.3 um2. The
islands alone are 2.04 um2 each with flops (1.05 without), not the plan's
1.85. We kept the flops in alternate islands, the change the plan names for
a budget that the full mix cannot meet.

At the top, with the 1.2 tile views:

============================================ ============ ======== ======= ===========
Top tree stage                               own cells,   delay    hold    own cell
                                             estimate     buffers  buffers area (um2)
============================================ ============ ======== ======= ===========
1.2 (release build of ``290d12a``, 12        4.219 mW     173      1,772   1,846.3
threads)
alternate islands with flops, gates as tree  4.375 mW     173      1,961   1,898.5
sinks
gates hung on the trees afterwards, flops    4.419 mW     216      1,533   1,865.8
only near registers
============================================ ============ ======== ======= ===========

As tree sinks the 12 spare gates took 0.10 mW more in the tree buffers:
each brought a leaf and a wire of its own into its region's tree. Hung on
the nearest register-tree net afterwards, they leave the regions' trees as
built. The hold buffer counts of these runs spread by several hundred with
the placement, so the area follows them more than the spares.

Tile sign-off on the work build
-------------------------------

The tile of the work build (flops in alternate islands, gates hung after
the tree) went through routing and finishing. Its finish stage first
stopped on 576 supply pins without a supply net, those of the spare logic
cells and ties: ``global_connect`` passes over a ``dont_touch`` cell, so
the islands now join their supplies before they are made ``dont_touch``.
With the supplies joined on that database, its whole sign-off run passed
28 checks and failed one::

    ERROR equiv        4 of 5 items passed, 120 s
            error registers: 9 of 4202 registers' next states are undecided:
            spare_0_ff1, spare_10_ff1, spare_13_ff1, spare_16_ff1, spare_18_ff1 and 4 more

Every output (70 of 70), clock and reset (4,182 of 4,182) was proved equal
to the synthesized netlist. The undecided registers are second flops of
spare islands, which have no register to match in the synthesized netlist.
Two copies of that database showed that neither our enable nor the buffers
behind the gate cause it: with the flops straight on the gate's output the
same 9 were undecided, and with the plan's enable tied low 11. The rows
``dm_tile:equiv:registers`` and ``dm_top:equiv:registers`` in
``signoff/pending`` say so, starting with ``tool:``, and the spare check's
``spare_nets`` and ``spare_flops`` stand in: no spare pin reaches a function
net, and the spare flops' QN reach only scan inputs and their own gate.

The tile's power on that run was 7.4923 mW (the instance table's sum), 0.034
mW over 1.2's 7.4579 mW, of which the spare cells and the buffers behind
their gates drew 0.0057 mW. Its cell area was 3,437.1 um2 against the goal's
3,464.41 um2.

Mean arrivals
-------------

The top's tree stage with the 1.3 tile views (4 threads) was measured
against the tree stage of the 1.2 release build in the same way: the mean
arrival at every top register, on global routes, in one session a corner.

========================= ========== ========== ========== ==========
Tree stage                core_clk   core_clk   fab_clk    fab_clk
                          SS (ps)    FF (ps)    SS (ps)    FF (ps)
========================= ========== ========== ========== ==========
1.2 release build         507.31     301.72     165.58     95.97
1.3 work build            512.67     304.32     167.08     96.68
difference                +5.36      +2.60      +1.50      +0.71
========================= ========== ========== ========== ==========

Added to the 1.2 sign-off means (445.06, 266.55, 140.61 and 82.59 ps), the
``core_clk`` SS mean would come to about 450.4 ps, over its 447.9 ps bound,
while the other three keep 1.4 ps or more. In the 1.2 runs, targets 3.0 ps
later moved the sign-off means by +3.4 ps (SS) and +1.6 ps (FF). We moved
the ``core_clk`` targets 3.5 ps earlier (528.0, 511.2 and 511.2 ps), which
by that ratio gives about 446.4 ps and 267.3 ps. ``fab_clk`` keeps its
target.

Clean build
-----------

``make signoff`` ran on a clean clone of commit ``cc1bf4e`` in
``/work/rel14``, with ``build/`` linked to an empty folder. Once the tile's
sign-off run of the work build had shown the undecided spare flops, the
clone was moved to commit ``44af3a6`` while the tile's flow was still
running. That commit changes ``signoff/pending`` alone, which no flow stage
reads, so every stage is the one that a clean build of ``44af3a6`` makes,
and both sign-off runs read its pending rows.

The tile's flow took 49 minutes and its sign-off run 40. The tile's stages
equal the work build's up to routing (the same cell reports at every
stage), and its routed setup slack in the flow read +11.5 ps against the
work build's +11.4 ps.

======================== ============== =============== =================
dm_tile                  1.2 release    1.3             goal or limit
======================== ============== =============== =================
power (workload)         7.4579 mW      7.4923 mW       7.717 mW
cell area                3,387.30 um2   3,437.07 um2    3,464.41 um2
setup, SS                +6.5 ps        +11.5 ps        0
hold, FF                 +9.9 ps        +9.9 ps         0
clock slew, TT           39.5 ps        35.1 ps         60 ps
static drop              0.20%          0.22%           1%
======================== ============== =============== =================

::

    SIGNOFF OPEN dm_tile (not signed off): 27 passed; open: equiv; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dm_tile (not signed off): 28 passed; failed: equiv; not applicable: macros, antenna, rebuilt, levels, faults

The first line is the run with ``--record``, the second the one with
``--release``, which allows nothing open.

At the top, the tree stage placed 21 islands (9 of them with flops) and
padded with 163 delay buffers against 1.2's 173, and its power estimate for
the top's own cells was 4.258 mW against 4.219 mW for 1.2's tree stage. The
ECO stage then estimated the flat skew at 82.8 ps (top flops from 438.7 ps,
the tiles' latest flops at 521.5 ps), over its 80 ps threshold, where 1.2's
read 60.3 ps. It trimmed the top's early branches with 96 delay buffers and
routed the top again. The tiles' latest flops came 22 ps later than in 1.2:
their pins 274.6 ps against 252.3 ps at the top, and the tile's own longest
clock path 246.9 ps against 241.9 ps in its Liberty view.

The top's flow took 76 minutes and its sign-off run 28::

    SIGNOFF FAIL dm_top (not signed off): 28 passed; failed: levels, goals; open: equiv; not applicable: antenna, rebuilt, record

============================ ============== =============== =================
dm_top                       1.2 release    1.3             goal or limit
============================ ============== =============== =================
power (workload)             93.433 mW      93.872 mW       94.18 mW
own cells                    4.2287 mW      4.3927 mW       4.383 mW (missed)
cell area                    1,904.15 um2   1,990.67 um2    1,957.54 um2
                                                            (missed)
``core_clk`` mean, SS / FF   445.1 / 266.6  456.5 / 273.9   437.9 to 447.9 /
                             ps             ps              266.2 to 276.2 ps
                                                            (SS missed)
``fab_clk`` mean, SS / FF    140.6 / 82.6   141.5 / 83.1    137.3 to 147.3 /
                             ps             ps              78.7 to 88.7 ps
setup, SS                    +2.7 ps        +12.6 ps        0
hold                         +9.4 ps        +3.0 ps         0
clock slew, TT               34.5 ps        48.3 ps         60 ps
static drop                  1.23%          1.23%           2%
============================ ============== =============== =================

The three missed goals have one cause. The 1.3 tiles' latest flops came 22
ps later at the top than 1.2's, so the ECO stage's flat skew estimate (82.8
ps) passed its 80 ps threshold and the clock trim delayed the top's early
branches toward them: 96 delay buffers that toggle in every cycle, a hold
round that rerouted 1,544 nets, and a ``core_clk`` mean pulled 11 ps later
than the targets had put it. The tree stage had estimated the own cells at
4.258 mW. ``levels`` fails because the tile's run with ``--release`` fails
on its open ``equiv`` row. Each miss is listed in ``signoff/pending``. This
was the first attempt at each, and no second build fitted in the session.

Own scripts on the same databases: the flat timing passed 18 of 18 (setup
+13.2 ps at SS), the flat skew was 75.4 ps at SS and 52.6 ps at FF, the SLVT
shares 3.7% and 2.4%, and the spare check passed on the tile's final
database (largest distance 13.6 um). At the top it failed ``spare_reach``:
``clock_delay160``, a buffer of the trim above the reorder's north SRAM, lies
52.9 um from the nearest island, where global placement had put no cell.
On the placed database the largest distance was 24.8 um. The gate-level
reset, scan and back-pressure simulations failed to compile: the cell
models that ``tests/cell_models.py`` writes gave TIELOx1 the value
``1'b1'b0``, and no netlist had held a tie cell before. After the fix
(commit ``2b14b0e``) they were run again on the same final netlists and
passed: no unknown control output, every chain of both levels shifted (the
tile's two chains of 2,103 flops, the top's chains 0 to 7 of 4,506 or 4,507
flops with 300 or 301 top flops, chain 8 of 105), and the three pressure
seeds kept every amplitude. The planted ``missing_island`` fault passed the
top's island count, which had only lower bounds, so the check now also
compares the islands with the placement's report (commit ``862f9c7``); on
the final databases that fault then failed at both levels.

``make handoff`` on the same databases wrote 49 files (commit ``44af3a6`` in
the manifest) and loaded them in 8 of 8 sessions.

What to try next: hang the tile's spare gates so that the tile's latest flop
stays where 1.2 had it (its view's longest clock path grew from 241.9 to
246.9 ps), or let the top's padding targets follow the tiles' latest flops,
so that the trim is not needed; and cover the north-east strip with an
island or keep the trim's chains near the islands.

Not checked: capture cycles of the spare flops, and any metal-only fix
using the spares, which is the next release's.

Second attempt
--------------

The machine of the first attempt was replaced, so ``make signoff`` ran again
on a clean clone of commit ``fef2e0c`` (the records of the first build, with
the flow of ``44af3a6``), with ``build/`` linked to an empty folder. Its
tile's flow took 47 minutes and reproduced the first build's tile: the view's
clock tree paths of 159.3 ps (shortest) and 224.5 ps (longest, rise, SS),
and the same sign-off verdicts::

    SIGNOFF OPEN dm_tile (not signed off): 27 passed; open: equiv; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dm_tile (not signed off): 28 passed; failed: equiv; not applicable: macros, antenna, rebuilt, levels, faults

The top was stopped in its ECO stage once the clock trim had started again
(96 buffers, as in the first build). Its routed database was read in sta
sessions of our own, one corner each, on the route stage's extraction.

Where the early flops came from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's 2,408 ``core_clk`` flops read 438.7 to 510.3 ps at SS. The 14
earliest were the feeder's input registers (``u_feeder.in_data_q``) on one
leaf, ``clock_leaf56``, at 438.7 to 439.5 ps; the next 6 were on
``clock_leaf41`` at 451.1 to 452.6 ps, and the rest from 458.1 ps, the first
of them again on two leaves. Each of those leaves drives a spare gate
(``spare_1_icg`` on ``clock_leaf56``, ``spare_15_icg`` on ``clock_leaf41``,
``spare_7_icg`` and ``spare_11_icg`` on the next two). The padding took each
branch's latest sink from every sink below it, the flops behind a spare gate
included, and those come a clock gate's delay after the leaf's own flops, so
each such leaf stayed a stage short. The tiles' latest flops were not the
cause: their pins read 262.5 to 274.6 ps routed (the west column pairs 262.5
to 264.2 ps, the east ones 270.6 to 274.6 ps), and the skew estimate took the
latest pin plus the view's 224.5 ps and the 22.4 ps allowance, 521.5 ps.

Commit ``eb9020a`` leaves the spare gates' flops out of a branch's latest
sink (doc/clocking.rst, The top's tree). A tree stage of that commit on the
same placement (12 threads) added 167 delay buffers (124, 32 and 0 in its
three rounds) and put the top's core sinks at 477.9 to 544.3 ps on global
routes, where the first build's had started at 457.6 ps. Routed, its ECO
stage read::

    flat skew estimate 74.5 ps (451.3 to 525.9 ps, top flops 459.8 to 517.0 ps, tiles from 451.3 ps)
    no trim: the estimate is within 80 ps

Equivalence
~~~~~~~~~~~

``[[inserted]]`` in both sign-off configurations now holds each spare gate's
enable at 1 in the compare, so that each spare flop takes its tied D and its
next state is a constant. No function pin reads a spare gate's enable or a
spare flop (the spare check's ``spare_nets`` and ``spare_flops``), so the
function compare is the same either way. On the tile's final database of the
``fef2e0c`` build, ``signoff run --only equiv`` then passed::

    PASS  equiv        5 of 5 items passed, 26 s
            note: compared only with scan_en = 0, spare_*_icg/ENA = 1

The ``tool:`` rows are taken out of ``signoff/pending``.

The mean clock arrival
~~~~~~~~~~~~~~~~~~~~~~

The mean that the goals hold (``mean_clock_arrival``, over the top's
registers) read, in our sessions:

================================= ============ ============ ============ ============
Database                          core_clk SS  core_clk FF  fab_clk SS   fab_clk FF
================================= ============ ============ ============ ============
``fef2e0c`` tree stage, global    477.09 ps    284.17 ps    153.17 ps    89.26 ps
routes
``fef2e0c`` routed                450.14 ps    271.79 ps    141.68 ps    83.23 ps
``eb9020a`` tree stage, global    472.49 ps    282.06 ps    153.17 ps    89.26 ps
routes
``eb9020a`` routed                453.55 ps    273.69 ps    141.58 ps    83.20 ps
targets 2.0 ps earlier, tree      465.17 ps    276.81 ps    153.18 ps    89.27 ps
stage, global routes
================================= ============ ============ ============ ============

The two trees differ only in some chains, and on global routes the second
was 4.6 ps earlier, but routed it was 3.4 ps later, over the goal's 447.9
ps. Split by region, the channel's second and third regions and the east
region (823 flops), all below the east half of the H-tree, came out 5 to 14
ps later in the second run while the global routes had put them 6 to 16 ps
earlier. In both runs the east half's trunk net left the central channel on
M6 and M7 near x = 191 to 214 um, around the channel's congestion: south
over ``u_tile2`` to y = 83.2 um in the first, north over ``u_tile6`` to y =
126.0 um in the second, and the detailed router took the regions' wires
differently as well. Targets 2.0 ps earlier
moved the global-route means by 7.3 ps (SS) and 5.3 ps (FF), since the
counts are whole stages; with the routed offsets of the two runs (-27.0 and
-18.9 ps at SS, -12.4 and -8.4 ps at FF) that FF mean could land under its
266.2 ps bound, so the targets stay.

Commit ``ebcd004`` sets the mean on the final wires instead: the ECO stage's
last step swaps clock buffers of the top's own branches from LVT to SLVT
(same footprint and pins; doc/clocking.rst, Mean clock arrival on the final
wires). On the routed database of the ``eb9020a`` work build, before its
ECO round, 251 swaps took the means from 453.55 / 273.69 ps to 445.00 /
271.04 ps in 408 s, with 5 swaps refused by the floors. SLVT leaks about 37
nW more than LVT per BUFx6f at TT, so 251 swaps cost about 0.01 mW.

Clean build of the second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran on a clean clone of commit ``ebcd004`` in
``/work/rel18``, with ``build/`` linked to an empty folder (tile flow 53
minutes, its sign-off runs 43, top flow 60, top sign-off runs about 35). The
tile's databases, netlist and views are byte for byte those of the
``fef2e0c`` build (the GDS differs in its header only). The top's ECO stage
read no trim (skew estimate 74.5 ps), one repair round (setup +13.4 ps, hold
+2.3 ps), and then its last step::

    clock mean trim: core_clk mean 454.51 ps (SS), 274.30 ps (FF) before
    clock mean trim: 239 buffers to SLVT, 1 refused by the floors; core_clk mean 444.86 ps (SS), 271.42 ps (FF); setup 27.9 ps, hold 5.1 ps

::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dm_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_top: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS dm_top: 32 passed; not applicable: antenna, rebuilt

The first line of each level is the run with ``--record``, the second the one
with ``--release``.

============================ ============== =============== =================
dm_top                       1.2 release    1.3             goal or limit
============================ ============== =============== =================
power (workload)             93.433 mW      93.844 mW       94.18 mW
own cells                    4.2287 mW      4.3642 mW       4.383 mW
cell area                    1,904.15 um2   1,946.84 um2    1,957.54 um2
``core_clk`` mean, SS / FF   445.1 / 266.6  444.9 / 271.4   437.9 to 447.9 /
                             ps             ps              266.2 to 276.2 ps
``fab_clk`` mean, SS / FF    140.6 / 82.6   141.7 / 83.2    137.3 to 147.3 /
                             ps             ps              78.7 to 88.7 ps
setup, SS                    +2.7 ps        +19.0 ps        0
hold                         +9.4 ps        +5.1 ps         0
clock slew, TT               34.5 ps        38.8 ps         60 ps
static drop                  1.23%          1.23%           2%
============================ ============== =============== =================

The tile's figures equal the first build's (7.4924 mW, 3,437.07 um2, setup
+11.5 ps, hold +9.9 ps, slew 35.1 ps, drop 0.22%).

Own scripts in the same run: flat timing 18 of 18 (setup +13.1 ps at SS,
hold +6.5 ps at SS and +5.1 ps at FF), flat skew 74.9 ps at SS and 59.9 ps at
FF over 36,061 flops with the latest flop at 521.0 ps, SLVT shares 3.7% and
4.2%, the reset, scan (every chain of both levels) and back-pressure
simulations, and the spare check of the tile (13.61 um) passed. The spare
check of the top failed one item::

    FAIL spare_reach: 52.92 um from clock_delay140 to its nearest island (at most 25 um), apart from the column channels' cells (3 logic, 8 flop, 62 buffer, up to 105.2 um)

``clock_delay140`` is the padding chain ahead of
``clock_u_reorder.u_sram1.u_macro``, the buffer that the tree stage puts at
the north-east SRAM's clock pin (309.4, 132.8 um) because the pin lies over
20 um from the register tree. Global placement put no cell there, so the
island cover, counted from the placed cells and ports, has no island near it;
on the placed database the largest distance was 24.76 um. The first build
failed the same item on the same kind of cell (``clock_delay160``): the
record above called it a buffer of the clock trim, which was wrong, since the
trim's buffers are named ``clock_trim``. With the placed database clean, the
spare check's planted faults passed at both levels, but the script's run on
the top's final database counts as failed, as does ``make signoff`` (exit 1).
``signoff/pending`` lists it (``spare_reach_dm_top``). The cover should count
each SRAM clock pin as a place where a cell will stand, as it counts the
ports; that is not built yet.

``make handoff`` on the same databases wrote the 1.3 views and loaded them
in 8 of 8 sessions (1 min 54 s).

Third attempt
-------------

The cover now counts the places where later stages put cells that global
placement did not.

SRAM clock pins
~~~~~~~~~~~~~~~

Commit ``e01349d`` gives each SRAM clock pin that the cover's islands leave
beyond 23 um (taken at its halo's nearest edge) an island of its own at the
nearest free site, after the cover, so that the other islands stay where
the cover put them. Counting the pins as bins of the cover instead, as the
ports are counted, rearranged the islands of both strips and gave 23 as well. On the placed
top (12 threads, from the ``ebcd004`` build's floorplan) the register
file's clock pins and the north-east SRAM's got one each, 23 islands in all
(10 with flops), and the SRAM clock pins lay 1.2 to 13.8 um from an island.
A work build of that placement with the ``ebcd004`` tile, through the ECO
stage, read:

=============================== ================ ================ ============
dm_top                          ``ebcd004``      ``e01349d`` work goal or limit
                                release build    build
=============================== ================ ================ ============
hold buffers, tree stage        1,820            1,980
hold buffers, route stage       14               177
own cell area                   1,946.84 um2     1,954.1 um2      1,957.54 um2
own cells (``--only power``)    4.3642 mW        4.2218 mW        4.383 mW
``core_clk`` mean, SS / FF      444.86 / 271.42  444.91 / 268.06  437.9 to
                                ps               ps               447.9 /
                                                                  266.2 to
                                                                  276.2 ps
SLVT swaps of the mean trim     239              59
setup / hold after the ECO      +27.9 / +5.1 ps  +13.1 / +3.1 ps
=============================== ================ ================ ============

The work build's area is the sum of the ECO stage's cell report without
macros and physical cells (the same sum for the release build, 1,946.8 um2,
equals its sign-off figure), and its power is a
``signoff run --only power`` on its final database. Of the 323 more hold
buffers, 243 went ahead of the reorder's ``event_data`` registers, which
take the tiles' outputs: 536 on their D pins against 293 (routed databases,
our own count along each buffer's fan-out). Routed, the tiles' clock pins
came at 166.0 to 172.7 ps (FF) against 173.6 to 187.4 ps in the release
build, while those registers' clocks read 279 to 320 ps against 291 to 323
ps. The two builds differ only in two islands, so this is the spread
between tree stages and routes that the tree-stage table above notes, not a
cost of the islands.

Its spare check passed every item but one on the final database::

    FAIL spare_reach: 30.08 um from hold3901 to its nearest island (at most 25 um), apart from the column channels' cells (3 logic, 8 flop, 63 buffer, up to 105.0 um)

``hold3901`` is a hold buffer, at (180.7, 105.0 um), in the central channel
between the islands at x = 152 to 156 and 204 to 208 um, where global
placement had put no cell. The cover reaches the placed cells only, and any
stage may add a cell where none was.

Rows beyond reach
~~~~~~~~~~~~~~~~~

Commit ``7e2e9e1`` blocks for placement every stretch of row beyond 24.5 um
of every island, measured as the spare check measures, from a cell's middle
to an island's outline. The blockages stand around the taps and end caps,
which a blockage may not overlap, and not in the column channels, whose
cells the check counts apart. The finishing stage removes them before the
fill. On the placed top: 1,336 blockages over 4,364 um2 of rows, and the
spare check's reach 24.06 um (``scan_enable_branch_12``). The legalization's
largest move stayed 31.1 um, as before.

Clean build of the third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran on a clean clone of commit ``7e2e9e1`` in
``/work/rel19``, with ``build/`` linked to an empty folder and an empty
HOME (tile flow 42 minutes, its sign-off runs 32, top flow 78, own scripts
17, top sign-off runs 23). The tile's netlist, placement and tree stage
equal the ``ebcd004`` build's byte for byte; its detailed routes differ in
a few wires, and its figures are the same (7.4923 mW, 3,437.07 um2, setup
+11.5 ps, hold +9.9 ps, slew 35.1 ps, drop 0.22%)::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dm_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dm_top (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, record
            fail cell_area_um2: 1972.8 (at most 1957.5)

The top's run with ``--record`` failed one goal, so the ``--release`` run
was not started by hand. Every own script passed, the spare check of both
levels among them (top reach 24.35 um at ``hold2242``, tile 13.61 um), and
so did the planted faults of the spare check at both levels.

=============================== =============== =============== ================
dm_top                          ``ebcd004``     ``7e2e9e1``     goal or limit
=============================== =============== =============== ================
power (workload)                93.844 mW       93.821 mW       94.18 mW
own cells                       4.3642 mW       4.3420 mW       4.383 mW
cell area                       1,946.84 um2    1,972.81 um2    1,957.54 um2
``core_clk`` mean, SS / FF      444.9 / 271.4   444.9 / 270.2   437.9 to 447.9 /
                                ps              ps              266.2 to 276.2 ps
setup, SS                       +19.0 ps        +16.4 ps        0
hold                            +5.1 ps         +2.1 ps         0
clock slew, TT                  38.8 ps         43.1 ps         60 ps
static drop                     1.23%           1.23%           2%
spare reach (own check)         52.92 um        24.35 um        about 25 um
hold buffers, tree / route      1,820 / 14      1,757 / 651
stages
=============================== =============== =============== ================

Flat skew 64.1 ps (SS) and 65.7 ps (FF) with the latest flop at 509.0 ps,
flat timing setup +13.2 ps and hold +2.1 ps (SS), +7.0 ps (FF), SLVT 3.7%
and 3.6%; the ECO stage's mean trim took 158 buffers to SLVT (452.09 to
444.88 ps at SS). The area goal is missed by 15.3 um2: the route stage
added 651 hold buffers against 14 in the ``ebcd004`` build, from a tree
stage that had 1,757 against 1,820. The two builds differ in two islands and
in the blockages, which hold no cell; the tree and the routes then differ,
and with them the hold buffers, as the work build above showed on the other
side (323 more than ``ebcd004``, 1,954.1 um2). That spread, about 25 um2
across these three builds, is larger than the 10.7 um2 that the
``ebcd004`` build left under the goal.

The release stays the ``ebcd004`` build, which meets every goal and every
locked limit and misses the spare reach; the ``7e2e9e1`` build meets the
spare reach and misses the area goal. This is the third attempt at the
spare reach, and the area goal remains met only by the second.
``signoff/pending`` keeps ``spare_reach_dm_top`` for the release, with the
fix and its cost named. What would close both: hold buffers of less area at
the top (the HB1xp67 delay cell, 0.058 um2 against BUFx2's 0.073, which
``repair_timing -hold`` takes when it is freed: a trial on the work build's
tree-stage database chose it for 319 of 319 new buffers), judged at the
tree and route stages before another clean build. That is not built.

Figures behind the island settings
----------------------------------

A work build of the commit after ``ebcd004`` put a hold buffer 30.1 um from
its nearest island, in the central channel between two islands 48 um apart.
With flops in every island, the tree stage of both levels came out over the
1.2 cell area goals. About 2,400 hold buffers stand ahead of the top's port
and tile registers.

Counted with the branch they hang on, the spare gates' flops made the
latest sink of each leaf that carries a spare gate, so that leaf's own flops
stayed a stage short. In the clean build of commit ``fef2e0c`` those leaves
held the top's earliest flops (the feeder's input registers at 438.7 ps at
SS, routed, against 451 ps and more for every other leaf), which set the ECO
stage's flat skew estimate and its clock trim. Between that build and the
``eb9020a`` work build, the east half of the H-tree and the three regions
below it came out up to 25 ps apart, as the detailed router took the
central channel's clock wires around different congestion.

In the tile, the spare clock gates left on the clock net each became a
branch of its own, which the builder balanced with about one delay buffer
ahead of the gate, toggling in every cycle. That cost 25 more delay buffers
and 0.15 mW in the tree-stage estimate.
