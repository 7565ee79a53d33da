Release 1.0
===========

Release 1.0 of Lacebark-DM is the commit tagged ``v1.0``. It hands off the
ASAP7 hard macro ``dm_top`` (326.592 x 204.120 um, 1.1 GHz at SS), with its
eight placed copies of the hardened tile ``dm_tile`` and five SRAMs, to the
DSP's integration team. The views come from ``make handoff`` (doc/integration.rst,
Hand-off views); none of them is committed.

Build and commits
-----------------

============================ ==================================================
What                         Commit
============================ ==================================================
RTL (frozen)                 unchanged since ``461acc1`` (RTL freeze, below)
both levels, synthesis to    ``d9a48b5``, ``make signoff`` on a clean checkout
GDS, ECO stages included     with an empty build folder
sign-off runs with           ``d9a48b5``, in the same ``make signoff``
``--record``, own scripts
``--release`` runs           the same databases, started by hand with the
                             commands of ``scripts/signoff.sh`` at ``312cf92``
hand-off views               the same databases (``run/commit`` reads
                             ``d9a48b5``)
============================ ==================================================

The commits after ``d9a48b5`` change the release script's order of the two
sign-off runs, records and documents only, so every stage of both levels
has the same input hashes at ``v1.0``. The build at ``d9a48b5`` gave the
same figures as the earlier one at ``50d6dd5``, and the same layout
pictures byte for byte (runs/clean-build.rst, From an empty folder).

Sign-off
--------

``make signoff`` at ``d9a48b5`` (runs/clean-build.rst, From an empty
folder)::

    SIGNOFF PASS dm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on the same databases, each level in its own
folder after its ``--record`` run (the tile's at ``-j 2``, 70 minutes; the
top's at ``-j 10``, 36 minutes)::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs add the ``record`` check, which found every main figure
within its bar of ``runs/signoff.csv`` (``PASS record 16 of 16 items
passed`` at the tile, 17 of 17 at the top), and found nothing open.

Figures
-------

From the sign-off runs with ``--record`` (``runs/signoff.csv``) and the
project's own scripts in the same ``make signoff``:

==================================== ======================= =======================
Figure                               dm_tile                 dm_top
==================================== ======================= =======================
setup, func, SS (909 ps)             +13.6 ps                +29.1 ps
hold, worst corner                   +9.9 ps                 +8.2 ps (FF)
setup, shift, SS                     +6,758 ps               +362 ps
flat timing, both levels             \                       setup +16.0 ps (SS),
                                                             hold +25.9 ps (SS),
                                                             +8.2 ps (FF)
flat clock skew, every core_clk flop \                       68.1 ps (SS), 60.8 ps
                                                             (FF)
insertion, clock pin to any flop     \                       500.6 ps (SS)
clock slew at TT                     26.9 ps                 56.7 ps
cells at synthesis                   21,370                  9,512 (180,472 with
                                                             eight tiles)
cell area                            3,464.4 um2             1,918.4 um2
die                                  58.752 x 95.580 um      326.592 x 204.120 um
wire length                          102,173 um              145,168 um
power, workload                      8.14 mW                 99.3 mW (tiles and
                                                             SRAMs included)
static IR drop                       0.27% (1.87 mV)         1.23% (8.6 mV)
SLVT share                           3.5%                    2.9% (3.5% whole block)
coverage, lines / branches           100% / 100%             99.8% / 99.7%
mutants                              30/30, 20/20            30/30, 17/20
DRC, LVS                             clean                   clean (139 of 693
                                                             windows drawn)
==================================== ======================= =======================

Beyond closure
--------------

- Back-pressure and starvation (``make sim-backpressure``, runs/backpressure.rst):
  three seeds of 400 frames and 51,200 amplitudes each, on the RTL and on the
  final netlists, lost and repeated no amplitude; every tile made at most 3
  steps after a fall of ``out_ready``, and the skid buffer held at most 4.
- Enable report (runs/enable-report.rst): ``adv``, ``bc_recip`` and
  ``bc_start`` reach all eight tiles with setup +330.4 ps and hold +175.9 ps
  left at SS (+546.1 ps and +79.2 ps at FF).
- Scan: all nine chains of the top and both of the tile shift on the final
  netlists; the four-state reset run finds no unknown control output.

Hand-off
--------

``make handoff`` wrote 49 files (GDS, LEF, Liberty at SS and FF, netlist,
SPEF at SS and FF, stand-alone SDC for each mode and corner, manifest) in
2 minutes 7 seconds, and its load test passed all eight sessions, with no
unconstrained endpoint and no slack more than 0.001 ps from the project's
constraints (doc/integration.rst, Hand-off views).

Known limits
------------

- The Liberty views hold one value for each arc, written with the late 5%
  derate; timed for hold, they read about 10% of a clock-to-output arc
  better than the netlist does (doc/integration.rst, Hand-off views).
- The SRAM and register-file views are typical only, so the paths through
  them, their power and the drop at their pins are estimates.
- The top's clock slew lies 3.3 ps inside its 60 ps limit, on a leaf that
  also drives an SRAM clock pin.
- The top's DRC ran on the 139 windows of 693 that the sign-off command
  draws.
- Three mutant survivors of ``dm_top`` (103, 104, 110) are argued
  unobservable at the ports (doc/verification.rst).
- Capture cycles were not simulated and no test patterns were generated.

Targets and results
-------------------

.. figure:: images/dm_top_final.png
   :width: 640

   The finished ``dm_top`` of release 1.0 (``make signoff`` at commit
   ``d9a48b5`` from an empty build folder), drawn by
   ``flow/common/gds_image.py``: the eight tiles in two rows, the feeder's
   SRAMs and the composition table on the west edge, the reorder's SRAMs on
   the east edge, the top's logic in the central channel and the side
   columns. M1, M2 and M8, M9 are not drawn.

.. figure:: images/dm_tile_final.png
   :width: 480

   The finished ``dm_tile`` of release 1.0 (commit ``d9a48b5``, from an
   empty build folder): M3 and M4 signal wires and the M5 straps. The
   inputs enter on the west half of the north edge, where the wiring is
   densest.

Figures name the run that made them. *tile* is `signoff run
signoff/dm_tile.toml --record`` within ``make signoff`` at commit ``d9a48b5`
from an empty build folder, *top* the top's run after it, *own* the
project's own scripts in the same ``make signoff``, on the final databases of
both levels (``runs/clean-build.rst``, From an empty folder), *release* the
``--release`` runs of both levels on the same databases (doc/release.rst),
*place* is ``make place`` at commit ``0a70335``, *sizing* is ``runs/sizing.rst``.
The build at ``50d6dd5`` gave every one of these figures too.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - core_clk setup, func, SS
     - 909 ps, slack >= 0
     - dm_tile +13.6 ps; dm_top +29.1 ps (the tiles by their views)
     - tile; top
   * - hold
     - slack >= 0
     - dm_tile +9.9 ps; dm_top +8.2 ps (FF)
     - tile; top
   * - flat timing, both levels' netlists and SPEF
     - slack >= 0
     - setup +16.0 ps (SS), hold +25.9 ps (SS) and +8.2 ps (FF), in both modes; shift setup +361.7 ps; the advance enable reaches the tiles within 111.8 ps of each other at SS, setup +422.0 ps, hold +189.7 ps (runs/enable-report.rst)
     - own
   * - fab_clk
     - 2.5 ns
     - met in the top's func mode (within the slack above)
     - top
   * - shift mode setup
     - 10 ns
     - dm_tile +6,758 ps, dm_top +362 ps at the 909 ps bound between the clocks
     - tile; top
   * - port budgets (in 364 ps, out 455 ps, AHB 1.1 ns, others 30%)
     - against the mean clock arrival
     - ``sdc`` and ``constrained`` pass at both levels; mean ``core_clk`` arrival 442.9 ps (SS), 271.2 ps (FF)
     - tile; top
   * - clock skew, flat
     - 100 ps
     - 68.1 ps at SS, 60.8 ps at FF
     - own
   * - clock insertion, corner pin to any flop, flat
     - 595 ps
     - 500.6 ps (SS), 325.8 ps (FF)
     - own
   * - clock slew
     - 60 ps at TT
     - dm_tile 26.9 ps; dm_top 56.7 ps
     - tile; top
   * - SLVT share
     - 25% of cells
     - 3.5% (dm_tile), 2.9% (dm_top), 3.5% over the whole block
     - own
   * - tile utilization
     - 60%
     - 59.9% after scan replacement (outline sized from it), 64.5% routed
     - place, tile
   * - top outline
     - 1.6:1, channels <= 12 um
     - 326.592 x 204.120 um (1.600), channels 11.88 and 4.32 um
     - own (``make check``)
   * - routing layers
     - tile M1-M5, top to M7, M8/M9 power
     - ``routing`` passes at both levels
     - tile; top
   * - static IR drop
     - tile 1%, top 2%
     - dm_tile 0.27% (1.87 mV); dm_top 1.23% (8.6 mV)
     - tile; top
   * - power (workload)
     - -
     - dm_tile 8.14 mW; dm_top 99.3 mW (eight tiles and the SRAMs' stated 3 mW and 1 mW included)
     - tile; top
   * - DRC, LVS
     - clean
     - 0 markers beyond those stock blocks carry, LVS clean, at both levels (top: 139 of 693 windows, as the command draws them)
     - tile; top
   * - reset: no unknown control output
     - DR-02
     - no X or Z on in_ready, out_valid, ahb_hreadyout, ahb_hresp, RTL and final netlists (Icarus)
     - own
   * - scan shift through every chain
     - all chains
     - all 9 top chains (4,476 flops in chain 0, 4,477 in chains 1 to 7, 103 in chain 8) and both tile chains (2,091 each) return the stream
     - own
   * - back-pressure and starvation
     - no amplitude lost or repeated; at most 3 steps after a fall, skid fill at most 4
     - 3 seeds, 400 frames and 51,200 amplitudes each, 3 steps, fill 4, RTL and final netlists (runs/backpressure.rst)
     - own
   * - throughput
     - 8 amplitudes per cycle
     - 8.0
     - tile; top
   * - coverage
     - 90% lines and branches
     - 99.8% / 99.7% (dm_top), 100% / 100% (dm_tile)
     - top; tile
   * - mutants
     - 26 of 30, 14 of 20
     - 30/30, 17/20 (dm_top); 30/30, 20/20 (dm_tile)
     - top; tile
   * - cells
     - about 182,000
     - 8 x 21,370 + 9,512 = 180,472 at synthesis; 19,491 logic cells in the tile
     - tile; top
   * - release bars
     - nothing open; main figures within 2% of ``runs/signoff.csv``
     - ``SIGNOFF PASS dm_tile: 28 passed``, ``SIGNOFF PASS dm_top: 30 passed``; ``record`` 16 of 16 and 17 of 17
     - release


Release 1.1
===========

Release 1.1 added the ``STAT_STALLS`` counter at 0x020 (Lacebark-DM
interface, AHB-Lite registers) as a functional ECO on the release 1.0 top.
The tile, the pins, the outline and the place of every 1.0 cell stayed as
they were, so the chip's floorplan around the macro does not change. It is
the commit ``718e9a8``, tagged ``v1.1``, and it is built again from a clean
checkout of that commit with ``make signoff``, which there builds the tile,
the 1.0 top and the ECO and signs off all three. Release 1.0 is built again
in the same way from a clean checkout of ``d9a48b5``.

The files of the release, as they are at ``v1.1``:

============================ ==================================================
What                         Where
============================ ==================================================
RTL and bench change         ``eco/stat_stalls/rtl.patch`` and ``tb.patch``,
                             applied to a copy; ``rtl/`` and ``tb/`` are 1.0's
ECO stages                   ``make eco``: ``eco/stat_stalls/transfer.tcl``
                             and ``repair.tcl``, then the 1.0 finish and
                             view scripts on ``build/dm_top/stat_stalls``
sign-off configuration       ``signoff/dm_top_stat_stalls.toml`` (the locked
                             ``dm_top`` limits, a ``[frozen]`` table against
                             the 1.0 database, goals on the ECO's size)
record of the ECO            runs/eco-stat-stalls.rst
============================ ==================================================

The patches were later folded into ``rtl/`` and ``tb/``, and the ECO's own
files, make targets and configuration were removed (RTL freeze, below).

``make signoff`` on a clean checkout of commit ``427e6ff``, with ``build/``
linked to an empty folder, built the tile, the 1.0 top and the ECO to GDS
and signed off all three (runs/eco-stat-stalls.rst, From an empty folder).
The runs with ``--record``::

    SIGNOFF PASS dm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dm_top_stat_stalls: 31 passed; not applicable: antenna, rebuilt, record

left every figure of ``runs/signoff.csv`` as it was. The runs with
``--release`` on the same databases::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dm_top_stat_stalls: 32 passed; not applicable: antenna, rebuilt

each with ``record`` passing (16, 17 and 18 items). The whole run took 303
minutes.

Every own script passed on the 1.1 database, and the 1.1 hand-off (``make
handoff TOP_ECO=stat_stalls``, 49 files) written from this build loaded in
all eight sessions (doc/integration.rst, Hand-off views). An earlier build
on one folder gave the same reports, netlists and SPEF.

What changed against 1.0: setup at SS +8.5 ps (from +29.1 ps, at the new
counter's bit 31), hold at FF +9.2 ps, flat skew 68.6 ps at SS, insertion
501.7 ps, clock slew 56.8 ps, chains 0 to 7 of 299 top flops each (4,481
with the tile's), wire length 153,566 um (the whole top was routed again),
power and IR drop unchanged at 99.3 mW and 1.23%.

Targets and results
-------------------

*ECO* is ``signoff run signoff/dm_top_stat_stalls.toml --record`` on the
ECO's database within ``make signoff`` at commit ``427e6ff`` from an empty build
folder (runs/eco-stat-stalls.rst, From an empty folder), *own 1.1* the own
scripts with ``TOP_ECO=stat_stalls SOURCE=final`` in the same run. The earlier
build of runs/eco-stat-stalls.rst gave every figure too. The tile is release
1.0's; every target not listed here reads as above.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - core_clk setup, func, SS
     - slack >= 0
     - dm_top +8.5 ps (the new counter's bit 31)
     - ECO
   * - hold
     - slack >= 0
     - dm_top +9.2 ps (FF)
     - ECO
   * - flat timing
     - slack >= 0
     - setup +8.5 ps (SS), hold +23.7 ps (SS) and +9.2 ps (FF), both modes
     - own 1.1
   * - clock skew, flat
     - 100 ps
     - 68.6 ps at SS, 60.8 ps at FF
     - own 1.1
   * - clock insertion, flat
     - 595 ps
     - 501.7 ps (SS)
     - own 1.1
   * - clock slew
     - 60 ps at TT
     - 56.8 ps
     - ECO
   * - scan chains
     - shares within one
     - chains 0 to 7 of 299 top flops each, all nine shift
     - own 1.1
   * - SLVT share
     - 25%
     - 3.6% (dm_top)
     - own 1.1
   * - static IR drop, power
     - 2%; -
     - 1.23% (8.6 mV); 99.3 mW
     - ECO
   * - ECO size
     - no 1.0 cell moved; net cells 223 to 446
     - 0 moved; 701 added, 336 removed (365)
     - ECO
   * - equivalence
     - the ECO's netlist against the patched synthesis
     - ``equiv`` passes
     - ECO
   * - coverage, mutants
     - as 1.0
     - 99.8% / 99.7%; 30/30, 17/20
     - ECO
   * - release bars
     - nothing open; main figures within 2% of ``runs/signoff.csv``
     - ``SIGNOFF PASS dm_top_stat_stalls: 32 passed``; ``record`` 18 of 18
     - ``--release`` after ECO


Release 1.2
===========

Release 1.2 implements the function of 1.1 again from synthesis, for 5% less
power and no more cell area at the same clock, corners, modes and limits
(architecture, "Release 1.2: power and area recovery at 1.1 GHz"). The
macro's interface stays exactly as in 1.1: the outline, the pins and their
order, the routing layers, and the mean clock arrivals that the integration
notes give the framer, the FEC encoder and the AHB master. Release 1.2 is
commit ``290d12a``, signed off from one clean build of it; the tag ``v1.2``
is on the commit that records it.

The changes against 1.1:

================================ ==============================================
What                             Where
================================ ==============================================
``STAT_STALLS`` in the RTL       ``rtl/``, ``tb/`` (1.1's patches folded in);
                                 the stall-event fault in ``signoff/dm_top.toml``
frozen interface                 ``[frozen]`` in both configurations, against
                                 ``signoff/interface/dm_tile.def`` and
                                 ``dm_top.def`` (``scripts/interface_def.tcl``)
goals                            power, own-cell power, cell area, workload time
                                 and mean clock arrivals, in both configurations
tile tree                        BUFx6f root, tree and leaves
                                 (``flow/dm_tile/setup.tcl``)
top tree and padding             BUFx6f register trees without dummy loads,
                                 sized chain ends, the reorder's channel gate
                                 on its region's feed, fixed padding targets,
                                 ``fab_clk``'s tree in BUFx12f
                                 (``flow/dm_top/``)
ECO stage                        the top's hold repair keeps 30 ps of setup and
                                 a setup repair follows it; an optional power
                                 recovery round, not used
power estimate                   ``scripts/power_estimate.tcl``
record                           runs/power-recovery.rst
================================ ==============================================

``make signoff`` on a clean clone of commit ``290d12a``, with ``build/``
linked to an empty folder, built both levels from synthesis to GDS and
signed them off in 2 hours 23 minutes (runs/power-recovery.rst, Clean build
of 290d12a). The runs with ``--record``::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dm_top: 31 passed; not applicable: antenna, rebuilt, record

wrote this build's figures into ``runs/signoff.csv``. The runs with
``--release`` on the same databases::

    SIGNOFF PASS dm_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_top: 32 passed; not applicable: antenna, rebuilt

each with ``record`` passing (16 and 18 items) and every goal met
(``goals`` 15 of 15 at the top). Every own script passed on the same
databases, and ``make handoff`` wrote the 1.2 views from them and loaded
them in 8 of 8 sessions (doc/integration.rst, Hand-off views).

What changed against 1.1:

================================ ================ ================
Figure                           1.1              1.2
================================ ================ ================
dm_tile power (workload)         8.1231 mW        7.4579 mW
dm_top power (workload)          99.139 mW        93.433 mW
dm_top own cells                 4.6138 mW        4.2287 mW
cell area, dm_tile / dm_top      3,464.41 /       3,387.30 /
                                 1,957.54 um2     1,904.15 um2
``core_clk`` mean, SS / FF       442.9 / 271.2 ps 445.1 / 266.6 ps
``fab_clk`` mean, SS / FF        142.3 / 83.7 ps  140.6 / 82.6 ps
setup at SS, dm_tile / dm_top    +13.6 / +8.5 ps  +6.5 / +2.7 ps
hold at FF, dm_tile / dm_top     +9.9 / +9.2 ps   +9.9 / +9.4 ps
flat skew, SS / FF               68.6 / 60.8 ps   67.9 / 53.2 ps
flat insertion, SS               501.7 ps         499.3 ps
clock slew at TT, dm_top         56.8 ps          34.5 ps
static drop, dm_tile / dm_top    0.27% / 1.23%    0.20% / 1.23%
================================ ================ ================

The 1.1 power figures are the 1.1 databases measured with the 1.2
testbench (runs/power-recovery.rst, Baseline); the 1.1 means are those of
the integration notes. The outline, pins, pin order and layers are 1.1's
(``frozen`` 4 of 4 at both levels), the scan chains keep their lengths
(4,481 flops in chains 0 to 7, 103 in chain 8), and the register map,
function and port timing budgets are unchanged.

Known limits of 1.2 (README, Open items): the ``core_clk`` mean at FF lies
0.35 ps inside its goal and the top's setup at SS is +2.7 ps, on the
``out_ready`` input; no sizing, Vt or RTL lever was used, since
``repair_timing -recover_power`` gave no power back at the top and its
round in the ECO stage did not route on the tile.

Targets and results
-------------------

.. figure:: images/dm_top_1.2.png
   :width: 640

   The finished ``dm_top`` of release 1.2 (``make signoff`` on a clean
   clone of commit ``290d12a`` from an empty build folder). The floorplan
   and the pins are those of 1.0 and 1.1.

Figures name the run that made them. *tile* is `signoff run
signoff/dm_tile.toml --record`` within ``make signoff` on a clean clone of
commit ``290d12a`` from an empty build folder, *top* the top's run after it,
*own* the project's own scripts in the same ``make signoff`` on the final
databases of both levels, *release* the ``--release`` runs of both levels on
the same databases (runs/power-recovery.rst, Clean build of 290d12a). The
baseline of the goals is the 1.1 databases measured with the 1.2 testbench
(runs/power-recovery.rst, Baseline).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Measured
     - Run
   * - dm_tile power (workload)
     - at most 7.717 mW (95% of 8.1231)
     - 7.458 mW
     - tile
   * - dm_top power (workload)
     - at most 94.18 mW (95% of 99.139)
     - 93.43 mW (eight tiles and the SRAMs' stated 3 mW and 1 mW included)
     - top
   * - dm_top own cells, ``power_mw - macro_power_mw``
     - at most 4.383 mW (95% of 4.614)
     - 4.229 mW
     - top
   * - cell area
     - at most 3,464.41 (dm_tile) and 1,957.54 um2 (dm_top)
     - 3,387.30 and 1,904.15 um2
     - tile; top
   * - workload time
     - 3,396.627 ns, as the baseline
     - 3,396.627 ns at both levels
     - tile; top
   * - mean clock arrival at the top's registers
     - within 5 ps of 1.1's: core_clk 442.9 (SS) and 271.2 ps (FF), fab_clk 142.3 and 83.7 ps
     - core_clk 445.1 and 266.6 ps, fab_clk 140.6 and 82.6 ps
     - top
   * - frozen interface
     - the ports, pins, pin order and outline of 1.1
     - ``frozen`` 4 of 4 at both levels; the hand-off LEF's pin centres equal doc/integration.rst, Pins
     - tile; top
   * - core_clk setup, func, SS
     - 909 ps, slack >= 0
     - dm_tile +6.5 ps; dm_top +2.7 ps (``out_ready`` to the reorder's skid buffer, the tiles by their views)
     - tile; top
   * - hold
     - slack >= 0
     - dm_tile +9.9 ps; dm_top +9.4 ps (FF)
     - tile; top
   * - flat timing, both levels' netlists and SPEF
     - slack >= 0
     - setup +8.2 ps (SS, inside a tile), hold +16.6 ps (SS) and +9.4 ps (FF), in both modes; shift setup +350.3 ps; the advance, reciprocal and group-start enables reach the tiles with setup +327.6 ps and hold +162.3 ps at SS (18 of 18 checks)
     - own
   * - fab_clk
     - 2.5 ns
     - met in the top's func mode (within the slack above)
     - top
   * - shift mode setup
     - 10 ns
     - dm_tile +6,783 ps, dm_top +350 ps at the 909 ps bound between the clocks
     - tile; top
   * - port budgets (in 364 ps, out 455 ps, AHB 1.1 ns, others 30%)
     - against the mean clock arrival
     - ``sdc`` and ``constrained`` pass at both levels
     - tile; top
   * - clock skew, flat
     - 100 ps
     - 67.9 ps at SS, 53.2 ps at FF
     - own
   * - clock insertion, corner pin to any flop, flat
     - 595 ps
     - 499.3 ps (SS), 308.7 ps (FF)
     - own
   * - clock slew
     - 60 ps at TT
     - dm_tile 39.5 ps; dm_top 34.5 ps
     - tile; top
   * - SLVT share
     - 25% of cells
     - 3.9% (dm_tile), 2.6% (dm_top), 3.8% over the whole block
     - own
   * - tile utilization
     - 60%
     - 60.2% after scan replacement, 63.1% routed
     - own; tile
   * - top outline
     - 1.6:1, channels <= 12 um
     - 326.592 x 204.120 um (1.600), channels 11.88 and 4.32 um
     - own (``make check``)
   * - routing layers
     - tile M1-M5, top to M7, M8/M9 power
     - ``routing`` passes at both levels
     - tile; top
   * - static IR drop
     - tile 1%, top 2%
     - dm_tile 0.20% (1.43 mV); dm_top 1.23% (8.58 mV)
     - tile; top
   * - DRC, LVS
     - clean
     - 0 markers beyond those stock blocks carry, LVS clean, at both levels (top: 139 of 693 windows, as the command draws them)
     - tile; top
   * - reset: no unknown control output
     - DR-02
     - no X or Z on in_ready, out_valid, ahb_hreadyout, ahb_hresp, RTL and final netlists (Icarus)
     - own
   * - scan shift through every chain
     - all chains, shares within one
     - all 9 top chains (4,481 flops in chains 0 to 7, of them 299 top flops each, and 103 in chain 8) and both tile chains (2,091 each) return the stream
     - own
   * - back-pressure and starvation
     - no amplitude lost or repeated; at most 3 steps after a fall, skid fill at most 4
     - 14 runs on the RTL; 3 seeds, 400 frames and 51,200 amplitudes each, 3 steps, fill 4, on the final netlists
     - own
   * - throughput
     - 8 amplitudes per cycle
     - 8.0
     - tile; top
   * - coverage
     - 90% lines and branches
     - 99.8% / 99.7% (dm_top), 100% / 100% (dm_tile)
     - top; tile
   * - mutants
     - 26 of 30, 14 of 20
     - 30/30, 17/20 (dm_top); 30/30, 20/20 (dm_tile)
     - top; tile
   * - cells
     - about 182,000
     - 8 x 21,370 + 9,735 = 180,695 at synthesis; 8 x 22,109 + 13,315 = 190,187 placed
     - tile; top; own
   * - release bars
     - nothing open; main figures within 2% of ``runs/signoff.csv``
     - ``SIGNOFF PASS dm_tile: 29 passed``, ``SIGNOFF PASS dm_top: 32 passed``; ``record`` 16 of 16 and 18 of 18
     - release

RTL freeze
==========

The RTL was declared frozen at commit ``4c61d23``. Since then it changed once,
for a failing check: the gate-level runs of the tile's sign-off start every
register at random, and the top's RTL assertions fired in the first edges,
before the reset had passed the synchronizers and the reset pipeline
(gatesim, 11 of 11 tests from two starts). Each check is now qualified by
the reset pin of its clock (commits ``9d9b888``, then ``5c2a53b``, which replaced
a simulation-only form that the design check refused); only assertions read
the qualifier, so the synthesized netlists carry none of it
(doc/verification.rst). It changed a second time for the review finding
R3-1 (commit ``461acc1``): the broadcast reciprocal ``bc_recip``, the reciprocal
ROM and the tile's port are ``W`` bits wide, since bit ``W`` was set only in
``r(1)``, which only a forced step would use, and no tile read it
(doc/design_review.rst).

Release 1.1 left ``rtl/`` and ``tb/`` as they were. Its change was the patch
``eco/stat_stalls/rtl.patch`` (with ``eco/stat_stalls/tb.patch`` for the
bench), which ``make eco-sources`` applied to a copy. Release 1.2 folds that
patch into ``rtl/`` and the bench patch into ``tb/`` (commit ``e6895b3``), so the
RTL changed a third time. The reason for it is release 1.1 itself, in which
the counter was specified, reviewed (E1-1 to E1-5 in doc/design_review.rst)
and signed off, and 1.2 keeps its function and its interface. The
testbench and ``tests/cases/`` are locked for release 1.2. A later RTL change
still needs a reason from a report, a review or a failing test.

It changed a fourth time for release 1.4 (commit ``7e3774e``), for two bench
checks that failed on the RTL of 1.3 (runs/reset-mends.rst): the payload
ports took and delivered beats for four edges after ``core_rst_n`` fell, and
a fabric reset that cut a ``TABLE_HI`` commit left an entry with the high
half of the reset's ``HWDATA``. The checks were added to
``tb/dm_top_tb.sv`` first (commit ``2ebf4c0``), which is no longer locked.

Release 1.3
===========

Release 1.3 is release 1.2 with spare islands in the base layers of both
levels, so that a functional fix found after the masks are made can be done
in the metal and via layers alone (doc/specification.rst, Release 1.3:
spare cells). The RTL, the testbench, the 1.1 interface and the 1.2 goals
are unchanged. Release 1.3 is commit ``ebcd004``.

``make signoff`` on a clean clone of commit ``ebcd004``, with ``build/``
linked to an empty folder, gave::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dm_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_top: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS dm_top: 32 passed; not applicable: antenna, rebuilt

Every 1.2 goal is met at both levels (tile 7.4924 mW and 3,437.07 um2; top
93.844 mW, own cells 4.3642 mW, 1,946.84 um2, ``core_clk`` means 444.9 ps at
SS and 271.4 ps at FF). Every own script passed but the spare check's reach
at the top, 52.9 um at the padding chain ahead of the north-east SRAM's
clock buffer, where no island stands; ``signoff/pending`` lists it, and
``make signoff`` exits with 1 for it. ``make handoff`` wrote the 1.3 views
of that build and loaded them in 8 of 8 sessions.

The first clean build (commit ``44af3a6``) missed three top goals after the
ECO stage's clock trim, and the equivalence proof left the spare flops
undecided. The second attempt padded the branches that carry a spare gate
for their own flops, held the spare gates open in the equivalence compare,
and set the ``core_clk`` mean on the final wires by an LVT to SLVT swap of
the top's own clock buffers (doc/clocking.rst). The figures, causes and
runs are in runs/spare-cells.rst; the README's targets table gives the
release's state. The islands of each level are listed in doc/floorplan.rst,
Spare islands, and doc/integration.rst, Spare cells, says how a metal-only
fix uses them.

After the release build, commits ``e01349d`` and ``7e2e9e1`` changed the
top's spare sites (an island at each SRAM clock pin beyond reach, rows
beyond 24.5 um of every island blocked until the fill). A clean build of
``7e2e9e1`` passed the spare check's reach (24.35 um) and every own script,
and SIGNOFF PASS ``dm_tile``, but SIGNOFF FAIL ``dm_top`` on the area goal
(1,972.81 um2 against 1,957.54 um2, through more hold buffers). Release 1.3
remains ``ebcd004`` (runs/spare-cells.rst, Clean build of the third attempt).
Since one own script failed in its build, release 1.3 is not signed off.

Targets and results
-------------------

*tile* and *top* are the sign-off runs with ``--record`` within ``make
signoff`` on a clean clone of commit ``ebcd004`` from an empty build folder,
*own* the project's own scripts in the same run (runs/spare-cells.rst). The
goals are release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 22 26 40 12

   * - Target
     - Limit or goal
     - Measured
     - Run
   * - dm_tile power (workload)
     - at most 7.717 mW
     - 7.492 mW
     - tile
   * - dm_top power (workload)
     - at most 94.18 mW
     - 93.84 mW
     - top
   * - dm_top own cells
     - at most 4.383 mW
     - 4.364 mW
     - top
   * - cell area, dm_tile
     - at most 3,464.41 um2
     - 3,437.07 um2: 3,395.5 of function cells and 41.6 of spares (24 islands of 37.1, 12 with flops, and 4.5 of buffers behind their gates)
     - tile
   * - cell area, dm_top
     - at most 1,957.54 um2
     - 1,946.84 um2, of which 30.0 are the spare islands (21 islands, 7 with flops on core_clk and 1 on fab_clk)
     - top
   * - workload time
     - 3,396.627 ns
     - 3,396.627 ns at both levels
     - tile; top
   * - mean clock arrival, core_clk
     - 437.9 to 447.9 ps (SS), 266.2 to 276.2 ps (FF)
     - 444.9 ps, 271.4 ps
     - top
   * - mean clock arrival, fab_clk
     - 137.3 to 147.3 ps (SS), 78.7 to 88.7 ps (FF)
     - 141.7 ps, 83.2 ps
     - top
   * - frozen interface
     - 1.1's ports, pins, pin order, outline
     - ``frozen`` passes at both levels
     - tile; top
   * - setup, func, SS
     - slack >= 0
     - dm_tile +11.5 ps, dm_top +19.0 ps
     - tile; top
   * - hold
     - slack >= 0
     - dm_tile +9.9 ps, dm_top +5.1 ps (FF)
     - tile; top
   * - flat timing
     - slack >= 0
     - 18 of 18: setup +13.1 ps (SS), hold +6.5 ps (SS), +5.1 ps (FF)
     - own
   * - flat clock skew, insertion
     - 100 ps, 595 ps
     - 74.9 ps (SS), 59.9 ps (FF); 521.0 ps
     - own
   * - clock slew
     - 60 ps at TT
     - dm_tile 35.1 ps, dm_top 38.8 ps
     - tile; top
   * - static IR drop
     - tile 1%, top 2%
     - 0.22%, 1.23%
     - tile; top
   * - DRC, LVS
     - clean
     - pass at both levels
     - tile; top
   * - equivalence
     - final netlist equal to synthesis
     - passes at both levels, the spare gates held open in the compare
     - tile; top
   * - spare islands
     - the plan's cells, ties, open outputs, flops gated and on chains, no function net
     - pass at both levels
     - own
   * - distance to an island
     - about 15 um (tile), 25 um (top)
     - 13.6 um; top 52.9 um (missed, at the north-east SRAM's clock buffer), 24.8 um when placed
     - own
   * - SLVT share
     - 25%
     - 3.7%, 4.2%
     - own
   * - scan shift
     - every chain
     - tile 2 x 2,103; top chains 0 to 7 of 4,506 or 4,507, chain 8 of 105
     - own
   * - reset, back-pressure
     - no unknown control output; no amplitude lost
     - pass on RTL and final netlists
     - own
   * - coverage, mutants, bench
     - as 1.2
     - pass at both levels
     - tile; top
   * - cells
     - about 182,000
     - 8 x 21,370 + 9,735 = 180,695 at synthesis (spares are added in placement)
     - tile; top

Release 1.4
===========

Release 1.4 is release 1.3 with two mends at the reset boundaries of
``dm_top`` (runs/reset-mends.rst). ``in_ready`` and ``out_valid`` close with
the assertion of ``core_rst_n``, and the AHB-Lite slave reads no bus input at
an edge where ``fab_rst_n`` is low, takes the high half of a ``TABLE_HI``
write into a register on its first data-phase edge and writes the table from
registers alone. The tile, the interface of 1.1 and the 1.2 goals are
unchanged. The top's tree and route stages repair hold with the delay cell
HB1xp67, and ``core_rst_n``'s input delay counts from the clock's source
edge. Release 1.4 is commit ``8b5daba``.

``make signoff`` ran in one build folder: on a clean clone of ``65d7ba4``
with ``build/`` linked to an empty folder, then at ``62e10f3`` and
``8b5daba``, which changed only the top's ECO stage, so the stamps kept the
whole tile and the top up to routing (runs/reset-mends.rst, The build). It
gave SIGNOFF PASS ``dm_tile`` and ``dm_top`` with ``--record`` and with
``--release``, every 1.2 goal met (top 93.655 mW, own cells 4.1745 mW,
1,928.44 um2, ``core_clk`` means 445.0 ps at SS and 270.4 ps at FF, setup
+32.3 ps, hold +3.2 ps), and every own script passing, the spare check's
reach at the top 24.38 um among them. ``signoff/pending`` is empty. The
README's targets table gives the release's figures.

Release 1.5
===========

Release 1.5 is the design of release 1.4, built once from a clean checkout
of commit ``86e57cb`` with ``build/`` linked to an empty folder, with the
hand-off mended (runs/handoff-reset-constraints.rst). The RTL, constraints
and flow settings are 1.4's, and both levels' final netlists are equal to
1.4's. The hand-off's SDC writer now carries the bound from ``core_rst_n``
to ``in_ready`` and ``out_valid`` into the written constraints, and the load
test compares slacks at the endpoints not held constant, through each input
port and on each port-to-port path.

``make signoff`` gave SIGNOFF PASS ``dm_tile`` and ``dm_top`` with
``--record`` and with ``--release``, every 1.2 goal met (tile 7.4923 mW,
3,437.07 um2; top 93.654 mW, own cells 4.1745 mW, 1,928.44 um2, ``core_clk``
means 445.0 ps at SS and 270.4 ps at FF, setup +32.3 ps, hold +3.2 ps), and
every own script passing, the spare check's reach at the top 24.38 um among
them. ``make handoff`` on the same build passed its load test in 8 of 8
sessions, and ``make handoff-faults`` saw both planted faults fail.
``signoff/pending`` is empty. The README's targets table gives the
release's figures.
