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

Stage times
-----------

Wall times from the stage logs, with 12 threads at both levels (the tile's
sign-off run went alongside the top's flow):

========== ===== ====================================================
Stage      Tile  Top
========== ===== ====================================================
synthesis  0.5   1.8
floorplan  0.5   1.5
placement  2.7   2.3
tree       2.3   2.6
routing    88.5  50.5
ECO        1.3   stopped at 40 min (``dd6315e``); over 60 min at
                 ``508aad8``, not finished
finish     1.2   \
views      1.5   \
sign-off   23    \
========== ===== ====================================================

Results
-------

``dm_tile`` (commit ``dd6315e``, sign-off run with ``--record``)::

    SIGNOFF PASS dm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock check was not applicable because the clean checkout had no copy of
the locked limits beside it. The tile's ``--release`` run on the same
database at commit ``c106a64``, with the lock beside it, ended::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

================================ ===================== =====================
Figure (dm_tile)                 Earlier build         Clean build
                                 (``5c2a53b``)         (``dd6315e``)
================================ ===================== =====================
setup, func, SS                  +28.8 ps              +13.6 ps
hold, FF                         +8.9 ps               +9.9 ps
cells at synthesis               21,386                21,370
logic cells                      19,501                19,491
cell area                        3,451.4 um2           3,464.4 um2
wire length                      103,516 um            102,173 um
static IR drop                   0.26%                 0.27% (1.87 mV)
clock slew, TT                   26.9 ps               26.9 ps
power (workload)                 8.14 mW               8.14 mW
================================ ===================== =====================

``dm_top`` up to the ECO stage: the tree stage's global-route estimate put
the top's 2,366 core sinks at 492.2 to 537.1 ps and the tile pins at 275.4 to
281.2 ps, with the tiles' latest flops at 517.3 ps. Global routing read
-13.5 ps of setup before repair and +37.8 ps (hold +10.0 ps) after it, and
detailed routing ended with 0 violations at setup +61.1 ps and hold -1.4 ps
on extracted parasitics. The ECO stage's estimate of the flat skew on those
parasitics::

    flat skew estimate 61.2 ps (446.9 to 508.1 ps, top flops 461.2 to 508.1 ps, tiles from 446.9 ps)
    no trim: the estimate is within 80 ps

Its repair round then split 10 clock leaves on 6 nets and added 78 hold
buffers for 72 endpoints. The own scripts ran on the tile's databases only:
the SLVT share of the final tile is 3.5% (777 of 22,127 cells), and the
placed targets of both levels pass but one (``make check``): the top's
power grid check expected M7 as the grid's top layer, while the top's mesh
ends on M9 by design, and the script now expects M9.
