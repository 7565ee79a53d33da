Back-pressure and starvation
============================

``make sim-backpressure`` runs ``test=pressure`` of the ``dm_top`` testbench
in Verilator for seeds 1, 2 and 3: random ``out_ready`` back-pressure and
random input starvation at once, over the 400 frames of the ``workload``
case. Every output beat is compared in order with the model's stream, and
the amplitudes received are counted against those expected. For every fall
of ``out_ready`` the monitor ``tb/dm_top_freeze_check.sv`` counts the steps
that each tile makes after it at its ``adv`` pin (at most three, the freeze
bound of the specification, Flow control and the advance enable) and the
output skid buffer's fill with the port beat (at most four). On the RTL the
same script also runs the design's eleven bench runs with the
mutant-argument assertions of ``tb/dm_top_argument_checks.sv`` bound.

RTL (commit ``23f9cb3``)
------------------------

::

    FIGURE seed 1 pressure_frames 400
    FIGURE seed 1 pressure_amplitudes 51200
    FIGURE seed 1 steps_after_fall 3
    FIGURE seed 1 skid_fill 4
    ...
    ASSERTION release_without_half_read: 1837 checks over 14 runs
    ASSERTION pass_on_only_counts: 430 checks over 14 runs
    ASSERTION response_taken_in_answer: 154 checks over 14 runs
    PASS sim_backpressure rtl: 14 runs, 3 pressure seeds, no amplitude lost or repeated, freeze bound held

==== ====== =========== =================== ================= ==========
Seed Frames Amplitudes  Falls of out_ready  Worst steps after Worst skid
                                            a fall (8 tiles)  fill
==== ====== =========== =================== ================= ==========
1    400    51,200      987                 3                 4
2    400    51,200      886                 3                 4
3    400    51,200      1,003               3                 4
==== ====== =========== =================== ================= ==========

Seed 1 held ``out_ready`` low in runs of 1, 3, 4, 5 and over 50 cycles
(429, 111, 69, 47 and 71 times). On the RTL the skid fill is read from
``u_reorder.u_skid.entry_count`` and the ``out_valid`` port, and on the
netlist from the flops ``u_reorder.u_skid.entry_count[1:0]_reg``, which keep
their names there.

The freeze check was seen to fail on a copy of the RTL, outside the
repository, with one more register on the enable path to the tiles
(``adv``, ``bc_recip`` and ``bc_start`` delayed together)::

    BENCH FAIL at 163.166 ns: tile 0 made a fourth step after out_ready fell

The run is not in the design's bench list, since it reaches inside the
design and the sign-off command refuses a listed bench that does, and one
seed takes about 30 s on the RTL.

Final netlists
--------------

``SOURCE=final`` ran on the final netlists of both levels that release
1.0 hands off (``dm_top`` with the eight ``dm_tile`` netlists), within the
``make own-checks`` of ``make signoff`` at commit ``d9a48b5`` from an empty
build folder (runs/clean-build.rst, From an empty folder). The same three
seeds gave the same figures as on the RTL, and as on the builds at
``50d6dd5`` and ``3bec969`` before it: every beat in order, 51,200 amplitudes
received of 51,200 expected, at most 3 steps by any tile after a fall and a
skid fill of at most 4::

    400 frames sent, 400 accepted, 51200 amplitudes received, 51200 expected
    987 falls of out_ready, skid fill read from the netlist flops u_reorder.u_skid.entry_count[1:0]_reg and the out_valid port
    FIGURE steps_after_fall 3
    PASS sim_backpressure final: 3 runs, 3 pressure seeds, no amplitude lost or repeated, freeze bound held

==== ====== =========== =================== ================= ==========
Seed Frames Amplitudes  Falls of out_ready  Worst steps after Worst skid
                                            a fall (8 tiles)  fill
==== ====== =========== =================== ================= ==========
1    400    51,200      987                 3                 4
2    400    51,200      886                 3                 4
3    400    51,200      1,003               3                 4
==== ====== =========== =================== ================= ==========

The RTL half of the same ``make own-checks`` passed again as well (14
runs, 3 seeds). Not run: the freeze check's bad input on a netlist (it was
shown on the RTL only), and any seed beyond the three.
