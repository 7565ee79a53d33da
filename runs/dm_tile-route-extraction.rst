dm_tile routing and in-session extraction
=========================================

The first routing of the tile (``flow/common/route.tcl``) met timing and
routed clean, but took 99 minutes, a third of them in a second detailed route
that should have been small.

Global routing on M2 to M5 with a layer adjustment of 0.25 ended without
overflow::

    M2              127600         57549           45.10%             0 /  0 /  0
    M3              192750         90941           47.18%             0 /  0 /  0
    M4              147771         19466           13.17%             0 /  0 /  0
    M5              142262          9896            6.96%             0 /  0 /  0

Setup was -16.4 ps on global-route parasitics and +4.8 ps after repair, so
detailed routing started. It took 56 minutes (6,905, 808, 591, 21 and 0
violations after its five passes). On extracted parasitics setup was +28.6 ps
and hold +7.2 ps, under the 10 ps margin, so one repair round followed: 31
hold buffers and 58 nets to route again. The detailed router then found 866
violations in its first pass and needed 33 minutes to clear them.

Extraction ran in the routing session itself, and ``extract_parasitics``
drops the router's patches from the database in memory, so the second route
had to mend the whole tile, not 58 nets. Extraction now runs in a session of
its own on a copy of the database (``flow/common/extract.tcl``), and the
routing session only reads the SPEF for each corner.

=============================== ============== ==============
Figure                          global route   routed
=============================== ============== ==============
setup WNS (ps)                  +4.8           +28.8
hold WNS (ps)                   +10.0          +8.9
router violations               \              0
cell area (um2)                 \              3,451.4
utilization                     \              63.7%
=============================== ============== ==============

Clock arrivals on the extracted tree (``reports/5_route_clock.rpt``)::

    corner   registers      min     mean      max   spread port_offset
    SS            4182    203.1    221.6    241.7     38.6       17.8
    FF            4182    115.5    130.2    146.4     30.9       16.3

The rerun with the separate extraction is recorded in dm_tile-release.rst.
