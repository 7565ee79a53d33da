Sign-off checks of our own
==========================

The signoff tool judges each level on its own. At the top it times the tile
through its Liberty view, so it never sees a path that crosses a tile's edge,
and it does not judge the flat clock tree, the share of SLVT cells, the reset
behaviour of the control outputs or the scan chains. The scripts below cover
those targets. Each prints a PASS or FAIL line for every item it judges, with
the figure, and a last line with its verdict, and it exits with 1 on any
failure. A script that cannot run (a missing file, a crashed session, a
report it cannot read) fails in the same way. Everything they write goes to
``build/checks/``.

Which netlists are read
-----------------------

Every script takes the netlists of both levels from the same place, set by
``SOURCE``. The default is the last whole signoff run of each level, which
writes the final netlist and extracts the parasitics itself.

=========== ============================================================ ==========
SOURCE      Netlists and parasitics                                      Clocks
=========== ============================================================ ==========
signoff     ``build/signoff/LEVEL/layout/final.v``, with                 propagated
            ``parasitics/SS.spef`` and ``FF.spef`` of the same run
final       ``build/LEVEL/6_final.v`` and ``build/LEVEL/6_final.spef``   propagated
3_place     ``build/checks/LEVEL.3_place.v``, which                      ideal
            ``scripts/flat_export.tcl`` writes from the placed
            database, with no parasitics or, given
            ``SPEF=estimated``, the placement estimate
=========== ============================================================ ==========

Any later stage (``4_cts``, ``5_route``) can be exported and read in the same
way as ``3_place``, and its clocks are then propagated. The SLVT check reads
databases instead, ``build/LEVEL/6_final.odb`` for ``signoff`` and ``final``
and the stage's database otherwise.

The export renames every net that has the same name as an instance (the
scan-enable buffer tree names both alike). Verilog keeps nets and instances
in one name space, so Icarus rejects such a netlist, and sta takes the net's
internal SPEF nodes (``scan_enable_leaf_88:6``) for pins of the instance. The
netlists of a signoff run are read as they are.

Release 1.0 and release 1.1
---------------------------

The scripts read each level from its own folders, ``build/LEVEL/`` and
``build/signoff/LEVEL/``, and the RTL runs of the top take their file lists
from ``designs/dm_top.json`` (``DESIGN`` names another description). From
release 1.2 the ``STAT_STALLS`` counter is part of ``rtl/`` and ``tb/``, so
the top is built by the normal flow and there is one top to read. ``make
signoff`` runs the scripts on the final databases, and the target check of
each level, as::

    SOURCE=final JOBS=4 make -k own-checks
    make check LEVEL=dm_tile
    make check LEVEL=dm_top

``make check`` judges the level's ``3_place.odb`` after ``make place``. With
the default ``SOURCE=signoff`` the scripts read the recorded sign-off runs in
``build/signoff/``. A missing folder, netlist, chain report or description
fails the check.

Release 1.1 added the counter as an ECO on the 1.0 final database and kept
the 1.0 tile. The ECO's files sat in folders of their own, so one build
folder held both releases, and the make variable ``TOP_ECO`` picked the top
that the scripts read. Left empty it selected 1.0, and ``TOP_ECO=stat_stalls``
selected 1.1:

=================== =============================== ==========================================
Input or output     Release 1.0 (``TOP_ECO`` empty) Release 1.1 (``TOP_ECO=stat_stalls``)
=================== =============================== ==========================================
top, flow files     ``build/dm_top/``               ``build/dm_top/stat_stalls/``
top, sign-off run   ``build/signoff/dm_top/``       ``build/signoff/dm_top_stat_stalls/``
scan chain report   ``build/dm_top/reports/``       ``build/dm_top/stat_stalls/reports/``
design description  ``designs/dm_top.json``         ``designs/dm_top_stat_stalls.json``
target check reads  ``build/dm_top/3_place.odb``    ``build/dm_top/stat_stalls/6_final.odb``
results             ``build/checks/``               ``build/checks-stat_stalls/``
=================== =============================== ==========================================

For 1.1 the design description named the patched files that ``make
eco-sources`` wrote into ``build/dm_top/stat_stalls/src/``, and the
back-pressure run took the patched freeze monitor and argument assertions
from there as well. The ECO had no placed database, so its target check judged the final
one: outline, layers, pins, macros, channels, halos, the SLVT share and the
scan chains, which had to carry every scan flop, the 33 new ones included,
with the chains on one clock differing in length by one flop at most.
The 1.1 build ran the scripts as ``SOURCE=final TOP_ECO=stat_stalls make -k
own-checks`` and ``make check LEVEL=dm_top TOP_ECO=stat_stalls``. Its build
is made again from a clean checkout of commit ``718e9a8`` with ``make
signoff``, which there builds the ECO and runs both.

The selection was removed for release 1.2 (commit ``d749a90``). On copies of
the 1.1 databases laid out as a 1.2 build, ``SOURCE=final JOBS=4 make -k
own-checks`` then gave the 1.1 figures: flat setup +8.5 ps and hold +23.7 ps
at SS, hold +9.2 ps at FF, skew 68.6 ps (SS) and 60.8 ps (FF), insertion
501.7 ps, SLVT 3.6% at the top, and the reset, scan and back-pressure runs
passed.

Flat timing
-----------

``scripts/flat_timing.tcl`` times ``dm_top`` with the tile's netlist linked
under each of ``u_tile0`` to ``u_tile7``, so that a path is timed from its
launching flop to its capturing flop wherever they sit. The top's SPEF is read
first and the tile's SPEF once for each copy with ``read_spef -path``. Each mode
(``constraints/dm_top.func.sdc`` and ``dm_top.shift.sdc``) and corner (SS and
FF) gets an sta session of its own, and four of them run at once (``JOBS``).
The check passes when the worst setup and hold slack are at least 0 in every
session. The SRAMs are timed by their Liberty views.

In the functional sessions the script also reports the broadcast. It finds the
distribution register of each broadcast bit by tracing back from the bit's pin
on every tile, and it requires the same register for all eight tiles. It then
times the paths from that register to every flop and clock-gate enable it
reaches (scan inputs are left out) and gives, for each tile, the worst setup
and hold slack and the latest and earliest arrival. Arrivals count from the
``core_clk`` edge at the port, so once the clocks are propagated they include
the launch latency. The advance enable is followed one stage further, from
each tile's ``adv_q`` edge register to the 40 clock gates it enables. The same
tables are written for ``bc_recip`` and ``bc_start``. The summary, which is
short enough to keep with a run record, is ``summary.txt`` in the run's folder.

From the same two functional sessions the script writes the enable report,
``enable.rpt``, for ``adv``, ``bc_recip`` and ``bc_start``. For each of
``u_tile0`` to ``u_tile7`` it gives the worst setup and hold slack at SS and
FF and the earliest and latest arrival at the tile's edge registers. These are
the arrivals at the registers' D pins, as in the broadcast tables, not at the
tile's input pins. Below each table stand the worst value over the eight tiles
and the spread of each arrival (the latest tile minus the earliest). A top
register that the same bit reaches, such as the one that ``adv`` feeds, is
left out. The report then copies the worst setup and hold path of each signal
at each corner, as ``report_checks -format full`` wrote it into the session's
report. Each functional corner adds a ``flat_enable`` verdict line, and
``make flat-timing`` prints a short table of the worst figures above the
verdicts. The check fails when one of the 48 tile rows or 12 paths is
missing or is not a number, or when a path's slack differs from its table,
and the report then shows ``missing`` in place of the figure. The bus is found by its pins
(``bc_recip[*]``), so the 16-bit port and the earlier 17-bit one read alike. A
bit that no tile reads is noted and not timed. The check was run once on a
copy of a session report whose enable paths had been removed, and failed.

Two limits apply. The port delays of the SDC count from ``at_mean_arrival``,
which in a flat session averages over the tiles' flops as well as the top's.
Before the clock tree is built the clocks are ideal, so the spread of the
arrivals at the clock gates is 0 and the skew between tiles is missing.

Run it with ``tclsh scripts/flat_timing.tcl`` from the project root, after
``LEVEL=dm_tile openroad -exit scripts/flat_export.tcl`` and the same for
``dm_top`` when a stage is read. The output goes to
``build/checks/flat_timing/SOURCE/``, and ``CHECKS_DIR`` moves
``build/checks`` elsewhere (the exported netlists are then read from there
too). ``tclsh scripts/enable_report.tcl`` rebuilds the enable report from the
sessions already in that folder, without running sta. With ideal clocks a
session takes about 90 seconds and 1.4 GB. Propagated clocks are slower,
because the SDC's reference pin is chosen among all 35,823 flops. In a trial
that paired the tile after clock tree synthesis with the placed top, each
functional session took about 8 minutes.

The latest run (``SOURCE=final JOBS=1 make flat-timing``) read the final
netlists and SPEF of the release 1.0 rebuild, with one session at a time
(about two minutes each). Its figures equal those of the release build
(runs/clean-build.rst, From an empty folder).

========== ============= =========== ================================================
Session    Setup (ps)    Hold (ps)   Worst endpoint (setup; hold)
========== ============= =========== ================================================
func SS    16.0          25.9        ``u_tile5/u_level1.u_booth.g_digit[7].high_reg/D``;
                                     ``load_data[0]_reg/D``
func FF    218.7         8.2         ``u_reorder.u_skid.entry_count[1]_reg/D``;
                                     ``u_regs.u_table.u_macro/wdata_in[62]``
shift SS   361.7         25.9        ``u_regs.response_data[25]_reg/D``;
                                     ``load_data[0]_reg/D``
shift FF   609.8         8.2         the same; ``u_regs.u_table.u_macro/wdata_in[62]``
========== ============= =========== ================================================

All 18 checks passed.

============================================ ========== ========= =================
Broadcast at SS                              Setup (ps) Hold (ps) Latest arrival
                                                                  over tiles (ps)
============================================ ========== ========= =================
``adv``, distribution register to tiles      422.0      189.7     752.9 to 864.7
``adv``, tile edge register to clock gates   256.0      212.7     894.4 to 906.8
``bc_recip``, distribution registers to      330.4      175.9     809.7 to 965.6
tiles
``bc_start``, distribution register to tiles 349.5      180.8     736.9 to 949.1
============================================ ========== ========= =================

At FF the same four read setup 645.3, 520.7, 546.1 and 571.8 ps and hold
96.1, 116.6, 79.2 and 82.7 ps. Arrivals count from the clock edge at the port
with the tree included, so the spread over the eight tiles (111.8 ps for the
advance enable at SS, 47.7 ps at FF) holds the clock's arrival at each tile
as well as the wire. The distribution register of the advance enable is
``tile_adv_reg``.

SLVT share
----------

``scripts/check_slvt.tcl`` counts, in each level's database, the standard
cells whose master ends in ``_SL``. At most 25% of a level's cells may be
SLVT. Cells without a signal pin (taps, fillers and decaps) and macros (the
SRAMs and the tiles) are left out of the count, and the script lists them.
It also prints the share over the whole block with eight tiles, which is not
judged. Run it with ``openroad -exit scripts/check_slvt.tcl``, and name
another database with ``TILE_DB`` or ``TOP_DB``.

In the latest run (the final databases of the 1.0 rebuild) 777 of the
tile's 22,127 cells (3.5%) and 378 of the top's 13,202 cells (2.9%) were
SLVT, and 6,594 of 190,218 cells (3.5%) over the whole block with eight
tiles.

Clock tree
----------

``scripts/check_clock_tree.tcl`` loads the flat design as the timing check
does, propagates the clocks and reads the rising clock arrival at every sink
of ``core_clk``, one sta session for SS and one for FF. Over all flops, tiles
included, the insertion delay must be at most 595 ps and the skew (latest
minus earliest insertion, both late) at most 100 ps. The five SRAM clock pins
on ``core_clk`` are listed apart and not judged, and the report also breaks
the flops down by tile. The SDC's derates apply, so the early arrivals are
about 10% below the late ones, and the report gives them too.

A register that no clock reaches would drop out of these figures without a
trace, so every edge-triggered register of the flat design must carry a
clock (``clock_sinks``). That is how a new flop of an ECO is known to be in
the skew and insertion figures.

The latest run read the final databases of the 1.0 rebuild
(``SOURCE=final``):

============================== ===================== =====================
Figure                         SS                    FF
============================== ===================== =====================
all 35,822 flops               432.5 to 500.6 ps     265.0 to 325.8 ps
SRAM clock pins                462.0 to 490.5 ps     281.3 to 294.8 ps
skew (limit 100 ps)            68.1 ps               60.8 ps
insertion (limit 595 ps)       500.6 ps              325.8 ps
registers with a clock         all 35,925            all 35,925
============================== ===================== =====================

The 35,925 registers are the 35,822 flops on ``core_clk`` and the 103 on
``fab_clk``. The skew miss of an earlier build is recorded in
runs/dm_top-clock-skew.rst.

Four-state reset
----------------

``scripts/sim_reset_x.sh`` simulates ``dm_top`` in Icarus (``-g2012``) with
``tests/reset_x_tb.sv``. Every input is driven to a known value from time 0,
``out_ready`` stays low throughout, and both resets are asserted at time 0 and
released after 16 core cycles. From the end of the minimum core reset (eight
cycles) to 400 cycles after the release, ``in_ready``, ``out_valid``,
``ahb_hreadyout`` and ``ahb_hresp`` are sampled at every falling edge of
``core_clk`` and ``fab_clk``, and a single X or Z fails the run. The RTL is
run first, with the file list of the design description, and then
the gate netlists of both levels. ``GATES=0`` leaves the gate-level run out and says
so. The check covers a quiet start only, with no traffic and no access on the
bus.

The clock gate, and every cell of the gate-level run, is modelled by
``tests/cell_models.py`` from the functions in the kit's SS Liberty. The
platform's own models cover RVT alone and use UDP tables that Verilator cannot
read.

In the latest run both the RTL and the final netlists of both levels passed,
with 558 samples each and no X or Z. The patched RTL of release 1.1 passed
in the same way.

Scan shift
----------

``scripts/sim_scan_shift.sh`` builds the gate netlists in Verilator with
``tests/scan_shift_tb.sv``, first the tile alone (2 chains) and then the top
with its eight tiles (9 chains). With ``scan_en`` high, each ``scan_in`` gets
its own pseudo-random stream, and 256 bits of each ``scan_out`` are compared
with that stream, delayed by the chain's length in flops. Every SDFH flop
drives its chain from QN, so the stream comes back inverted when the length
is odd. The lengths come from ``reports/scan_chains.rpt`` of each level (in
release 1.1, the ECO's own for the top), and a top chain adds the lengths of
the tile chains that its ``then`` line names. On a mismatch the
testbench searches for the length and polarity at which the output does follow
the input, and prints it. Both clocks run together in the top, so chain 8 on
``fab_clk`` shifts too. The top takes about four minutes to build.

The chain report of the tree stage names a tile by its entry alone (``then
u_tile0 scan_in[0]``); the chain then runs through the tile's chains to the
last, as the placement's stitching builds it, and the script counts it so.
In the latest run (the final netlists of the 1.0 rebuild) every chain
passed:

======= ======= ==================================== ====================
Level   Chains  Flops                                Result
======= ======= ==================================== ====================
dm_tile 0, 1    2,091 each                           returned inverted
dm_top  0 to 7  4,477 each (295 + 2 x 2,091)         returned inverted
dm_top  8       103                                  returned inverted
======= ======= ==================================== ====================

Runs of the release selection
-----------------------------

These runs are the record of the ``TOP_ECO`` selection of release 1.1, which
release 1.2 no longer has. The scripts with ``TOP_ECO`` were first run on the
final databases of the release 1.0 rebuild with ``TOP_ECO`` empty
(``SOURCE=final``, one sta session at a time, two jobs for the simulations),
and then with ``TOP_ECO=plumbing`` on a copy of the 1.0 top's
``6_final.odb``, ``6_final.v``, ``6_final.spef`` and
``reports/scan_chains.rpt`` in ``build/dm_top/plumbing/``, since the ECO's
database did not exist yet. The copy was deleted afterwards. Its reports
named the copy's files and ``build/checks-plumbing/``, and every figure
equalled that of 1.0:

=============== ============================================ =========================
Check           Release 1.0                                  ``TOP_ECO=plumbing``
=============== ============================================ =========================
flat timing     18 of 18 passed (setup +16.0 ps, hold +25.9  the same
                ps at SS and +8.2 ps at FF, shift setup
                +361.7 ps)
clock tree      skew 68.1 ps (SS) and 60.8 ps (FF),          the same
                insertion at most 500.6 ps, all 35,925
                registers clocked
SLVT share      3.5% (tile), 2.9% (top)                      the same
four-state      RTL and final netlists, 558 samples each     the same, with
reset                                                        ``DESIGN=designs/dm_top.json``
scan shift      2 tile chains of 2,091, top chains of        the same
                4,476, 4,477 and 103 flops
back-pressure   RTL 14 runs and final netlists 3 runs        final netlists 3 runs,
                passed                                       with ``DESIGN``
target check    ``3_place.odb``, 11 items passed             ``6_final.odb``, 11 items
                                                             passed (SLVT 2.9%, chains
                                                             of 294 and 295 flops)
=============== ============================================ =========================

The copy had no design description, so its RTL runs were given the 1.0 one
with ``DESIGN``. The RTL runs of 1.1 read ``designs/dm_top_stat_stalls.json``
and the patched copy of the sources. The four-state reset run passed with 558
samples. The back-pressure run passed its three pressure seeds (400 frames
and 51,200 amplitudes each, 3 steps after a fall, skid fill 4) and counted
1,837, 430 and 155 argument checks, but ``+test=ahb`` of the bench list
failed::

    BENCH FAIL at 276.627 ns, core cycle 304: read 020 size 2: OKAY where ERROR was expected
    FAIL sim_backpressure rtl (ECO stat_stalls): 1 failures in 14 runs

The bench patch ``eco/stat_stalls/tb.patch`` was still empty then, so the
bench expected ERROR at 0x020, where 1.1 has ``STAT_STALLS``. Once the
patched bench read the new register, the same run passed 14 of 14
(Verification, Runs of the bench patch).

Not run: ``SOURCE=signoff``, because no sign-off run of either release had
been made in that build folder, and every check of the ECO's own final
database, which did not exist yet.

Spare islands
-------------

``scripts/check_spares.tcl`` reads a level's database (``STAGE``, by default
``6_final``) and checks its spare islands against doc/specification.rst,
Release 1.3: spare cells. ``make check`` runs the same rules
(``scripts/spare_rules.tcl``) on the placed database, and CI runs it on the
tile's.

============== =================================================================
Item           Passes when
============== =================================================================
spare_islands  the tile has 24 islands, the top 7 or more in the central
               channel and 11 or more in the side strips
spare_cells    each island has 2 INV, 2 NAND2, 2 NOR2, AOI22, OAI22, XOR2 or
               XNOR2, BUF, TIEHI and TIELO, and those with flops 2 SDFHx1 and
               ICGx1, in the flops' flavor, all fixed; the logic cells and
               ties are ``dont_touch`` and the flops and gate are not; 12
               islands of the tile, and at least a third of the top's, have
               flops
spare_ties     every spare input is on its own island's one tie-high or
               tie-low, apart from the clock, scan and gate-enable pins, and
               the tie nets are ``dont_touch``
spare_outputs  every spare logic cell's output is open
spare_flops    every spare flop is clocked from its island's gate, through
               buffers at most, and lies on a chain traced from a ``scan_in``
               port; the gate's enable is its first flop's QN, and its clock
               comes from a clock port
spare_nets     no spare pin reaches a function net: the ties reach only their
               island, the flops' QN only scan inputs, ``scan_out`` ports and
               their gate's enable, the gate's output only its flops, and SE
               only ``scan_en``
spare_keepouts (top) no island overlaps a macro with its 1.08 um halo, a
               column channel or the skid buffer's cells
spare_fab_clk  (top) exactly one island's gate is on ``fab_clk``, in the west
               strip
spare_reach    the largest Manhattan distance from a cell's middle to the
               nearest point of an island is at most 15 um (tile) or 25 um
               (top); the top's column channels are left out and their cells
               counted apart, with their own largest distance
============== =================================================================

The other scripts read the spares as they read any cell. The flat timing
and the clock tree check include the spare flops among the registers, and
the scan shift runs through them, since the chain reports count them. The
four-state reset check watches only the control outputs, which no spare
reaches, and the spare flops have no reset. They stay unknown after reset,
as the function's data registers without reset do.

Seen to fail
------------

Each check was run once on an input made bad on purpose, or on one that is
not ready, and failed.

============== =================================================================
Check          Bad input and result
============== =================================================================
flat timing    the placed databases fail hold (above), and with the default
               ``SOURCE=signoff`` before any whole run every session stops on
               the missing ``final.v`` and the script fails
SLVT share     a copy of the tile's placed database with every third LVT cell
               swapped for its SLVT twin gave 7,235 of 20,296 cells (35.6%)
               and failed
clock tree     the placed databases, with no tree, failed at both corners
reset          a copy of the RTL whose skid buffer holds ``out_valid`` in reset
               failed with 558 of 558 samples X
scan shift     a copy of the tile's netlist with one flop bypassed in chain 0
               failed both levels, and the testbench found the output one
               flop early (2,090 in the tile, 4,476 at the top); that bad
               input was not run again after the chain report's parser was
               widened (commit ``1091f93``)
============== =================================================================

``scripts/check_spares_faults.sh`` plants three faults in a loaded copy of a
level's database and runs the spare check on each. It passes only when the
check passes the database as built and fails each fault on the rule beside
it. CI runs it on the tile's placed database, and ``make signoff`` on both
final databases.

============== =================================================================
Fault          Planted and expected
============== =================================================================
function_net   ``spare_0_nand0/A`` moved from its tie to a function flop's D
               net: fails ``spare_ties`` and ``spare_nets``
missing_island the cells of ``spare_1`` removed: fails ``spare_islands`` (and
               ``spare_reach`` in the tile)
split_tie      a second tie-low in ``spare_0`` driving one NOR2 input, as the
               tie repair would leave: fails ``spare_cells`` and
               ``spare_ties``
============== =================================================================

In release 1.1 the selection by ``TOP_ECO`` was seen to fail on bad copies
of its inputs, all in ``build/dm_top/plumbing/`` or named by
``TOP_ECO=plumbing``:

============== =================================================================
Check          Bad input and result
============== =================================================================
flat timing    the copy without its SPEF: every session stopped on ``dm_top
               parasitics not found: build/dm_top/plumbing/6_final.spef``, and
               6 of 6 checks failed
clock tree     the copy's netlist with the clock pin of ``load_data[0]_reg``
               tied to 0: skew and insertion still passed, over 35,821 flops,
               and ``clock_sinks`` failed at both corners (1 of 35,925
               registers without a clock)
SLVT share     the copy without ``6_final.odb``: ``no database at
               build/dm_top/plumbing/6_final.odb``, and the script failed
target check   the same copy: ``FAIL database: build/dm_top/plumbing/6_final.odb
               not found``, and ``make check`` stopped with an error
reset          no ``designs/dm_top_plumbing.json``: the RTL run failed with
               ``no file list``, while the copy's netlists passed
scan shift     the copy's chain report with chain 3 one flop longer (296):
               chain 3 failed, and the testbench found the stream after
               4,477 flops, as the netlist has it
back-pressure  no ``designs/dm_top_plumbing.json``: ``no bench``, and the
               script failed; the RTL run of 1.1 above failed as well
export         ``STAGE=3_place``, which the copy lacks: ``dm_top database not
               found``
============== =================================================================
