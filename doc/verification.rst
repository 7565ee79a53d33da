Verification
============

The top-level testbench ``tb/dm_top_tb.sv`` drives ``dm_top`` through its ports
alone and checks every output beat against the vectors that the reference model
writes to ``tests/cases/``. It was written from the specification and the
interface document, not from the RTL. The sign-off tool builds it with Verilator
and runs it once per test from the repository root, with ``+test=NAME``, an
optional ``+seed=N`` and ``+period_ns`` for the core clock added last. A run
passes when its last line is ``BENCH PASS``. Every error prints a ``BENCH FAIL``
line with the core cycle, and a run stops after ten of them.

How the bench works
-------------------

``core_clk`` takes its period from ``+period_ns`` (0.909 ns). ``fab_clk`` runs
at 2.5 ns and starts 0.377 ns late, so its edges drift across the core cycle.
The scan inputs are held at 0. The bench needs the timescale ``1ns/1ps``.

We drive and sample every port on the falling edge of its clock. The block
changes its outputs only on rising edges, so at the falling edge the bench
already knows whether the next rising edge completes a beat or a transfer.

The bench has three parts:

- The AHB-Lite master issues single word transfers, back to back in the
  pipelined way, waits on ``ahb_hreadyout`` and checks the two-cycle ERROR
  response. ``HBURST`` and ``HPROT`` are random because the slave ignores them.
  ``ahb_hready`` is tied to ``ahb_hreadyout``, as on a bus with one slave.
- The framer sends the frames of a case in order and honours ``in_ready``,
  with gaps between beats in some runs. It holds a frame until the frame's
  table entry has been committed, so the entries are loaded in order of first
  use while traffic starts. When ``core_rst_n`` is asserted it abandons its
  partial frame and later resends that frame from beat 0.
- The receiver drives ``out_ready`` from a pattern that never looks at
  ``out_valid``. Every accepted frame is queued, and each beat is compared with
  the next beat of ``expect.hex`` for the frame at the head of the queue.

The checks below hold in every run.

==================================== ==========================================================
Check                                Rule
==================================== ==========================================================
beat order and value                 each beat equals the expected one; a beat with no frame
                                     outstanding fails
completeness                         every accepted frame has left when the run ends
output hold                          ``out_valid`` never falls and ``out_data`` never changes
                                     while a beat waits for ``out_ready``
AHB responses                        no ERROR where OKAY is due and the reverse, ERROR takes
                                     two cycles, no access takes over 200 wait states
``STAT_FRAMES``, ``STAT_BLOCKS``     frames accepted and blocks received since the last core
                                     reset
``STAT_CLEANED``                     line 1 of ``meta.hex`` when the whole case was sent once,
                                     0 for a case that has no cleaned entry
``STAT_EMPTY``                       together with the frames it fills whole groups, and the
                                     group count matches the steps taken, to within 12
watchdog                             a cycle limit for each test
==================================== ==========================================================

The counters are read at the end with ``out_ready`` held low, so the core is
frozen. The bench counts the cycles with ``out_ready`` high since the core reset,
which is the number of steps to within the reset and enable pipelines. Group
``g`` starts at step ``128 g``, so for example 3,600 steps and 96 frames give 28
groups and a ``STAT_EMPTY`` of 128.

Runs
----

====================== ================================================================ ===========
Run                    What it does and what it shows                                   Review case
====================== ================================================================ ===========
``test=workload``      96 frames back to back after their entries are loaded, with      DR-06,
                       ``out_ready`` high. No cycle inside the stream may lack a beat.  DR-08
                       Prints ``FIGURE amplitudes_per_cycle``, eight times the beats
                       over the cycles from the first beat to the last, and
                       ``FIGURE cycles``.
``test=backpressure``  48 frames with random input gaps. ``out_ready`` is low for 1,   DR-01,
``+seed=1``            3, 4, 5 and 50 to 80 cycles, toggles at random and stays high    DR-09
                       for up to 40 cycles; the run fails if one of these low runs
                       never came. ``CTRL.ENABLE`` is cleared three times during
                       traffic, and ``in_ready`` must stay low meanwhile.
``test=pulses``        64 frames. Once the stream runs, ``out_ready`` is low except     DR-07
                       for single-cycle pulses whose spacing sweeps 1 to 11 cycles,
                       120 of them, then high except for 120 single-cycle drops. No
                       cycle with ``out_ready`` high may lack a beat.
``test=core_reset``    ``core_rst_n`` asserted alone in mid-frame, with ``out_ready``   DR-02,
                       low, for 14 cycles. ``in_ready`` and ``out_valid`` must be low   R2-3
                       from the sixth cycle of the reset. The beats before it must be
                       a prefix of the stream and the beats after it exactly the 16
                       frames sent after it. ``CTRL`` and a ``STAT_FRAMES`` read in
                       the first fabric cycle after the release. ``out_ready`` stays
                       low for 300 cycles after the release. Table and ``CTRL`` kept.
``test=fab_reset``     ``fab_rst_n`` asserted at a random phase while a table commit    DR-04,
                       to a spare entry waits. ``ahb_hreadyout`` must stay high and     R2-4
                       ``in_ready`` low during the reset, a commit presented during
                       it is ignored, and the core drains every frame it holds. The
                       release carries a ``CTRL`` write and its read-back in the first
                       cycle, and the partial frame then continues. The spare entry
                       must read wholly old or wholly new; counters and table kept.
``test=status_reset``  Three times, a ``STAT_FRAMES`` read with ``core_rst_n``          DR-15
                       asserted in its first data cycle must get ERROR. During the
                       reset, ``STATUS`` reads 1, the other counters and table
                       read-back get ERROR, and a commit gets ERROR and changes
                       nothing. The first counter reads after it return 0.
``test=rewrite``       The four entries in use are rewritten with ``table2.hex`` after  DR-03
                       32 frames. Each block must equal ``expect.hex`` or
                       ``expect2.hex`` for its frame. A frame accepted after its
                       entry's commit must use the new entry, one that left before the
                       commit began the old, and an entry never goes back.
``test=dirty``         All 80 frames, half with out-of-range entries; ``STAT_CLEANED``  DR-05,
                       must equal line 1 of ``meta.hex``.                               R2-5
``test=varied``        64 frames with extreme compositions that alternate between       DR-06
                       neighbouring blocks and between blocks of one slot.
``test=ahb``           ``out_ready`` low from power-up. Reset values, ERROR for every   DR-09,
                       size but word, for unlisted and unaligned addresses and for      R2-1
                       writes to read-only registers, with no effect; idle and
                       unselected transfers ignored; table load and read-back; the
                       shared holding register. Then the feeder must take exactly 64
                       frames with the core frozen, and the stream is checked once
                       ``out_ready`` rises.
``test=starve``        12 frames with gaps of 10 to 80 cycles and two over 300. Every   \
                       frame must leave within 1,400 cycles of its acceptance, so the
                       end of the stream drains through partial groups.
====================== ================================================================ ===========

The latency bound of ``test=starve`` follows from the schedule. A frame waits
for at most two load deadlines (256 steps), its group starts 120 steps after
the deadline, the block finishes 640 steps later and its beats follow within
one group of 128 beats, which comes to about 1,150 steps.

What the bench does not cover
-----------------------------

Scan shift, X propagation after reset (the four-state Icarus run covers it) and
any timing. The bench never reaches inside ``dut``, so a skid buffer overflow
shows only as a lost or wrong beat.
