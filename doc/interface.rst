Lacebark-DM interface
=====================

The block has three interfaces on ``core_clk`` and ``fab_clk``: the payload
input, the amplitude output and the AHB-Lite register port. Times are at the SS
corner unless stated. The arithmetic, frame and entry formats are given in the
specification.

Top-level ports
---------------

================= === ===== ============ ========= =====================================
Port              Dir Width Edge         Clock     Meaning
================= === ===== ============ ========= =====================================
core_clk          in  1     south-west   \         core clock, 909 ps
core_rst_n        in  1     south-west   async     core reset, active low
in_valid          in  1     west         core_clk  input beat valid
in_data           in  32    west         core_clk  input beat
in_ready          out 1     west         core_clk  input beat accepted when valid
out_valid         out 1     east         core_clk  output beat valid
out_data          out 16    east         core_clk  eight amplitude indices
out_ready         in  1     east         core_clk  receiver ready
fab_clk           in  1     south        \         AHB clock (HCLK), 2.5 ns
fab_rst_n         in  1     south        fab_clk   HRESETn
ahb_hsel          in  1     south        fab_clk   HSELx
ahb_haddr         in  12    south        fab_clk   HADDR[11:0]
ahb_htrans        in  2     south        fab_clk   HTRANS
ahb_hwrite        in  1     south        fab_clk   HWRITE
ahb_hsize         in  3     south        fab_clk   HSIZE
ahb_hburst        in  3     south        fab_clk   HBURST, not used
ahb_hprot         in  4     south        fab_clk   HPROT, not used
ahb_hwdata        in  32    south        fab_clk   HWDATA
ahb_hready        in  1     south        fab_clk   HREADY
ahb_hreadyout     out 1     south        fab_clk   HREADYOUT
ahb_hresp         out 1     south        fab_clk   HRESP
ahb_hrdata        out 32    south        fab_clk   HRDATA
scan_en           in  1     south        both      scan shift enable
scan_in           in  9     south        both      chain inputs
scan_out          out 9     south        both      chain outputs
================= === ===== ============ ========= =====================================

Payload input
-------------

A beat is taken on a rising ``core_clk`` edge where ``in_valid`` and
``in_ready`` are both 1. ``in_ready`` is 1 when ``CTRL.ENABLE`` is set,
``core_rst_n`` is high and the feeder has room for another frame, and it does
not depend on ``in_valid``. It follows a write of ``CTRL.ENABLE`` within four
``core_clk`` cycles after the end of the write's data phase, and a fabric reset
closes it by clearing ``CTRL.ENABLE`` (Requests that meet). The feeder holds 65
frames: 64 in its SRAMs and one in the register that feeds the field
extraction. ``in_ready`` and ``out_valid`` are each their register ANDed with
``core_rst_n``, so both fall with the assertion of ``core_rst_n``, at SS within
545 ps and 454 ps of the pin. No beat is taken or delivered at a rising edge
where ``core_rst_n`` is low and the port's fall has arrived. The core's units see
the reset four edges later, through the synchronizer and the reset pipeline,
and flush what they hold. With ``CTRL.ENABLE`` set, ``in_ready``
rises on the sixth rising ``core_clk`` edge after ``core_rst_n`` is released,
when the release is well clear of a rising edge (a release close to one may
take one edge more in the synchronizer). Eight beats make a frame. After a core reset the first
beat taken is beat 0 of a frame: the framer must abandon a partial frame
whenever ``core_rst_n`` is asserted. Clearing ``CTRL.ENABLE`` in mid-frame stops
the input between beats, and the frame continues when it is set again.

Amplitude output
----------------

A beat leaves on a rising edge where ``out_valid`` and ``out_ready`` are both 1.
``out_valid`` never falls without a transfer. ``out_ready`` must not depend on
``out_valid``, since the core advances only while ``out_ready`` has been high:
a receiver that waits for ``out_valid`` deadlocks. When ``out_ready`` falls the
block delivers no more beats until it rises, and resumes with the next beat in
order. Amplitudes are never lost or repeated.

AHB-Lite registers
------------------

Only word transfers (``HSIZE`` = 2) to a listed address are accepted. Any other
transfer, a write to a read-only register included, gets the two-cycle ERROR
response and has no effect. ``HBURST`` and ``HPROT`` are ignored. Registers
marked *core* are reached through the handshake with the core and insert wait
states (at most 20 ``fab_clk`` cycles at the rated clocks, the settle wait
included). They return ERROR when the core is in reset, or was in reset at any
point of the handshake.

======= =================== ==== ===== ============================================
Offset  Name                Type Reset Meaning
======= =================== ==== ===== ============================================
0x000   CTRL                RW   0     bit 0 ENABLE: accept input frames
0x004   STATUS              RO   \     bit 0 CORE_RESET: the core is in reset
0x010   STAT_FRAMES         core 0     frames accepted
0x014   STAT_BLOCKS         core 0     blocks whose last beat has left
0x018   STAT_CLEANED        core 0     lookups of an entry that cleaning changed
0x01C   STAT_EMPTY          core 0     empty blocks started, group 0 left out
0x020   STAT_STALLS         core 0     ``core_clk`` cycles with ``out_valid`` = 1 and
                                       ``out_ready`` = 0 (release 1.1)
0x800   TABLE_LO[i]         RW   \     entry ``i`` bits 31:0, at 0x800 + 8 i
0x804   TABLE_HI[i]         RW   \     entry ``i`` bits 63:32, at 0x804 + 8 i
======= =================== ==== ===== ============================================

The counters have 32 bits, wrap, and are cleared by a core reset. A fabric reset
leaves them. Every other offset returns ERROR, 0x024 included, and so does a
write to any counter. Bits 31:1 of ``CTRL`` and ``STATUS`` read 0, and writes to
them are ignored. ``STAT_EMPTY`` counts an empty block in the first eight steps
of its group (steps ``128 g`` to ``128 g + 7``), one per tile.

``STAT_STALLS`` exists from release 1.1. The stall is sampled into one event
register on ``core_clk``, and the counter takes the event on the next edge, so
the count lags the port by one cycle. The core samples the count at least two
``core_clk`` cycles after a read's address phase, so a read that starts after
the last stall cycle returns the exact number of stall cycles since the last
core reset. Like the other counters it is read through the handshake, so a
read completes while ``out_ready`` is held low, and the count keeps running
during that read. The event register is cleared by a core reset as well, so
the count restarts from 0 once the reset ends.

After a fabric reset the slave waits for seven ``fab_clk`` cycles without an
acknowledge from the core before it starts a *core* access, because the core
may still answer a request that the reset cut short. A *core* access whose
address phase falls in this wait is accepted and held with wait states until
the wait ends, and is then served as in normal operation: OKAY with the
counter or entry word, or the entry committed for a ``TABLE_HI`` write, and
ERROR only when the core is in reset. When no request was cut, the wait ends
seven cycles after the release, so an access whose address phase comes ``d``
cycles after the release (``d`` = 0 to 6) takes ``6 - d`` wait states more
than it would in normal operation. ``d`` = 0 is an address phase in the first
``fab_clk`` cycle after the release. ``CTRL``, ``STATUS`` and ``TABLE_LO`` are
served at once during the wait.

A write to ``TABLE_LO[i]`` goes to a holding register on the fabric side and
completes at once. A write to ``TABLE_HI[i]`` is a *core* access: it commits
``{TABLE_HI data, holding register}`` to entry ``i`` in one 64-bit write. The
slave takes the high half from ``HWDATA`` on the first edge of the write's data
phase, into the read data register, which no write uses, and writes the entry
at the end of the commit from that register and the holding register.
``HRDATA`` is defined only in a read's data phase, and after a ``TABLE_HI``
write it shows the written high half until the next read. A ``TABLE_HI`` write
that returns ERROR leaves the entry unchanged. The holding register is shared
by all entries, so software writes the low half and then the high half of the
same entry. It is undefined after a fabric reset, so software writes
``TABLE_LO`` again before the next ``TABLE_HI``. A read of either half returns
the stored entry, not the holding register. The table is not cleared by either
reset, and an entry that was never written reads as unknown.

At every ``fab_clk`` edge where ``fab_rst_n`` is low the slave takes no
transfer and loads nothing from the bus (no ``CTRL`` write, no holding register
load, no ``TABLE_HI`` data), and it sets ``ahb_hreadyout`` to 1 and
``ahb_hresp`` to OKAY. ``ahb_hreadyout`` is a registered output, so it keeps
its value from the fall of ``fab_rst_n`` to the first edge after it and is 1
from that edge on. A fall inside that edge's setup window is seen at the next
edge. The slave's state, ``CTRL`` and the handshake are reset through a
two-flop synchronized copy of the pin, on the third or fourth edge after the
fall, and ``CTRL.ENABLE`` clears there. The release acts on the pin, and a
transfer in the first cycle after it is taken.

Requests that meet
------------------

========================================== ====================================================
Case                                       Outcome
========================================== ====================================================
table commit against a feeder lookup       the commit waits until no lookup is outstanding and
                                           holds lookups until it lands; the lookup sees the
                                           whole old or the whole new entry
table read-back against a feeder lookup    the order is free; neither changes the other
AHB access while ``out_ready`` is low      completes; the handshake runs on ungated core_clk
status read against a core reset           ERROR if the reset was seen during the handshake
core-side access during a core reset       ERROR
any transfer during a fabric reset         not accepted, and ``ahb_hreadyout`` is 1 with
                                           OKAY, from the first ``fab_clk`` edge after
                                           ``fab_rst_n`` falls
table commit cut by a fabric reset         the entry holds the whole old value, or the whole
                                           new one when the core's grant completes the
                                           commit before the reset reaches the slave; a reset
                                           that falls before the first edge of the write's
                                           data phase leaves the old entry
input beat during a core reset             not accepted; ``in_ready`` is 0 from the assertion
                                           of ``core_rst_n``
input beat during a fabric reset           ``in_ready`` falls once ``CTRL`` has cleared, up to
                                           three ``fab_clk`` plus four ``core_clk`` cycles
                                           after ``fab_rst_n`` falls; the beats taken until
                                           then are kept
output during a core reset                 ``out_valid`` is 0 from the assertion of
                                           ``core_rst_n``; staged frames and blocks in
                                           flight are flushed
fabric reset alone                         ``CTRL`` clears, input stops, the core drains what it
                                           holds; table and counters are kept
core reset alone                           core flushed, counters cleared; table, ``CTRL`` and
                                           the holding register kept
core access while the slave settles        held with wait states until seven cycles without an
                                           acknowledge have passed since the fabric reset, then
                                           OKAY and its data
access in the first cycle after a reset    served as in normal operation, a core access after
                                           a fabric reset with the settle wait added
``STAT_STALLS`` read during a stall        completes with OKAY; the word is the count at the
                                           core's answer, which includes stall cycles up to
                                           two ``core_clk`` cycles before it
``STAT_STALLS`` read in the first cycle    after a core reset: ERROR if the handshake saw the
after a reset                              reset, else OKAY with the stalls counted since the
                                           release (0 if ``out_valid`` has not been 1 with
                                           ``out_ready`` 0); after a fabric reset: held for the
                                           settle wait, then OKAY with the count, which the
                                           fabric reset did not clear
write to ``STAT_STALLS`` (0x020)           ERROR, no effect
any access to 0x024                        ERROR, no effect
========================================== ====================================================
