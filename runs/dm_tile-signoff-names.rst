dm_tile first sign-off: net names
=================================

The first whole sign-off run of the tile (``signoff run signoff/dm_tile.toml
-j 8``, 10.6 minutes) took the database of the first routing, finished with
fill and streamed. Timing, clocks, routing, DRC and LVS passed at once::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

Everything that reads the final netlist failed on one name::

    ERROR equiv        ... final.v:84832: ERROR: Cannot add cell `\scan_enable_branch_0'
                       because a signal with the same name was already created ...
    FAIL  parasitics   165 of 21761 loaded nets have no or partial parasitics
                       (unrouted or open?): scan_enable_leaf_3, scan_enable_leaf_4, ...

The scan enable tree built at placement named each buffer and the net that
it drives alike. Verilog readers refuse that, and SPEF readers take the
net's internal nodes (``scan_enable_leaf_100:53``) for pins of the buffer, so
those nets lost their parasitics. The branch nets are now named
``<buffer>_net``, and ``check_names`` stops the placement and finishing
stages on any net named like an instance. On this database it reported::

    166 nets are named like instances: scan_enable_leaf_3 scan_enable_leaf_4 ...

Two more faults came up on the way, in the stages themselves. Fill stopped
with ``[ERROR DPL-0050] No fillers found for SLVTN``: the fillers are now
taken in both flavors. The ECO stage crashed in ``sta::CheckFanouts::check``
when it counted fanout violations; neither the kit nor the constraints set a
fanout limit, and the stage no longer counts them.

The bench on the synthesized netlist fails from two of its starts, seed2 and
all ones, at time 0::

    %Error: dm_broadcast.sv:115: Assertion failed in dm_top_tb.dut.u_broadcast: 'assert' failed.

That assertion belongs to the broadcast in the top's RTL, which the tile's
bench runs as it stands, and it fires before any tile output is read.

=============================== ==============
Figure (sign-off)               first run
=============================== ==============
setup slack, func SS (ps)       +28.8
hold slack, func and shift FF   +8.9
clock latency, SS (ps)          203
clock skew (ps)                 37.5
port skew (ps)                  19.3
clock slew, TT (ps)             26.9
router violations               0
DRC violations                  0
utilization                     64.3%
=============================== ==============
