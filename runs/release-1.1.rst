===========
Release 1.1
===========

1. Layouts
==========

Release 1.1 hands off lane run lane-r10, unchanged from release 1.0, and
top run r42, whose ECO rounds hang the late clock gates of the beam output
higher in their branch (runs/onehunga_bf-clock-gates.rst). Both are built
by ``make lane`` and ``make onehunga_bf`` from the committed files, at 4
threads, which give the same databases on every run.

2. Sign-off runs
================

The sign-off runs of the release are listed in the following table, with
the time of each run's longest check. The run of record wrote the top's
figures of ``runs/signoff.csv``, and the release run then held the layout
to those figures with the release bars, under which no item may be open.
The lane's runs are those of release 1.0. In the release run the kit's
extra DRC rules and its density rules were not run, as sign-off leaves
them out of a release of over 10,000 cells, and the run says so.

+--------------+--------------------------------------------------+---------+---------------------------+
| Run          | Command                                          | Time    | Verdict                   |
+==============+==================================================+=========+===========================+
| lane-full3   | ``signoff run signoff/lane.toml --record -j 4``  | 17 min  | SIGNOFF PASS, 29 passed   |
+--------------+--------------------------------------------------+---------+---------------------------+
| lane-release | ``signoff run signoff/lane.toml --release -j 4`` | 11 min  | SIGNOFF PASS, 30 passed   |
+--------------+--------------------------------------------------+---------+---------------------------+
| top-full7    | ``signoff run signoff/onehunga_bf.toml --record``| 9 min   | SIGNOFF PASS, 30 passed   |
+--------------+--------------------------------------------------+---------+---------------------------+
| top-release2 | ``signoff run signoff/onehunga_bf.toml --release | 16 min  | SIGNOFF PASS, 31 passed   |
|              | -j 6``                                           |         |                           |
+--------------+--------------------------------------------------+---------+---------------------------+

The figures of the top's runs are given in the following table, with those
of release 1.0 beside them.

+---------------------------+---------------+---------------+
| Figure                    | Top, 1.0      | Top, 1.1      |
+===========================+===============+===============+
| setup slack (ns)          | +0.030        | +0.010        |
+---------------------------+---------------+---------------+
| hold slack (ns)           | +0.029        | +0.038        |
+---------------------------+---------------+---------------+
| die area (um2)            | 6,988,440     | 6,988,440     |
+---------------------------+---------------+---------------+
| cell area (um2)           | 771,060       | 779,150       |
+---------------------------+---------------+---------------+
| power at the workload (mW)| 220.4         | 222.7         |
+---------------------------+---------------+---------------+
| static IR drop, VSS (%)   | 0.178         | 0.156         |
+---------------------------+---------------+---------------+
| bin period (cycles)       | 2,236         | 2,236         |
+---------------------------+---------------+---------------+
| synthesized cells         | 22,672        | 22,672        |
+---------------------------+---------------+---------------+

3. From a clean checkout
========================

A clean clone of commit d144331 ran ``make THREADS=4 signoff``, which
removes build/lane and build/onehunga_bf, builds both levels and the
lane's routed equivalence proof from the committed files, and runs
sign-off on each level. It took 30 min 19 s and ended with::

   SIGNOFF PASS lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS onehunga_bf: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its figures equal those of sign-off runs lane-full3 and top-full7, digit
for digit, and its top layout is the one of r42. The lock check does not
apply in a clone, which has no locked limits beside it to compare with.
A dry run of the CI script on a clean clone of b120219, with an empty home
folder, passed 13 of 13 steps in 18 min 15 s and built the same top, and
so did one on 6596885, after the bench gained the case high_exponents,
in 17 min 35 s.

4. Own checks
=============

``make -k checks`` on these layouts passes the flat timing of both modes
(clock skew 0.542 ns at the slow corner against 0.6 ns), scan shift, the
four-state reset check, the flow gate and the supply vias
(runs/own-checks.rst, section 9). The lane port budgets fail with 60
faults at the slow corner and none at the fast, and stand in
signoff/pending.
