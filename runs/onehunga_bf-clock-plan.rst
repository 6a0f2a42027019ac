==============================================
Top runs r25 to r33: clock plan and floorplan
==============================================

1. Cause
========

Top run r22 met timing but left three faults with one root. Its die was
7.46 mm2, its DRC had 20 NW.b1 markers at the SRAM channel edges, and its
clock reached the registers between 1.33 and 3.95 ns after the tree stage
(1.918 ns of flat skew when routed). The 6.996 mm2 trial r23 routed clean
but its ECO rounds ended at -0.665 ns, and the trial r24, whose SRAMs
stood 2.52 um off their channels, passed DRC but failed port skew by
1.49 ns. In both, clock nets that the tree builder drew straight across
the SRAM rows were routed around them, because the rows block the upright
layers and the builder does not see it. The SRAM capture registers also
hung on small trees of their own below the leaves, 0.3 to 0.5 ns after
the rest.

2. Clock plan
=============

Trials at the tree stage on the placed database of r25 decided the plan.
Each took about 40 s, and the skew below is the estimate over the top's
registers and SRAMs and the lanes' pins plus their own tree.

+-------+-----------------------------------------------+----------------+-------------+
| Trial | Tree                                          | Registers (ns) | Skew (ns)   |
+=======+===============================================+================+=============+
| B     | taps per channel half and a trunk of the      | 1.69 to 3.22   | 1.98        |
|       | flow's, trees built behind the taps only      |                |             |
+-------+-----------------------------------------------+----------------+-------------+
| C     | as B, trunk held as built                     | 2.14 to 3.32   | 1.62        |
+-------+-----------------------------------------------+----------------+-------------+
| A2    | as B, the builder free to balance all levels, | 3.81 to 4.04   | 0.52        |
|       | SRAM taps                                     |                |             |
+-------+-----------------------------------------------+----------------+-------------+
| A3    | as A2 without the flow's trunk                | 3.42 to 3.66   | 0.54        |
+-------+-----------------------------------------------+----------------+-------------+

A2 became the plan (datasheet, section 7.1). Without the flow's trunk
(A3), the builder's own upper levels crossed the SRAM rows again, 42
clock nets against 37. The SRAM read paths met by +0.08 to +0.24 ns at
the tree stage of A, with the SRAM and its capture registers on one tap,
where the small trees had given +0.37 ns only by clocking the registers
late.

In A2 the registers landed at about 4.0 ns, because the builder also
added cells to the root and lane chains, 14 buffers from the clock pin to
a lane pin. The latency counts against every port path, whose reference
and capture clocks share no path: 5% of 4.0 ns on each side took the
window of ``axi_rst_n`` (5.0 ns input delay on the 6.25 ns clock) to
0.005 ns, and r26 and r27 ended at -0.040 ns on it. Holding the root and
lane chains as built, with buffers 450 um apart, brought the register mean
to 3.23 ns in r28 (3.42 ns with 300 um).

3. Floorplan
============

The 6.996 mm2 band of r23 (kernel pairs in the north, then element, plane
B and plane A, a 194.56 um centre gap) was kept. Two ways to clear NW.b1
were tried.

+-----+------------------------------------------+------------------+---------------+---------------------+
| Run | Floorplan                                | Die (um)         | Area (mm2)    | Route               |
+=====+==========================================+==================+===============+=====================+
| r25 | SRAMs 2.52 um off their channels, west   | 1,797.12 x       | 6.936         | 1,280 s, 73 shorts  |
|     | strip 33.6 um, north pins on every track | 3,859.38         |               | on Metal5 left      |
+-----+------------------------------------------+------------------+---------------+---------------------+
| r26 | channels of even rows from an N row,     | 1,819.68 x       | 6.988         | 189 s, clean        |
|     | SRAMs 1.26 um off, west strip 56.16 um   | 3,840.48         |               |                     |
+-----+------------------------------------------+------------------+---------------+---------------------+

In r25 the global route reported 1,557 congested edges against 658 in r23,
most of them in channel 1 west of the gap, where the AXI wires leave the
narrow strip, and the detailed route ended with 73 shorts there. The run
was stopped in its first ECO round. The row parity of r26 turns the P-well
halves of both edge rows of every channel to the SRAMs, which r22's DRC
markers showed to be the cause: each of them stood on the one edge of a
channel whose row turned its N-well to the SRAM.

4. Results
==========

The figures of each run are given in the following table (flow's final
report at the slow corner, extracted parasitics).

+-----+------------------------------------------+----------+----------+--------+-------------------------------+
| Run | Change                                   | Setup    | Hold     | Cells  | Note                          |
+=====+==========================================+==========+==========+========+===============================+
| r26 | plan A2, floorplan of r26                | -0.040   | +0.031   | 39,125 | ``axi_rst_n`` window          |
+-----+------------------------------------------+----------+----------+--------+-------------------------------+
| r27 | as r26, the ECO sizes a port path's hold | -0.040   | +0.030   | 39,127 | no size meets both checks     |
|     | buffer for both slacks                   |          |          |        |                               |
+-----+------------------------------------------+----------+----------+--------+-------------------------------+
| r28 | root and lane chains held, 450 um apart  | +0.013   | +0.020   | 39,109 | one slew miss left: the later |
|     |                                          |          |          |        | ECO rounds were skipped       |
+-----+------------------------------------------+----------+----------+--------+-------------------------------+
| r29 | as r28, an ECO round is skipped only     | +0.075   | +0.020   | 39,141 | flat skew 0.722 ns            |
|     | without slew, load or fanout misses      |          |          |        |                               |
+-----+------------------------------------------+----------+----------+--------+-------------------------------+

The sign-off checks of r28 that ran (slack, clocks, routing, antennas,
grid, macros, placement, power) passed, and electrical failed on the one
slew miss (``A_DIN[8]`` of kernel bank 2, 0.688 ns against 0.595 ns). That
run was stopped before its DRC, and r29 (build/onehunga_bf) was judged in
full instead.

The cells that each step added in r22 and r29 are listed in the following
table (``scripts/cell_kinds.py`` on the final netlists, areas at the slow
corner's Liberty).

+----------------+-----------------+-----------------+
| Kind           | r22 cells (um2) | r29 cells (um2) |
+================+=================+=================+
| logic          | 24,399 (601,000)| 24,240 (596,758)|
+----------------+-----------------+-----------------+
| hold buffers   | 5,768 (78,790)  | 3,415 (45,494)  |
+----------------+-----------------+-----------------+
| timing repair  | 8,862 (73,177)  | 7,421 (56,499)  |
+----------------+-----------------+-----------------+
| electrical     | 349 (3,988)     | 370 (3,462)     |
+----------------+-----------------+-----------------+
| clock tree     | 2,783 (45,984)  | 2,929 (50,027)  |
+----------------+-----------------+-----------------+
| antenna diodes | 396 (2,156)     | 469 (2,553)     |
+----------------+-----------------+-----------------+
| port buffers   | 298 (3,776)     | 297 (2,698)     |
+----------------+-----------------+-----------------+

Synthesis gave 22,672 cells (486,582 um2). Most hold buffers pad the SRAM
inputs, whose hold time is 0.9 to 1.06 ns at the slow corner while the
input registers share the SRAM's clock. The timing repair cells are mostly
on nets that cross SRAM rows.

5. Flat clock
=============

The own flat check on r29 gave a skew of 0.722 ns at the slow corner
against 0.6 ns, and an insertion of 3.912 ns (r22: 1.918 and 5.209 ns).
Lane and top registers have the same mean (3.15 ns). The late end is 169
registers of the beam output's nine entries, at 3.59 to 3.73 ns: each
entry's clock gate drives registers in channels 3 and 4, and the gate's
tree crosses the SRAM rows between them. The flat hold miss on
``axi_rst_n`` is gone (+0.122 ns at the slow corner), since the two means
now agree.

Four attempts at the late end did not close the skew, as listed in the
following table.

+-----------+--------------------------------------------+---------------------------------------+
| Run       | Change                                     | Result                                |
+===========+============================================+=======================================+
| r30       | each clock gate whose registers stand in   | flat skew 0.794 ns; the beam output   |
|           | two channels moved to the spine, with a    | read mux missed setup by 0.251 ns     |
|           | buffer per channel at its share's centroid | after three ECO rounds                |
|           | (17 gates)                                 |                                       |
+-----------+--------------------------------------------+---------------------------------------+
| r31       | as r30, the share buffers at the gap ends  | 839 more cells at the tree stage,     |
|           |                                            | -0.901 ns after global route; stopped |
+-----------+--------------------------------------------+---------------------------------------+
| r32, r33  | the beam output held to channel 4 by a     | global route overflow: 3,615 nets     |
|           | placement region, with and without split   | across channels 3 and 4 for 1,630     |
|           | gates                                      | tracks                                |
+-----------+--------------------------------------------+---------------------------------------+
| on r29    | the router's own repair of the routed      | its round was undone: hold -0.131 ns  |
|           | tree, 0.3 ns skew limit                    |                                       |
+-----------+--------------------------------------------+---------------------------------------+

In r30 the gate's net from the spine to a share at its centroid ran over
the SRAM rows on Metal5 and then had no upright way down, and a buffer
drove 0.264 pF. The flow of r29 is kept, and the skew stays open in
signoff/pending with the figure of r29. A beam output whose entries are
placed in one channel, by the band's order or a region sized for it, is
the next attempt.
