dm_top release run
==================

The database
------------

``make finish LEVEL=dm_top`` at commit ``45760bc`` (8 threads): synthesis
of the RTL at ``5c2a53b`` (9,520 cells and 13 macros), floorplan, placement,
the clock tree (``runs/dm_top-clock.rst``), routing (``runs/dm_top-route.rst``),
one ECO round and finishing. The ECO round split four clock leaves, repaired
4 slew items at 0 margin (2 cells resized, 1 buffer) and 111 hold endpoints
(173 buffers); its detailed route took 50 minutes to 0 violations (528 after
the first pass). It read (``reports/7_eco.rpt``)::

    before: setup_ps 62.6 hold_ps -13.9 slew 4 capacitance 0
    round 1: setup_ps 62.4 hold_ps 4.7 slew 1 capacitance 0
      router violations: 0
    still open after 1 rounds

Finishing filled the free sites, streamed the GDS with the tiles' GDS and
the kit's cell layouts, and extracted ``6_final.spef``.

The whole run
-------------

``signoff run signoff/dm_top.toml -j 6 --out build/signoff/dm_top --record``
(67 minutes, most of it in drc) ended::

    SIGNOFF FAIL dm_top (not signed off): 25 passed; failed: equiv, rtl, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

============================================= ======================================
Figure (sign-off)                             dm_top
============================================= ======================================
setup slack, func SS / TT / FF (ps)           +62.4 / +174.4 / +243.1
hold slack, func SS / TT / FF (ps)            +18.9 / +10.9 / +4.7
setup slack, shift SS (ps)                    +394.1 (the 909 ps bound between clocks)
core_clk mean register arrival SS/TT/FF (ps)  433.2 / 327.9 / 267.0 (top's registers)
fab_clk mean register arrival SS (ps)         127.2
clock skew / port skew (ps)                   68.7 / 19.9
clock slew, TT (ps)                           68.2 at one pin (limit 60)
power, workload (mW)                          99.3 (tiles 8 x 8.14, SRAMs as stated)
static IR drop                                1.23% (8.6 mV), limit 2%
router / DRC violations                       0 / 0 (139 of 693 windows)
utilization                                   73.7% (macros included)
cells: top logic / all levels                 8,909 / 164,917
wire length                                   146,516 um, 135,038 vias
============================================= ======================================

Checks that passed: lock, size, structure, design, placement, crossings,
parasitics, slack (42 of 42), corners, constrained, exceptions, sdc, bench,
grid, power, coverage, routing, lvs, macros, ir, gatesim (22 of 22, the top
netlists with the tiles as RTL), mutants (30/30, 17/20), drc, levels (the
tile's own run at PASS on the same GDS and RTL) and goals (8.0 amplitudes a
cycle).

What failed, and what became of it:

- equiv and rtl, macros: 16 of 1,192 macro inputs differed, the tiles'
  ``scan_in`` pins, which the RTL ties to 0 and the stitching joins to
  chains 0 to 7. With scan_en at 0 the tile reads them nowhere (its own
  ``[[inserted]]`` entry), so ``signoff/dm_top.toml`` now holds
  ``u_tile*/scan_in*`` at 0 in the comparisons (commit ``fe9841e``).
  On the same database ``signoff run --only equiv`` then passed 6 of 6 and
  ``--only rtl`` 6 of 6.
- clocks, slew at TT: ``u_reorder.u_read.pending_sram_reg/CLK`` at 68.2 ps
  (limit 60). The ECO's clock split had moved the reorder's capture flops
  and an SRAM clock pin to a new BUFx12f 15 um away, and the BUFx4 delay
  buffer ahead of it still drove that wire and this flop. The 23 other pins
  of the pre-check (``runs/dm_top-route.rst``) pass.
- electrical, slew at SS: ``_08655_/Y`` at 337.7 ps (limit 320), the INVx2
  that drives bit 15 of the broadcast reciprocal to all eight tiles along the
  channel. repair_design ran at 0 margin on the global routes' estimate.

Both are in ``signoff/pending``. From commit ``c400e44`` the ECO raises a
delay buffer that drives a split leaf to a BUFx12f and runs repair_design at
a 20% margin. That database and its whole run follow under "Second release
run".

The project's own checks
------------------------

``make own-checks`` on the two release runs' netlists and parasitics
(doc/signoff.rst has the tables):

- flat timing: all 16 checks pass; setup +23.8 ps at SS and hold +4.7 ps at
  FF (functional), +391.6 ps and +4.7 ps in shift; the advance enable reaches
  the eight tiles' edge registers with setup +401.5 ps, hold +174.4 ps and a
  latest-arrival spread of 140.1 ps at SS; the broadcast reciprocal with
  +400.6 ps, +124.7 ps and 139.5 ps;
- clock tree: insertion 536.6 ps at SS (limit 595), skew 84.9 ps at FF, and
  **110.6 ps at SS, which fails the 100 ps limit** (doc/clocking.rst gives
  the cause);
- SLVT share 3.9% (tile) and 3.0% (top);
- four-state reset run: no X or Z on the control outputs, RTL and netlists;
- scan shift: every chain returns its stream, both tile chains (2,091 flops)
  and all nine of the top (4,477 flops through a tile for chains 0 to 7, 103
  on fab_clk for chain 8). The first pass failed chains 0 to 7 because the
  script counted 295 flops for them: the tree stage's reorder names a tile
  only by its entry, and the parser wanted the placement's form with the last
  tile chain. The parser now reads both (commit ``1091f93``), and the rerun
  passed.

Second release run
------------------

The ECO stage of commit ``c400e44`` was run on the same routed database
(``make finish LEVEL=dm_top VARIANT=eco2``, then installed as
``build/dm_top``, whose stage hashes it matches). Its round split the same
four clock leaves and raised ``clock_delay42`` from BUFx4 to BUFx12f,
repaired 56 slew and capacitance items at a 20% margin (15 cells resized, 8
buffers in 41 nets) and 117 hold endpoints (180 buffers); detailed routing
went 1,038, 233, 229 and 0 violations. It read::

    before: setup_ps 62.6 hold_ps -13.9 slew 4 capacitance 0
    round 1: setup_ps 62.4 hold_ps 4.7 slew 0 capacitance 0
      router violations: 0

A whole run on it, stopped after 11 minutes, read electrical and clocks
passing but for the two pending rows, which had nothing left to cover. With
``signoff/pending`` empty, ``signoff run signoff/dm_top.toml -j 14 --out
build/signoff/dm_top --record`` (commit ``af8aec6``) ended::

    SIGNOFF PASS dm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 33 minutes at 14 cores, most of it in drc.

============================================= ======================================
Figure (sign-off)                             dm_top, second release run
============================================= ======================================
setup slack, func SS / TT / FF (ps)           +62.4 / +174.3 / +243.2
hold slack, func SS / TT / FF (ps)            +29.8 / +16.7 / +4.7
setup slack, shift SS (ps)                    +394.1 (the 909 ps bound between clocks)
core_clk mean register arrival SS/TT/FF (ps)  433.6 / 328.2 / 267.4 (top's registers)
fab_clk mean register arrival SS (ps)         127.3
clock skew / port skew (ps)                   59.2 / 20.2
clock slew, TT (ps)                           36.6
power, workload (mW)                          99.3 (tiles 8 x 8.14, SRAMs as stated)
static IR drop                                1.23% (8.6 mV), limit 2%
router / DRC violations                       0 / 0 (139 of 693 windows)
utilization                                   73.7% (macros included)
cells: top logic / placed / all levels        8,909 / 12,815 / 164,917
wire length                                   146,520 um, 135,274 vias
coverage, lines / branches                    99.8% / 99.7%
mutants, all / control                        30 of 30 / 17 of 20
============================================= ======================================

The project's own checks on this database (``SOURCE=final make -k
own-checks``: the flow's final netlists and SPEF of both levels):

- flat timing: all 16 checks pass; setup +23.9 ps at SS and hold +4.7 ps at
  FF (functional), +391.0 ps and +4.7 ps in shift; the advance enable reaches
  the tiles with setup +404.6 ps, hold +174.4 ps and a spread of 137.1 ps at
  SS; the broadcast reciprocal with +399.8 ps, +124.6 ps and 170.4 ps;
- clock tree: insertion 537.2 ps at SS and 340.4 ps at FF, skew 85.0 ps at
  FF and **110.7 ps at SS, which fails the 100 ps limit**;
- SLVT share 3.9% (tile) and 3.0% (top, 383 of 12,815 cells);
- four-state reset run: no X or Z on the control outputs, RTL and netlists;
- scan shift: all 2 tile chains and all 9 top chains return their streams.

