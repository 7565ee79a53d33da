Reset mends at the payload ports and the AHB-Lite slave
=======================================================

Two faults at the reset boundaries of ``dm_top`` were found in RTL
simulation, both against the interface description (Lacebark-DM interface,
Requests that meet). The payload ports took and delivered beats for four
edges after ``core_rst_n`` fell, and a fabric reset that cut a
``TABLE_HI`` commit left an entry with the high half of the reset's
``HWDATA``. This record covers the two bench checks, the RTL change, the
top's hold cells and the clean build that carries them.

The faults in the bench
-----------------------

Both checks were written into ``tb/dm_top_tb.sv`` first (commit
``2ebf4c0``) and run with ``signoff run signoff/dm_top.toml --only
design,bench`` on the RTL of ``8be4e8c``. ``test=core_reset`` now ends with
eight core resets spread over the ``core_clk`` cycle, with ``in_valid`` and
``out_ready`` held high. Every reset took four beats and delivered four::

    core reset 0, 0.057 ns after a rising edge: 14 edges low, in_valid on 14, in_ready on 4 (4 beats taken), out_valid on 4 (4 beats delivered)
    core resets: 116 edges low, 32 beats taken of 116 offered, 32 beats delivered

``in_ready`` and ``out_valid`` are flops with a synchronous reset on
``core_reset``, which comes from the pin through the two-flop synchronizer
and the three stages of ``dm_reset_pipeline``, so they cleared on the
fourth edge.

The new run ``test=fab_reset_commit +seed=6`` cuts eleven ``TABLE_HI``
commits and two ``CTRL`` writes with fabric resets, and the bench's master
then drives IDLE and new ``HWDATA``, as a master in reset does. All eight
resets that fell in the last three wait states of a commit tore the entry,
and the three that fell earlier kept the old value::

    point 5: TABLE_HI write to entry 23, fabric reset 11.07 ns after the address phase began (normal commit 6 wait states), cut after 4 wait states, HWDATA 54fb7129, held 5 cycles, counter read presented, 2 of 5 edges busy: entry reads 54fb71290005330e, high half from HWDATA at the reset
    cut commits: 3 kept the old entry, 0 took the new one, 8 torn; 10 of 13 fabric resets with a busy edge

The slave's internal reset is the pin ORed with its synchronized copy
(design review R2-4), so it asserts only on the second or third edge after
the fall. Until then the slave took transfers, kept ``ahb_hreadyout`` low,
loaded ``CTRL`` and the holding register from the reset's ``HWDATA``, and
wrote the table's high half straight from the bus at the end of the commit.
Both ``CTRL`` points opened ``in_ready`` for six cycles. The other ten runs
passed.

The change
----------

Commit ``7e3774e`` closes ``in_ready`` and ``out_valid`` with ``core_rst_n``
itself. The units still see the reset four edges later and flush what they
took or sent meanwhile. In the slave, a transfer, the ``CTRL`` load and the
holding register's gate now need the pin high at their edge, and an edge with
the pin low sets ``ahb_hreadyout`` to 1 with OKAY. The state, ``CTRL`` and the
handshake stay on the synchronized reset, as R2-4 asks. A ``TABLE_HI`` write
takes its high half into the read data register on the first data-phase
edge, and the table is written from registers alone. A reset that falls
before that edge reaches the state through the synchronizer no later than
the edge on which the earliest commit could begin, since the request and the
acknowledge each cross two flops.

With the change, all twelve runs pass (24.9 s of simulation)::

    core resets: 116 edges low, 0 beats taken of 116 offered, 0 beats delivered
    cut commits: 3 kept the old entry, 8 took the new one, 0 torn; 0 of 13 fabric resets with a busy edge

Mutants and coverage on the same RTL: 30 of 30 and 17 of 20 caught, with
the three survivors of earlier releases (now numbered 104, 105 and 111),
lines 99.8% (833 of 835) and branches 99.7% (348 of 349). One drawn mutant
lies in the new logic (97, the pin's term of the holding register's gate),
and ``test=varied`` caught it. Synthesis of the top gives 9,801 cells and
1,390.8 um2 against 9,748 and 1,384.4 um2.

Hold cells at the top
---------------------

The third spare-reach attempt missed the top's area goal by 15.3 um2
through its hold buffers (runs/spare-cells.rst, Clean build of the third
attempt), and the change above adds 6.4 um2 at synthesis. Commit
``930a93b`` lets the top's hold repair use the delay cell HB1xp67 (0.058 um2
against BUFx2's 0.073), which the flow otherwise bars with the other
fractional-drive cells. ``repair_hold`` frees it for ``repair_timing -hold``
alone, at the tree stage, at global route and in the ECO rounds. The tile
sets no hold cell, so its flow is unchanged.

The build
---------

``make signoff`` ran on a clean clone of commit ``65d7ba4`` in
``/work/rel20`` with ``build/`` linked to an empty folder. The tile's flow
took 49 minutes and its sign-off runs passed (SIGNOFF PASS with
``--record`` and ``--release``: 7.4924 mW, 3,437.07 um2, setup +11.5 ps,
hold +9.9 ps, the figures of release 1.3). The top's flow placed 25 spare
islands (989 placement blockages over 3,527 um2) and put 1,523 HB1xp67 hold
buffers in at the tree stage (setup +18.6 ps, hold +9.5 ps) and 479 at global
route. It reached the ECO stage with setup +56.2 ps and hold -11.1 ps on the
routed top. The ECO's first round put 288 more HB1xp67 hold buffers in for
305 endpoints of the flat hold view, and once they were routed setup read
-32.0 ps at ``u_broadcast.port_ready_reg/D``, the register behind
``out_ready``. The second round's ``repair_timing -setup`` then stopped::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -31.996 |   -10118.4 |     -106.7 |      6 | u_broadcast.port_ready_reg/D
    Signal 11 received

Commit ``62e10f3`` gave the ECO rounds the stock hold buffers again, and
``make signoff`` ran again in the same folder. The stamps of the tile's
stages and of the top's up to routing were unchanged, so only the top's ECO
stage and what follows ran again. Its first round took 296 BUFx2 hold
buffers with no setup miss, but after routing the second round's 37 hold
buffers left one endpoint at -2.1 ps, and setup repair stopped with signal
11 right after ``RSZ-0075`` (``makeBufferedNet failed``) in its buffering
move. Commit ``8b5daba`` repairs setup in the ECO by sizing and Vt swaps
alone, and ``make signoff`` ran once more in the same folder, again from the
top's ECO stage. Its second round then sized six cells and left setup at
+5.5 ps before its detailed route.

``make signoff`` at ``8b5daba`` gave, from ``build/release`` of that folder::

    SIGNOFF PASS dm_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dm_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dm_top: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS dm_top: 32 passed; not applicable: antenna, rebuilt

The ECO stage's report::

    before: setup_ps 56.2 hold_ps -31.1 slew 3 capacitance 0
    round 1: setup_ps -2.1 hold_ps 3.3 slew 0 capacitance 0
    round 2: setup_ps 21.4 hold_ps 9.0 slew 0 capacitance 0
    clock mean trim: 77 buffers to SLVT, 0 refused by the floors; core_clk mean 444.97 ps (SS), 270.38 ps (FF); setup 21.4 ps, hold 3.2 ps

Every own script passed, the planted faults of the spare check at both
levels among them (top reach 24.38 um at ``hold1984``, tile 13.61 um).

=============================== =============== =============== ================
dm_top                          1.3 ``ebcd004`` 1.4 ``8b5daba`` goal or limit
=============================== =============== =============== ================
power (workload)                93.844 mW       93.655 mW       94.18 mW
own cells                       4.3642 mW       4.1745 mW       4.383 mW
cell area                       1,946.84 um2    1,928.44 um2    1,957.54 um2
``core_clk`` mean, SS / FF      444.9 / 271.4   445.0 / 270.4   437.9 to 447.9 /
                                ps              ps              266.2 to 276.2 ps
setup                           +19.0 ps        +32.3 ps        0
hold                            +5.1 ps         +3.2 ps         0
clock slew, TT                  38.8 ps         42.8 ps         60 ps
static drop                     1.23%           1.23%           2%
spare reach (own check)         52.92 um        24.38 um        about 25 um
=============================== =============== =============== ================

Not run: a rebuild of ``8b5daba`` from an empty folder, and the bench at
W = 18. The tile's figures equal release 1.3's (7.4924 mW, 3,437.07 um2,
setup +11.5 ps, hold +9.9 ps).
