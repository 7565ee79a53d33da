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
