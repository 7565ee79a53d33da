Integration notes
=================

Lacebark-DM is delivered as one hard macro, ``dm_top``, which turns the
scrambled payload of the transmit path into PAM8 amplitude indices at eight
amplitudes per ``core_clk`` cycle. It contains eight placed copies of the
hardened tile ``dm_tile``, the top-level logic and five SRAMs, and it stands
between the framer on its west side and the FEC encoder on its east side.

Release 1.5 is signed off and handed off (doc/release.rst, Release 1.5).
It has the design and interface of release 1.4, which added two mends at the
reset boundaries (Core reset and Fabric reset, below), and comes from one
clean build of commit ``86e57cb``. ``make handoff`` on that build wrote the
views, and its load test passed in 8 of 8 sessions. Release 1.4
(``8b5daba``) was signed off, but its views failed the load test and were
not handed off. Release 1.3 (``ebcd004``) added the spare cells (Spare
cells, below) but is not signed off, since its top's spare reach failed.

Each figure below names the run it comes from. Release 1.2 (doc/release.rst,
Release 1.2) was signed off from ``make signoff`` on a clean clone of
commit ``290d12a`` with an empty build folder, both levels from synthesis
to GDS and the sign-off runs of both levels (runs/power-recovery.rst,
Clean build of 290d12a). Release 1.2 keeps the interface of 1.0 and 1.1:
the outline, the pins, their order and layers, the port budgets and,
within 5 ps, the mean clock arrivals. Figures that 1.2 changed are given
for each release; the others come from the build of release 1.0
(``make signoff`` at commit ``d9a48b5``; runs/clean-build.rst, From an
empty folder) and were not changed by 1.1 or 1.2.

Pins
----

The macro is a 326.592 x 204.120 um rectangle (1.6:1). Its pin sides assume
that it is placed unrotated, with the framer to the west, the encoder to the
east and the end of the DSP's clock spine at the south-west corner. Signal
pins are 0.024 um wide and 0.2 um deep, on M5 along the south edge and on M4
along the west and east edges. ``place_pin_row`` in
``flow/dm_top/floorplan.tcl`` spreads each group evenly over its stretch of
edge.

The rows below run west to east along the south edge and south to north along
the west and east edges, and a bus starts with bit 0 at the first
coordinate given. The coordinates are pin centres, read from the hand-off LEF of
release 1.0 (``dm_top.lef``, 25 pins compared), where they equal the
earlier build's. In the hand-off LEF of release 1.2 the first and last
pin of each row (36 pins) sit at the same centres and on the same layers,
and the outline is the same; the sign-off runs of 1.2 held every pin, the
pin order and the outline to the 1.1 interface (``frozen``, 4 of 4 at
both levels).

==================== === ===== ===== ==========================
Port                 Dir Edge  Layer Pin centres (um)
==================== === ===== ===== ==========================
``core_clk``         in  south M5    x = 1.020
``core_rst_n``       in  south M5    x = 1.980
``fab_clk``          in  south M5    x = 3.996
``fab_rst_n``        in  south M5    x = 4.332
``ahb_hsel``         in  south M5    x = 4.716
``ahb_htrans[1:0]``  in  south M5    x = 5.052 to 5.388
``ahb_hwrite``       in  south M5    x = 5.724
``ahb_hsize[2:0]``   in  south M5    x = 6.108 to 6.780
``ahb_hburst[2:0]``  in  south M5    x = 7.116 to 7.836
``ahb_hprot[3:0]``   in  south M5    x = 8.172 to 9.228
``ahb_haddr[11:0]``  in  south M5    x = 9.564 to 13.404
``ahb_hready``       in  south M5    x = 13.740
``ahb_hwdata[31:0]`` in  south M5    x = 14.124 to 24.924
``ahb_hreadyout``    out south M5    x = 25.260
``ahb_hresp``        out south M5    x = 25.596
``ahb_hrdata[31:0]`` out south M5    x = 25.980 to 36.780
``scan_en``          in  south M5    x = 289.836
``scan_in[8:0]``     in  south M5    x = 291.756 to 307.212
``scan_out[8:0]``    out south M5    x = 309.132 to 324.588
``in_valid``         in  west  M4    y = 139.740
``in_data[31:0]``    in  west  M4    y = 141.468 to 194.412
``in_ready``         out west  M4    y = 196.140
``out_ready``        in  east  M4    y = 19.980
``out_valid``        out east  M4    y = 22.668
``out_data[15:0]``   out east  M4    y = 25.356 to 65.436
==================== === ===== ===== ==========================

The macro routes its signals on M2 to M7. M8 and M9 hold the power mesh and
nothing else, and the supply pins are on M9 (see Power below). What each port
does is given in the interface description (Lacebark-DM interface, Top-level
ports).

Clocks and port timing
----------------------

``core_clk`` runs at 909 ps and ``fab_clk`` (HCLK of the AHB-Lite port) at
2.5 ns, and the two are asynchronous. Both run at 10 ns in scan shift. All
crossings between them are inside the macro.

``core_clk``'s period must not exceed ``fab_clk``'s, because the seven-cycle
settle wait after a fabric reset relies on it. With ``fab_clk`` at 2.5 ns and
``core_clk`` slower than about 4 ns, a core read cut by a fabric reset of the
shortest length can answer late. Its answer then completes the first access
after the release, which returns the cut read's word in place of its own.
Either clock may be stopped while no register access is in progress and
neither reset is asserted.

The port budgets count from the mean clock arrival at the macro's registers
on that clock, not from the clock pin. The framer's and the encoder's flops
that face the macro must therefore see each ``core_clk`` edge with the same
latency after the macro's ``core_clk`` pin, and the AHB master's flops must
see ``fab_clk`` with the latency of the macro's ``fab_clk`` registers. These
are the latencies that the sign-off runs measured. Sign-off takes each
register's arrival midway between its early and late path, with the 5%
derates, counts it from the clock pin and averages over the top-level
registers (the tiles' and the SRAMs' clock pins are not counted). The shift
mode reads the same.

============ ====== ============= =============
Clock        Corner Release 1.0   Release 1.2
                    and 1.1 (ps)  (ps)
============ ====== ============= =============
``core_clk`` SS     442.9         445.1
``core_clk`` FF     271.2         266.6
``fab_clk``  SS     142.3         140.6
``fab_clk``  FF     83.7          82.6
============ ====== ============= =============

The runs are the top's whole sign-off runs in ``make signoff`` at
``d9a48b5`` and at ``290d12a`` (their reports' ``clock_arrival`` figures;
at TT 334.2 and 105.1 ps in 1.0, 331.7 and 103.8 ps in 1.2). Release 1.2
keeps each mean within 5 ps of 1.0's, a goal of its sign-off run, so a
neighbour balanced to the 1.0 figures stays within 5 ps of the mean; the
figures of 1.2 are the ones its budgets count from, and its hand-off SDC
names them. In 1.0 the top's registers on port paths lay within 21.5 ps
of the mean at SS. As an example, at SS the framer's launching flops must
take a ``core_clk`` edge 445.1 ps after that edge is at the macro's pin
(442.9 ps in 1.0 and 1.1), and ``in_data`` must then reach the macro's pin
within the next 364 ps.

The budgets hold for a neighbour clocked at the mean. A neighbour
clocked earlier loses the difference from its share on the macro's outputs,
and must add it as minimum delay on its outputs to keep the macro's hold.
A neighbour clocked later loses it on its outputs, and its inputs from the
macro need that much more hold margin on its side. A framer or encoder clocked
at the pin, with no latency, is off by more than its whole input budget. The design review
(R2-2) gives the reason for counting from the mean.

Counted over every ``core_clk`` flop, the tiles' included, the mean lies
earlier: in 1.0, 422.3 ps at SS and 267.0 ps at FF on the clean build before its
last ECO ("Clocking and power of dm_top", Flat hold). The top's ECO stage
repaired the hold of the ``core_clk`` inputs for a minimum delay counted
20 ps before the mean above, so a framer clocked up to about 20 ps before
that mean still meets the macro's hold with its outputs' own minimum delay
at 0.

Each budget below is the neighbour's part of the period. For an input it runs
from the clock edge at the mean arrival to the data at the pin. For an output
it runs from the pin to the neighbour's capturing edge, its setup included.
All minimum delays are 0, and each side fixes its hold.

======================================== ========= ======== ==================
Ports                                    Clock     Budget   Note
======================================== ========= ======== ==================
``in_valid``, ``in_data``, ``in_ready``  core_clk  364 ps   both ways
``out_ready``, ``out_valid``,            core_clk  455 ps   both ways
``out_data``
``ahb_*``                                fab_clk   1.1 ns   both ways
``fab_rst_n``                            fab_clk   750 ps   30% of the period
``scan_en``, ``scan_in[7:0]``,           core_clk  273 ps   30% of the period
``scan_out[7:0]``
``scan_in[8]``, ``scan_out[8]``          fab_clk   750 ps   30% of the period
other ports in scan shift                its clock 3 ns     30% of 10 ns
``core_rst_n``                           async     909 ps   from the pin, no
                                                            hold check; held
                                                            high in scan shift
======================================== ========= ======== ==================

The macro was timed with a ``BUFx4_ASAP7_75t_L`` driving each input, the
clocks included, and 5 fF on each output. A weaker driver or a heavier load
at the chip takes its extra delay from the neighbour's share. The constraints
are ``constraints/dm_top.func.sdc`` and ``constraints/dm_top.shift.sdc``.

Flow control
------------

An output beat leaves on a rising edge where ``out_valid`` and ``out_ready``
are both 1. The whole core advances on one enable, taken from ``out_ready``
three cycles earlier, so ``out_ready`` must not depend on ``out_valid``. An
encoder that waits for ``out_valid`` before it raises ``out_ready`` deadlocks
at start-up, because the macro makes no beat until ``out_ready`` has been high
(design review DR-09). The encoder may hold ``out_ready`` low for as long as it
needs. The macro then delivers no more beats, holds a waiting beat steady and
loses or repeats no amplitude, and register accesses still complete
(design review R2-1).

The input side is decoupled from the output. ``in_ready`` depends only on free
frame space, ``CTRL.ENABLE`` and the resets, and not on ``in_valid``, so the
framer may wait for ``in_ready`` before it raises ``in_valid``. Eight beats
make a frame.

Software brings the macro up by writing the composition entries that its frames
can select, each as ``TABLE_LO`` and then ``TABLE_HI`` of the same entry, and
then setting ``CTRL.ENABLE``. A frame whose selector (bits 5:0) names an entry
that was not written gives undefined amplitudes, because the table is not
cleared by either reset. The register map is in the interface description
(Lacebark-DM interface, AHB-Lite registers). Release 1.1 adds ``STAT_STALLS``
at 0x020, the count of ``core_clk`` cycles in which the macro offered a beat
and ``out_ready`` refused it, which the FEC encoder's integration can read to
size its input buffer. It is read like the other counters, also while
``out_ready`` is held low. In release 1.0 the address returns ERROR.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are independent, and either can be asserted
alone at any time. At power-up both must be asserted with both clocks running.
Our four-state reset run starts that way, with both resets
released together after 16 core cycles, and finds no unknown value on
``in_ready``, ``out_valid``, ``ahb_hreadyout`` or ``ahb_hresp`` (Sign-off
checks of our own, Four-state reset). That run has no traffic and no bus
access.

Core reset
~~~~~~~~~~

``core_rst_n`` is asserted asynchronously and must stay low for at least eight
``core_clk`` cycles with the clock running. It is released through a two-flop
synchronizer and a three-stage reset pipeline, and it reaches all flops even
while ``out_ready`` holds the core frozen (design review DR-02). A core reset
alone flushes the core and clears the status counters. The composition table,
``CTRL`` and the ``TABLE_LO`` holding register are kept, and the fabric side
keeps working. ``in_ready`` and ``out_valid`` are each their register ANDed
with ``core_rst_n``. The pin's 909 ps bound covers the path to each port
together with the port's budget, so at SS ``in_ready`` falls within 545 ps
and ``out_valid`` within 454 ps of the pin (Clocks and port timing). An edge
at the framer or the encoder closer than that to the assertion can still see
the port high, as with any asynchronous assertion. The cycle in which
``in_ready`` rises again is given in the interface description (Lacebark-DM
interface, Payload input).

No beat is taken or delivered while ``core_rst_n`` is low, and the first
beat taken after the release is beat 0 of a new frame. The framer
must therefore abandon its partial frame whenever ``core_rst_n`` is asserted
(design review R2-3). It may send that frame again from beat 0, as the
testbench does. The same holds at the output. Blocks in flight are flushed,
so the beats before a core reset can end inside a block, and the first beat
after it is beat 0 of the block of the first frame taken after the release.
The encoder must drop its partial block at a core reset, or be reset with the
macro.

Register accesses that need the core (the status counters, the table
read-back and the ``TABLE_HI`` commit) get the ERROR response while the core
is in reset, and also for a handshake during which the reset was seen.
``CTRL``, ``STATUS`` and ``TABLE_LO`` are served as usual. The core's reset
reaches the fabric side through the reset pipeline and a synchronizer into
``fab_clk``, so ``STATUS.CORE_RESET`` reads 1 for up to six ``core_clk``
cycles plus three ``fab_clk`` cycles after ``core_rst_n`` rises. Software
must wait until it reads 0 before the first access that needs the core. The
testbench accepts either response for a counter read in the first fabric
cycle after the release, and waits for ``STATUS.CORE_RESET`` to clear before
it checks the counters.

Fabric reset
~~~~~~~~~~~~

``fab_rst_n`` is HRESETn. It may be asserted at any time and must be released
synchronously to ``fab_clk``, within its 750 ps budget. From the first
``fab_clk`` edge after it falls, the slave takes no transfer, loads nothing
from the bus and holds ``ahb_hreadyout`` at 1 with the OKAY response. Its
state, ``CTRL`` and the handshake are reset through a two-flop synchronized
copy of the pin (design review R2-4), so the pin must stay low for at least
three ``fab_clk`` cycles with the clock running, the shortest fabric reset
that the testbench applies. The release acts on the pin itself, and a
transfer in the first cycle after it is taken (design review DR-04). The
edges are given in the interface description (Lacebark-DM interface,
AHB-Lite registers).

A fabric reset alone clears ``CTRL``, so the input closes and the core drains
the frames it holds. The table and the counters are kept, and a ``TABLE_HI``
commit cut by the reset leaves the whole old or the whole new entry.
Software sets ``CTRL.ENABLE`` again after the release. An access that needs
the core waits after a fabric reset until the slave has settled. That wait,
and what a transfer issued during it sees, are described in the interface
description (Lacebark-DM interface, AHB-Lite registers).

Power
-----

The macro has one supply, ``VDD`` and ``VSS``, at 0.70 V typical and 0.63 V at
SS, with no power domains. Its supply pins are the M9 straps of its mesh, 60
``VDD`` and 60 ``VSS`` straps 1.6 um wide that run north to south over the
whole height (y = 0.531 to 203.589 um). They alternate at a pitch of 5.4 um
for a pair, the first ``VSS`` strap at x = 1.74 um and the first ``VDD`` strap at
x = 4.34 um. M8 holds the crossing straps of the same mesh, and neither layer
carries a signal. The chip's bumps join the M9 straps from above. The grid
below them is described in "Clocking and power of dm_top", Power grid.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. Each tile holds 1% from its M5 straps to its cells, and
the top holds 2% from the M9 points under the bumps to the tiles' and the
SRAMs' pins. The drop upstream of the bumps, in the package and the chip, is
not part of either.

======== ===== ================= ================= ===========================
Level    Limit Release 1.0       Release 1.2       Run
======== ===== ================= ================= ===========================
dm_tile  1%    0.27%, 1.87 mV    0.20%, 1.43 mV    tile's sign-off run
dm_top   2%    1.23%, 8.6 mV     1.23%, 8.58 mV    top's sign-off run
======== ===== ================= ================= ===========================

Both drops are sign-off's static analysis at the 0.70 V typical supply, with
the power of the workload run. The top drew 99.3 mW in its run at
``d9a48b5``, with each tile at the 8.14 mW of the tile's sign-off run, and
93.43 mW in its run at ``290d12a``, with each tile at 7.458 mW; the SRAMs
count at the specification's 3 mW and 1 mW in both. The analysis feeds the mesh at assumed bumps of
16 um, 50 um apart on each rail. The ``VSS`` lattice is offset by 25 um in x
and y from the ``VDD`` lattice, which gives 28 ``VDD`` and 24 ``VSS`` bumps
over the die ("Clocking and power of dm_top", Bumps and drop). A chip bump plan that
feeds the macro more sparsely needs the analysis run again.

Scan
----

The macro has a functional mode (``scan_en`` low) and a shift mode
(``scan_en`` high, both clocks at 10 ns, 100 MHz). It has nine chains, from
``scan_in[k]`` to ``scan_out[k]``. The lengths below are from the chain
reports of release 1.0's databases, of the ECO's database of release
1.1 and of release 1.2's databases, and our scan shift simulation on their
final netlists returned the stream of each chain (Sign-off checks of our
own, Scan shift). The ECO put its 33 new flops into chains 0 to 7, five
into chain 0 and four into each of the others. Release 1.2 has the same
lengths as 1.1: its flow stitches the 33 counter flops with the others,
299 top flops in each of chains 0 to 7.

====== ========= =============================== ================================= =================================
Chain  Clock     Path                            Flops, release 1.0                Flops, releases 1.1 and 1.2
====== ========= =============================== ================================= =================================
0      core_clk  the top's core flops, then both 294 + 2 x 2,091 = 4,476           299 + 2 x 2,091 = 4,481
                 chains of ``u_tile0``
1 to 7 core_clk  the same, with ``u_tile<k>``    295 + 2 x 2,091 = 4,477           299 + 2 x 2,091 = 4,481
8      fab_clk   the top's fab_clk flops         103                               103
====== ========= =============================== ================================= =================================

The kit's scan flop has only an inverting output, so each stage inverts, and
a chain of odd length returns its stream inverted. The tiles' scan pins
are reached only through these chains.

``scan_en`` drives the scan enable of the flops and the test enable of the
clock gates, which are all open in shift. It is held constant by case
analysis in both modes, and no path from it is timed. It should therefore
change only while both clocks are stopped.

The two flops of the core reset synchronizer have an asynchronous clear, which
no scan flop of the kit has, and they are on no chain (design review DR-14).
The other synchronizers, the fabric reset's included, are made of scan flops
and sit on chains, and no chain ends on the first stage of one. The shift
simulation held both resets high. Capture cycles were not simulated, and no
test patterns have been generated.

Spare cells
-----------

From release 1.3 both levels carry spare islands in their base layers, so
that a functional fix found after the masks are made can be done in the
metal and via layers alone. Each island holds two rows of LVT cells:

=============================== ===== ==========================================
Cells                           Count Connections as delivered
=============================== ===== ==========================================
INVx1, NAND2x1, NOR2x1          2     inputs on the island's tie-low (NAND2 on
                                      its tie-high), output open
AOI22x1, OAI22x1, XNOR2x2,      1     inputs tied likewise (AOI22 high), output
BUFx2                                 open
TIEHIx1, TIELOx1                1     one of each, driving only their island
SDFHx1 (islands with flops)     2     clock from the island's gate, SE on
                                      ``scan_en``, SI and QN on a scan chain;
                                      the first flop's D tied high and its QN on
                                      the gate's enable, the second's D tied low
ICGx1 (islands with flops)      1     clock from the register tree, test enable
                                      on ``scan_en``, enable from the first flop
=============================== ===== ==========================================

The tile has 24 islands on a 4 x 6 grid, 12 of them with flops. The top has
its islands in the west strip, along the central channel and in the east
strip. Every cell lies within about 15 um (tile) or 25 um (top) of an
island, apart from the cells in the top's column channels. The places of
every island are listed in doc/floorplan.rst, Spare islands, as
``scripts/spare_list.tcl`` writes them from the final databases.

The spare flops are on the chains like any other flop. In functional mode
their gate passes at most one edge after power-up or a shift and then stays
shut, so the spares draw only leakage and the gates' clock-pin power. A
metal-only fix should:

- take its cells from the island nearest the logic it changes;
- cut the tie from each input it uses, wire the input, and connect the
  output (a spare logic output is open);
- to use the flops, wire the gate's enable to the fix's enable (or high)
  in place of the first flop's QN, and the flops' D and QN, leaving SI, SE
  and the chain as they are;
- keep every cell in its place, fill included, so that the base layers stay
  the same.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into a folder of their own and then loads the folder as an integrator would.
It builds nothing, and it stops if a file is missing or if the tile's views
are older than the tile's final database. None of these files is committed.

The tile's files come from ``build/dm_tile`` and the top's from
``build/dm_top``, and ``HANDOFF_DIR`` names another folder than
``build/handoff``. From release 1.2 the ``STAT_STALLS`` counter is part of
the top's RTL, so the top is built by the normal flow and there is nothing
to select.

A released hand-off is written again from a clean checkout of its own
commit, after ``make signoff`` there:

======= ================== ====================================== =============================
Release Checkout           Command                                Folder
======= ================== ====================================== =============================
1.0     ``d9a48b5``        ``make handoff``                       ``build/handoff``
1.1     ``718e9a8``        ``make handoff TOP_ECO=stat_stalls``   ``build/handoff-stat_stalls``
1.2     ``290d12a``        ``make handoff``                       ``build/handoff``
1.3     ``ebcd004``        ``make handoff``                       ``build/handoff``
1.4     ``8b5daba``        ``make handoff``                       ``build/handoff``
1.5     ``86e57cb``        ``make handoff``                       ``build/handoff``
======= ================== ====================================== =============================

Release 1.1 was the 1.0 tile with a top that carries the ``STAT_STALLS``
counter, added by the ECO ``stat_stalls`` on the 1.0 final database of the
top, so only the top's files changed. At ``718e9a8`` the make variable
``TOP_ECO`` took the top from ``build/dm_top/stat_stalls``. The hand-off
then also needed the ECO folder's ``6_final.hash`` and ``logs/6_final.log``
(which the 1.0 finish step wrote there) and the 1.0 database
``build/dm_top/6_final.odb`` with its ``6_final.hash``, and it stopped if
the ECO's database was older than the 1.0 database. The top's LEF and
Liberty were written by the hand-off from the ECO's database, as they are
from the 1.0 one, so ``make views`` was not needed on the ECO folder. The
manifest of release 1.1 had three more columns, filled in on the top's
rows: ``eco`` (``stat_stalls``), ``eco_base`` (``build/dm_top/6_final.odb``)
and ``eco_base_hash`` (the input hash of that database's finish stage). Its
``commit`` column was the checkout that ran the hand-off, with the ECO's
files in ``eco/stat_stalls``.

The folder holds these files:

=============================== ===============================================
File                            Contents
=============================== ===============================================
``LEVEL.gds``                   layout, a copy of the level's ``6_final.gds``
``LEVEL.lef``                   abstract with the signal pins, obstructions on
                                every layer and the ``VDD`` (POWER) and ``VSS``
                                (GROUND) pins
``LEVEL_ss.lib``,               timing model at SS and at FF
``LEVEL_ff.lib``
``LEVEL.v``                     final netlist, without fill and tap cells
``LEVEL.ss.spef``,              parasitics of the level's own nets
``LEVEL.ff.spef``
``LEVEL.MODE.CORNER.sdc``       stand-alone constraints for ``func`` and
                                ``shift`` at ``ss`` and ``ff``
``manifest.csv``                every file with its size, SHA-256, source file,
                                stage log and hash, and commit, and the kit
                                files that the views need, by path
``load_test.txt``               summary of the load test
=============================== ===============================================

The tile's LEF and Liberty are the views that the flow writes for the top.
The top's LEF comes from ``write_abstract_lef``, and its Liberty from
``write_timing_model`` with the eight tiles timed by the tile's views and the
SRAMs by their kit views. Each corner is written in an OpenROAD session of its
own, because with two corners loaded the fast view gets the slow
clock-to-output, and without ``set_driving_cell``, which the model would
otherwise count into every arc. The kit has one set of extraction rules, so
the SS and FF SPEF files hold the same parasitics.

Each arc of a Liberty view holds one value, and the views are written with
the 5% derates of our constraints, so a clock-to-output arc is the late
(1.05) one. Timed for hold with an early derate of 0.95 on top, as our
constraints do, it comes out about 10% later than the early path through
the netlist: from a tile's clock pin to its ``amp_data[20]`` pin, 172.3 ps
through the tile's FF view against 158.8 ps in flat timing (doc/clocking.rst,
Flat hold). The top's ECO stage repairs hold with the tiles' arcs derated by
0.95 x 0.95 / 1.05 for that reason. An integrator who times hold at FF
against ``dm_top_ff.lib`` should apply the same early derate to the macro's
arcs, or time the macro from its netlist and SPEF.

Writing the views without the derates, as they are written without
``set_driving_cell``, was considered and not built: the clock-to-output
arcs would then take the level above's derates once, but the views' input
setup and hold checks, which now carry the 5% margins of the paths inside
the block, would lose them, and a ``-cell_delay`` derate at the level above
does not reach timing checks. A view for hold alone (the fast view written
with the early derate for the late one) would serve hold and misstate setup
at FF; neither was run.

Our constraints count every port budget from the mean clock arrival at the
registers, which ``at_mean_arrival`` looks up in the layout while the SDC is
read. The hand-off SDC carries that arrival as a number instead, so there is
one file for each mode and corner. ``scripts/handoff_sdc.tcl`` reads the
project's SDC on the final database with the corner's Liberty and SPEF and
writes it out with OpenSTA's ``write_sdc``: the reference register's late
arrival is added to a ``-max`` input delay and its early arrival to a
``-min`` one, and both are taken off the output delays. The exceptions, the
derates and the case analysis (``scan_en`` in both modes, ``core_rst_n`` held
at 1 in shift) are kept. A maximum delay with ``-ignore_clock_latency``
leaves the reference arrival out of an output delay, so the bound from
``core_rst_n`` to ``in_ready`` and ``out_valid`` is 909 ps less the bare
output delay. Each such exception therefore gets a copy for every output
port that its paths reach, with the arrival taken off its bound (for the
two ports, 909 ps less the late arrival of the corner). The writer stops on
any form it does not convert. The header of each file names the mean and the
reference register of each clock, and the number of such copies.

The kit's clock gates carry the condition ``(ENA) + (!ENA * SE)`` on their
clock-to-output arc. In the shift mode ``scan_en`` holds SE at 1, and OpenSTA
then passes no clock through a gate and leaves every register behind it
untimed (7,451 of the tile's endpoints on the earlier build). The SDC writer,
the load test and our flat timing therefore read a copy of the kit's
sequential Liberty without that condition (``scripts/clock_gate_liberty.tcl``),
as the sign-off command does, and an integrator who times the shift mode in
OpenSTA needs the same copy.

The load test (``scripts/handoff_check.tcl``) opens a fresh OpenROAD session
for each level, mode and corner and reads only the folder's views and the kit
files that the manifest names. It fails on an error, a warning while the SDC
is read, a driver without parasitics, anything that ``check_setup -verbose``
reports, an endpoint without a required time, a slack that differs by more
than 0.01 ps from the project's own constraints, LEF or Liberty pins that
differ from the netlist, and a file that differs from its manifest entry.
The slacks are compared at every endpoint not held constant by case
analysis, through every input port, and on every path from an input port to
an output port (``scripts/handoff_slacks.tcl``). ``make handoff-faults``
plants two faults in a copy of a passing folder and must see both fail: the
top's functional SDC at SS without the copies for ``core_rst_n``'s bound, and
its shift SDC at SS without ``core_rst_n`` held at 1.
For release 1.0, ``make handoff`` on the final databases of the build from
an empty folder at commit ``d9a48b5`` (``run/commit`` reads ``d9a48b5``) wrote 49 files in
2 minutes 7 seconds with three sessions at a time, beside the top's
sign-off run and the tile's release run, and every session of the load
test passed, with no unconstrained endpoint and no slack more than 0.001 ps from the project's constraints
(``load_test.txt``):

======== ====== ====== ========== ========= =========
Level    Mode   Corner Setup (ps) Hold (ps) Endpoints
======== ====== ====== ========== ========= =========
dm_tile  func   SS     13.6       28.1      8,777
dm_tile  func   FF     318.6      9.9       8,777
dm_tile  shift  SS     6,758.2    28.1      8,777
dm_tile  shift  FF     6,864.6    9.9       8,777
dm_top   func   SS     29.1       25.9      6,273
dm_top   func   FF     217.4      8.2       6,273
dm_top   shift  SS     361.7      25.9      6,273
dm_top   shift  FF     609.8      8.2       6,273
======== ====== ====== ========== ========= =========

The hand-off SDC of ``dm_top`` names the means that its port delays count
from: ``core_clk`` 442.9 ps at SS and 271.2 ps at FF, ``fab_clk`` 142.3 ps
and 83.7 ps.

With the two input delays of ``in_valid`` deleted from
``dm_top.func.ss.sdc``, that session failed on ``check_setup`` (one input
without a delay, one unconstrained endpoint), on the count of unconstrained
endpoints, on the slack comparison and on the manifest checksum.

For release 1.1, ``JOBS=2 make handoff TOP_ECO=stat_stalls`` on the ECO's
final database of the build described in runs/eco-stat-stalls.rst wrote 49
files into ``build/handoff-stat_stalls`` in 2 minutes 40 seconds, and every
session of the load test passed, with no unconstrained endpoint and no slack
more than 0.001 ps from the project's constraints:

======== ====== ====== ========== ========= =========
Level    Mode   Corner Setup (ps) Hold (ps) Endpoints
======== ====== ====== ========== ========= =========
dm_tile  func   SS     13.567     28.051    8777
dm_tile  func   FF     318.553    9.904     8777
dm_tile  shift  SS     6758.197   28.051    8777
dm_tile  shift  FF     6864.553   9.904     8777
dm_top   func   SS     8.484      23.657    6342
dm_top   func   FF     212.852    9.238     6342
dm_top   shift  SS     413.819    23.657    6342
dm_top   shift  FF     609.434    9.238     6342
======== ====== ====== ========== ========= =========

The tile's rows are those of release 1.0. The top's setup at SS fell from
29.1 ps to 8.5 ps, at the new counter's bit 31, and its hold at FF rose from
8.2 ps to 9.2 ps. ``make handoff TOP_ECO=stat_stalls`` on the release build
(``make signoff`` at commit ``427e6ff`` from an empty folder) wrote the same
49 files in 2 minutes 30 seconds, and its load test gave this table again,
figure for figure. Before that database existed, the selection of release 1.1
was tried with ``TOP_ECO`` naming a scratch folder that held copies of the
1.0 top's final files, and without the copied ``6_final.hash``, or with the
copied database dated before the 1.0 one, the hand-off stopped before it
wrote anything.

For release 1.2, ``make handoff`` on the final databases of the build
from an empty folder at commit ``290d12a`` (``run/commit`` reads
``290d12a``) wrote the views, 49 files in its manifest, in 1 minute 49
seconds, and every session of the load test passed, with no unconstrained
endpoint and no slack more than 0.001 ps from the project's constraints
(``load_test.txt``):

======== ====== ====== ========== ========= =========
Level    Mode   Corner Setup (ps) Hold (ps) Endpoints
======== ====== ====== ========== ========= =========
dm_tile  func   SS     6.482      26.731    8777
dm_tile  func   FF     329.087    9.911     8777
dm_tile  shift  SS     6783.385   26.731    8777
dm_tile  shift  FF     6875.088   9.911     8777
dm_top   func   SS     2.659      16.551    6216
dm_top   func   FF     208.012    9.400     6216
dm_top   shift  SS     350.286    16.551    6216
dm_top   shift  FF     604.556    9.400     6216
======== ====== ====== ========== ========= =========

The hand-off SDC of 1.2 names the means that its port delays count from:
``core_clk`` 445.1 ps at SS and 266.6 ps at FF, ``fab_clk`` 140.6 ps and
82.6 ps. The top's setup at SS (+2.7 ps) is the path from ``out_ready`` to
the reorder's skid buffer. The tile's setup fell from 13.6 ps to 6.5 ps
with its smaller tree buffers, and its hold at FF is unchanged.

The hand-off SDC of 1.3 names the means of its build: ``core_clk`` 444.9 ps
at SS and 271.4 ps at FF, ``fab_clk`` 141.7 ps and 83.2 ps. From 1.3, 239 of
the top's own clock buffers are SLVT, set so by the ECO stage to place the
``core_clk`` mean (doc/clocking.rst); the top's setup at SS is +19.0 ps and
its hold at FF +5.1 ps.

For release 1.5, ``make handoff`` on the build from an empty folder at
commit ``86e57cb`` (runs/handoff-reset-constraints.rst, The clean build)
wrote 49 files in 2 minutes 46 seconds, and every session of the load test
passed, with no unconstrained endpoint and no slack more than 0.001 ps from
the project's constraints (``load_test.txt``):

======== ====== ====== ========== ========= =========
Level    Mode   Corner Setup (ps) Hold (ps) Endpoints
======== ====== ====== ========== ========= =========
dm_tile  func   SS     11.452     26.003    8813
dm_tile  func   FF     323.090    9.929     8813
dm_tile  shift  SS     6772.979   26.003    8813
dm_tile  shift  FF     6869.091   9.929     8813
dm_top   func   SS     32.286     21.752    6248
dm_top   func   FF     220.006    3.212     6248
dm_top   shift  SS     333.252    21.752    6246
dm_top   shift  FF     591.754    3.212     6246
======== ====== ====== ========== ========= =========

Its SDC names the means of the build: ``core_clk`` 445.0 ps at SS and
270.4 ps at FF, ``fab_clk`` 146.2 ps and 85.8 ps. The bound from
``core_rst_n`` to ``in_ready`` and ``out_valid`` is written as 433.6 ps at
SS and 621.3 ps at FF. ``make handoff-faults`` on that folder saw both
planted faults fail.

The top's views time the tiles through their Liberty, so the load test sees
no path inside a tile from ``dm_top``. The GDS is checked only against its
checksum, and the top's LEF and Liberty only for their pins.

Estimates
---------

The kit's SRAM and register-file views (``fakeram7_128x64``,
``fakeregfile_64x64``) are typical only. The figures that rest on them are
estimates:

- the timing of paths into and out of the five SRAMs, at SS and at FF, which
  the constraints cover with 10% derates on their cell delays instead of 5%.
  The worst functional hold of the flat timing at FF, +8.2 ps in
  release 1.0, was such a path, at the ``wdata_in[62]`` pin of the
  composition table. In release 1.2 the worst hold at an SRAM pin is
  +9.7 ps at FF (``u_feeder.u_odd_sram.u_macro/wd_in[55]``, the top's
  sign-off run), 0.3 ps above the macro's worst hold.
- the same paths in the Liberty views of the macro.
- the SRAMs' power, which is the specification's 3 mW for each 128x64 SRAM and
  1 mW for the 64x64 register file rather than a figure from a view.
- the static drop at the SRAMs' pins, which rests on that power.

Open items
----------

- The Liberty views hold one value for each arc, written with the late
  derate (Hand-off views above).
- Three mutants of ``dm_top`` (104, 105 and 111 in the draw on the RTL of
  release 1.4) survive, and they are argued
  unobservable at the ports (Verification, Mutants). The arguments are
  checked by assertions in ``make sim-backpressure``, not in the sign-off
  command's bench runs.
- The top's DRC ran on 139 of the 693 windows that the command draws, not on
  the whole die.
- In release 1.2 the ``core_clk`` mean at FF lies 0.35 ps inside its goal
  (266.6 against at least 266.2 ps), and the top's setup at SS is +2.7 ps,
  on the ``out_ready`` input.
- The top's clock slew lay 3.3 ps inside its 60 ps limit in 1.0 and 1.1
  (56.7 ps at TT, on a leaf that also drives an SRAM clock pin); in 1.2
  it is 34.5 ps.
- ``signoff/pending`` was empty in release 1.2 and is empty in release 1.5.
  In release 1.3 it held one row of the project's own spare check, the
  top's reach of 52.9 um at the north-east SRAM's clock buffer.
