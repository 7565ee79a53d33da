Verification
============

The top-level testbench ``tb/dm_top_tb.sv`` drives ``dm_top`` through its ports
alone and checks every output beat against the vectors that the reference model
writes to ``tests/cases/``. It was written from the specification and the
interface document, not from the RTL, except for two timing constants that
pin down the reset release and the load deadlines (see "Reset release and
load deadlines" below). The sign-off tool builds it with Verilator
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

Each test is a task, started from an initial block of its own once the
common setup (the case load and the power-up) has finished. Verilator builds
one initial block into one C++ function, and with all the tests behind one
block that function had about 200,000 lines and took most of each bench
build (runs/ci-time.rst).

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

Some runs arm these checks for part of the run.

==================================== ==========================================================
Check                                Rule
==================================== ==========================================================
reset entry                          ``in_ready`` and ``out_valid`` are low from the fifth core
                                     cycle after ``core_rst_n`` is asserted
reset ports                          ``in_ready`` and ``out_valid`` are 0 at every rising
                                     ``core_clk`` edge with ``core_rst_n`` low
release latency                      with ``CTRL.ENABLE`` set, ``in_ready`` rises on the sixth
                                     ``core_clk`` edge after ``core_rst_n`` is released
closed input                         ``in_ready`` stays low while ``CTRL.ENABLE`` is clear, a
                                     fabric reset lasts or the feeder is full
fabric reset                         ``ahb_hreadyout`` stays high while ``fab_rst_n`` is low
fabric reset edges                   after every rising ``fab_clk`` edge with ``fab_rst_n`` low,
                                     ``ahb_hreadyout`` is 1 and ``ahb_hresp`` OKAY, and no
                                     transfer presented during the reset is taken
==================================== ==========================================================

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Run
     - What it does and what it shows
     - Review case
   * - ``test=workload``
     - 96 frames back to back after their entries are loaded, with
       ``out_ready`` high. No cycle inside the stream may lack a beat. Prints
       ``FIGURE amplitudes_per_cycle``, eight times the beats over the cycles from
       the first beat to the last, and ``FIGURE cycles``.
     - DR-06, DR-08
   * - ``test=backpressure +seed=1``
     - 48 frames with random input gaps. ``out_ready`` is low for 1, 3, 4, 5 and
       50 to 80 cycles, toggles at random and stays high for up to 40 cycles; the
       run fails if one of these low runs never came. ``CTRL.ENABLE`` is cleared
       three times during traffic, and ``in_ready`` must stay low meanwhile.
       Entries in use are then committed again, with their own values, until
       the last frames have been looked up.
     - DR-01, DR-09
   * - ``test=pulses``
     - 64 frames. Once the stream runs, ``out_ready`` is low except for
       single-cycle pulses whose spacing sweeps 1 to 11 cycles, 120 of them, then
       high except for 120 single-cycle drops. No cycle with ``out_ready`` high
       may lack a beat.
     - DR-07
   * - ``test=core_reset +seed=2``
     - ``core_rst_n`` asserted alone in mid-frame, with ``out_ready`` low, for 14
       cycles. ``in_ready`` and ``out_valid`` must be low from the fifth cycle of
       the reset, and ``in_ready`` must rise on the sixth edge after the release.
       The beats before the reset must be a prefix of the stream and the beats
       after it exactly the 16 frames sent after it. ``CTRL`` and a
       ``STAT_FRAMES`` read in the first fabric cycle after the release.
       ``out_ready`` stays low for 300 cycles after the release. Table and
       ``CTRL`` kept. The run ends with eight more core resets of 14 cycles,
       asserted at points spread over the core cycle with ``in_valid`` and
       ``out_ready`` held high and beats moving both ways. No beat may be
       taken or delivered at a rising edge with ``core_rst_n`` low.
     - DR-02, R2-3
   * - ``test=fab_reset +seed=3``
     - ``fab_rst_n`` asserted at a random phase while a table commit to a spare
       entry waits. ``ahb_hreadyout`` must stay high and ``in_ready`` low during
       the reset, a commit presented during it is ignored, and the core drains
       every frame it holds. The release carries a ``CTRL`` write and its
       read-back in the first cycle, and the partial frame then continues. The
       spare entry must read wholly old or wholly new. Counters and table kept.
       Then four short fabric resets, three ``fab_clk`` cycles at the pin,
       fall in the address phase of a ``STAT_EMPTY`` read or one cycle later.
       The core can acknowledge the cut read after the release, and the reads
       that follow must still return their own counters and the spare entry.
       Then seven fabric resets with nothing in flight, each followed by a
       ``STAT_FRAMES`` read ``d`` = 0 to 6 cycles after the release. Each must
       get OKAY and the frame count, with ``6 - d`` wait states more than the
       counter reads measured just before, give or take one. After one more
       reset, ``CTRL`` and ``TABLE_LO`` writes in the first two cycles take no
       wait state, and a commit in the third must land. ``CTRL`` reads 0.
     - DR-04, R2-4
   * - ``test=fab_reset_commit +seed=6``
     - The ``rewrite`` case with frames streaming, and 13 fabric resets of 3 to
       5 ``fab_clk`` cycles, during which the master drives IDLE and new
       ``HWDATA`` as a master in reset does. Eleven cut a ``TABLE_HI`` commit
       at points spread over its wait states. The entry must then read wholly
       old or wholly new, and the frames on it must match the value read.
       Two cut a ``CTRL`` write in its data phase, and ``CTRL`` must not take
       the reset's ``HWDATA``. A ``CTRL`` write, a ``TABLE_LO`` write or a
       counter read presented during each reset must not be taken.
     - R2-4
   * - ``test=status_reset``
     - Three times, a ``STAT_FRAMES`` read with ``core_rst_n`` asserted in its
       first data cycle must get ERROR. During the reset, ``STATUS`` reads 1, the
       other counters and table read-back get ERROR, and a commit gets ERROR and
       changes nothing. The first counter reads after it return 0, and
       ``in_ready`` rises on the sixth edge after each release. A fourth core
       reset comes while a ``STAT_FRAMES`` read, issued in the first cycle after
       a short fabric reset, waits for the fabric side to settle. That read must
       get ERROR too.
     - DR-15
   * - ``test=rewrite +seed=4``
     - The four entries in use are rewritten with ``table2.hex`` after 32 frames.
       Each block must equal ``expect.hex`` or ``expect2.hex`` for its frame. A
       frame accepted after its entry's commit must use the new entry, one that
       left before the commit began the old, and an entry never goes back. The
       entries are then committed again until the last frames have been looked
       up.
     - DR-03
   * - ``test=dirty``
     - All 80 frames, half with out-of-range entries. ``STAT_CLEANED`` must equal
       line 1 of ``meta.hex``.
     - DR-05, R2-5
   * - ``test=varied``
     - 64 frames with extreme compositions that alternate between neighbouring
       blocks and between blocks of one slot.
     - DR-06
   * - ``test=ahb``
     - ``out_ready`` low from power-up. Reset values, ERROR for every size but
       word, for unlisted and unaligned addresses and for writes to read-only
       registers, with no effect. Idle and unselected transfers are ignored. Table
       load and read-back, and the shared holding register. Then the feeder must
       take exactly 65 frames with the core frozen (64 in its SRAMs and one in
       the extraction register) and close its input for good, and the stream is
       checked once ``out_ready`` rises.
     - DR-09, R2-1
   * - ``test=starve +seed=5``
     - Four pairs of frames around the load deadlines, then 16 frames with gaps
       of 10 to 80 cycles and three over 300. The first frame of a pair is
       staged alone and waits at one deadline. The second is staged two to four
       cycles before the next deadline while a table commit holds the lookups,
       so the group takes both and the load of its second tile has to wait for
       the entry. Every frame must leave within 1,400 cycles of its acceptance,
       so the end of the stream drains through partial groups.
     -

The latency bound of ``test=starve`` follows from the schedule. A frame waits
for at most two load deadlines (256 steps), its group starts 120 steps after
the deadline, the block finishes 640 steps later and its beats follow within
one group of 128 beats, which comes to about 1,150 steps.

Back-pressure and starvation
----------------------------

``test=pressure`` sends all 400 frames of the ``workload`` case with the
random ``out_ready`` pattern of ``test=backpressure`` and with the input
starved at random at the same time. After a frame the framer waits for no
cycle (60 % of frames), 1 to 20 cycles (25 %), 20 to 80 cycles (10 %) or 150
to 400 cycles (5 %), and inside a frame for up to three cycles. The feeder
therefore runs dry now and then and the core starts empty blocks between full
ones. Every beat is checked in order as in the other runs, and at the end the
frames accepted and the amplitudes received must both equal those of the
case (400 frames, 51,200 amplitudes).

The freeze monitor ``tb/dm_top_freeze_check.sv`` is bound into ``dm_top``.
A tile steps in a cycle where its edge register holds ``adv`` = 1, so the
monitor keeps its own copy of that register from each tile's ``adv`` pin
(``u_tile0`` to ``u_tile7``). From the first edge at which ``out_ready`` is
low until it rises again, it counts the steps of each tile, which must be at
most three (specification, "Flow control and the advance enable"). In every
cycle it also takes the skid buffer's fill, the entries of
``u_reorder.u_skid.entry_count`` plus the beat on the port (``out_valid``),
which must be at most four, the port register and three entries. On the
final netlist the fill comes from the flops
``u_reorder.u_skid.entry_count[1:0]_reg``, which keep their names there
(only ``QN`` is used, so the monitor inverts it). Without the monitor the run
fails. It prints ``FIGURE pressure_frames``, ``FIGURE pressure_amplitudes``,
``FIGURE steps_after_fall`` (the worst over all tiles and falls) and
``FIGURE skid_fill``.

The run is not in the bench list. It needs the monitor, which reaches inside
``dut``, and one seed takes about 30 s on the RTL, most of the 40 s that all
runs of the list may take together. ``scripts/sim_backpressure.sh`` runs it
for seeds 1, 2 and 3 on the RTL, or with ``SOURCE=final`` on the final
netlists of both levels, prints the figures of each seed and ends with a
``PASS`` or ``FAIL`` line. On the RTL (build of this bench and the RTL with
``W`` = 16 and a 16-bit ``bc_recip``) it gave:

==== ====================== =========== =============== ========== ==========
Seed Falls of ``out_ready`` Worst steps Worst skid fill Amplitudes STAT_EMPTY
==== ====================== =========== =============== ========== ==========
1    987                    3           4               51,200     104
2    886                    3           4               51,200     72
3    1,003                  3           4               51,200     152
==== ====================== =========== =============== ========== ==========

Every tile reached three steps after some fall, and the skid buffer was full
with four beats after the long falls. With ``SOURCE=final`` the three seeds
gave the same figures, falls and ``STAT_EMPTY`` on the final netlists in
``build/dm_top`` and ``build/dm_tile``, at about 100 s a seed. Those
netlists are from the build before ``bc_recip`` was narrowed to 16 bits, which
the run does not see because both levels still agree and the bench drives
only the ports of ``dm_top``. With one more register between the
distribution register and the tiles (``adv``, ``bc_recip`` and
``bc_start``, in a scratch copy of ``dm_top``) the run failed at the first
long fall with ``tile 0 made a fourth step after out_ready fell``, and the
same for the other tiles.

Reset release and load deadlines
--------------------------------

The documents do not give the latency of a core reset release, and the bench
pins it to the value of the RTL. ``core_rst_n`` passes the two synchronizer
flops, the three registers of the reset pipeline and the ``in_ready`` register,
so ``in_ready`` rises on the sixth ``core_clk`` edge after the release when
``CTRL.ENABLE`` is set. A change to the reset pipeline must change this number.

The deadline pairs of ``test=starve`` need the schedule's phase. With
``out_ready`` high from the release on, the load deadline of group 1 (step 8)
falls in the 13th cycle after the release, and the deadline of group ``g``
128 (``g`` - 1) cycles later. The second frame of a pair is offered 11 to 13
cycles before a deadline and the commit 6 cycles before the frame, because
the commit reaches the core through the ``TABLE_LO`` write and the request
synchronizer. Every pair made the load wait for its entry for two to five cycles
when we checked it on the RTL with seeds 1 to 7. A shift of more than a few
cycles in the feeder or the broadcast would make the pairs miss, and the run
would still pass, so these numbers must be checked again after such a change.

Mutants
-------

``signoff run signoff/dm_top.toml --only mutants`` on the RTL of commit
``7e3774e`` catches 30 of the 30 mutants drawn over all modules and 17 of the
20 drawn in control logic. One drawn mutant lies in the reset logic of that
commit, 97 (the pin's term of the holding register's gate enable inverted),
and ``test=varied`` caught it. The
same run on ``dm_tile``, whose bench is this one with the tile tested in place,
catches 30 of 30 and 20 of 20. Five mutants survived the runs before the reset
release check and the deadline pairs were added.

====== ============================================= ==================================
Mutant Change                                        Outcome
====== ============================================= ==================================
30     ``u_reset.u_sync.stage1`` stuck at 1, so the  caught by the release latency
       core reset synchronizer has one stage         check, ``in_ready`` rises on the
                                                     fifth edge
100    ``entry_ready`` ignored when a load job       caught by the deadline pairs of
       starts                                        ``test=starve``, the second tile
                                                     is loaded from a stale entry
104    ``frame_held`` set on the second half-read    no effect at the ports
       of a frame instead of the first
105    ``setup_valid`` not cleared when the job      no effect at the ports
       register passes its job on
111    the response register of ``dm_table_port``    no effect at the ports
       loads in every idle cycle
====== ============================================= ==================================

The three that remain change internal state only, and we list why.

Mutant 104. ``frame_held`` is used only in ``frame_read_want``, and there only
while ``read_half`` is 0, that is between the second half-read of one frame and
the first half-read of the next. Both versions hold 1 by then, because no
``frame_release`` can come while a frame still waits for its second half-read:
a release needs ``frame_ready``, and that needs the second half captured. The
SRAM accesses are the same in every cycle.

Mutant 105. The job register passes its job on without taking a new one only
after the last job of a group and while a tile waits for its entry. The job
it holds then is always word 6 (the counts) of the tile before, which needs no
frame. The mutant issues that word again in every free step of the load window,
with the value the preload already holds. Tile 7's counts are written once more
at step 9 of the next window, after its block took the preload at visit 1, and
then overwritten by the next group. With ``out_ready`` low the next group's
first word can wait one extra step, and the window has room for it: in every
run the last word of a group was issued at least 36 steps before the window
closed.

Mutant 111. The response register also loads the selected counter while the
port is idle. The fabric side takes ``response_data`` only when the
acknowledge reaches it, with the port in ``ANSWER``, and the register then holds
the value that both versions load on entering ``ANSWER``.

The premise of each argument is an assertion in
``tb/dm_top_argument_checks.sv``, bound by module name into the RTL:

========================== ====== ============================================== ======
Assertion                  Mutant Rule                                           Checks
========================== ====== ============================================== ======
release_without_half_read  104    ``read_half`` is 0 at every ``frame_release``   637
                                  in ``dm_feeder``
pass_on_only_counts        105    ``setup_word`` is 6 whenever                    237
                                  ``dm_feeder_loader`` has ``setup_move``
                                  without ``job_go``
response_taken_in_answer   111    ``u_port.state`` is ``ANSWER`` whenever the     142
                                  slave completes a handshake that is not a
                                  commit, which is when ``hrdata`` takes
                                  ``response_data``
========================== ====== ============================================== ======

The checks are the sums over the eleven runs of the list, on the RTL, from
``scripts/sim_backpressure.sh``, which builds the bench with this file bound
and runs the whole list after ``test=pressure``. None failed, and every
assertion had at least one check in every run. Each run prints a line
``ASSERTION name: N checks, M failed``, or says ``0 checks`` or ``not bound``,
and the script fails when an assertion is not bound or checks nothing over
all runs. With each rule inverted in a scratch copy of the file, all three
assertions failed with their own ``BENCH FAIL`` lines.

The assertions are not in the bench list of ``designs/dm_top.json``, so
sign-off's bench runs do not execute them. Sign-off's design check refuses a
bench that reaches inside the design, and a ``bind`` into ``dm_feeder``,
``dm_feeder_loader`` or ``dm_regs`` counts as that (``bench/inside``). In
sign-off's runs each assertion reports ``not bound in this build``.

Coverage
--------

``--only coverage`` over the twelve runs, on the RTL of commit ``7e3774e``,
gives the figures below. The bar is 90 %
of lines and of branches. No ``[[coverage.exclude]]`` entry is used.

======== ================== ================== ======================================
Design   Lines              Branches           Not reached
======== ================== ================== ======================================
dm_top   99.8 % (833/835)   99.7 % (348/349)   the ``default`` arm of the handshake
                                               state in ``dm_table_port``
dm_tile  100 % (206/206)    100 % (49/49)      none
======== ================== ================== ======================================

The ``default`` arm is taken only from the state codes 6 and 7, which no
transition assigns. The short fabric resets of ``test=fab_reset`` and the
fourth core reset of ``test=status_reset`` reach the two branches of
``dm_ahb_slave`` that the earlier runs missed: an acknowledge that arrives
while the slave settles after a fabric reset, and a core reset that comes
before a request has started.

What the bench does not cover
-----------------------------

Scan shift, X propagation after reset and timing are left to their own runs.
The bench itself never reaches inside ``dut``, so in sign-off's runs an
overflow of the skid buffer shows only as a lost or wrong beat. The freeze
bound and the skid fill are checked only by ``test=pressure`` below.

The short fabric resets of ``test=fab_reset`` do not reach a case that needs
the seven quiet cycles the slave waits after a fabric reset. In every round the
acknowledge of the cut read reached the fabric side before the next request
could start. The settle reads that follow them see the wait only through its
wait states: a slave without the wait gives a counter read in the first cycle
after the release the 5 to 7 wait states of normal operation instead of 10 or
more, and fails the run (checked with a scratch copy of ``dm_ahb_slave`` whose
``settled`` is always 1). A slave that also started a request under a high
acknowledge returned stale words and failed it.

With random initial values (``+verilator+rand+reset+2``, or all ones) the
assertions ``error_response`` and ``commit_under_request`` in ``dm_ahb_slave``
and the step count check in ``dm_broadcast`` failed in the first one to four
clock edges of the gate-level runs of the tile's sign-off, before the reset
had reached their flops: the fabric reset acts through its synchronized copy,
and the core reset through the synchronizer and the three-stage reset
pipeline, so for those edges the flops that qualify the assertions were still
random. Every RTL check is therefore also qualified by ``checks_on``, which is
high only while the reset pin (``core_rst_n``, or ``fab_rst_n`` for the AHB
slave's checks) is high at this edge and was at the one before. The pin is
the one signal defined from the first edge, and the bench holds it low from
time 0. Only assertions read the qualifier, so synthesis drops it and its
two flops. A first version kept the qualifier in simulation-only code under
``translate_off``, which sign-off's design check refuses (``rtl/tool_switches``).

Release 1.1: STAT_STALLS
------------------------

The ``STAT_STALLS`` checks are part of ``tb/dm_top_tb.sv`` from release
1.2, and the testbench and ``tests/cases/`` are locked for that release. In
release 1.1 they were a patch to the 1.0 bench, ``eco/stat_stalls/tb.patch``,
which ``make eco-sources`` applied to a copy together with the RTL patch.

The receiver model counts the rising ``core_clk`` edges that see
``out_valid`` = 1 and ``out_ready`` = 0 since the last core reset, and the
bench reads ``STAT_STALLS`` over AHB after each run's own checks, with
``out_ready`` held high through the read so that no stall falls inside it. The read must return the count exactly. Every run of the
list reads ``STAT_STALLS``. ``test=workload``, ``test=rewrite``, the case
runs and ``test=starve`` end with an exact read, and ``test=backpressure``,
``test=pulses`` and ``test=pressure`` (all three seeds) end with one after
their back-pressure, where the count is large. The other runs add these
phases (``test=backpressure`` the first two, ``test=core_reset``,
``test=fab_reset`` and ``test=status_reset`` the resets, ``test=ahb`` the
register map):

================================ ===========================================================
Phase                            What is checked
================================ ===========================================================
read during a stall              with ``out_ready`` held low and a beat waiting, the read
                                 completes with OKAY and returns a count between the bench's
                                 counts at its address phase and at its end
read after traffic               a read right after the last stall cycle, then random
                                 back-pressure until the stream drains, and an exact read
core reset alone, mid-traffic    asserted during a stall; a read in the first fabric cycle
                                 after the release gets ERROR if the handshake saw the reset,
                                 else OKAY with the stalls since the release; later reads
                                 return the stalls since the release alone
fabric reset alone, mid-traffic  asserted at a random phase with ``out_ready`` moving at
                                 random; the count is kept, and a read in the first cycle
                                 after the release waits out the settle time and returns the
                                 whole count
register map                     a write to 0x020, every size but a word, and any access to
                                 0x024 get ERROR and change nothing
================================ ===========================================================

The 1.0 list of ``test=ahb`` read 0x020 as an unlisted address and expected
ERROR. From release 1.1 that is ``STAT_STALLS``, so the bench reads 0x024,
the first unlisted word after it, in its place. The wrap at 2\ :sup:`32` is
not simulated.

In release 1.1, ``signoff run signoff/dm_top_stat_stalls.toml --record`` on
the ECO's database (runs/eco-stat-stalls.rst) passed bench (15 of 15 items),
coverage and mutants at the 1.0 bars:

========================= ============================= ============================
Figure                    dm_top, release 1.1           dm_top, release 1.0
========================= ============================= ============================
lines                     99.8 % (826/828)              99.8 %
branches                  99.7 % (344/345)              99.7 %
mutants, all              30 of 30 caught               30 of 30
mutants, control          17 of 20 caught               17 of 20
========================= ============================= ============================

The three survivors are 103, 104 and 110, as in 1.0, with the arguments
above. Mutant 110 lay in the patched ``dm_table_port.sv``, at the same
statement. No mutant of the new logic survived. The lines not reached are
the two of the ``default`` arm, as in 1.0.

A bad input was run once: a copy of the patched RTL whose event register
takes ``~out_ready`` alone, through ``scripts/sim_backpressure.sh`` with
``DESIGN`` naming that copy. Every run failed at its exact read, for
example::

    BENCH FAIL at 14449.127 ns, core cycle 15896: STAT_STALLS at the end returned 7737, the bench counted 6239 stall cycles since the core reset

The fault patch ``tests/faults/stat_stalls_ready_only.patch`` describes the
same bug. It is now a patch on ``rtl/dm_skid_buffer.sv``, listed as a
``[[fault]]`` of ``signoff/dm_top.toml``, and
``bench:run/test=backpressure,seed=1`` must fail with it. No run of the
faults check with that entry is recorded yet. In release 1.1 the fault was a
change to the RTL patch and was not listed in the ECO's configuration. A
scratch copy of that configuration which listed it was run through the
sign-off command (Bad input as a fault, below).

How the exact reads are timed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each falling ``core_clk`` edge the receiver drives ``out_ready`` for the
next rising edge and adds one to its count when that edge will see
``out_valid`` = 1 and ``out_ready`` = 0; a falling edge with ``core_rst_n``
low sets the count to 0, and a fabric reset leaves it. An exact read sets
``out_ready`` high, waits one falling edge and then starts its address
phase, so the last stall comes before it. The STAT_STALLS steps run after
each test's own steps: up to the first STAT_STALLS line every run of the list
printed the same lines as the 1.0 bench on the patched RTL, ``FIGURE`` lines
included (apart from the 1.0 bench's ``BENCH FAIL`` at 0x020 in
``test=ahb``), and a phase that needs more cycles raises the run's cycle limit
from the cycle where it starts. The wrap is not simulated because it needs
2\ :sup:`32` stall cycles, about 3.9 s of ``core_clk``, and the longest run of
the list lasts about 12,000 cycles; the bench compares the low 32 bits of its
count.

Runs of the bench patch
~~~~~~~~~~~~~~~~~~~~~~~

These runs were made on the release 1.1 sources, where the bench and RTL
changes were still patches. Their commands need a checkout of release 1.1
(commit ``718e9a8``), since ``make eco-sources``, ``TOP_ECO`` and the ECO's
configuration are gone from later commits.

With the patch as committed, on 22 December 2026 from 19:16 UTC::

    make eco-sources && signoff run signoff/dm_top_stat_stalls.toml \
      --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/stat_stalls-tb

gave ``SIGNOFF PARTIAL dm_top_stat_stalls (not signed off): 5 passed``: bench
15 of 15 items (10.2 s of processor time over the eleven runs), lines 99.8 %
(826 of 828) and branches 99.7 % (344 of 345), mutants 30 of 30 and 17 of 20,
the figures of the ``--record`` run above. The survivors are 103, 104 and
110; the patch changes neither ``dm_feeder`` nor ``dm_feeder_loader``, and in
``dm_table_port`` it only widens ``counter_select``, so their arguments stand.
One drawn mutant lies in the new logic, 22 (bit 17 of the ``STAT_STALLS``
counter stuck at 1), and ``test=status_reset`` caught it. The same command at
16:53 UTC, with a first version of the patch that kept the 1.0 read of 0x020,
gave ``SIGNOFF FAIL``: ``run/test=ahb`` failed on ``read 020 size 2: OKAY
where ERROR was expected``, and coverage and mutants could not run.

``test=pressure`` and the list with the argument assertions, at 20:33 UTC::

    make eco-sources && TOP_ECO=stat_stalls SOURCE=rtl JOBS=3 \
      OUT=build/signoff/stat_stalls-tb-pressure bash scripts/sim_backpressure.sh

ended with ``PASS sim_backpressure rtl (ECO stat_stalls): 14 runs, 3 pressure
seeds, no amplitude lost or repeated, freeze bound held``. ``STAT_STALLS``
equalled the bench's count at the end of seeds 1, 2 and 3: 6,239, 5,432 and
5,115. Falls of ``out_ready`` (987, 886, 1,003), ``STAT_EMPTY`` (104, 72,
152), steps after a fall (3) and skid fill (4) are those of the 1.0 table, and
the assertions counted 2,005, 495 and 184 checks, none failed.

Changes of the new logic that the sign-off draw did not reach were tried by
hand, each in a scratch copy of the patched RTL built with Verilator and run
over the list with this bench:

================================================= ===========================================
Change                                            Result
================================================= ===========================================
event register takes ``~out_ready`` alone         all 11 runs fail (below)
event register takes ``out_valid`` alone          all 11 runs fail
event register takes ``out_valid && out_ready``   all 11 runs fail
0x020 selects ``STAT_EMPTY``                      all 11 runs fail
0x020 not decoded                                 all 11 runs fail, ``read 020 got ERROR``
0x024 decoded instead of 0x020                    all 11 runs fail, ``read 024 size 2: OKAY
                                                  where ERROR was expected``
counter select bit 2 stuck at 1                   all 11 runs fail
event register without its reset                  all 11 runs pass
no event register (the count without the lag)     all 11 runs pass
================================================= ===========================================

The last two do not show at the ports. The core reset reaches the skid
buffer through the two synchronizer flops and the reset pipeline, so it lasts
at least two ``core_clk`` cycles there, and ``out_valid`` is 0 from the first
of them: an event register without its reset is 0 again from the second,
while the counter is still held at 0. The lag of one cycle is internal: the
core samples the count at least two cycles after the address phase, by when
both versions have taken every stall before it, and the word of a read
during a stall is only bounded by the bench's counts at its start and end,
which a count one cycle ahead stays within.

Bad input as a fault
~~~~~~~~~~~~~~~~~~~~

This run, too, was made on the release 1.1 sources. A scratch copy of
``signoff/dm_top_stat_stalls.toml`` with this entry::

    [[fault]]
    patch = "tests/faults/stat_stalls_ready_only.patch"
    build = "make eco-sources"
    fails = "bench:run/test=backpressure,seed=1"

was run from the repository root on 22 December 2026 at 20:03 UTC, with the
bench patch as committed::

    signoff run SCRATCH/dm_top_stat_stalls.toml --only faults -j 3 \
      --out build/signoff/stat_stalls-tb-fault

The faults check passed, 1 of 1. In the copy with the fault every one of the
eleven runs failed at a STAT_STALLS read, and the named item with::

    BENCH FAIL at 3576.627 ns, core cycle 3935: STAT_STALLS at the end returned 1825,
    the bench counted 635 stall cycles since the core reset

In a clean copy the same item passed.
