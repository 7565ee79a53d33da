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

Two limits apply. The port delays of the SDC count from ``at_mean_arrival``,
which in a flat session averages over the tiles' flops as well as the top's.
Before the clock tree is built the clocks are ideal, so the spread of the
arrivals at the clock gates is 0 and the skew between tiles is missing.

Run it with ``tclsh scripts/flat_timing.tcl`` from the project root, after
``LEVEL=dm_tile openroad -exit scripts/flat_export.tcl`` and the same for
``dm_top`` when a stage is read. With ideal clocks a session takes about 90
seconds and 1.4 GB. Propagated clocks are slower, because the SDC's reference
pin is chosen among all 35,823 flops. In a trial that paired the tile after
clock tree synthesis with the placed top, each functional session took about
8 minutes.

The latest run read the placed databases of both levels
(``SOURCE=3_place SPEF=estimated``). The top's database was placed against
the views of an earlier tile placement.

========== ============= =========== ================================================
Session    Setup (ps)    Hold (ps)   Worst hold endpoint
========== ============= =========== ================================================
func SS    9.4           -6.0        ``u_regs.u_table.u_macro/wdata_in[33]``
func FF    264.5         -28.2       ``u_regs.u_table.u_macro/wdata_in[33]``
shift SS   312.3         -6.0        ``u_regs.u_table.u_macro/wdata_in[33]``
shift FF   533.6         -28.2       ``u_regs.u_table.u_macro/wdata_in[33]``
========== ============= =========== ================================================

The check fails on hold at the composition table's write data (27 endpoints at
SS, 165 at FF), which the top has not repaired yet. The worst setup path lies
inside ``u_tile0`` and equals the tile's own 9.4 ps.

============================================ ========== ========= =================
Broadcast at SS                              Setup (ps) Hold (ps) Latest arrival
                                                                  over tiles (ps)
============================================ ========== ========= =================
``adv``, distribution register to tiles      515.3      149.6     196.1 to 338.0
``adv``, tile edge register to clock gates   461.8      133.0     378.1
``bc_recip``, distribution registers to      494.8      108.7     192.8 to 357.9
tiles
``bc_start``, distribution register to tiles 515.9      124.6     162.0 to 334.7
============================================ ========== ========= =================

The distribution register of the advance enable is ``tile_adv_reg``. It
reaches the farthest tile's edge register at 338 ps, so the tile's pin is
reached well within the 455 ps that the tile's budget leaves the top. No tile
reads ``bc_recip[16]``, because the tile uses only the low ``W`` bits of the
reciprocal, so that bit has no path to time.

SLVT share
----------

``scripts/check_slvt.tcl`` counts, in each level's database, the standard
cells whose master ends in ``_SL``. At most 25% of a level's cells may be
SLVT. Cells without a signal pin (taps, fillers and decaps) and macros (the
SRAMs and the tiles) are left out of the count, and the script lists them.
It also prints the share over the whole block with eight tiles, which is not
judged. Run it with ``openroad -exit scripts/check_slvt.tcl``, and name
another database with ``TILE_DB`` or ``TOP_DB``.

In the latest run (``SOURCE=3_place``) 674 of the tile's 20,296 cells (3.3%)
and 329 of the top's 10,025 cells (3.3%) were SLVT, with 1,046 and 8,026 tap
cells left out.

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

The latest run read the placed databases, where neither level has a tree yet,
so the check failed as it must. At SS the 35,823 flops saw 1,622 to 16,868 ps,
which is only the delay of the unbuffered clock nets. The figures mean
something from ``SOURCE=4_cts`` of both levels onwards.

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

In the latest run both the RTL and the ``3_place`` netlists passed, with 558
samples each and no X or Z. The gate-level run takes about a minute.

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

In the latest run (``SOURCE=3_place``) every chain passed:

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
               flop early (2,090 in the tile, 4,476 at the top)
============== =================================================================
