Clocking and power of dm_top
============================

The top has two clocks and one supply. ``core_clk`` clocks the eight tiles, the
top's own core logic and the SRAMs, and ``fab_clk`` clocks the AHB-Lite slave
and the write port of the composition table. Both trees are built by
``flow/dm_top/clock.tcl`` and the power grid by ``flow/dm_top/power.tcl``. The
numbers below are at the SS corner unless stated, and arrivals are the late
ones, derates included, counted from the clock pin.

core_clk tree
-------------

``core_clk`` enters on M5 at the south-west corner of the die. From there a
trunk of clock buffers (BUFx12f) runs up the west column, between the west
SRAMs and the first tile column, to the central channel, and east along the
channel to the middle of the array. An H-tree then splits it in two and again
in two, so that one buffer stands in the channel under each tile column. Each
column buffer drives the clock pin of the lower tile and that of the upper
tile, about 6 um away on either side of the channel.

================= ============================= =================================
Buffer            Place (um)                    Drives
================= ============================= =================================
``clock_pin``     (1.0, 1.1), at the pin        the trunk
``clock_trunk1``  (28.3, 61.0)                  the next stage, the west region
``clock_trunk2``  (75.2, 102.1)                 the next stage
``clock_trunk3``  (163.3, 102.1), the middle    ``clock_west``, ``clock_east``
``clock_west``    (100.2, 102.1)                columns 0 and 1
``clock_east``    (226.4, 102.1)                columns 2 and 3
``clock_column0`` (68.7, 102.1) to              tiles 0 and 4 to tiles 3 and 7,
to ``3``          (257.9, 102.1)                the channel and east regions
================= ============================= =================================

From the pin to the middle the trunk is 264 um long: 27 um east along the
south edge to ``x = 28.3``, 102 um north to the channel and 135 um east along
it. The script places its buffers evenly on that path, at most 100 um apart,
which takes three stages 88 um apart. The places are derived from the tiles'
clock pins and the SRAMs' outlines, so they follow the floorplan.

The top's own flops and clock gates on ``core_clk`` are split into six
regions: the west column (feeder, table port and counters), the stretch of
central channel around each tile column, and the east column (reorder). A
clock gate counts where its flops are, because the tree builder moves it
there. Each region gets a root buffer at the middle of its sinks. The root is
fed from the nearest trunk or column buffer through a feed buffer that
stands beside that buffer, so that the column nets carry only their two tile
pins and a feed buffer's input. With the 45 um wire to the east region's root
hung directly on column 3, the tiles of that column came out 10 ps after the
others (13.9 ps between tile pins in the earlier build). The stock builder
(``clock_tree_synthesis -clk_nets``) then builds a tree below each root and
below every clock gate, asked for leaf clusters of at most 15 sinks and 15 um
across. The builder fills its clusters to 15 sinks but does not hold the
diameter, although its log says it does (CTS-0204): on the clean build's tree
stage (commit ``728da00``) the reorder's channel gate drives 517 registers
in a strip 150 um long and 7 um tall, and 5 of its 35 leaves spread over 50
to 109 um. Such far clock pins broke the 60 ps slew limit once routed, which
the ECO stage then mended by splitting leaves (10 buffers on 6 nets on that
build). The script therefore splits the leaves again after the builder: the
loads of all leaves under one parent net are pooled and halved along the
longer side until each group has at most 15 loads within 15 um (width plus
height), and each group gets a leaf buffer at its middle, the builder's own
first and new ones of the same cell on the same parent, so that no branch
gets deeper. Judged at global route on the same placed database (SS, the
global routes' parasitics, an experiment build of commit ``10a8233`` that
started from the clean build's placed database): clock nets with a load more than 10 um
from their driver fell from 40 to 1 (11.5 um, a delay chain), leaves went
from 235 to 300, and clock pins over 40 ps of slew fell from 120 to 41.
The 34 pins still over 60 ps on that estimate sit on three leaves in the
west column whose loads lie within 8 um but which also carry an SRAM clock
pin; on the clean build's routed database the ECO stage's split, which acts
above 60 ps, did not touch the leaves that carried those pins.
The builder's own tree from the pin, tried first, spread the top's flops
over 102 ps (402 to 504 ps).

The SRAMs' clock pins are kept off the nets while the builder runs, since it
would put them on a macro tree of their own. Each then joins the nearest net
of its clock's register tree, through a buffer of its own where that net lies
more than 20 um away (the upper reorder SRAM).

Balance with the tiles
~~~~~~~~~~~~~~~~~~~~~~

A tile's flops see the clock a whole tile tree after its pin. The tile's
Liberty view gives that insertion as the ``max_clock_tree_path`` arc of its
``core_clk`` pin, at an ideal clock edge. In the flat check of the earlier
build (SS), the tiles' latest flops came 232.7 ps after their pins against
the view's 210.3 ps, because the edge that the column buffers bring has a
real slew, so the script adds that 22.4 ps to the view's figure. The mean
arrival at the eight tile pins plus that insertion is the arrival at the
tiles' latest flops, and their earliest flops come about 39 ps sooner. The
view's clock-to-output, setup and hold arcs already contain the insertion, so
the top's timing against the tile needs nothing more.

The script pads the top's early branches with chains of BUFx4 delay buffers,
placed beside the branch's first cell, up to the tiles' latest flops, so that
the top's flops fall inside the tiles' range. A chain that drives a group of
sinks stands at their middle and ends in a BUFx6f, or in a BUFx12f where an
SRAM's clock pin is among the loads. The trunk and the H-tree are never
padded, because the tiles hang on them. The first round delays the tiles by
one stage (a BUFx12f between each column buffer and its two tile pins) and
pads the top to 531.5 ps, and the two later rounds pad only the top's
branches, to 514.7 ps. The targets are kept fixed from release 1.2 on,
because the mean arrival at the top's registers, which the port budgets and
the integration notes count from, follows the target, and measured afresh in
each run the tiles' latest flops moved by up to 14 ps between runs of one
placement. They are release 1.1's (527.0 and 510.2 ps: the tiles' latest
flops after that stage, and measured again) plus 4.5 ps. With 1.1's own
targets the first 1.2 top read its ``core_clk`` mean 4.4 ps early at FF and
0.6 ps late at SS: its BUFx6f register trees gain more at FF than BUFx12f
ones. Without the tree's dummy loads the means came another 1.6 ps (FF) and
2.9 ps (SS) earlier. Targets 3.0 ps later than that put both within their
goals when built to the end, while 4.5 and 6.0 ps later put the SS mean past
its goal, because each branch's count is a whole stage of about 34 ps
(runs/power-recovery.rst, Mean arrival after the clean build). Every count is rounded down, so that no branch overshoots, and
each round measures a delay buffer in the chains it added (26 to 46 ps at
SS). ``fab_clk``'s branches are padded to 177.8 ps, its latest sink in
1.1's tree stage.

One branch would be later than the tiles by itself: the reorder's 512-bit
event register behind its channel gate, 63 ps after the tiles' latest flops
in the 1.2 top with nothing padded, because its tree is the deepest of the
top. In 1.1 it set the tiles' padding. From 1.2 the gate's clock pin hangs
on the east region's feed buffer instead of a leaf of the region's tree, so
the branch starts early and is padded like the others.

The register trees below the region roots and the clock gates are built
from BUFx6f, as in the tile (runs/power-recovery.rst): BUFx6f is about as
fast as BUFx12f at a leaf's load for half its input capacitance and internal
power. A leaf that takes an SRAM's clock pin (25 fF) is changed to a BUFx12f
when the pin joins it. ``fab_clk``'s tree is built with the others and its
buffers are then changed to BUFx12f, as in 1.1, before the padding: from
BUFx6f its 103 flops came 3.8 ps (SS) and 5.2 ps (FF) ahead of 1.1's mean,
and every branch was already within one padding stage of its target, so
the padding could not take that up. A second builder run for ``fab_clk``
alone stopped with CTS-0065.

From release 1.2 the builder adds no dummy loads to the register trees
(``tree_dummy_loads 0``, ``-dont_use_dummy_load``). It adds them to even out
the loads of its leaf buffers, while the padding evens out the branches to
fixed targets anyway; at the tree stage of the 1.2 top they were 127 cells
and 0.049 mW (runs/power-recovery.rst, Third attempt).

The chains are BUFx4 for both clocks and for the tiles' stage
(``pad_cell``, ``pad_fab_cell``, ``pad_tile_cell``), each clock with its own
measured delay a stage. BUFx2 and HB1xp67 chains cost less, but their delay
falls more from SS to FF than a BUFx4's, which moves the ``core_clk`` mean
later at SS against FF by 5 ps or more, outside the goals' 5 ps windows.

The arrivals come from global routes. Padded on placement parasitics, the
earlier build's early branches came out about 28 ps earlier once routed and
the tiles about 35 ps later. The script routes the design globally before
each of its three rounds, estimates the parasitics from those routes, and at
the end clears the routes' guides from the database. Left in place, the
guides of two nets that the scan reorder later leaves with a single pin made
the route stage buffer them as long wires (DRT-0222 in detailed routing).

From release 1.3 a spare island's clock gate hangs on the nearest net of its
region's tree after the tree is built, and its two flops are padded behind
the gate, where the chain stands still while the gate is shut. The padding
of a branch does not count the flops behind a spare gate that hangs on it.
Counted, they came a clock gate's delay after the branch's own flops and so
set its latest sink: each leaf that carried a spare gate stayed a stage
short, and in the clean build of commit ``fef2e0c`` those leaves held the
top's 40 earliest flops (the feeder's input registers at 438.7 ps at SS,
routed), which set the ECO stage's skew estimate over its threshold
(runs/spare-cells.rst, Second attempt).

The ECO stage repeats the padding once on the extracted parasitics of the
routed database, with the tiles left alone, when its estimate of the flat
skew exceeds 80 ps: a branch whose latest sink lies a delay buffer or more
below the tiles' latest flops gets one more chain, in a round of its own
ahead of the other repairs (``reports/7_eco_clock.rpt``).

Mean clock arrival on the final wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The padding aims at fixed targets on global routes, but the routed arrivals
do not follow the global routes closely enough for the goals' 10 ps windows
on the ``core_clk`` mean. On one placement the SS mean moved from 477.1 ps on
global routes to 450.1 ps routed in one run, and from 472.5 to 453.6 ps in
another whose tree differed only in a few chains: the east half of the
H-tree, which the detailed router took around the central channel's
congestion over the tiles on M6 and M7, and the three regions below it came
out up to 25 ps apart between the two. From release 1.3 the ECO stage's last
step (``flow/dm_top/clock_mean.tcl``), after every repair round, sets the
mean on the final wires. Where the SS mean lies above 446.0 ps, clock
buffers of the top's own branches go from LVT to SLVT, a cell of the same
footprint and pins, so that no cell moves and no wire changes. The branches
with the latest registers go first, which narrows the top's spread. A swap
stays only while setup and hold at both corners keep their floors (5 ps and
2 ps, or their values before the step where those are lower) and the FF mean
stays at or above 267.5 ps; the step stops once the SS mean reads 445.0 ps.
The trunk, the H-tree, the buffers that lead to a tile's pin and the spare
gates' branches are never swapped, so the tiles' clock is not changed.
``reports/7_eco.rpt`` lists each swap. The clock leaf split stays in the ECO
stage's repairs as a guard: it acts only on a clock pin over 60 ps of slew
on the routed database's extraction, and the tree stage is meant to leave it
nothing to do.

fab_clk tree
------------

``fab_clk`` enters on M5 on the south edge under the west column, next to the
AHB-Lite slave. The stock builder makes its tree from the pin, with the nets
behind the slave's two clock gates listed, and the table's write clock
(``wclk``) joins it afterwards like the SRAMs on ``core_clk``. The padding
evens out its 103 flops against their own latest one.

Measured tree
-------------

The limits are a skew of 100 ps over every flop on ``core_clk``, the tiles'
included, and an insertion delay of at most 595 ps from the clock pin to any
of them. The tile's views give its insertion as 158.5 to 210.3 ps at SS and
94.7 to 130.0 ps at FF, so a tile flop's arrival is the arrival at its tile's
pin plus that range.

At the tree stage of the release database (commit ``283cbe6``, placement
parasitics, ``logs/4_cts.log``) the top's 2,367 sinks on ``core_clk`` read
218.2 to 483.6 ps before padding and 454.6 to 491.7 ps after three rounds,
with the tiles' latest flops at 477.7 ps (pin plus 184.4 ps, the middle of
the view's range); ``fab_clk``'s 104 sinks read 126.0 to 160.1 ps. The
padding added 167 delay buffers.

The flat measurement of the routed databases (``make own-checks``,
doc/signoff.rst): the earlier build's final databases (commit ``c400e44``,
with the first top release run's netlists broken down at SS), and the clean
build's final databases of commit ``3bec969`` (runs/clean-build.rst), with
the tree stage's leaf split and padding on global routes:

=================================== =================== =================== =================== ===================
Figure                              Earlier, SS         Earlier, FF         Clean, SS           Clean, FF
=================================== =================== =================== =================== ===================
top's 2,367 flops on core_clk       426.1 to 499.0 ps   \                   \                   \
tiles' flops                        484.2 to 536.6 ps   \                   \                   \
all core_clk flops                  426.5 to 537.2 ps   255.4 to 340.4 ps   432.2 to 499.0 ps   265.0 to 324.7 ps
SRAM clock pins                     431.1 to 482.8 ps   266.1 to 308.2 ps   461.4 to 490.9 ps   281.3 to 295.3 ps
skew over every core_clk flop       110.7 ps (fails)    85.0 ps             66.8 ps             59.7 ps
insertion to the latest flop        537.2 ps            340.4 ps            499.0 ps            324.7 ps
=================================== =================== =================== =================== ===================

The clean build's check counted 35,822 flops (one fewer than the earlier
build's 35,823). Routed, the earlier build's early branches came out about
28 ps ahead of the placement estimate that the padding aimed at, and the
skew at SS missed the limit by 10.7 ps. With the padding on global routes,
the clean build's tree stage put the top's core sinks at 479.1 to 535.9 ps
and the tiles' latest flops at 510.2 ps; routed, the ECO stage estimated the
flat skew at 63.1 ps (435.7 to 498.8 ps, ``reports/7_eco_clock.rpt``), and
the flat check measured 66.8 ps. The latest flop is now a top flop
(``u_feeder.u_lookup.u_clean.second_m_out[4]_reg`` at SS), no longer a
tile's.

Flat hold
~~~~~~~~~

The same build's flat timing failed hold by up to 9.4 ps at SS and 3.0 ps at
FF (runs/clean-build.rst), while the ECO stage's hold repair, timed with the
tile views, read +8.8 ps and the top's sign-off run +7.2 ps. Two causes were
read off the paths, in sta sessions on that build's final databases:

- At SS, eight of the feeder's input registers, clocked late in the west
  column (about 494 ps). An input's minimum delay counts from the mean
  register arrival. The flat netlist takes that mean over the tiles' 33,456
  flops as well as the top's 2,464, and it read 422.3 ps at SS and 267.0 ps
  at FF there, against 441.7 ps and 270.5 ps with the tile views, so the
  input starts up to 19.3 ps earlier in flat timing.
- At FF, 13 bits of the reorder's event register, fed by the tiles'
  ``amp_data`` pins. A tile view gives each clock-to-output arc one value,
  written with the tile's late derate (1.05), and the top's constraints
  derate it by 0.95 for hold; the flat netlist launches the same path with
  the early derate alone. From ``u_tile6``'s clock pin to its
  ``amp_data[20]`` pin the arc read 172.3 ps through the FF view and
  158.8 ps flat.

The ECO stage (``flow/dm_top/eco.tcl``, commit ``50d6dd5``) now judges hold
as flat timing does, for its own repair and report only: the tiles' arcs
take an early derate of 0.95 x 0.95 / 1.05 (155.9 ps on the arc above), and
the ``core_clk`` inputs' minimum delay counts from 20 ps before the mean.
On the 3bec969 database this read the feeder's input at -9.9 ps (flat
-9.4 ps) and the event register at -6.0 ps at FF (flat -3.0 ps). One value
serves both corners, so the inputs are repaired for about 16 ps more than
the flat mean asks at FF. The finish stage and the sign-off run read the
constraints as they are.

The stage, run at ``50d6dd5`` on the clean build's routed top, read hold at
-14.1 ps before its round and +7.1 ps after it (445 hold buffers for 341
endpoints, against 63 before), and setup fell from +57.1 ps to +33.1 ps;
the whole detailed route ended with 0 violations (``reports/7_eco.rpt``).
Flat timing on the new final databases (``SOURCE=final``) then passed
hold: +25.9 ps at SS (``load_data[0]_reg``) and +8.2 ps at FF (the
composition table's ``wdata_in[62]``), in both modes, with setup +16.0 ps
at SS inside a tile as before.

Clock leaves of release 1.1
---------------------------

Release 1.1 added a fifth counter behind its own clock gate, by ECO on the
1.0 database. A gate hung on a register leaf with its 32 flops straight on
its output would give a slow edge and late flops (design review, E1-1), so
the ECO tapped the new gate on the leaf net of the fourth counter's gate and
copied that gate's tree below it: a root buffer, four leaf buffers of 10,
6, 6 and 10 flops and two balance loads, each placed among the flops it
drove. The new counter's bit ``i`` hung on the twin of the leaf that
drives the fourth counter's bit ``i``, and its flops stood beside the fourth
counter's. The stall-event register at the east edge hung on the leaf of
the skid buffer's block-done register.

Flat timing of the ECO's final netlist with the 1.0 tiles, run at release
1.1 as ``SOURCE=final TOP_ECO=stat_stalls make own-checks``, read a skew of
68.6 ps at SS and 60.8 ps at FF over 35,855 flops, against 68.1 and 60.8 ps
in 1.0, and an insertion of 501.7 ps at SS (500.6 ps in 1.0). The ECO's
sign-off run read a clock slew of 56.8 ps at TT (56.7 ps in 1.0)
(runs/eco-stat-stalls.rst). That build is made again from a clean checkout
of commit ``718e9a8`` with ``make signoff``. From release 1.2 the counter is
synthesized with the rest of the top, so no ECO places these leaves.

Power grid
----------

The grid runs from the M1 rails to a mesh on M8 and M9 under the bumps. M8 and
M9 carry power only: signals route on M2 to M7.

====== ========== ========= ======== ====================================
Layer  Width (um) Spacing   Pitch    Joins and covers
====== ========== ========= ======== ====================================
M1, M2 0.018      \         0.54     followers on every row's rails
M5     0.120      0.072     5.40     M2, over the cell rows
M5     0.120      0.072     1.08     M4 supply bars of each SRAM, and M6
M6     0.288      0.096     5.40     M5, and every tile's M5 straps
M7     0.544      0.096     5.40     M6, with cuts 78 nm apart
M8     1.600      1.000     5.40     M7
M9     1.600      1.000     5.40     M8, with cuts 114 nm apart
====== ========== ========= ======== ====================================

The tiles' power pins are their M5 straps, one VDD and one VSS every 5.4 um.
The top reaches them from its M6 straps through a macro grid that only joins
M5 to M6, so that nothing of the top lies on M5 over a tile. Over the SRAMs,
straps every 1.08 um replace the core's M5 straps and cross the SRAMs' M4
supply bars, which are only 0.096 um wide. With the core's straps every 5.4 um
a bar met a strap of its net about every 5 um, and the table's last VDD strap
missed the end of its bars.

With pdngen's own via arrays, the kit's DRC deck marked the V6 cuts of the
M6 to M7 join as too close (V6.S.1-2-3, 45 nm) in 52 via cells of the top.
That join therefore sets a cut pitch of 78 nm, and the M8 to M9 join one of
114 nm, twice the V8 spacing. With both, the deck finds nothing on M4 to M9
but the via enclosure markers (V4.M5.AUX.2 to V7.M8.AUX.2) that the kit's own
grids show too. The M8 and M9 straps keep 1 um from each other, which the
rules ask for beside any wire longer than 1 um, and cover 59% of each layer.
The M7 straps take 22% of the M7 tracks.

The core grid keeps half a macro halo (0.54 um) from every macro. With the
full 1.08 um the first rail beyond a macro's row halo lay under the grid's own
halo, so no M5 strap reached it: in the central channel the VSS rail on each
side was then fed only from the side columns, and dropped 42 mV.

Bumps and drop
~~~~~~~~~~~~~~

The package is assumed to feed each rail through bumps 50 um apart in x and
y, as 16 um pads, with the VSS lattice offset by 25 um in both directions from
the VDD lattice and both centered on the die:

.. code-block:: text

   bump sites  x = 13.296 + 25 i   (i = 0 .. 12)
               y = 14.560 + 25 j   (j = 0 .. 7)
   VDD         i and j even        7 x 4 = 28 bumps
   VSS         i and j odd         6 x 4 = 24 bumps

Each bump feeds its net at points 3.2 um apart along every M9 strap of that
net under its pad, five points on each strap. ``flow/dm_top/bumps.tcl``
computes them from the floorplan database and prints the ``power.sources``
lists of ``signoff/dm_top.toml``; with the grid above there are 80 VDD and 72
VSS strap crossings.

The static drop limit at the top is 2% of the 0.70 V typical supply (14 mV);
the tile holds its own 1%. We sized the grid for about 99 mW: 10 mW for each
tile (OpenROAD's power report of the placed tile at 10% activity, 9.6 mW), the
limits file's 3 mW for each SRAM and 1 mW for the table, and 6 mW of the top's
own cells. That is 141 mA on each rail, 5.0 mA for each VDD bump and 5.9 mA
for each VSS bump. OpenROAD's solver, with the sign-off tool's resistances
(0.4 ohm a square from M6 to M9, 8.2 ohm a V6 or V7 cut, 6.3 ohm a V8 cut) and
every macro's power at its own pins, gave these drops on the placed top:

========================================================== ====== ======
Grid                                                       VDD    VSS
========================================================== ====== ======
M7 and M8/M9 every 10.8 um, macro halo 1.08 um             2.31%  5.97%
the same with half the halo and SRAM straps every 2.16 um  1.97%  2.35%
M8 and M9 every 5.4 um                                     1.64%  1.60%
and SRAM straps every 1.08 um                              1.64%  1.53%
and M7 every 5.4 um (the grid above)                       1.43%  1.33%
the grid above with 0.288 um M7 straps                     1.52%  1.49%
========================================================== ====== ======

The worst points are the macros. The solver reports one node for each macro,
near its center, and a tile's 14 mA is the largest current on the grid. The
drop grows with the current, so the grid above leaves room for about 40% more
power than the estimate.
