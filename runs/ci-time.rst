CI time
=======

``make ci`` runs nine steps side by side (``scripts/ci.sh``). With release
1.1 it took 26 min 43 s on this machine, a clean clone of commit
``6a3a8ce``, while the ECO's sign-off ran beside it. The bench and coverage
runs of ``dm_top`` and of the patched copy were the longest steps, and
nearly all of their time went into compiling the bench, not into running
it: each test finishes in about a second of simulation.

Cause
-----

The bench selected its test in one initial block, by a chain of ``if``
statements on ``+test``. Verilator turns an initial block with timing
controls into one coroutine and inlines every task that it calls, so the
twelve tests and all their AHB and framer tasks became one C++ function.
In the patched copy's bench build that function had 198,319 lines, in a
source file of 14.3 MB (``Vbench___024root__0.cpp``), and one compiler
process spent about 11 minutes on it at ``-j 4``. The coverage build has
the same function with its counters (16.3 MB) and took longer again.
More jobs do not help, since the function cannot be split.

Fix
---

Each test now starts from an initial block of its own, which waits for a
flag that the common setup raises after the case load and the power-up.
The cycle limits are set where the chain set them, by one ``case`` that
also reports an unknown test. Verilator then builds twelve functions, the
largest 48,035 lines, which compile in parallel. Nothing the bench drives
or checks changed: the ``dm_top`` run logs of all eleven tests are equal
line for line to those of the earlier bench, apart from the source line of
``$finish``, and the list of uncovered points is the same.

``signoff run --only gatesim`` with the new bench on the final netlists of
the 1.1 release build passed 22 of 22 at both levels, and its run logs equal
those of the release runs (all 88 of the tile's, and the 68 of the top's
that the release run had written by then).

The patch ``eco/stat_stalls/tb.patch`` still applies, with offsets of one
line. The ECO's synthesis reads only the patched RTL, so its stages keep
their input hashes.

Before and after
----------------

Both runs are ``make ci`` on this machine with the release flow running
beside them, so the times are those of a shared machine. *Before* is the
clean clone of ``6a3a8ce``; *after* is the bench change on ``427e6ff``.

=============== ============= ============= =================================
Step            Before        After         Result, after
=============== ============= ============= =================================
top_bench       18 min 30 s   5 min 16 s    bench 15/15, coverage 3/3
top_mutants     16 min 31 s   11 min 37 s   30 of 30, 17 of 20
tile_bench      18 min 46 s   5 min 23 s    bench 15/15, coverage 3/3
tile_mutants    9 min 48 s    4 min 29 s    30 of 30, 20 of 20
eco_bench       26 min 43 s   6 min 3 s     bench 15/15, coverage 3/3
eco_mutants     20 min 48 s   11 min 53 s   30 of 30, 17 of 20
tile_flow       4 min 45 s    6 min 5 s     PARTIAL dm_tile, as before
top_flow        1 min 26 s    2 min 20 s    PARTIAL dm_top, as before
whole run       26 min 43 s   11 min 53 s   9 passed, 0 failed
=============== ============= ============= =================================

On a clean clone of commit ``5c56e95`` with an empty ``HOME`` and nothing
else running, ``.ci/run`` passed 9 of 9 in 8 min 43 s, the ECO's mutant run
being the longest step.

The survivors are the same three as before (103, 104 and 110, in both
top-level configurations). The mutant runs are now the longest steps; their
job counts in ``scripts/ci.sh`` were left as they were.

After the fold of release 1.1
-----------------------------

With the ECO's copy retired, ``make ci`` has seven steps. ``.ci/run`` on a
clean clone of commit ``3624572`` with an empty HOME passed 7 of 7 in
470 s (``top_mutants`` the longest at 7 min 50 s), while a two-minute
``make handoff`` ran beside it.

On a clean clone of commit ``4985ed4`` (the records of release 1.2) with an
empty HOME and nothing else running, ``.ci/run`` passed 7 of 7 in 8 min
40 s, ``top_mutants`` the longest step at 8 min 40 s (the steps run side
by side).
