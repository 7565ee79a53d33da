dm_tile release
===============

With the scan enable nets renamed, the tile was built again from synthesis to
its views (``make views LEVEL=dm_tile``, 126 minutes on the shared machine).
Placement, the tree and routing gave the same figures as before, to the
tenth of a picosecond, and the ECO stage found nothing to do
(``reports/7_eco.rpt``)::

    before: setup_ps 28.8 hold_ps 8.9 slew 0 capacitance 0
    nothing open: the routed database passes on unchanged

Finishing filled every free site (70,011 fillers), streamed the GDS with the
kit's cell layouts as instances and extracted ``6_final.spef``. The views
were each written in a session with one corner, from the extracted database
and a copy of the constraints without ``set_driving_cell``, with scan_en free.

The whole sign-off run with ``--record`` (15 minutes) ended with::

    SIGNOFF OPEN dm_tile (not signed off): 24 passed; open: gatesim, structure; ...

It passed every layout, timing and deck check. What stays open is on the
pending list: the gate-level bench stops at time 0 on two
assertions of the top's RTL (``dm_broadcast.sv:115`` from the seed2 start,
``dm_ahb_slave.sv:246`` from all ones), and ``bc_recip[16]`` is an unread
input, since the tile uses the reciprocal's low 16 bits only.

=============================== ============== ==============
Figure (sign-off)               first run      release
=============================== ============== ==============
setup slack, func SS (ps)       +28.8          +28.8
hold slack, func TT (ps)        +16.5          +16.5
hold slack, FF, func/shift (ps) +8.9           +8.9
clock latency SS / TT / FF (ps) 203/150/120    203/150/120
clock skew (ps)                 37.5           37.5
port skew (ps)                  19.3           19.3
clock slew, TT (ps)             26.9           26.9
power (mW)                      not run        8.14
IR drop                         not run        0.26% (1.8 mV)
parasitics                      165 nets short all annotated
router / DRC violations         0 / 0          0 / 0
utilization                     64.3%          64.3%
=============================== ============== ==============

The latencies are sign-off's mean register arrival, midway between the
early and late paths. The views give the top these figures at the tile's
pins (first table entry, smallest slew and load):

============================== ======== ======== ========
Arc                            SS       TT       FF
============================== ======== ======== ========
core_clk to amp_valid (ps)     318.9    232.9    184.9
adv setup (ps)                 -58.0    -50.5    -46.5
adv hold (ps)                  85.6     69.3     61.0
ld_valid hold (ps)             90.0     73.2     64.5
============================== ======== ======== ========

Not checked here: flat timing of the tile inside the top, and the top's use
of these views.

Second release run
------------------

Two items of the first release run were answered without a new tile layout:
the top's RTL checks are now qualified by the reset pins (commit
``5c2a53b``, doc/verification.rst), and ``bc_recip[16]`` is listed under
``[[allow]]`` in ``signoff/dm_tile.toml`` with its reason. The tile's
netlist is byte-identical to the one before, so every stage of the tile
stood. The whole run, ``signoff run signoff/dm_tile.toml -j 4 --record``
(22 minutes, commit ``5c2a53b``), ended with::

    SIGNOFF PASS dm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

gatesim passed 22 of 22 (both netlists, eleven tests, three random starts
and all ones), structure 7 of 7 with the one listed unread input, and
every figure of the table above is unchanged. Coverage 100% of lines and
branches, mutants 30 of 30 and 20 of 20 (``build/signoff/dm_tile/report.json``).

