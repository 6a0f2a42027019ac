===========
Release 1.0
===========

1. Layouts
==========

Release 1.0 hands off lane run lane-r10 and top run r34. Both are built
by ``make lane`` and ``make onehunga_bf`` from the committed files, at 4
threads, which give the same databases on every run.

2. Sign-off runs
================

The sign-off runs of the release are listed in the following table, with the
time of each run's longest check. The
runs of record wrote the figures of ``runs/signoff.csv``, and the release
runs then held the layouts to those figures with the release bars, under
which no item may be open.

+--------------+--------------------------------------------------+---------+---------------------------+
| Run          | Command                                          | Time    | Verdict                   |
+==============+==================================================+=========+===========================+
| lane-full3   | ``signoff run signoff/lane.toml --record -j 4``  | 17 min  | SIGNOFF PASS, 29 passed   |
+--------------+--------------------------------------------------+---------+---------------------------+
| top-full5    | ``signoff run signoff/onehunga_bf.toml --record  | 14 min  | SIGNOFF PASS, 30 passed   |
|              | -j 6``                                           |         |                           |
+--------------+--------------------------------------------------+---------+---------------------------+
| lane-release | ``signoff run signoff/lane.toml --release -j 4`` | 11 min  | SIGNOFF PASS, 30 passed   |
+--------------+--------------------------------------------------+---------+---------------------------+
| top-release  | ``signoff run signoff/onehunga_bf.toml --release | 14 min  | SIGNOFF PASS, 31 passed   |
|              | -j 6``                                           |         |                           |
+--------------+--------------------------------------------------+---------+---------------------------+

In both release runs the kit's extra DRC rules and its density rules were
not run, as sign-off leaves them out of a release of over 10,000 cells,
and both runs say so.

The figures of the release runs are given in the following table.

+---------------------------+-------------+---------------+
| Figure                    | Lane        | Top           |
+===========================+=============+===============+
| setup slack (ns)          | +0.037      | +0.030        |
+---------------------------+-------------+---------------+
| hold slack (ns)           | +0.052      | +0.029        |
+---------------------------+-------------+---------------+
| die area (um2)            | 927,390     | 6,988,440     |
+---------------------------+-------------+---------------+
| cell area (um2)           | 625,070     | 771,060       |
+---------------------------+-------------+---------------+
| power at the workload (mW)| 44.0        | 220.4         |
+---------------------------+-------------+---------------+
| bin period (cycles)       | 2,236       | 2,236         |
+---------------------------+-------------+---------------+
| synthesized cells         | 28,157      | 22,672        |
+---------------------------+-------------+---------------+

3. From a clean checkout
========================

Release 1.0 is commit d6b3b1f. A clean clone of it ran ``make THREADS=4
signoff`` with an empty home folder, which removes build/lane and
build/onehunga_bf, builds both levels and the lane's routed equivalence
proof from the committed files, and runs sign-off on each level. It took
27 min 46 s and ended with::

   SIGNOFF PASS lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS onehunga_bf: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its figures equal those of the table above, digit for digit. The lock
check does not apply in a clone, which has no locked limits beside it to
compare with; the runs of section 2 made it and passed.

4. Not signed off
=================

The project's own checks on these layouts miss three targets, which stand
in signoff/pending: the clock skew across both levels (0.721 ns against
0.6 ns), the lane port budgets (64 faults) and the flat hold of
``axi_rst_n`` at the slow corner (-0.011 ns).
