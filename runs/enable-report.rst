Enable report
=============

``make flat-timing`` (``scripts/flat_timing.tcl``, which writes
``build/checks/flat_timing/final/enable.rpt``) on the clean build's final
netlists and parasitics of both levels (``SOURCE=final``, commit
``3bec969``, runs/clean-build.rst): the advance enable ``adv``, the broadcast
reciprocal ``bc_recip`` and the group start ``bc_start``, from the top's
distribution registers to each tile's edge registers (their D pins), in
functional mode at SS and FF. Arrivals count from the ``core_clk`` edge at
the port, clock tree included. All figures in ps, copied from the report.

The script's summary lines::

    PASS flat_enable SS: adv, bc_recip, bc_start at u_tile0 to u_tile7, setup 339.2 ps (bc_recip at u_tile3), hold 175.4 ps (bc_recip at u_tile0), latest arrival spread adv 93.3, bc_recip 147.2, bc_start 206.6 ps
    PASS flat_enable FF: adv, bc_recip, bc_start at u_tile0 to u_tile7, setup 554.5 ps (bc_recip at u_tile3), hold 78.1 ps (bc_recip at u_tile0), latest arrival spread adv 35.4, bc_recip 137.7, bc_start 136.9 ps

Per tile (``adv``; the report gives the same table for ``bc_recip``, 16
endpoints a tile, and ``bc_start``):

======== ======== ======= ======== ======= ======== ======= ======== =======
Tile     SS setup SS hold SS early SS late FF setup FF hold FF early FF late
======== ======== ======= ======== ======= ======== ======= ======== =======
u_tile0  444.2    261.8   728.4    842.1   658.5    128.4   428.8    487.5
u_tile1  450.3    256.2   723.2    836.3   665.0    122.7   423.3    481.3
u_tile2  484.9    241.4   709.2    820.8   694.6    106.8   409.0    465.1
u_tile3  549.9    187.4   656.4    748.8   702.5    95.2    397.4    452.1
u_tile4  444.8    261.3   727.9    841.5   659.1    128.0   428.2    486.8
u_tile5  450.8    255.8   722.8    835.9   665.5    122.3   422.9    480.8
u_tile6  484.4    242.0   709.8    821.4   694.0    107.3   409.6    465.7
u_tile7  549.6    187.6   656.7    749.1   702.2    95.4    397.7    452.4
======== ======== ======= ======== ======= ======== ======= ======== =======

Worst and spread over the eight tiles:

========== ======== ======= ============== ======== ======= ==============
Signal     SS setup SS hold SS late spread FF setup FF hold FF late spread
========== ======== ======= ============== ======== ======= ==============
adv        444.2    187.4   93.3           658.5    95.2    35.4
bc_recip   339.2    175.4   147.2          554.5    78.1    137.7
bc_start   355.1    180.7   206.6          583.8    82.7    136.9
========== ======== ======= ============== ======== ======= ==============

The worst ``adv`` setup path at SS, to tile 0 (its last lines)::

    460.4  tile_adv_reg/CLK, clock network delay (propagated)
    667.4  place1417/Y (BUFx2), fanout 6, slew 161.3
    690.8  u_tile0/hold2338/A
    842.1  u_tile0/adv_q_reg/D, after six buffers in the tile (four hold buffers)
    1286.3 data required time
    444.2  slack (MET)

The enable leaves the top's register at about 460 ps and reaches every
tile's edge register with 444.2 ps of setup and 187.4 ps of hold left at
SS. The spread of its arrival over the tiles (93.3 ps at SS) holds the wire
and buffers after the top's register as well as the clock's arrival at each
tile, as the report says of all its arrivals. The freeze bound, the number of steps a tile
makes after a fall of ``out_ready``, is measured by simulation
(runs/backpressure.rst), not here.
