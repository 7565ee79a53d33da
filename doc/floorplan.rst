Floorplan
=========

The eight tiles stand in two rows of four between a west column (feeder,
composition table, AHB-Lite slave) and an east column (reorder). The lower row
is placed R0 and the upper row MX, so that every tile's pins face the central
channel that runs from the feeder to the reorder. The tile's outline follows
from its synthesized area, and the die from the tile. The flow in ``flow/``
builds what is described here, and ``make check`` holds a placed level to it.

Tile outline
------------

The outline is sized so that the cells after scan replacement fill 60% of the
core. The first synthesis of the tile gave these figures:

=================================== ============
Item                                Value
=================================== ============
cells after synthesis               21,272
flops, all to become scan flops     4,142
cell area after synthesis           2,941.6 um2
scan replacement (+0.0729 um2 each) +302.0 um2
cell area after scan replacement    3,243.6 um2
core area at 60%                    5,406 um2
=================================== ============

The core stops 0.54 um short of the south, east and west edges and 1.08 um short
of the north edge, where the pins are. A tile of width ``w`` and height ``h``
therefore has a core of ``(w - 1.08) x (h - 1.62)``.

The die around the array is a 0.54 um margin, two side columns of about 39 um,
four tile columns with three channels of about 4 um between them, and two tile
rows with a central channel of about 12 um::

    die width  = 2 x 0.54 + 2 x 39 + 4 w + 3 x 4 = 91.08 + 4 w
    die height = 2 x 0.54 + 2 h + 12             = 13.08 + 2 h

A 1.6:1 die needs ``91.08 + 4 w = 1.6 (13.08 + 2 h)``, that is
``w = 0.8 h - 17.538``. With the core area::

    (0.8 h - 18.618) (h - 1.62) = 5406
    0.8 h^2 - 19.914 h - 5375.8 = 0
    h = (19.914 + sqrt(19.914^2 + 4 x 0.8 x 5375.8)) / 1.6 = 95.36 um
    w = 0.8 x 95.36 - 17.538 = 58.75 um

Then everything is put on a grid. The height becomes an even number of rows
(0.27 um), so that an MX copy has its VDD and VSS rails where an R0 copy has
them. The width and the column channels become multiples of 0.432 um, which is
both eight sites and nine M5 tracks, so that every copy's pins land on the
top's M5 tracks. The central channel becomes 22 rows (11.88 um, within the
12 um limit on plain channels), and the side columns take what is left of a
1.6:1 die.

================ ======================================== ======================
Item             Arithmetic                               Value
================ ======================================== ======================
tile             136 x 0.432 um, 354 rows                 58.752 x 95.580 um
tile core        1068 sites x 348 rows                    57.672 x 93.960 um
core area                                                 5,418.9 um2
utilization      3,243.6 / 5,418.9                        59.9%
column channel   10 x 0.432 um                            4.320 um
central channel  22 rows                                  11.880 um
die height       1.08 + 2 x 95.58 + 11.88                 204.120 um
die width        1.6 x 204.12                             326.592 um
side column      (326.592 - 1.08 - 4 x 58.752 - 3 x 4.32) 38.772 um
                 / 2
================ ======================================== ======================

When the synthesized area moves by more than 1.5% of the core, the target check
fails and the outline is derived again in the same way.

Top floorplan
-------------

The top follows the data flow from west to east. The core keeps a margin of
two rows (0.54 um) inside the die on every side, because pdngen cannot join
rails that lie on the die edge.

=============================== ======================== ================ =========
Macro                           Lower-left corner (um)   Size (um)        Placement
=============================== ======================== ================ =========
``u_tile0`` to ``u_tile3``      x = 39.312 + 63.072 k,   58.752 x 95.580  R0
                                y = 0.540
``u_tile4`` to ``u_tile7``      x = 39.312 + 63.072 k,   58.752 x 95.580  MX
                                y = 108.000
feeder SRAMs (even, odd)        (0.540, 73.440),         16.720 x 21.600  MY
                                (0.540, 110.160)
composition table               (0.540, 28.080)          8.360 x 28.000   MY
reorder SRAMs (0, 1)            (309.332, 73.440),       16.720 x 21.600  R0
                                (309.332, 110.160)
=============================== ======================== ================ =========

Tile ``k`` stands in column ``k mod 4``. The SRAMs flank the two mouths of the
central channel, one above and one below, flush with the core edge, and their
pin edges face the logic strip of their column (the shipped SRAM views have all
pins on one edge). The composition table sits further south, toward the AHB-Lite
slave in the south-west corner. SRAM heights are multiples of 2.16 um, a common
multiple of the row height and the M4 pitch of their pins. Every macro keeps a
1.08 um halo without rows.

=============================================== ======== =========================
Pins                                            Layer    Place
=============================================== ======== =========================
``core_clk``, ``core_rst_n``                    M5       south edge, x = 1 to 2 um
``fab_clk``, ``fab_rst_n``, ``ahb_*``           M5       south edge under the west
                                                         column, x = 4 to 36.8 um
``in_valid``, ``in_data``, ``in_ready``         M4       west edge, north of the
                                                         feeder SRAMs
``out_ready``, ``out_valid``, ``out_data``      M4       east edge, south of the
                                                         reorder SRAMs
``scan_en``, ``scan_in``, ``scan_out``          M5       south edge under the east
                                                         column
=============================================== ======== =========================

The south edge is free only under the side columns, since the lower tiles
stand on the core's south edge. The power grid has M1 and M2 rails, M5 straps
every 5.4 um that pass over the SRAMs and join their M4 supply bars, M6 straps
every 5.4 um that join each tile's M5 straps, and M7 straps every 10.8 um, which
are the top's power pins for now. The M8 and M9 mesh of the bump map is not
built yet.

Tile pins
---------

Every signal pin is on the north edge, on M5. Both M3 and M5 run vertically in
ASAP7, so either can leave a north edge straight. We use M5 because the top
routes its channel buses on M4 to M7: it reaches an M5 pin with one via from
M6, and none of its wiring has to come down among the tile's own M1 to M4
routing. The tile's M5 straps end 1.08 um below the north edge, so they never
meet a pin.

========================================= ========================== ==============
Ports                                     Place on the north edge    Faces
========================================= ========================== ==============
``core_clk``                              middle (x = w / 2)         channel
``scan_in``, ``scan_en``, ``rst_n``,      2 um to w / 2 - 2 um,      feeder (west)
``ld_valid``, ``ld_addr``, ``ld_data``,   evenly, in this order
``adv``, ``bc_start``, ``bc_recip``
``amp_valid``, ``amp_tag``, ``amp_data``, w / 2 + 2 um to w - 2 um,  reorder (east)
``scan_out``                              evenly, in this order
========================================= ========================== ==============

Buses run from bit 0 in the west. The 90 inputs stand about 0.27 um apart and the
72 outputs about 0.36 um apart, every pin on an M5 track.

Tile power grid
---------------

VDD and VSS run on M1 rails with M2 followers under every cell row. Straps on M5
(0.12 um wide, VDD and VSS 0.072 um apart, a pair every 5.4 um) join the rails
through via stacks and are the tile's power pins. The top joins them from its
M6 straps. No tile metal lies above M5.

Top power grid
--------------

The top has the same rails, M5 straps every 5.4 um over its cell rows and every
1.08 um over the SRAMs, and M6, M7, M8 and M9 straps every 5.4 um over the whole
die. The M6 straps join each tile's M5 straps, and M8 and M9 form the mesh under
the bumps, with no signal on either. The widths, the bump map and the drop they
give are derived in "Clocking and power of dm_top".

Tile port budgets
-----------------

Every tile input goes straight to an edge register, and every output comes from
one, so the tile needs little of the period at its ports. The top needs more:
its distribution registers sit in the central channel and drive all eight tiles.
We give each side half the period (455 ps), counted from the mean clock arrival
at the tile's registers.

The worst input is a broadcast bit (``adv``, ``bc_recip``, ``bc_start``) or a
load bit from one register at the middle of the channel to the far pin of an
outer tile. The array is ``4 x 58.752 + 3 x 4.32 = 248.0 um`` wide, so that pin lies
about 124 um along the channel and 6 um across it.

======================================================= ============
Top's part of an input path (SS, LVT)                   Estimate
======================================================= ============
clock to output of the distribution register            50 to 75 ps
buffered fan-out to eight tiles over 130 um of M5/M6    about 120 ps
clock skew between the top's register and the tile's    up to 100 ps
total                                                   about 300 ps
budget                                                  455 ps
======================================================= ============

The tile then keeps ``909 - 455 - 27 = 427 ps`` (less setup) from its pin to
the edge register. The outputs are the mirror image: an ``amp_*`` register at
the tile's edge drives the pin, and the top's amplitude register in the channel
beside the tile takes the word after at most 60 um of wire, about 170 ps with
the skew. Both sides keep margin for hold buffers. The minimum delays are 0 on
both sides, so each side fixes its own hold.

=============================================== ======== ======== ========
Tile ports                                      Clock    -max     -min
=============================================== ======== ======== ========
``rst_n``, ``adv``, ``bc_*``, ``ld_*`` (input)  core_clk 455 ps   0
``amp_*`` (output)                              core_clk 455 ps   0
``scan_in``, ``scan_en``, ``scan_out``          core_clk 273 ps   0
every port in scan shift (10 ns)                core_clk 3000 ps  0
=============================================== ======== ======== ========

Scan chains
-----------

Every flop is a scan flop (SDFHx1 to SDFHx4, QN only, so each stage inverts),
except the two reset synchronizer flops of the top, which have an asynchronous
clear. Each clock's flops are split into bands of equal count by height, and
each chain runs through its band in 5 um strips from west to east, starting at
the north of the first strip. A chain never ends on the first stage of a
synchronizer. ``reports/scan_chains.rpt`` in each level's build folder lists
every chain in order.

====== ========== ============================================= =========
Level  Chain      Path                                          Flops
====== ========== ============================================= =========
tile   0, 1       ``scan_in[k]`` to ``scan_out[k]``             2,071 each
top    0 to 7     ``scan_in[k]``, 295 top flops on core_clk,    295 + 2 x 2,071
                  then chains 0 and 1 of ``u_tile<k>``, then
                  ``scan_out[k]``
top    8          ``scan_in[8]`` to ``scan_out[8]``, fab_clk    103
====== ========== ============================================= =========

``scan_en`` has a buffer tree of its own: a buffer for every 6 um bin of loads,
one for every 24 um bin of those buffers, and a root buffer. Every mode holds
``scan_en`` by case analysis, so neither the port buffering nor the repair
would buffer it. In the tile the tree has 156 leaf and 12 branch buffers for
the 4,142 flops and 47 clock gates.

Spare islands
-------------

Spare islands (doc/specification.rst, Release 1.3: spare cells) are placed
after global placement, on sites that ``flow/dm_tile/spares.tcl`` and
``flow/dm_top/spares.tcl`` find from the core, the rows, the macros' halos
and the placed cells. In the tile they sit on a 4 x 6 grid at the middles of
14.4 x 15.7 um squares, each on the free site nearest its middle, with
flops in alternate squares. At the top the script covers the top's own cells
and its ports: every 4 um bin of them must lie within 23 um of an island's
outline, 2 um inside the 25 um target to leave room for legalization. An
island on ``fab_clk`` comes first, at the middle of the AHB-Lite slave's
registers. Then the bin that the fewest sites reach is covered next, by the
site among them that reaches the most bins, so that the central channel is
covered from its ends. No island may overlap a macro with its halo, a
column channel or the skid buffer's cells (with 2 um around them). Islands
within 10 um of a register get flops in turn, and those that cover only
the ports get none.

Two steps cover the cells that the later stages add where global placement
put none. Each SRAM clock pin, taken at its halo's nearest edge, gets an
island at the nearest free site if none of the cover's islands reaches it,
since the tree stage puts a buffer and its padding chain at a pin that lies
over 20 um from the register tree (in release 1.4 the register file's and
both east SRAMs' clock pins got one each, 25 islands in all). Then every
stretch of row beyond 24.5 um of every island is blocked for placement,
around the taps and end caps and outside the column channels (989
blockages over 3,527 um2 on the placed top of release 1.4), so that hold
and clock buffers, and cells that a repair moves, stand within reach of an
island. The finishing stage removes the blockages before the fill, so the
released database has none and every row site holds a cell. Release 1.3's
build of ``ebcd004`` had neither step and 21 islands (runs/spare-cells.rst,
Third attempt). The lists below are of release 1.4's build.

The tables below list each island's outline and whether it has flops. They
are generated by ``make spare-list`` from the final databases, and the
comment at the head of each names the commit.

dm_tile:

.. include:: spares_dm_tile.rst

dm_top:

.. include:: spares_dm_top.rst

