=======================================
Lane run r8: outline from synthesis
=======================================

1. Result
=========

The lane outline is 879.36 um by 1,058.40 um (0.931 mm2). The floorplan
script derived it from the synthesized netlist of the RTL with an internal
I/Q width of 14 bits, as the RTL stood on 2026-12-21 at 07:58. The first
floorplan estimate was 879.36 um by 1,024.38 um, for about 5,500 scan
flops and 20,000 other cells.

2. Derivation
=============

The width is the top's: half of the die width less the 60 um west strip and
the 25 um channel between lanes, rounded down to the 0.48 um site grid. The
height follows from a starting utilization of 66% over the area that the
logic may use, which is the core less the SRAM and its halo. The figures are
listed in the following table, as the floorplan script wrote them
(``build/lane/reports/floorplan.outline``).

+----------------------------------------------+-------------+
| Item                                         | Value       |
+==============================================+=============+
| cells after removal of synthesis buffers     | 27,686      |
+----------------------------------------------+-------------+
| flops                                        | 5,555       |
+----------------------------------------------+-------------+
| logic area with plain flops                  | 486,312 um2 |
+----------------------------------------------+-------------+
| growth from the scan swap (about 14.5 um2    | 80,632 um2  |
| a flop)                                      |             |
+----------------------------------------------+-------------+
| logic area with scan flops                   | 566,944 um2 |
+----------------------------------------------+-------------+
| logic area over 0.66                         | 859,006 um2 |
+----------------------------------------------+-------------+
| SRAM (416.64 x 118.78 um) with its 20 um     | 63,372 um2  |
| halo on three sides                          |             |
+----------------------------------------------+-------------+
| core needed                                  | 922,378 um2 |
+----------------------------------------------+-------------+
| rows of 3.78 um over 879.36 um               | 278         |
+----------------------------------------------+-------------+
| free row at the bottom and at the top        | 7.56 um     |
+----------------------------------------------+-------------+
| height, 280 x 3.78 um                        | 1,058.40 um |
+----------------------------------------------+-------------+

The outer rails are centred on the row edges. With rows from edge to edge,
the rails and the TopMetal1 straps that end on them stood 0.22 um outside
the outline (run r3), so a free row was added at each end from r4 on.

3. History
==========

The outline followed the RTL through the day's runs, as listed in the
following table.

+------+----------------------------+--------+--------+-----------+
| Runs | RTL                        | Cells  | Flops  | Height    |
|      |                            |        |        | (um)      |
+======+============================+========+========+===========+
| r1   | first landing, W = 16      | 37,425 | 7,208  | 1,364.58  |
+------+----------------------------+--------+--------+-----------+
| r3   | W = 16                     | 32,807 | 7,207  | 1,285.20  |
+------+----------------------------+--------+--------+-----------+
| r4   | as r3, free end rows       | 32,807 | 7,207  | 1,292.76  |
+------+----------------------------+--------+--------+-----------+
| r5   | W = 16                     | 32,137 | 7,204  | 1,285.20  |
+------+----------------------------+--------+--------+-----------+
| r6   | W = 16, post-weight delay  | 31,121 | 6,115  | 1,164.24  |
|      | line removed               |        |        |           |
+------+----------------------------+--------+--------+-----------+
| r7,  | W = 14                     | 27,686 | 5,555  | 1,058.40  |
| r8   |                            |        |        |           |
+------+----------------------------+--------+--------+-----------+

Cells are counted without the synthesis buffers. The flops of r8 by unit
are listed in the following table.

+------------------------------+-------+
| Unit                         | Flops |
+==============================+=======+
| fft64                        | 2,859 |
+------------------------------+-------+
| frame_reorder                | 1,439 |
+------------------------------+-------+
| lane_control                 | 426   |
+------------------------------+-------+
| pin registers and weights    | 207   |
+------------------------------+-------+
| two complex multipliers      | 302   |
+------------------------------+-------+
| aligner, phase, sine table,  | 322   |
| pre-weight delay, reset      |       |
+------------------------------+-------+

4. Against the first estimate
=============================

The outline of r8 is 34 um taller than first estimated. With two rows of lanes the
die grows from about 1,844 x 3,669 um (6.77 mm2) to about 1,844 x 3,737 um
(6.89 mm2), within the specification's 7.0 mm2 if nothing else grows. The
outline is derived anew at each synthesis until the ``lane_height`` setting
freezes it, which should happen at RTL freeze, so that the top's floorplan
and the lane agree.
