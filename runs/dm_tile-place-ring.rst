dm_tile placement after the slot ring split
===========================================

The tile's RTL now gives each matcher, the slot state and the packer its own
copy of the one-hot slot ring, so that no ring flop drives a 600-load tree.
We ran synthesis, floorplan and placement again with the same flow
(``make place LEVEL=dm_tile``). Timing is at SS with ideal clocks, OCV derates
and 27 ps of setup uncertainty.

The worst path is now the level-1 Booth digit, from the broadcast's
``bc_start_q_reg`` through 20 cells to
``u_level1.u_booth.g_digit[7].middle_reg/D``::

    849.8   data arrival time
    859.3   data required time
      9.4   slack (MET)

============================ ============== ==============
Figure                       single ring    ring per user
============================ ============== ==============
flops                        4,142          4,182
setup WNS (ps)               -2.7           +9.4
setup TNS (ps)               -12.1          0.0
hold WNS (ps)                +8.3           +8.6
cell area (um2)              3,183.8        3,200.9
utilization                  58.8%          59.1%
============================ ============== ==============

The 40 extra flops cost 17 um2. The placement is deterministic: the same
figures came out twice, once before and once after the flow scripts were
extended for the later stages.
