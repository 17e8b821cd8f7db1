================================================================================
Bench build time (bench_build)
================================================================================

The bench's Verilator step took 1,215 s of one core for the top, where the
RTL alone took 31 s, so every build of it in CI (``bench``, ``coverage``
and ``mutants`` of ``make ci-bench``) spent some 20 minutes before its C++
compile. The repair is commit ccd7d24, a change to the bench alone.

1 Cause
=======

Verilator's ``--stats`` put 1,144 s of the 1,215 s in the ``gate`` stage.
With a stub top in place of the design, the bench alone still took 763 s,
and with only the ``workload`` test in its run selection 0.4 s. Verilator
inlines every task and function at each call and unrolls loops of constant
bounds. ``sized_line`` held four calls of ``make_line``, whose line
generator unrolls 32 calls of ``rnd``, and it is called at 29 places, many
inside loops over the eight slices. The C++ of the bench alone held over
15,000 inlined copies of ``rnd`` and some 300 of ``make_line`` in 118 MB.

2 Repair
========

``sized_line`` chooses the kind and width first and calls ``make_line``
once, and the 63 loops over the slices run to ``slice_count``, a variable
set to 8, so that Verilator keeps them as loops. Both keep the order of
every random draw. Each of the 17 runs (the twelve of the sign-off bench and
the five of ``make sim``) prints the same lines as before, the last
``BENCH PASS``, apart from Verilator's own closing statistics.

3 Results
=========

The figures below were measured on this machine, with the slice's flow at
eight threads running beside them.

=======================================  ==========  ==========
Figure                                   448814d     ccd7d24
=======================================  ==========  ==========
Verilator step of the bench, top         1,215 s     66 s
C++ written, top and bench               180 MB      95 MB
C++ written, bench with a stub top       118 MB      34 MB
``make ci-bench``, whole                 1,392 s     442 s
``bench`` item                           1,240 s     170 s
``coverage`` item                        1,233 s     212 s
``mutants`` item                         1,389 s     439 s
=======================================  ==========  ==========

The figures of ``make ci-bench`` are unchanged: 12 runs, lines 99.807%,
branches 99.852%, mutants 29 of 30 and 19 of 20 (survivors 8 and 94),
``bench_cycles`` 6,471. A build of the bench with the flags of ``make sim``
at three threads took 5 min 36 s, and ``make mutant-twins``, which builds a
larger copy at four threads and runs 53 runs, took 8 min 46 s.
