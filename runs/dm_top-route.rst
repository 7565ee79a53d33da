dm_top: routing and ECO
=======================

Runs of ``make finish LEVEL=dm_top`` on the machine's 8 pinned threads.

The free scan enable at global route
------------------------------------

The flow's repair sessions lift the case analysis on ``scan_en`` so that the
shift paths get hold repair (``flow/common/open.tcl``). The enable's own
paths then count from its port budget at the core_clk mean arrival, through
the scan enable tree. At global route they read:

=========================================== ============== ==============
Worst setup path at global route            before repair  commit
=========================================== ============== ==============
scan_en to the AHB slave's flops (fab_clk)  -409.0 ps      ``9d9b888``
scan_en to ``u_tile3/scan_en`` (core_clk)   -297.5 ps      ``af69981``
functional (both set false for setup)       -29.2 ps       ``283cbe6``
=========================================== ============== ==============

The earlier top runs had started detailed routing from a worst slack of
-400 ps for that reason (``route_start_slack``), which also hid the
functional paths. Sign-off never times these paths: ``scan_en`` is held at 0
in the functional mode and at 1 in the shift mode. From ``283cbe6`` the flow
sets them false for setup in its own sessions (``free_port_setup_false`` in
``flow/dm_top/setup.tcl``), and detailed routing starts from the common
bound of -20 ps.

Routing at ``283cbe6``
----------------------

From ``4_cts.odb`` (setup +22.6 ps, hold +9.2 ps after the tree's hold
repair, which added 1,761 buffers, most of them at the composition table's
write pins): global route without overflow, setup -29.2 ps before repair and
+38.3 ps after it, hold +7.1 ps. Detailed routing took 45.6 minutes and four
passes to 0 violations (5,631 after the first). The stage took 49 minutes.
On the extracted routed database the flow read setup +62.6 ps and hold
-13.9 ps (``out_ready`` into ``u_broadcast.port_ready_reg``, FF), with four
pins over the 320 ps data slew limit. There is no repair round after
detailed routing at the top (``flow/dm_top/route.tcl``): repair_timing
-setup had stopped there with RSZ-0074 on a scan enable leaf net.

Sign-off pre-check of the routed database
-----------------------------------------

``signoff run`` with a copy of ``signoff/dm_top.toml`` that names
``5_route.odb`` (``--only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,crossings,structure``)
passed sdc, constrained, exceptions, corners, parasitics, crossings and
structure, and failed:

- slack: hold at TT and FF, -13.9 ps worst, 19 endpoints at FF (the ECO's
  hold repair);
- electrical: four data pins over 320 ps at SS (the ECO's repair_design);
- clocks: 24 register clock pins over the 60 ps clock slew at TT, worst
  81.5 ps at ``u_feeder.in_data_q[14]_reg/CLK``.

The clock slews came from three leaf nets whose far loads lay 15 to 30 um
from their driver: the feeder's input registers along the west edge
(BUFx12f, 16 loads, the far 14 about 26 um away), the AHB request word
(BUFx12f, 30 um) and the reorder's read capture behind a BUFx4 delay buffer
that also drives an SRAM clock pin. The ECO round (``flow/dm_top/eco.tcl``)
now gives each group of far loads its own BUFx12f, before the electrical and
hold repairs.

Leaf split bound and the scan enable paths
------------------------------------------

The split round picks its nets at SS, where the far clock pins of those
three nets read 73 to 117 ps, so a bound of 60 ps there takes them with
margin. It also takes one more net, the core reset synchronizer's, at
60.0 ps. With the split alone, the BUFx4 delay buffer still kept its near
flop at 68.2 ps (TT), since it drove the 15 um of wire to the new buffer.
Such a driver is now raised to a BUFx12f.

The RSZ-0074 stop after detailed routing was on a scan_en leaf net whose
global route reached only one of its seven pins.

With scan_en free in the repair sessions, its paths into the flops' SE pins
and the tiles' scan_en pins counted from the port's budget at the core_clk
mean arrival and missed the functional period by up to 300 ps (core_clk)
and 400 ps (the 909 ps bound into fab_clk). The flow sets them false for
setup (``free_port_setup_false``) and keeps their hold timed.
