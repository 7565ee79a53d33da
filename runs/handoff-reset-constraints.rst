Hand-off constraints after the core_rst_n change
================================================

``make handoff`` on the release build of ``8b5daba`` failed its load test in
three of eight sessions, all at the top::

   FAIL dm_top func SS: 1 endpoints time differently from the project's constraints, first out_valid
   FAIL dm_top shift SS: 2 endpoints time differently from the project's constraints, first u_reset.sync_rst_n_reg/RESETN
   FAIL dm_top shift FF: 2 endpoints time differently from the project's constraints, first u_reset.sync_rst_n_reg/RESETN

The two modes failed for different reasons.

Functional mode
---------------

``core_rst_n`` is bounded by ``set_max_delay 909 -ignore_clock_latency`` from
the pin, and its paths to ``in_ready`` and ``out_valid`` end at output delays
that count from a reference register's clock arrival. Under
``-ignore_clock_latency`` OpenSTA leaves that arrival out of the output delay
as well. The project's constraints therefore give the path to ``out_valid``
909 - 455 = 454 ps. The written SDC folds the arrival (475.4 ps, late, at SS)
into the output delay as a number, which the exception does not ignore, so
the same path got 909 + 20.4 ps. Reports of ``core_rst_n`` to ``out_valid`` at
SS on the 1.4 databases::

   project constraints   909.00 max_delay, -455.00 output external delay, 454.00 required, slack 208.24
   written constraints   909.00 max_delay,   20.39 output external delay, 929.39 required, slack 683.64

At ``out_valid`` the clocked path from ``reorder_valid_reg`` (233.8 ps) then
became the worst one, 25.5 ps off. At ``in_ready`` the reset path was not the
worst in either case, so the endpoint comparison did not show it, though its
bound had moved by the same arrival.

``scripts/handoff_sdc.tcl`` now writes, for each maximum delay with
``-ignore_clock_latency`` and each converted output port that its paths reach,
a copy limited to that port with the arrival taken off its bound (433.6 ps at
SS, 621.3 ps at FF, for both ports). Forms it cannot convert stop the run: an
input delay with a reference pin under such an exception, a minimum delay
under one, or another exception naming the same port. No such form occurs in
either level's constraints. The tile's constraints have no exceptions.

Shift mode
----------

The written shift SDC does hold ``core_rst_n`` at 1: its
``set_case_analysis 1 [get_ports {core_rst_n}]`` line is in the written
files at both corners, and both synchronizer flops' ``RESETN`` pins are
untimed on both sides. The difference was in the reference list of endpoints. The timer
builds its endpoint list at its first update, and the project's SDC updates
timing while it is read (the mean clock arrival, before the case analysis),
so the two held pins stayed on the reference list with no slack. The
load-test session reads the written SDC before any update and never lists
them.

The comparison now uses ``scripts/handoff_slacks.tcl`` in both sessions. It
lists every endpoint except pins held constant, the worst slack through each
input port, and the worst slack of each port-to-port path
(``core_rst_n`` to ``in_ready`` and ``out_valid``), so a bound that moves on a
path that is not the worst at its endpoint is seen too.

Results
-------

Both changes were run with ``make handoff`` on the 1.4 release databases
(build of ``8b5daba``) before the clean build.

=========================  ======================  ======================
Session                    Before                  After
=========================  ======================  ======================
dm_top func SS             FAIL (1 endpoint moved) PASS, 0 moved
dm_top shift SS, FF        FAIL (2 endpoints)      PASS, 0 moved
other five                 PASS                    PASS
=========================  ======================  ======================

``make handoff-faults`` plants two faults in a copy of the passing folder
and reruns those sessions. Both fail as they must::

   PASS handoff_fault_reset_bound: 2 line(s) removed from dm_top.func.ss.sdc, the load test fails: FAIL dm_top func SS: 4 endpoints or port paths time differently from the project's constraints, first core_rst_n>in_ready
   PASS handoff_fault_reset_held: 1 line(s) removed from dm_top.shift.ss.sdc, the load test fails: FAIL dm_top shift SS: 7 endpoints or port paths time differently from the project's constraints, first core_rst_n>in_ready

The first fault is the output of the writer before the change.

The clean build
---------------

``make signoff``, then ``make handoff`` and ``make handoff-faults``, ran on a
clean clone of commit ``86e57cb`` in ``/work/rel21``, with ``build/`` linked
to an empty folder, from 06:40 to 09:18. The only change in the checkout
was ``runs/signoff.csv``, which the runs with ``--record`` write, so the
hand-off's ``run/commit`` reads ``86e57cb...-dirty``.

=====================  ========  =============================================
Step                   Minutes   Result
=====================  ========  =============================================
tile flow              45        final netlist equal to release 1.4's
tile sign-off          37        SIGNOFF PASS, 28 passed (``--record``), 29 (``--release``)
top flow               59        final netlist equal to release 1.4's
top sign-off           49        SIGNOFF PASS, 31 passed (``--record``), 32 (``--release``)
own scripts            16        109 PASS lines, no FAIL
make handoff           2.8       49 files; load test 8 of 8 sessions pass
make handoff-faults    0.5       both planted faults fail
=====================  ========  =============================================

The top is the same as in release 1.4 to the last figure of its record but
for its power (93.6538 mW for 93.6546). The tile's detailed route came out
a few wires apart (102,280 um for 102,279 um, 238,169 vias for 238,159), so
its power reads 7.4923 mW for 7.4924 and its shift setup at SS 6,773.0 ps
for 6,773.8. Every other figure is 1.4's: setup +11.5 ps and +32.3 ps, hold
+9.9 ps and +3.2 ps, own cells 4.1745 mW, ``core_clk`` means 445.0 ps and
270.4 ps, the top's spare reach 24.38 um, flat skew 72.3 and 58.9 ps. The
hand-off SDC of the top carries two copies of the ``core_rst_n`` bound at
each corner of the functional mode (433.6 ps at SS and 621.3 ps at FF, with
late reference arrivals of 475.4 and 287.7 ps).
