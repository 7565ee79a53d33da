Sizing run
==========

Each level was synthesized with ``make synth`` at the commit that added the
flow (``0a70335``), with ``W`` set in ``rtl/dm_pkg.sv`` in a copy of the tree.
The counts are the cells of the synthesized netlist (``reports/1_synth_stat.rpt``),
macros excluded.

=== ============== ============ ==========================
W   dm_tile cells  dm_top cells 8 x dm_tile + dm_top
=== ============== ============ ==========================
16  21,272         9,520        179,696 (-1.3% of 182,000)
17  22,484         not run      189,392 (+4.1%)
18  23,190         not run      195,040 (+7.2%)
=== ============== ============ ==========================

The top's own count barely depends on ``W`` (only the broadcast reciprocal
and its table widen), so it was synthesized at 16 only. ``W`` stays at 16.
The top's planned size in the specification was corrected from 14,000 to
9,500 cells.
