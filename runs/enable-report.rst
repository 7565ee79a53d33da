Enable report
=============

``make flat-timing`` (``scripts/flat_timing.tcl``, which writes
``build/checks/flat_timing/final/enable.rpt``) on the final netlists and
parasitics of both levels (``SOURCE=final``), within ``make signoff`` at
commit ``d9a48b5`` from an empty build folder (runs/clean-build.rst, From
an empty folder), the build of release 1.0. The earlier build at
``50d6dd5`` gave the same report, figure for figure. It covers the advance
enable ``adv``, the broadcast reciprocal ``bc_recip`` and the group start
``bc_start``, from the top's distribution registers to each tile's edge
registers (their D pins), in functional mode at SS and FF. Arrivals count
from the ``core_clk`` edge at the port, clock tree included. All figures in
ps, copied from the report. The earlier version of this record, from the
top of commit ``3bec969``, read ``adv`` setup 444.2 ps and a spread of
93.3 ps at SS. Between the two, the ECO stage placed 445 hold buffers in
the top, and on the worst ``adv`` path the output slew of ``place1417``
rose from 161.3 ps to 190.7 ps; no cause beyond that was read.

The script's summary lines::

    PASS flat_enable SS: adv, bc_recip, bc_start at u_tile0 to u_tile7, setup 330.4 ps (bc_recip at u_tile3), hold 175.9 ps (bc_recip at u_tile0), latest arrival spread adv 111.8, bc_recip 155.9, bc_start 212.2 ps
    PASS flat_enable FF: adv, bc_recip, bc_start at u_tile0 to u_tile7, setup 546.1 ps (bc_recip at u_tile3), hold 79.2 ps (bc_recip at u_tile0), latest arrival spread adv 47.7, bc_recip 146.0, bc_start 149.0 ps

Per tile (``adv``; the report gives the same table for ``bc_recip``, 16
endpoints a tile, and ``bc_start``):

======== ======== ======= ======== ======= ======== ======= ======== =======
Tile     SS setup SS hold SS early SS late FF setup FF hold FF early FF late
======== ======== ======= ======== ======= ======== ======= ======== =======
u_tile0  422.0    280.2   747.3    864.7   645.3    140.3   441.0    501.1
u_tile1  431.7    270.9   738.3    855.2   655.9    130.9   431.8    490.6
u_tile2  471.5    251.4   720.7    835.8   690.2    110.8   414.0    470.6
u_tile3  546.5    189.7   659.4    752.9   701.5    96.1    398.7    453.4
u_tile4  422.5    279.8   746.7    864.1   645.8    139.9   440.5    500.4
u_tile5  432.1    270.6   737.9    854.8   656.4    130.5   431.3    490.2
u_tile6  470.7    252.1   721.4    836.6   689.4    111.5   414.7    471.4
u_tile7  546.2    190.0   659.7    753.3   701.2    96.4    399.1    453.8
======== ======== ======= ======== ======= ======== ======= ======== =======

Worst and spread over the eight tiles:

========== ======== ======= ============== ======== ======= ==============
Signal     SS setup SS hold SS late spread FF setup FF hold FF late spread
========== ======== ======= ============== ======== ======= ==============
adv        422.0    189.7   111.8          645.3    96.1    47.7
bc_recip   330.4    175.9   155.9          546.1    79.2    146.0
bc_start   349.5    180.8   212.2          571.8    82.7    149.0
========== ======== ======= ============== ======== ======= ==============

The worst ``adv`` setup path at SS, to tile 0 (its last lines)::

    462.0  tile_adv_reg/CLK, clock network delay (propagated)
    680.1  place1417/Y (BUFx2), fanout 6, slew 190.7
    711.2  u_tile0/hold2338/A
    864.7  u_tile0/adv_q_reg/D, after six buffers in the tile (four hold buffers)
    1286.7 data required time
    422.0  slack (MET)

The enable leaves the top's register at about 462 ps and reaches every
tile's edge register with 422.0 ps of setup and 189.7 ps of hold left at
SS. The spread of its arrival over the tiles (111.8 ps at SS) holds the wire
and buffers after the top's register as well as the clock's arrival at each
tile, as the report says of all its arrivals. The freeze bound, the number of steps a tile
makes after a fall of ``out_ready``, is measured by simulation
(runs/backpressure.rst), not here.
