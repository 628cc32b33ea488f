.. ----------------------------------------------------------------------------
.. b03_part_coverage_ci.rst -- partition coverage in CI
.. ----------------------------------------------------------------------------

====================================
Partition Coverage in CI, B3
====================================

1 Change
========

``make bench-part``, which ``make ci`` calls, ran the lock, design, bench and
mutants groups for ``lkf_part`` but not coverage, so the partition's line
and branch bar of 90% was not held on every landing. The target now adds
the coverage group to the same ``signoff`` call, as ``make bench-top`` does.

2 Run
=====

Both forms were run once on the RTL and bench of ``bc9c5dd``, one after the
other on the same machine with ``-j 2``:

.. code-block:: text

   make bench-part THREADS=2
   PASS  bench        15 of 15 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 497 s
   figures: lines_percent=100.0 branches_percent=100.0 mutants_percent=100.0

   signoff run signoff/lkf_part.toml --only lock,design,bench,mutants -j 2 --out build/signoff/bench_part_nocov
   PASS  bench        15 of 15 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 400 s

The coverage group runs beside the bench and mutants groups, so its own 187 s
do not add up with theirs. The following table compares the wall time of
the two runs.

=============================== ============== ==============
Figure                          Without        With coverage
=============================== ============== ==============
Lines covered                   not run        481 of 481
Branches covered                not run        126 of 126
Mutants over all modules        30 of 30       30 of 30
Control mutants                 20 of 20       20 of 20
Wall time, ``-j 2``             403 s          501 s
=============================== ============== ==============

Coverage adds 98 s to the partition's part of CI at two threads. CI runs
with ``THREADS=8``, which was not measured.
