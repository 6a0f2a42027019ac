===========
Release 1.2
===========

1. Layouts
==========

Release 1.2 hands off lane run r13 and top run r51. The lane's port
budgets are written from the path structure, its constraints carry the
spread of its clock pin in the top, and its last repair takes out the port
padding that hold does not need (runs/lane-boundary.rst, section 11). Its
timing views come from the extraction of each view's own RC corner. The
top copies the clock gates of the beam output and the transpose buffer
per channel and brings the lanes' clock pins to its own mean
(runs/onehunga_bf-gate-split.rst). Both are built by ``make lane`` and
``make onehunga_bf`` from the committed files, at 4 threads, which give
the same databases on every run. The RTL is that of commit bd58ab4.

2. Sign-off runs
================

The sign-off runs of the release are listed in the following table, with
the time of each run's longest check. The runs of record wrote the
figures of ``runs/signoff.csv``, and the release runs then held the
layouts to those figures with the release bars, under which no item may be
open. In the release runs the kit's extra DRC rules and its density rules
were not run, as sign-off leaves them out of a design of over 10,000
cells, and the runs say so.

+---------------+---------------------------------------------------+---------+---------------------------+
| Run           | Command                                           | Time    | Verdict                   |
+===============+===================================================+=========+===========================+
| lane-full4    | ``signoff run signoff/lane.toml --record -j 4``   | 22 min  | SIGNOFF PASS, 29 passed   |
+---------------+---------------------------------------------------+---------+---------------------------+
| lane-release2 | ``signoff run signoff/lane.toml --release -j 4``  | 15 min  | SIGNOFF PASS, 30 passed   |
+---------------+---------------------------------------------------+---------+---------------------------+
| top-full8     | ``signoff run signoff/onehunga_bf.toml --record   | 16 min  | SIGNOFF PASS, 30 passed   |
|               | -j 6``                                            |         |                           |
+---------------+---------------------------------------------------+---------+---------------------------+
| top-release3  | ``signoff run signoff/onehunga_bf.toml --release  | 16 min  | SIGNOFF PASS, 31 passed   |
|               | -j 6``                                            |         |                           |
+---------------+---------------------------------------------------+---------+---------------------------+

During top-full8 the top's layout was built again in its own folder, from
the same files, and its DEF, netlist and constraints came out byte for
byte the same (the GDS differs only in its time stamps). top-release3 ran
on the rebuilt files with nothing else running on them.

The figures of the runs are given in the following table, with those of
release 1.1 beside them.

+---------------------------+---------------+---------------+---------------+---------------+
| Figure                    | Lane, 1.1     | Lane, 1.2     | Top, 1.1      | Top, 1.2      |
+===========================+===============+===============+===============+===============+
| setup slack (ns)          | +0.037        | +0.074        | +0.010        | +0.018        |
+---------------------------+---------------+---------------+---------------+---------------+
| hold slack (ns)           | +0.052        | +0.024        | +0.038        | +0.041        |
+---------------------------+---------------+---------------+---------------+---------------+
| die area (um2)            | 927,391       | 930,715       | 6,988,440     | 6,995,323     |
+---------------------------+---------------+---------------+---------------+---------------+
| cell area (um2)           | 625,066       | 622,668       | 779,150       | 762,102       |
+---------------------------+---------------+---------------+---------------+---------------+
| power at the workload (mW)| 44.0          | 44.0          | 222.7         | 217.0         |
+---------------------------+---------------+---------------+---------------+---------------+
| static IR drop (%)        | 0.079         | 0.077         | 0.156         | 0.122         |
+---------------------------+---------------+---------------+---------------+---------------+
| bin period (cycles)       | 2,236         | 2,236         | 2,236         | 2,236         |
+---------------------------+---------------+---------------+---------------+---------------+
| synthesized cells         | 28,157        | 28,167        | 22,672        | 22,699        |
+---------------------------+---------------+---------------+---------------+---------------+

3. Own checks
=============

``make -k checks`` on these layouts passes every check: the flat timing of
both modes (setup +0.016 ns, hold +0.166 ns at the slow corner and
+0.072 ns at the fast, clock skew 0.369 ns and 0.227 ns against 0.6 ns,
insertion 3.601 ns), the lane port budgets with no fault at either
corner, scan shift through all 20 chains, the four-state reset check, the
flow gate and the lanes' supply vias (runs/own-checks.rst, section 10).
``make handoff`` collects 36 files against sign-off runs top-full8 and
lane-full4, and the flat timing on the hand-off views passes in both
modes. signoff/pending holds nothing.

4. From a clean checkout
========================

A clean clone of commit d8cf7eb ran ``make THREADS=4 signoff``, which
removes build/lane, build/onehunga_bf and their sign-off folders, builds
both levels and the lane's routed equivalence proof from the committed
files, runs sign-off on each level and then the project's own checks on
the same layouts. It took 33 min 56 s and ended with::

   lane               PASS  SIGNOFF PASS in build/signoff/lane/report.json
   onehunga_bf        PASS  SIGNOFF PASS in build/signoff/onehunga_bf/report.json
   own checks         PASS  6 passed

Its sign-off figures equal those of sign-off runs lane-full4 and
top-full8, digit for digit, its lane and top DEF files equal those of lane
run r13 and top run r51 byte for byte, and its budget table equals
doc/lane_budgets.rst. The lock check does not apply in a clone, which has
no locked limits beside it. ``make THREADS=4 handoff`` then ran with no
arguments and collected 36 files in 41 s against the sign-off runs that
``make signoff`` had left. The commits after d8cf7eb change the top's
equivalence job (scan data pins tied low in its copy of the netlist) and
documents, and no layout. A dry run of the CI script on a clean clone of
d12afda, with an empty home folder, passed 13 of 13 steps in 22 min 3 s,
the top's equivalence proof of the routed netlist included (14 s). The
dry run before that fix, on 892353b, failed that step alone with no
answer from the proof.

5. Not run
==========

The kit's extra DRC rules and density rules at the top, as sign-off leaves
them out at this size. Sign-off's RTL check of the lane still leaves 547
compare points to random cycles, which the project's own equivalence
proof covers (runs/lane-equivalence.rst).
