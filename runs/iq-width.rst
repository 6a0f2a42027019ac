==========================================
Synthesis s1: internal width and lane size
==========================================

1. Cause
========

The first synthesis of the lane at W = 16 gave 32,643 cells and 7,204
flops, about 35% over the plan's 25,300 cells and 5,500 flops. At 66%
starting utilization that made the lane about 1.16 mm2 against 0.90, and
the die about 7.7 mm2 against the specification's 7.0. Of the flops, 1,089
per lane formed a 34-stage delay line in front of the post multiplier,
which existed only to make the distance between the pre-weight and
post-weight table reads 32 modulo 64, so that the two kinds of read
interleave on the single-port sine table.

2. Fix
======

A forward pass now starts only after the last post-weight table read of
the inverse pass before it, so the two kinds of read never meet and the
delay line is gone. The bin then takes 2,236 cycles against 2,600, since
P2 no longer waits for the previous drain. The internal width was then
chosen by the rule of the specification: the value in 10 to 16 at which
the lane comes nearest its estimate of 28,000 cells. The lane was
synthesized with the project's script at each width, without the delay
line, with the results in the following table.

+-------+--------+---------------+-------+-------------------+
| W     | Cells  | Cells without | Flops | Cell area (um2)   |
|       |        | buffers       |       |                   |
+=======+========+===============+=======+===================+
| 12    | 25,005 | 24,652        | 4,995 | 437,785           |
+-------+--------+---------------+-------+-------------------+
| 13    | 27,030 | 26,480        | 5,275 | 467,822           |
+-------+--------+---------------+-------+-------------------+
| 14    | 28,134 | 27,685        | 5,555 | 490,148           |
+-------+--------+---------------+-------+-------------------+
| 15    | 30,274 | 29,761        | 5,835 | 520,513           |
+-------+--------+---------------+-------+-------------------+
| 16    | 31,532 | 31,120        | 6,115 | 543,795           |
+-------+--------+---------------+-------+-------------------+

W = 14 gives 28,134 cells, the nearest to 28,000. The top at W = 14 has
22,838 cells (20,883 without buffers) against its estimate of 22,000, so
the top's planned size is corrected to about 23,000. The lane outline that
follows at 66% is 879.36 x 1,058.40 um (lane run r7).

3. Before and after
===================

The figures of the lane before and after the change are given in the
following table.

+--------------------------+-------------------+-------------------+
| Figure                   | W = 16, with line | W = 14, no line   |
+==========================+===================+===================+
| cells                    | 32,643            | 28,134            |
+--------------------------+-------------------+-------------------+
| flops                    | 7,204             | 5,555             |
+--------------------------+-------------------+-------------------+
| lane outline height (um) | 1,292.76          | 1,058.40          |
+--------------------------+-------------------+-------------------+
| bin period (cycles)      | 2,294             | 2,236             |
+--------------------------+-------------------+-------------------+

The model, the cases and the RTL take the width from the package, and the
bench passes bit-exact at W = 14. Widths other than 14 are not simulated.
