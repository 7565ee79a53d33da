dm_top: power grid to M9 and its static drop
============================================

The first top grid ended on M7 with pins on the M7 straps, and the M8 and M9
mesh under the bumps was missing. We built the mesh on the placed top and ran
OpenROAD's drop analysis on each variant, with the sign-off tool's sheet and
cut resistances set on the layers, the assumed bumps as the only sources
(``flow/dm_top/bumps.tcl``), 10 mW for each tile, 3 mW for each SRAM, 1 mW for
the table and the cells' own power at 10% activity: 98.6 mW at TT, 0.70 V.

Cause
-----

The first mesh (M7 and M8/M9 every 10.8 um) read 2.31% on VDD and 5.97% on
VSS. The worst VSS points were cells on the lowest row of the central channel::

    u_reorder.u_write.u_channel_gate.u_icg,VSS,M1,90.9900,97.2000,0.041795

The rail at ``y = 97.2`` is the first one beyond the tiles' 1.08 um row halo,
and the grid kept the same halo from the macros, so the channel's M5 straps
began at 97.717 and never met it. That rail, and its twin at the top of the
channel, were fed along their M1 and M2 followers from the side columns. The
SRAMs came next: their 0.096 um M4 supply bars met a core strap only every
5.4 um.

Fix
---

The core grid keeps half the halo (0.54 um) from every macro, M5 straps every
1.08 um cross each SRAM, and M7, M8 and M9 straps stand every 5.4 um.

========================================================== ====== ======
Grid                                                       VDD    VSS
========================================================== ====== ======
M7 and M8/M9 every 10.8 um, macro halo 1.08 um             2.31%  5.97%
the same with half the halo and SRAM straps every 2.16 um  1.97%  2.35%
M8 and M9 every 5.4 um                                     1.64%  1.60%
and SRAM straps every 1.08 um                              1.64%  1.53%
and M7 every 5.4 um (kept)                                 1.43%  1.33%
the kept grid with 0.288 um M7 straps                      1.52%  1.49%
========================================================== ====== ======

The kit's DRC deck, run on M4 to M9 of the kept grid streamed from its DEF,
gave only the via enclosure markers V4.M5.AUX.2 (2), V5.M6.AUX.2 (16),
V6.M7.AUX.2 (28) and V7.M8.AUX.2 (147), counted by via cell. Without the cut
pitches it also gave V6.S.1-2-3 in 52 via cells.

Not checked
-----------

The tile's real power comes from its own sign-off run, and the SRAMs' from
the limits file; the 10 mW a tile is an estimate. The drop was not run on the
routed top here, only at sign-off.
