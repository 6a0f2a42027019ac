======================================================
Top runs r35 to r42: late clock gates behind SRAM rows
======================================================

1. Cause
========

The flat check of top run r34 put the clock skew across both levels at
0.721 ns at the slow corner, against 0.6 ns. The lanes' registers reached
3.06 to 3.28 ns and most of the top's 3.15 to 3.45 ns, while 108 registers
of the beam output's nine entries lay above 3.62 ns. A trace of entry 0's
tree at the slow corner on the extracted wires shows where the time goes::

   gate  u_beam_output.g_entry[0].u_entry_gate  at 1580.6, 1644.3  CLK 2.279:2.519
   clkbuf_0__01441_ (buf_16)  net 1,931 um, loads from y 1574 to 1937
     channel 4 branches       leaf inputs 3.048:3.369 to 3.181:3.516
     channel 3 branches       leaf inputs 3.377:3.733 to 3.383:3.739

Each entry gate stands in channel 4 beside most of its registers, and the
rest of them stand in channel 3. The gate's first net reaches channel 3
only through the centre gap, 470 um west of the registers, and the router
drew it at 1,931 um where the tree builder's estimate saw about 600 um. The
builder therefore hung the gate at a leaf level (2.28 ns) and its channel 3
registers ended 0.4 ns after the mean. The count of upright tracks in
runs/onehunga_bf-row-crossings.rst confirms that no net crosses an SRAM row
other than in the centre gap and the west strip.

A second, smaller offset sits between the levels. At the tree stage the
lanes' registers were estimated 0.06 ns ahead of the top's mean, and once
routed they were 0.14 ns ahead. The platform's clock wire resistance, 2.49
ohm/um, is that of the lower layers. The clock nets of r34 longer than
300 um, which run on Metal4 and Metal5, read 1.40 ohm/um in the extracted
parasitics, vias included, and all clock nets 0.140 fF/um.

2. Change
=========

Two changes were made, both in the top's flow:

- The tree's estimate takes 1.40 ohm/um and 0.140 fF/um for clock wires.
- Each ECO round on the extracted wires measures, at the slow corner, the
  registers behind every clock gate. A gate whose latest register lies
  more than 0.25 ns after the mean of the top's registers is reconnected
  to a net higher in its own branch, up to its channel's node, on the
  level that keeps its registers closest to the mean plus or minus
  0.25 ns, where that net has fewer than eight loads. The round's timing
  repair and routing then follow as before.

The band of 0.25 ns keeps the top's registers inside 0.5 ns, which leaves
the lanes 0.1 ns of the specification's 0.6 ns at either end.

3. Runs
=======

All runs are at 4 threads. r35 to r37 started from the placed database of
r34 with the settings given as a trial, and r40 rebuilt r37 from the
committed settings. r42 followed the review of section 4. The flat figures come from the project's flat check
on the final netlists of both levels, with lane run lane-r10, as given in
the following table.

+-----+-------------------------+-----------+------------+------------+---------+--------+
| Run | Change                  | Skew slow | Flat hold  | Flow setup | Flow    | Cells  |
|     |                         | / fast    | slow/fast  | / flat     | hold    |        |
+=====+=========================+===========+============+============+=========+========+
| r34 | none                    | 0.721 /   | -0.011 /   | +0.028 /   | +0.030  | 39,682 |
|     |                         | 0.366     | +0.003     | +0.045     |         |        |
+-----+-------------------------+-----------+------------+------------+---------+--------+
| r35 | clock wire RC           | 0.788 /   | -0.035 /   | +0.066 /   | +0.023  | 40,003 |
|     |                         | 0.397     | -0.015     | +0.054     |         |        |
+-----+-------------------------+-----------+------------+------------+---------+--------+
| r36 | late gates hung higher  | 0.632 /   | -0.013 /   | +0.016 /   | +0.024  | 39,709 |
|     |                         | 0.365     | +0.002     | +0.037     |         |        |
+-----+-------------------------+-----------+------------+------------+---------+--------+
| r37 | both                    | 0.543 /   | +0.083 /   | +0.011 /   | +0.030  | 40,011 |
|     |                         | 0.324     | +0.028     | +0.046     |         |        |
+-----+-------------------------+-----------+------------+------------+---------+--------+
| r38 | both, lane views from   | 0.822 /   | -0.001 /   | -0.371 /   | +0.023  | 40,559 |
|     | sign-off's extractor    | 0.448     | +0.023     | -0.319     |         |        |
+-----+-------------------------+-----------+------------+------------+---------+--------+
| r39 | r38, hold margin 0.05   | as r38    | as r38     | as r38     | as r38  | 40,559 |
|     | at the tree stage       |           |            |            |         |        |
+-----+-------------------------+-----------+------------+------------+---------+--------+
| r40 | r37 from the committed  | 0.543 /   | +0.083 /   | +0.011 /   | +0.030  | 40,011 |
|     | settings                | 0.324     | +0.028     | +0.046     |         |        |
+-----+-------------------------+-----------+------------+------------+---------+--------+

In r37 the ECO rounds hung all nine entry gates and the stream gate of
plane A 0.10 to 0.22 ns higher, each once or twice. The top's registers
then span 3.050 to 3.593 ns at the slow corner and the lanes' 3.062 to
3.242 ns. The flat hold miss of ``axi_rst_n`` is gone as well (+0.083 ns),
and the flat check passes in both modes.

Run r38 differed from r37 only in the lanes' timing views, taken per RC
corner from sign-off's extractor instead of the router's own extraction.
The views' clock tree paths moved by about 5 ps, yet the tree builder
then laid the entry gates' trees so that their registers spread over 0.7
to 0.8 ns, more than the band, and the reset's recovery paths into the
kernel store missed by 0.371 ns. Run r41 added a bound on each rehang
from the setup slack at the gate's registers and ended at the same
-0.371 ns, since the miss lies outside the gated registers. The views of
lane run r10 were kept, and the per-corner views stay open.

Run r39 lowered the hold margin of the tree stage from 0.1 to 0.05 ns and
gave a layout identical to r38's. The tree stage's hold repair starts from
-0.827 ns at the SRAM data inputs (the SRAM's own hold time of 0.9 to
1.06 ns at the slow corner), inserts 2,580 buffers in steps larger than the
margin, and ends at +0.028 ns on ``u_ctl_reset.stage1_q`` in both cases,
so the margin decides none of the hold cells. It stays at 0.1 ns.

4. Review and r42
=================

A review of the change against the requirements and the datasheet gave
DR-28 to DR-32. An ECO round whose input met timing skipped the
measurement, the saving of a move was read at the new driver's output
and missed 0.02 to 0.05 ns of wire, moves in the last round were never
measured again, and a gate that left a leaf net left that net's buffer
driving nothing (five such buffers in r40, which sign-off run top-full6
passed with 30 checks). In r42 only the first two rounds move gates, a
round skips only when no gate lies above the band, and buffers left
without a load are removed with their nets. The figures of r42 against
r40 are given in the following table.

+------------------------------+-----------------+-----------------+
| Figure                       | r40             | r42             |
+==============================+=================+=================+
| flat skew, slow / fast (ns)  | 0.543 / 0.324   | 0.542 / 0.320   |
+------------------------------+-----------------+-----------------+
| flat hold, slow / fast (ns)  | +0.083 / +0.028 | +0.082 / +0.028 |
+------------------------------+-----------------+-----------------+
| flat setup, slow (ns)        | +0.046          | +0.054          |
+------------------------------+-----------------+-----------------+
| flow setup / hold (ns)       | +0.011 / +0.030 | +0.012 / +0.038 |
+------------------------------+-----------------+-----------------+
| gate moves, rounds           | 16, 3           | 14, 2           |
+------------------------------+-----------------+-----------------+
| idle clock buffers           | 5               | 0               |
+------------------------------+-----------------+-----------------+
| cells                        | 40,011          | 39,974          |
+------------------------------+-----------------+-----------------+

5. Open
=======

- The gated trees that cross a row are still drawn by the tree builder on
  an estimate that does not see the detour. The rehang moves a whole gate,
  so a gate whose registers spread further than the band (r38) cannot be
  mended by it, and a small change upstream can give such a tree.
- The lanes' timing views take the router's nominal extraction at all
  three corners.
- The lane port budgets are unchanged by these runs (runs/lane-boundary.rst).
