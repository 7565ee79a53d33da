dm_top: clock trees
===================

The stock tree builder, run on the placed top with the tiles and SRAMs off the
clock net, put its first branches over the tile array and balanced the clock
gates against the free flops only roughly. With sink clustering the top's
flops came out between 402 and 504 ps, and without it between 320 and
438 ps. A leaf whose buffer the legalizer had pushed 88 um away drove the
reorder's capture flops with a 626 ps slew:

.. code-block:: text

   u_reorder.u_read.capture_data[6]_reg/CLK   573.2 slew 626.5 at 300.186 76.41
   clkbuf_6_32_0_core_clk_regs/A              333.0 slew  70.1 at 212.544 105.03

Fix
---

``flow/dm_top/clock.tcl`` now builds the trunk and the H-tree to the tiles
itself, splits the top's own flops and clock gates into six regions along the
trunk, each with a root tapped from the nearest trunk or column buffer, and
lets the builder make only the regional trees and the trees behind the clock
gates. The SRAMs' clock pins join afterwards, and chains of BUFx4 delay
buffers pad every early branch. Two mistakes on the way:

- Padding counted 19 ps for a delay buffer, and a BUFx4 takes 26 to 30 ps at
  SS, so long chains overshot the target and the next round raised the
  target again (the latest flop went from 522 to 636 ps in one round). Every
  round now rounds down and measures the buffer in its own chains.
- A delay chain was placed at its first load's origin. For a tile that is its
  lower-left corner, 95 um from its clock pin, which added 180 ps. The chain
  now stands at the load's pin.

Figures
-------

Tree stage of the release run, SS, placement parasitics, tile views from the
routed tile (insertion 158.5 to 210.3 ps at SS):

==================================== =================== ===================
Figure                               stock builder       own tree
==================================== =================== ===================
top's core_clk flops                 402.0 to 504.2 ps   471.4 to 501.7 ps
tiles' flops (pin + 184.4 ps)        \                   503.2 ps mean
fab_clk flops                        142.7 to 149.2 ps   126.4 to 150.6 ps
delay buffers                        39 (builder's own)  145
==================================== =================== ===================

The top's registers were the late side before padding (217.9 to 499.9 ps,
the latest behind the reorder's channel gate, whose 517 flops span the
channel), so the tiles were delayed by two buffers at each column buffer.

Not checked here
----------------

The stock builder's figures are from a session that had not legalized its
buffers. The tiles' flops are the pin arrival plus the middle of the
Liberty's insertion, not a flat analysis.
