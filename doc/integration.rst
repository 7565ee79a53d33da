Integration notes
=================

Lacebark-DM is delivered as one hard macro, ``dm_top``, which contains eight
placed copies of the hardened tile ``dm_tile``. These notes are for the chip
team that places the macro next to the framer and the FEC encoder.

Views
-----

``make signoff`` rebuilds both levels from a clean checkout and writes the
views below. Nothing in this list is committed; every file is rebuilt from the
repository.

===================================== ==============================================
File                                  Contents
===================================== ==============================================
``build/dm_top/6_final.gds``          layout, tiles and kit cells as instances
``build/dm_top/dm_top.lef``           abstract: outline, pins, M1 to M9 blockage
``build/dm_top/dm_top_ss.lib``        timing view at SS (0.63 V, 100 C)
``build/dm_top/dm_top_ff.lib``        timing view at FF
``build/dm_top/6_final.v``            netlist, tiles as instances of ``dm_tile``
``build/dm_top/6_final.spef``         parasitics of the top's own nets
``build/dm_tile/6_final.gds`` etc.    the same set for the tile
``constraints/dm_top.func.sdc``       functional mode
``constraints/dm_top.shift.sdc``      scan shift mode
===================================== ==============================================

Each timing view is written in an OpenROAD session of its own, with one corner
loaded, from constraints without a driving cell on the clock port.

Placement and pins
------------------

The macro is a 1.6:1 rectangle (``doc/floorplan.rst``). The payload input is on
the west edge and the amplitude output on the east edge, so the framer goes to
the west and the encoder to the east. ``core_clk`` and ``core_rst_n`` are at the
south-west corner, where the DSP's clock spine ends. AHB-Lite, ``fab_clk`` and
the scan pins are on the south edge. Signal routing inside the macro stops at
M7. M8 and M9 carry the power mesh only, and the chip's bumps feed it from
above.

Clocks and port timing
----------------------

``core_clk`` (909 ps) and ``fab_clk`` (2.5 ns) are asynchronous. Every port
budget of the specification counts from the mean clock arrival at the port
registers inside the macro, not from the clock pin. The framer's and the
encoder's clocks must therefore arrive with the macro's mean insertion delay,
which the sign-off run gives per corner (``clock_latency_ns`` in
``runs/signoff.csv``). Clocking a neighbour earlier by the full insertion
delay makes outputs miss setup and inputs miss hold.

=============== ============ =============================================
Interface       Budget       Meaning
=============== ============ =============================================
``in_*``        364 ps       framer's share of the core period, each way
``out_*``       455 ps       encoder's share, each way
``ahb_*``       1.1 ns       bus share of the fabric period, each way
``scan_*``      30%          of the shift period (10 ns)
=============== ============ =============================================

Resets
------

``core_rst_n`` may be asserted at any time and must stay low for at least
eight core cycles. It flushes the core and clears the status counters; the
table, ``CTRL`` and the fabric registers are kept. The framer must abandon a
partial frame whenever ``core_rst_n`` is asserted, since the first beat taken
after the reset is beat 0 of a frame. ``in_ready`` and ``out_valid`` fall within
four core cycles of the assertion.

``fab_rst_n`` is the AHB HRESETn. It may be asserted at any time and must be
released synchronously to ``fab_clk``. At power-up the fabric reset must
overlap the core reset.

Flow control
------------

The core advances only while ``out_ready`` has been high, three cycles earlier.
The encoder must drive ``out_ready`` without looking at ``out_valid``, or the
two wait for each other at start-up. The input side is decoupled and never
stalls the core.

Software
--------

After reset, software writes the composition table and then sets
``CTRL.ENABLE``. Each entry is written as ``TABLE_LO`` and then ``TABLE_HI`` of
the same entry; the second write commits both halves at once. Entries may be
rewritten during traffic, and each block then uses either the whole old entry or
the whole new one. Every AHB access completes while ``out_ready`` is low. The
register map is in ``doc/interface.rst``.

Power
-----

The static drop budget of 3% per rail is split into 1% inside each tile and 2%
from the macro's M9 mesh to the tile and SRAM pins. The analysis assumes VDD
and VSS bumps on a 50 um pitch per rail over the mesh, 3 mW for each
128x64 SRAM and 1 mW for the 64x64 register file.

Test
----

The macro has two modes, ``func`` and ``shift`` (``scan_en`` high, both clocks
at 10 ns). It has nine scan chains from ``scan_in[8:0]`` to ``scan_out[8:0]``.
Chains 0 to 7 each hold a share of the top's core flops and then both chains of
one tile, and chain 8 holds the ``fab_clk`` flops. The kit's scan flop has only
an inverting output, so a chain inverts at every flop. The two flops
of the core reset synchronizer have an asynchronous clear and are on no chain.
