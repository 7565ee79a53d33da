dm_tile clock tree and the scan order
=====================================

The first tree (``clock_tree_synthesis`` with BUFx4, BUFx8 and BUFx12f, sink
clustering, clock wires estimated on M5) clocks the flops between 219 and
255 ps at SS. Only 88 flops are ungated, the port registers, and the builder
delays them with a chain of eight BUFx12f to the 47 gated branches. With
``scan_en`` left free, so that shift paths are timed too, hold repair at SS
and FF then inserted far more buffers than the functional paths need::

    [INFO RSZ-0046] Found 2794 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3568 hold buffers.

Of the 2,794 endpoints, 2,609 were scan inputs. The chains had been stitched
by location at placement, before the tree existed, so 3,514 of the 4,180
shift hops joined two different clock leaves. Every hop within one leaf had at
least 10 ps of hold slack at both corners, and most hops between leaves had
less (680 were negative).

The fix is ``flow/common/scan_reorder.tcl``, run right after the tree: each
chain keeps its flops, its ends and the flops' relative order, but the flops
are grouped by the leaf net that clocks them, in the order in which the chain
first meets each leaf. The two chains' flops hang on 228 and 234 leaves.

=============================== ============== ==============
Figure (after repair, SS + FF)  stitched order by clock leaf
=============================== ============== ==============
endpoints under 10 ps of hold  2,794          393
hold buffers inserted           3,568          761
cell area (um2)                 3,651.4        3,446.8
utilization                     67.4%          63.6%
setup WNS (ps)                  +5.8           +9.5
hold WNS (ps)                   +7.8           +8.3
=============================== ============== ==============

The tree after repair (``reports/4_cts_clock.rpt``, late arrivals)::

    corner   registers      min     mean      max   spread port_offset
    SS            4182    216.4    234.6    257.9     41.5        7.6
    FF            4182    123.4    135.9    149.2     25.8        8.2

Setup at the tree was -29.6 ps before repair, on the same Booth path as at
placement: its launching flop is a port register at the end of the delay
chain, and its capturing flop is gated. Resizing 28 cells recovered it.
