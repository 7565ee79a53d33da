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

The latest run (``SOURCE=final make -k own-checks``) read the flow's final
netlists and SPEF of both levels: the tile's release database (commit
``5c2a53b``) and the top's second release database (ECO of commit
``c400e44``). Each session took about three minutes. The same checks on the
first top release run's own netlists and SPEF (``SOURCE=signoff``) read
within 0.6 ps of these, with the same endpoints.

========== ============= =========== ================================================
Session    Setup (ps)    Hold (ps)   Worst endpoint (setup; hold)
========== ============= =========== ================================================
func SS    23.9          27.7        ``u_reorder.u_skid.entry_count[1]_reg/D``;
                                     ``u_tile3/u_inner.bank_field[163]_reg/SI``
func FF    207.8         4.7         the same; ``u_regs.u_table.u_macro/ren_in``
shift SS   391.0         30.3        ``u_reset.sync_rst_n_reg/RESETN``;
                                     ``load_data[55]_reg/SI``
shift FF   589.7         4.7         ``u_reset.u_sync.stage1_reg/RESETN``;
                                     ``u_regs.u_table.u_macro/ren_in``
========== ============= =========== ================================================

All 16 checks passed. Flat setup at SS (+23.9 ps) is below the top's own
sign-off figure (+62.4 ps, with the tiles as views) and the tile's (+28.8 ps).

============================================ ========== ========= =================
Broadcast at SS                              Setup (ps) Hold (ps) Latest arrival
                                                                  over tiles (ps)
============================================ ========== ========= =================
``adv``, distribution register to tiles      404.6      174.4     785.2 to 922.3
``adv``, tile edge register to clock gates   253.2      202.5     948.9 to 962.8
``bc_recip``, distribution registers to      399.8      124.6     765.5 to 935.9
tiles
``bc_start``, distribution register to tiles 440.1      125.4     709.7 to 895.9
============================================ ========== ========= =================

At FF the same four read setup 622.2, 529.4, 606.0 and 609.0 ps and hold 73.2,
112.5, 48.5 and 51.2 ps. Arrivals count from the clock edge at the port with
the tree included, so the spread over the eight tiles (137.1 ps for the
advance enable at SS, 95.6 ps at FF) holds the clock's arrival at each tile as
well as the wire. The distribution register of the advance enable is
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

In the latest run (the final databases) 859 of the tile's 22,001 cells (3.9%)
and 383 of the top's 12,815 cells (3.0%) were SLVT; over the whole block with
eight tiles 7,255 of 188,823 cells (3.8%).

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

The latest run read the final databases (``SOURCE=final``):

============================== ===================== =====================
Figure                         SS                    FF
============================== ===================== =====================
all 35,823 flops               426.5 to 537.2 ps     255.4 to 340.4 ps
SRAM clock pins                431.1 to 482.8 ps     266.1 to 308.2 ps
skew (limit 100 ps)            **110.7 ps, fails**   85.0 ps
insertion (limit 595 ps)       537.2 ps              340.4 ps
============================== ===================== =====================

On the first release run's netlists the top's 2,367 flops read 426.1 to
499.0 ps at SS and the tiles' 484.2 to 536.6 ps (skew 110.6 ps). The skew at
SS fails by about 10.7 ps: the earliest top flop (``lookup_entry[41]_reg``)
against the latest tile flop (in ``u_tile7``). The tree stage padded the
top's branches towards the tiles with placement parasitics, where the top's
flops read 454.6 to 491.7 ps; routed, the top's early branches came out
about 28 ps earlier. Each tile adds 38.6 ps of its own spread, and the
tiles' pins differ by 13.9 ps. A padding step on the routed parasitics in the
ECO stage would close it; it is not done, and the miss stands in the README.

Four-state reset
----------------

``scripts/sim_reset_x.sh`` simulates ``dm_top`` in Icarus (``-g2012``) with
``tests/reset_x_tb.sv``. Every input is driven to a known value from time 0,
``out_ready`` stays low throughout, and both resets are asserted at time 0 and
released after 16 core cycles. From the end of the minimum core reset (eight
cycles) to 400 cycles after the release, ``in_ready``, ``out_valid``,
``ahb_hreadyout`` and ``ahb_hresp`` are sampled at every falling edge of
``core_clk`` and ``fab_clk``, and a single X or Z fails the run. The RTL is
run first, with the file list of ``designs/dm_top.json``, and then the gate
netlists of both levels. ``GATES=0`` leaves the gate-level run out and says
so. The check covers a quiet start only, with no traffic and no access on the
bus.

The clock gate, and every cell of the gate-level run, is modelled by
``tests/cell_models.py`` from the functions in the kit's SS Liberty. The
platform's own models cover RVT alone and use UDP tables that Verilator cannot
read.

In the latest run both the RTL and the final netlists of both levels passed,
with 558 samples each and no X or Z.

Scan shift
----------

``scripts/sim_scan_shift.sh`` builds the gate netlists in Verilator with
``tests/scan_shift_tb.sv``, first the tile alone (2 chains) and then the top
with its eight tiles (9 chains). With ``scan_en`` high, each ``scan_in`` gets
its own pseudo-random stream, and 256 bits of each ``scan_out`` are compared
with that stream, delayed by the chain's length in flops. Every SDFH flop
drives its chain from QN, so the stream comes back inverted when the length
is odd. The lengths come
from ``reports/scan_chains.rpt`` of each level, and a top chain adds the
lengths of the tile chains that its ``then`` line names. On a mismatch the
testbench searches for the length and polarity at which the output does follow
the input, and prints it. Both clocks run together in the top, so chain 8 on
``fab_clk`` shifts too. The top takes about four minutes to build.

The chain report of the tree stage names a tile by its entry alone (``then
u_tile0 scan_in[0]``); the chain then runs through the tile's chains to the
last, as the placement's stitching builds it, and the script counts it so.
In the latest runs (the first release run's netlists, and the final
databases) every chain passed:

======= ======= ==================================== ====================
Level   Chains  Flops                                Result
======= ======= ==================================== ====================
dm_tile 0, 1    2,091 each                           returned inverted
dm_top  0 to 7  4,477 each (295 + 2 x 2,091)         returned inverted
dm_top  8       103                                  returned inverted
======= ======= ==================================== ====================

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
