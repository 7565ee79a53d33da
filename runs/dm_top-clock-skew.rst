dm_top clock skew: padding on global routes
===========================================

The earlier build missed the flat clock skew (``make check-clock-tree`` on
the final databases of commit ``c400e44``) at SS::

    flops          35823     426.5     537.2     110.7     373.4  lookup_entry[41]_reg/CLK .. u_tile7/...
    top             2367     426.5     493.2      66.7     373.4
    u_tile0         4182     485.0     523.6      38.6     414.5
    u_tile3         4182     495.8     534.4      38.6     423.9
    u_tile7         4182     498.6     537.2      38.6     426.2

The top's flops sat below the tiles' range, and three things put them there.
The tree stage had padded on placement parasitics, which read the top's early
branches about 28 ps late and the trunk about 35 ps early. The target was the
middle of the tile view's clock tree paths, and the view's longest path
(210.3 ps) is 22.4 ps short of what the flat check measures inside a tile
(232.7 ps), because the view is characterized at an ideal clock edge. And the
east region's root hung on column 3's net by 45 um of wire, which made tiles
3 and 7 the latest by 10 ps.

Tree-stage runs
---------------

All of these ran the tree stage alone on the placed database of the earlier
build (the old tile views), in ``build/dm_top/clk``, and read the arrivals
from global routes (``flow/dm_top/clock.tcl`` and ``clock_pad.tcl``).

================================== ================ ================ ============================
Run                                Top sinks (ps)   Tile pins (ps)   Outcome
================================== ================ ================ ============================
earlier build, placement           454.6 to 491.7   \                routed 426.5 to 493.2
parasitics
target follows the latest branch   541.5 to 590.8   343.9 to 361.3   tiles chased to 562.7 ps
target the tiles' latest flops,    493.1 to 556.8   321.2 to 322.3   tiles padded by 3 buffers
tiles padded in round 1 only
the same, with 22.4 ps for the     497.7 to 553.4   295.5 to 299.9   tiles padded by 2 buffers,
tile's clock edge                                                    148 delay buffers, kept
================================== ================ ================ ============================

With the global routes, the reorder's event register (512 flops behind one
clock gate) read 559 ps before any padding, against 471.6 ps for the tiles'
latest flops. A target that followed the latest top sink in every round
delayed the tiles again each round (559, 570 and 580 ps), and the latest
flops reached 590.8 ps of the 595 ps allowed. The tiles are now delayed only
in the first round, by whole delay buffers, and every later round pads the
top's branches up to the tiles' latest flops. One run in between added the
tiles' delay to a target that already contained it (617.5 ps); that was a
script error, corrected before the runs above. With the feed buffers the
tile pins lie within 1.1 to 4.4 ps of each other.

The route stage then stopped in detailed routing::

    [ERROR DRT-0222] Pin wire1867/Y is not visited by any guide
    [ERROR DRT-0222] Pin wire1869/Y is not visited by any guide

The tree stage's global routes had left their guides in ``4_cts.odb``
(11,490 nets). Two of those nets kept guides after the scan reorder left them
with a single pin, and the route stage's ``repair_design`` buffered them as
long wires whose buffers drive nothing. The tree stage now clears every
guide when it is done.

A hold margin of 35 ps at the top's global route, tried in the same run to
avoid the second detailed route of the ECO stage, took 3,659 endpoints into
repair (66 at 10 ps), most of them shift paths, and was dropped after 10
minutes.

Clean build
-----------

On the clean build (commit ``dd6315e``, the new tile views), the tree stage
read the top's core sinks at 492.2 to 537.1 ps on global routes, the tile
pins at 275.4 to 281.2 ps and the tiles' latest flops at 517.3 ps. Routed,
the whole tree came out earlier, the top by about 30 ps and the tile pins by
about 20 ps, and the ECO stage read::

    clock trim check, before: core_clk 2366 sinks, 461.2 to 508.1 ps
    clock trim check, before: tile pins 255.3 to 261.0 ps, tiles' latest flops 497.6 ps (pin + 240.0)
    flat skew estimate 61.2 ps (446.9 to 508.1 ps, top flops 461.2 to 508.1 ps, tiles from 446.9 ps)

The first attempt trimmed 16 branches anyway, since their latest sinks lay a
delay buffer below the target, and its detailed route stopped on DRT-1231
after 40 minutes. The trim now waits for an estimate above 80 ps. The flat
check (``make check-clock-tree``) has not run on these databases.
