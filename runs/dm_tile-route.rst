dm_tile routing
===============

The tile routes on M2 to M5 (``flow/common/route.tcl``). Global routing with a
layer adjustment of 0.25 ended without overflow::

    M2              127600         57549           45.10%             0 /  0 /  0
    M3              192750         90941           47.18%             0 /  0 /  0
    M4              147771         19466           13.17%             0 /  0 /  0
    M5              142262          9896            6.96%             0 /  0 /  0

Setup was -16.4 ps on global-route parasitics and +4.8 ps after repair, so
detailed routing started. Its five passes left 6,905, 808, 591, 21 and 0
violations, in 56 minutes. On extracted parasitics setup was +28.6 ps and
hold +7.2 ps, under the 10 ps margin, so one repair round followed: 29 hold
buffers, with 58 nets to route again. The detailed
router then found 866 violations in its first pass, and needed 33 minutes to
clear them.

Extraction had run in the routing session, and sign-off's notes say that
``extract_parasitics`` drops the router's patches, so we first took that for
the cause and moved extraction into a session of its own
(``flow/common/extract.tcl``), on a copy of the database. The rerun gave the
same passes to the violation (866, 25, 13 and 0), so extraction was not the
cause. The likelier one, not checked, is that the new buffers land under
wires that are already there, whose nets must then move. The separate
extraction stays, since the database in memory then always holds the router's
own result.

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

The whole routing stage took 99 minutes the first time and 116 minutes the
second, on a machine shared with other runs.
