Lacebark-DM specification
=========================

Lacebark-DM is the distribution matcher of a coherent DSP's transmit path. It
takes scrambled payload bits in 256-bit frames and turns each frame into a block
of 128 PAM8 amplitude indices whose composition is chosen by a table. The block
is an ASAP7 hard macro clocked at 1.1 GHz (909 ps) at the SS corner. It is built
from two levels: the tile ``dm_tile``, hardened once and placed eight times, and
the top level ``dm_top``, which holds the feeder, the broadcast, the reorder,
the composition table, the AHB-Lite slave and five SRAMs.

The Python model in ``model/`` is the reference for everything below. Where this
text and the model disagree, the model is right and this text is corrected.

Amplitudes and decisions
------------------------

An amplitude index ``i`` has two bits and stands for the amplitude ``2i + 1``.

===== ======= ======= =========
index bit 1   bit 0   amplitude
===== ======= ======= =========
0     inner   0       1
1     inner   1       3
2     outer   0       5
3     outer   1       7
===== ======= ======= =========

Bit 1 is the level-1 decision and bit 0 the branch decision. Each decision
comes from a binary matcher. The level-1 matcher runs over all 128 positions of
the block with ``k1`` ones. The inner branch matcher runs over the ``128 - k1``
positions whose level-1 decision is 0, with ``k_in`` ones, and the outer branch
matcher over the ``k1`` positions whose level-1 decision is 1, with ``k_out``
ones. At position ``p`` the index is ``2 d1(p) + db(p)``, where ``db(p)`` is the
next decision of the inner matcher if ``d1(p) = 0`` and of the outer matcher
otherwise. A block therefore holds exactly ``k1`` outer amplitudes, ``k_in``
threes and ``k_out`` sevens.

Binary matcher arithmetic
-------------------------

The matcher is an arithmetic decoder with an interval of ``W`` bits. ``W`` is
the design's sizing parameter (``dm_pkg::W``), 16 as built, and any value from 14
to 18 is supported by the RTL and the model. The reciprocal of a remaining
length ``n`` is rounded half up::

    r(n) = floor((2^(W+1) + n) / (2 n))        n = 2 .. 128

For every ``n`` from 2 to 128 and every ``W`` from 14 to 18,
``(n - 1) r(n) < 2^W`` (checked by the model's tests), so the product ``p``
below always fits in ``W`` bits. A step with ``n = 1`` is always forced
(``k`` is 0 or 1), so ``r(1)``, which would need ``W + 1`` bits, is never
used. The reciprocal table and the broadcast ``bc_recip`` are therefore ``W``
bits wide, and the table's entry for ``n = 1`` holds 0.

A matcher holds a range ``R`` and an offset ``O`` (``W`` bits each), the
remaining length ``n`` and ones ``k`` (8 bits each) and a 128-bit field buffer
``F`` whose bit 127 is the next bit to be consumed.

Block start, with a count ``k0`` over ``n0`` positions and a 128-bit field
``f``::

    R = 2^W
    O = f[127 : 128 - W]
    F = f << W                      (zeros shifted in)
    n = n0,  k = k0

One step, taken only while ``n > 0``::

    if k == 0:       d = 0                        (forced, interval untouched)
    elif k == n:     d = 1, k = k - 1             (forced, interval untouched)
    else:
        p = k * r(n)                              (exact, < 2^W)
        s = (R * p) >> W                          (truncated)
        s = min(max(s, 1), R - 1)                 (clamp)
        if O < s:    d = 1, R = s, k = k - 1
        else:        d = 0, O = O - s, R = R - s
        z = leading zeros of R in W bits          (0 .. W - 1)
        R = R << z
        O = (O << z) | F[127 : 128 - z]
        F = F << z
    n = n - 1

The forced cases leave the interval alone, because the clamp alone would let a
forbidden symbol through. ``O < R`` holds at the start and after every step, so
neither shift overflows. ``R = 2^W`` lasts only until the first step that is
not forced, and there ``s = p``. The RTL holds that start value as 0 in ``W``
bits, which is exact for ``R - s`` and the compare, and selects ``p`` as the
split.

The clamp never acts. Any ``k`` from 1 to ``n - 1`` gives ``p >= r(128)``, which
is ``2^(W-7)``, and ``p < 2^W``. With ``2^(W-1) <= R <= 2^W`` the truncated
split then lies between ``2^(W-8)`` and ``R - 1``. The model keeps the clamp and
its tests show that it never changes a split, and the RTL leaves it out.

Frames
------

A frame is eight consecutive input beats of 32 bits. Frame bit ``32 j + b`` is
bit ``b`` of beat ``j``. Bits 5:0 select one of the 64 composition entries.
After them come the level-1 field (``m1`` bits), the inner field (``m_in``
bits) and the outer field (``m_out`` bits), in that order, and the remaining
bits of the frame are ignored. Here ``m1``, ``m_in`` and ``m_out`` are the
lengths after cleaning (Composition entries). Field bit ``j`` (``j = 0`` is
consumed first) is placed at bit ``127 - j`` of the matcher's 128-bit field
``f``, and every bit of ``f`` beyond the field's length is 0.

======= ========================
Field   First frame bit
======= ========================
level-1 6
inner   6 + m1
outer   6 + m1 + m_in
======= ========================

Composition entries
-------------------

An entry has 64 bits and is written over AHB-Lite as two 32-bit halves.

====== ========= ======================================
Bits   Name      Meaning
====== ========= ======================================
7:0    k1        level-1 ones (outer amplitudes)
15:8   k_in      inner branch ones (amplitude 3)
23:16  k_out     outer branch ones (amplitude 7)
31:24            stored and read back, not used
39:32  m1        level-1 field length
47:40  m_in      inner field length
55:48  m_out     outer field length
63:56            stored and read back, not used
====== ========= ======================================

An entry is cleaned at every lookup, in the RTL and the model alike, in this
order::

    k1'    = min(k1, 128)
    k_in'  = min(k_in, 128 - k1')
    k_out' = min(k_out, k1')
    m1'    = min(m1, 128, 250)
    m_in'  = min(m_in, 128, 250 - m1')
    m_out' = min(m_out, 128, 250 - m1' - m_in')

A field is limited to 128 bits because each matcher's field buffer holds 128,
and the three fields together to the 250 frame bits after the selector. A lookup
that changes any of the six values counts once in ``STAT_CLEANED``. The tables
that ``model/`` generates use ``m1 = floor(log2 C(128, k1))``,
``m_in = floor(log2 C(128 - k1, k_in))`` and ``m_out = floor(log2 C(k1, k_out))``,
which never exceed 244 bits together.

Schedule
--------

Each matcher is a five-stage loop shared by five blocks, one for each slot. The
whole core advances in steps, a step being a ``core_clk`` cycle in which the
advance enable is high. At step ``t`` the slot in stage S1 is ``t mod 5``, so
each block moves one position every five steps.

Blocks are started in groups of eight, one for each tile. Group ``g`` starts at
step ``128 g`` in slot ``3 g mod 5`` (128 = 3 mod 5). A slot therefore gets a new
block exactly every 640 steps, and a group starts and completes every 128 steps.
Step 0 is the first step after a core reset, and group 0 is always empty.

========= ============================================================
Visit     What the slot of group ``g`` does (visit ``v`` at step ``128 g + 5 v``)
========= ============================================================
0         level-1 takes the new block from the preload buffer and makes
          position 0; the branch matchers finish position 127 of the old
          block
1         branch matchers take the new block from the preload buffer and
          make position 0; level-1 makes position 1
2 .. 127  level-1 makes position ``v``, the branches position ``v - 1``
128       (visit 0 of group ``g + 5``) the branches make position 127
========= ============================================================

The preload buffer is free for the tile's next block after visit 1, that is
from step ``128 g + 6``. The block's words leave the tile one quarter (32
positions) at a time, and the last quarter is finished at visit 0 of the slot's
next block.

Block numbers and frame order
-----------------------------

Block ``b = 8 g + i`` is the block of group ``g`` in tile ``i``. The feeder
gives the frames, in their order of arrival, to the blocks in increasing order.
A block without a frame is empty (all counts and fields zero). Empty blocks run
through the tiles like any other, and the reorder drops their words. The output
stream is therefore the frames' blocks in arrival order, whatever the
starvation or back-pressure.

The feeder decides a group's frames at its load deadline, step
``128 (g - 1) + 8``, from the frames staged completely by then:

- eight or more staged: the group takes eight;
- fewer, and at least one of them was already staged at the previous deadline:
  the group takes all of them and the rest of its blocks are empty;
- otherwise: the group is empty, and the frames wait for the next deadline.

No frame waits for more than two deadlines, so the end of a stream drains, and a
stream that starts while the core runs begins with a full group (a partial first
group would leave a gap in the output).

Tile interface timing
---------------------

Every tile input is registered at the tile's edge on every ``core_clk`` edge,
and every tile output comes from a register. Below, ``x_q`` is input ``x``
after its edge register, and a tile step is a cycle in which ``adv_q`` is 1.

- ``rst_n`` is the synchronous reset. While ``rst_n_q`` is 0 the tile resets,
  every clock-gate enable in it is forced on and the advance enable is
  overridden. The first tile step after the reset is schedule step 0.
- In a tile step, ``bc_recip_q`` (``W`` bits) is ``r(128 - p)``, or 0 at
  ``p = 127``, and ``bc_start_q`` is 1 when ``p = 0``, where ``p`` is the level-1 position of the slot entering S1. The top
  drives ``adv``, ``bc_recip`` and ``bc_start`` from one register stage, so the
  three are coherent at every cycle.
- ``ld_valid_q`` writes ``ld_data_q`` into preload word ``ld_addr_q`` in any
  cycle, stepping or not. The feeder writes a block's seven words between
  steps ``128 g + 6`` and ``128 (g + 1) - 1`` of the tile, for the block that
  starts at step ``128 (g + 1)``.
- ``amp_valid`` is 1 for exactly one cycle, the cycle after the tile step in
  which the word's last index was packed, with ``amp_tag = {slot, quarter}``
  and ``amp_data`` holding 32 indices, position ``32 q + j`` in bits
  ``2 j + 1 : 2 j``. A quarter-3 word belongs to the block that the slot held
  before its current one. A slot emits no word until its first block start.

Preload words, as sent on ``ld_data``:

==== ===============================================================
Word Contents
==== ===============================================================
0    level-1 field ``f[127:64]``
1    level-1 field ``f[63:0]``
2, 3 inner field, as words 0 and 1
4, 5 outer field, as words 0 and 1
6    ``k1`` in 7:0, ``k_in`` in 15:8, ``k_out`` in 23:16, the rest 0
==== ===============================================================

Output
------

An output beat carries eight indices, the earliest in bits 1:0. Beat ``m`` of a
block holds positions ``8 m`` to ``8 m + 7``, position ``8 m + j`` in bits
``2 j + 1 : 2 j``, so a block is 16 beats. With the input never starved and
``out_ready`` high, the output runs one beat per cycle without gaps, eight
amplitudes per cycle. When ``out_ready`` falls while a stream's first beats are
being made, the output can have up to three ready cycles without a beat when it
resumes. Once the stream runs, it has none.

Flow control and the advance enable
-----------------------------------

The whole core machine advances on one enable derived from ``out_ready``. From
the pin it passes three registers: the port register at the east edge, the
distribution register in the central channel, which also holds the broadcast,
and each tile's edge register. The top's own units take a copy at the same
depth. When ``out_ready`` falls the core makes at most three more steps, and the
four-entry output skid buffer holds the beat on the port and the beats of those
steps. Every SRAM read lands in an ungated capture register with a valid bit,
so a read in flight is never lost to a frozen edge and is not a fifth beat.
Resuming takes the same latency, so the skid buffer returns to its earlier fill.
``out_ready`` must not wait for ``out_valid``.

The input side is decoupled. ``in_ready`` depends only on free frame space in
the feeder (65 frames: 64 in its SRAMs and one in the register ahead of the
field extraction), ``CTRL.ENABLE`` and the resets. After a core reset
the first beat accepted is beat 0 of a frame, so the framer must abandon a
partial frame whenever ``core_rst_n`` is asserted.

Clocks and resets
-----------------

========= ======================== ================================================
Clock     Period                   Use
========= ======================== ================================================
core_clk  909 ps, 10 ns in shift   tiles, feeder, broadcast, reorder, table reads
fab_clk   2.5 ns, 10 ns in shift   AHB-Lite slave, table writes
========= ======================== ================================================

The clocks are asynchronous. They cross only through the composition table
(written on ``fab_clk``, read on ``core_clk``), a request and acknowledge
handshake for status reads, table read-back and table writes, and single
control bits through two-flop synchronizers. Each crossing is bounded by
``set_max_delay`` of one core period.

``core_rst_n`` is asserted asynchronously, released through a synchronizer on
``core_clk``, and then pipelined to the units on ungated registers. It must be
held for at least eight core cycles. ``in_ready`` and ``out_valid`` are gated by
the pin itself, so no beat is taken or delivered while it is low. A core reset
alone flushes the core, clears the status counters and keeps the table and the
fabric registers. While it lasts, and for a handshake during which it was seen,
the AHB accesses that need the core (status counters, table read-back and the
table-entry commit) return ERROR.

``fab_rst_n`` is HRESETn. Its release is synchronous to ``fab_clk`` and takes
effect on the edge where the master leaves reset. Its assertion may come at any
time, so the fabric's internal reset is the OR of the active-low pin and its
two-flop synchronized copy: it asserts on the synchronized copy and releases on
the pin. The AHB-Lite slave reads no bus input at an edge where the pin is low,
and from the first such edge it holds ``ahb_hreadyout`` at 1 with the OKAY
response. A fabric reset alone clears the AHB side and ``CTRL``, so the core
stops accepting frames and drains what it holds.

The core side of the handshake runs on ungated ``core_clk`` and never waits for
the advance enable, so every AHB access completes while ``out_ready`` is low. A
table-entry commit is granted once the feeder has no lookup outstanding, and
lookups stay stopped until the write has landed, so a lookup sees the whole old
entry or the whole new one.

Size
----

The interval width ``W`` is the sizing parameter. It was set from the first
synthesis of each level (``runs/sizing.rst``) to bring eight tiles and the top's
own logic nearest the planned 182,000 cells:

=== ============== ============ =============================
W   dm_tile cells  dm_top cells eight tiles and the top
=== ============== ============ =============================
16  21,272         9,520        179,696
17  22,484         \            189,392 (top taken as at 16)
18  23,190         \            195,040 (top taken as at 16)
=== ============== ============ =============================

``W = 16`` is nearest. The tile is within 2% of its planned 21,000 cells. The
top's own logic came out at about 9,500 cells against the 14,000 first
estimated, so the planned size of the top is now 9,500 cells and the block's
about 180,000. The top's counts exclude its 13 macros (eight tiles, five SRAMs).

Release 1.1: the stall counter
------------------------------

From release 1.1 the register map has a fifth status counter, ``STAT_STALLS``
at 0x020, which counts the ``core_clk`` cycles in which a beat was offered at
the output and refused (``out_valid`` = 1, ``out_ready`` = 0). The FEC encoder's
integration reads it to size its input buffer. Its behaviour at the register
port is in ``doc/interface.rst`` (AHB-Lite registers, and Requests that meet).

In release 1.1 the counter was added as a functional ECO on the released
top, so pins, pin order, outline, the eight tiles and the place of every 1.0
cell stayed as they were. The change was then a patch in ``eco/stat_stalls/``
that the build applied to a copy of the 1.0 RTL. From release 1.2 the counter
is part of the RTL in ``rtl/`` and the top is synthesized with it, while the
pins, pin order and outline of release 1.1 are kept. The logic sits as
follows:

- A stall-event register beside the output skid buffer at the east edge, on
  ungated ``core_clk`` and cleared by the core reset, takes ``out_valid`` and
  not ``out_ready``. ``out_valid`` is the skid buffer's port register and
  ``out_ready`` the pin, so the register samples the port's own cycle.
- The event drives the enable of the fifth counter's clock gate directly,
  across the die to the counters at the west side, as the block-done register
  already does for ``STAT_BLOCKS``. There is exactly one event register, so
  the count lags the port by one cycle.
- The counters get a fifth 32-bit counter behind its own clock gate (enable
  is the event or the core reset, test enable ``scan_en``). The counter
  select grows from two to three bits of the request word that already
  crosses to ``core_clk``, and the response multiplexer gets one input. The
  slave decodes 0x020 as a *core* read.

The design adds 33 flops, all scan flops on ``core_clk``. In release 1.1 the
ECO spread them over chains 0 to 7, and their placement, clock leaves and
chains there are described in ``doc/clocking.rst`` (Clock leaves of release
1.1) and in ``runs/eco-stat-stalls.rst``.

Release 1.3: spare cells
------------------------

Release 1.3 is the 1.2 design with spare cells in the base layers of both
levels, so that the next functional fix can be made in the metal and via
layers alone. The RTL, the testbench, the 1.1 interface and the 1.2 goals are
unchanged, so the spares must fit in the area and power that 1.2 won back.

Spares come in islands of two rows, placed after global placement and before
the scan stitching, and fixed. Every island has the logic cells and the ties.
Every other island also has two scan flops behind a clock gate of its own:

============================================ ===== ======================
Cell                                         Count Islands
============================================ ===== ======================
INVx1, NAND2x1, NOR2x1                       2     all
AOI22x1, OAI22x1, XNOR2x2, BUFx2             1     all
TIEHIx1, TIELOx1                             1     all
SDFHx1                                       2     with flops
ICGx1                                        1     with flops
============================================ ===== ======================

All are LVT, the flavor of the flops and ties. A spare logic cell's inputs
are on its island's tie-high (the NAND2 and AOI22) or tie-low (the rest), and
its output is open. The logic cells, the ties and the tie nets are
``dont_touch``, so the tie repair leaves one tie of each kind per island.

In an island with flops, the gate's test enable is on ``scan_en`` like every
function gate's, and its enable comes from the first flop's QN, whose D is
tied high. The second flop's D is tied low. Both flops' QN are open apart
from the scan chain, which the normal stitching builds through them. After
power-up or a scan shift the gate passes at most one clock edge, which loads
the first flop with 1, and then stays shut, so in functional mode the flops
hold and only the gate's clock pin toggles. In shift mode the test enable
opens the gate and the flops shift. We did not tie the enable low: the timer
then takes the gated clock for a constant in both modes (the kit's gate model
ignores SE), and the spare flops and their neighbours on the chain had 30
unconstrained endpoints in each mode.

The gates hang on the register trees of their clock (``core_clk``, or
``fab_clk`` for the island at the AHB-Lite slave) after the trees are built,
on the nearest net of the ungated tree, and buffers behind the gate bring the
flops near the other flops' arrivals. Those buffers stand still while the
gate is shut. In the tile they reach the earliest function flop; at the top
the padding delays the spare flops behind the gate to the same targets as
every other branch, and the branch that a spare gate hangs on is padded for
its own flops alone.

The spare flops have no register in the synthesised netlist. The
equivalence compare holds each spare gate's enable at 1, so that each spare
flop takes its tied D; no function pin reads a spare gate's enable or a
spare flop, so the compare of the function is the same either way
(``[[inserted]]`` in both sign-off configurations).

========= ========================================== ======= ==============
Level     Sites                                      Islands With flops
========= ========================================== ======= ==============
dm_tile   a 4 x 6 grid over the core, 14.4 x 15.7 um 24      12, on alternate
          apart                                              squares
dm_top    found from the placed cells and ports:     about   alternate ones
          every 4 um bin of them within 23 um of an  22      within 10 um of
          island, none in a macro halo, a column             a register,
          channel or the skid buffer's cells                 and the fab_clk
                                                             one
========= ========================================== ======= ==============

A cell lies at most about 15 um (tile) or 25 um (top) from the nearest
island, measured from its middle to the island's outline. The cells in the
top's column channels are the exception. No island may stand there, and the
tiles flank those channels for 96 um, so most of their cells (long-wire
repeaters for the most part) lie farther away.

A metal-only fix takes its cells from the nearest island. It cuts the ties
from the inputs it needs and wires them, and connects the outputs. To use the
flops it wires the gate's enable (high, or to the fix's own enable) in place
of the first flop's QN, and the flops' D and QN. Every cell stays in place,
fill included, and the chains keep their order.
