==========================================
Top trials rt1 to rt5: planned reset trees
==========================================

1. Cause
========

Both synchronized resets reached their registers through the buffers that
repair grew on their nets, not through a planned network. In the final
layout of top run r51 the core reset drives 549 sinks through 207 cells,
and its worst recovery path to plane A runs through 25 of them in series.
The reset arrives 5.32 ns after the synchronizer's clock edge, with
0.210 ns of recovery slack at the slow corner on the extracted wires::

   3.383 ^ u_core_reset.stage2_q$_DFF_P_/CLK
   4.032 ^ u_core_reset.u_bypass/X (sg13g2_mux2_2)
   4.214 ^ rebuffer11772/X (sg13g2_buf_8)
     ...   23 more rebuffer and load_slew cells, most with one load
   8.662 ^ load_slew22665/X (sg13g2_buf_8)
   8.704 ^ u_transpose_buffer.u_plane_a.bank_enable_q[3]$_DFF_PN0_/RESET_B
   0.210   slack (MET)

The control reset had 95 cells and 18 in series. Most of these cells are
buffers of one load in series, which the repair builds anew at each stage
(178 core cells at placement, 150 at the tree stage), and the arrival at
the reset pins spread over 3.5 to 4.0 ns.

2. Tree
=======

Each reset is rebuilt as a tree once the timing-driven global placement
is done, before the stage's design repair (flow/onehunga_bf/place.tcl,
flow/common/reset_tree.tcl, settings in "Reset distribution"). The walk
from the synchronizer's bypass mux takes out every buffer and inverter
pair behind it and keeps as sinks the reset pins, the logic inputs, the
inverter whose logic needs the inverted reset, and the lane pin buffers,
which stay on their own held nets. The sinks are then clustered by
geometric bisection into leaves of at most 8 sinks within 150 um of half
perimeter, and the leaf buffers into clusters of 8 in the same way, level
by level. The clusters keep to one channel, the centre gap, the west strip
or the area north or south of the band until each of these has one node,
since the SRAM rows block the upright layers. A zone that is down to one
node still takes a buffer at each level, which keeps the sinks beside the
synchronizer from arriving early. Each buffer stands halfway from its
cluster's centroid to the point of the cluster's box nearest the root. A
repeater goes in every 400 um of the planned way, and a way between
channels runs upright only through the west strip, the centre gap or
another gap of 10 um or more between macros.

The trees of the last trial (rt5) are described in the following table.
Depth is the count of cells in series from the mux to a sink.

+---------+-------+-------+--------+---------+---------+--------+-----------+--------+
| Reset   | Sinks | Reset | Leaves | Level 2 | Level 3 | Root   | Repeaters | Depth  |
|         |       | pins  | buf_4  | buf_8   | buf_16  | buf_16 | buf_16    |        |
+=========+=======+=======+========+=========+=========+========+===========+========+
| core    | 549   | 541   | 92     | 15      | 8       | 1      | 34        | 5 to 8 |
+---------+-------+-------+--------+---------+---------+--------+-----------+--------+
| control | 453   | 452   | 60     | 10      | 5       | 1      | 5         | 4 to 7 |
+---------+-------+-------+--------+---------+---------+--------+-----------+--------+

The other core sinks are the four lane pin buffers of ``rst_n``, the data
input of the core reset's delay register and three logic inputs. The
control reset's other sink is one logic input.

The cells and nets of both trees are dont_touch. With the nets alone
marked (rt1), the tree stage sized 103 of the 152 core cells down to
buf_1 for area, since the recovery paths had ns in hand. The spread rose
from 0.64 to 1.61 ns, and the repair's noise check flagged 12 nets ahead
of reset pins, which it could no longer mend. No later step resizes the
trees, and none needed to in the trials.

3. Results
==========

The tree was measured on the layouts of rt5 (build/rtree-dev) against
build/rtree-dev/base, which runs the stages without the trees. Both use
the lane views in build/lane/final at the time of rt5 (``lane_slow.lib``
sha256 0be08f0bf09440eb...), which were rebuilt after rt4, so r51 in
build/onehunga_bf is given for reference only. Slacks at place and at the
tree stage are on the flow's estimates. Those after routing are on the
route stage's DEF extracted as for repair, before the routed repair
rounds of the fill stage. The reset figures were taken in a session that
reads each stage's database and the constraints, and are given in the
following table, slacks in ns.

+-------+---------+-------+-------+-------+--------+----------+---------+----------+---------+
| Stage | Reset   | Run   | Cells | Depth | Spread | Recovery | Removal | Recovery | Removal |
|       |         |       |       |       |        | slow     | slow    | fast     | fast    |
+=======+=========+=======+=======+=======+========+==========+=========+==========+=========+
| place | core    | r51   | 178   | 20    | 3.642  | 0.79     | 1.40    | 3.86     | 0.54    |
|       |         +-------+-------+-------+--------+----------+---------+----------+---------+
|       |         | base  | 185   | 20    | 3.150  | 0.96     | 1.67    | 3.91     | 0.67    |
|       |         +-------+-------+-------+--------+----------+---------+----------+---------+
|       |         | rt5   | 150   | 8     | 0.728  | 3.60     | 1.47    | 4.89     | 0.63    |
|       +---------+-------+-------+-------+--------+----------+---------+----------+---------+
|       | control | r51   | 85    | 18    | 3.778  | 1.10     | 0.93    | 3.99     | 0.35    |
|       |         +-------+-------+-------+--------+----------+---------+----------+---------+
|       |         | base  | 83    | 15    | 3.232  | 1.82     | 0.84    | 4.28     | 0.31    |
|       |         +-------+-------+-------+--------+----------+---------+----------+---------+
|       |         | rt5   | 81    | 7     | 0.478  | 4.14     | 1.24    | 5.17     | 0.48    |
+-------+---------+-------+-------+-------+--------+----------+---------+----------+---------+
| cts   | core    | r51   | 150   | 14    | 2.852  | 1.31     | 1.27    | 3.98     | 0.51    |
|       |         +-------+-------+-------+--------+----------+---------+----------+---------+
|       |         | base  | 189   | 20    | 2.871  | 0.96     | 1.48    | 3.92     | 0.56    |
|       |         +-------+-------+-------+--------+----------+---------+----------+---------+
|       |         | rt5   | 152   | 8     | 0.728  | 3.31     | 1.15    | 4.76     | 0.44    |
|       +---------+-------+-------+-------+--------+----------+---------+----------+---------+
|       | control | r51   | 90    | 18    | 2.464  | 2.31     | 0.70    | 4.49     | 0.21    |
|       |         +-------+-------+-------+--------+----------+---------+----------+---------+
|       |         | base  | 86    | 10    | 2.351  | 2.27     | 0.66    | 4.53     | 0.19    |
|       |         +-------+-------+-------+--------+----------+---------+----------+---------+
|       |         | rt5   | 81    | 7     | 0.478  | 3.77     | 1.02    | 5.04     | 0.35    |
+-------+---------+-------+-------+-------+--------+----------+---------+----------+---------+
| route | core    | base  | 183   | 18    | 4.954  | -0.12    | 0.83    | 3.56     | 0.29    |
|       |         +-------+-------+-------+--------+----------+---------+----------+---------+
|       |         | rt5   | 152   | 8     | 0.813  | 2.58     | 1.22    | 4.51     | 0.41    |
|       +---------+-------+-------+-------+--------+----------+---------+----------+---------+
|       | control | base  | 90    | 10    | 2.608  | 1.75     | 0.88    | 4.46     | 0.24    |
|       |         +-------+-------+-------+--------+----------+---------+----------+---------+
|       |         | rt5   | 81    | 7     | 0.664  | 3.29     | 1.13    | 4.88     | 0.30    |
+-------+---------+-------+-------+-------+--------+----------+---------+----------+---------+

Spread is that of the late arrival over the reset pins. The two core
cells over 150 at the tree stage are an inverter pair that the stage's
logic rebuild put in front of one logic input, and the trees themselves
are unchanged from placement. Without the trees the routed core reset
misses recovery before the routed repair::

   8.776 ^ load_slew17750/X (sg13g2_buf_2)
   8.787 ^ u_transpose_buffer.u_plane_b.bank_write_q[2]$_DFF_PN0_/RESET_B
  -0.115   slack (VIOLATED)

The worst slacks of each stage, from the stage's own metrics (the route
row from the extraction above), are given in the following table.

+-------+----------------+----------------+---------+---------+-----------+-----------+
| Stage | Setup base     | Setup rt5      | Hold    | Hold    | Area base | Area rt5  |
|       |                |                | base    | rt5     | um2       | um2       |
+=======+================+================+=========+=========+===========+===========+
| place | -0.184         | +0.037         | -0.724  | -0.724  | 657,007   | 659,602   |
+-------+----------------+----------------+---------+---------+-----------+-----------+
| cts   | +0.006         | +0.043         | +0.050  | +0.032  | 743,316   | 746,439   |
+-------+----------------+----------------+---------+---------+-----------+-----------+
| grt   | -1.107         | -1.812         | +0.029  | +0.022  | 765,350   | 759,107   |
+-------+----------------+----------------+---------+---------+-----------+-----------+
| route | -1.680         | -1.392         | +0.008  | +0.022  |           |           |
+-------+----------------+----------------+---------+---------+-----------+-----------+

The hold figure of rt5 at the tree stage is the path from ``axi_rst_n`` to
the first stage of its synchronizer, whose window the ECO rounds balance,
and the setup figures after global route are data paths of the transpose
buffer and the coefficient unit, which the routed repair takes on. The
repair's noise check flagged no tree net in rt5. In the base run it found
35 nets at placement, reset nets and block inputs together, and left 3
nets ahead of reset pins flagged at global route.

With 2.6 ns or more of recovery slack after routing, a register stage in
the reset path is not needed.

4. Trials
=========

The trials before rt5 are listed in the following table. rt1 to rt4 ran
on the lane views of r51 and are compared with r51. Their logs and
layouts are kept in folders of their names under build/rtree-dev.

+-----+----------------------------------------+--------------+--------------+----------------+
| Run | Change                                 | Tree stage   | Global route | Route          |
|     |                                        | setup, hold  | setup, hold  | setup, hold    |
+=====+========================================+==============+==============+================+
| r51 | none, for comparison                   | +0.014,      | -1.677,      | -0.638, +0.037 |
|     |                                        | +0.051       | +0.034       |                |
+-----+----------------------------------------+--------------+--------------+----------------+
| rt1 | tree before timing-driven placement    | +0.095,      | not run      | not run        |
|     | and again after it; nets dont_touch    | +0.033       |              |                |
+-----+----------------------------------------+--------------+--------------+----------------+
| rt2 | as rt1, cells dont_touch too           | +0.010,      | -0.606,      | not extracted  |
|     |                                        | +0.051       | -0.292       |                |
+-----+----------------------------------------+--------------+--------------+----------------+
| rt3 | as rt2, repeater ways round the SRAM   | +0.004,      | -1.082,      | -1.503, -0.249 |
|     | rows                                   | +0.053       | -0.283       |                |
+-----+----------------------------------------+--------------+--------------+----------------+
| rt4 | as rt3, one tree after timing-driven   | -0.002,      | -0.613,      | -0.361, +0.034 |
|     | placement only                         | +0.044       | -0.019       |                |
+-----+----------------------------------------+--------------+--------------+----------------+

In rt2 a repeater 323 um from its load, placed on a straight way across
an SRAM row, was legalized to the row's edge, and its net was globally
routed over 3,233 um. Three nets ahead of reset pins were flagged for
noise at global route, the worst a tree repeater's. Rebuilt with ways
round the rows on the tree stage's layout of rt2, the longest tree net
was globally routed over 1,267 um, with 8 loads.

With the trees built before timing-driven placement (rt2, rt3), global
route missed hold by 0.28 to 0.29 ns on scan shift paths that start at
control registers. In rt3 the capture registers hang behind a ``ctl_clk``
gate in channel 2 while the placement had put them in channel 1, and a
net of the gate's clock tree ran round the SRAM row at 0.32 pF. The runs without the
early tree (r51, rt4 and rt5) show no such miss, but each variant was
placed with one seed only, so this cause is likely, not proven. rt4 left
0.102 ns of removal slack at the fast corner on a control register three
tree cells behind the synchronizer, which led to the level buffers of
single-node zones in rt5.

5. Finished layout
==================

Top run r58 (commit 043e407) builds the trees in the committed flow and
runs every stage. Its placement reports (``place.reset_tree_core.rpt``,
``place.reset_tree_control.rpt``, ideal clocks) are given in the
following table, slacks in ns.

+---------+-------+-------+-------+--------+----------+---------+----------+---------+
| Reset   | Sinks | Cells | Depth | Spread | Recovery | Removal | Recovery | Removal |
|         |       |       |       |        | slow     | slow    | fast     | fast    |
+=========+=======+=======+=======+========+==========+=========+==========+=========+
| core    | 550   | 156   | 5 to 8| 0.591  | 3.590    | 1.670   | 4.880    | 0.690   |
+---------+-------+-------+-------+--------+----------+---------+----------+---------+
| control | 453   | 75    | 4 to 6| 0.518  | 4.150    | 1.190   | 5.160    | 0.460   |
+---------+-------+-------+-------+--------+----------+---------+----------+---------+

On the finished layout of r58 with the extraction that sign-off uses, the
worst recovery slack of both resets together is +2.604 ns at the slow
corner and +4.603 ns at the fast corner, and the worst removal slack is
+0.826 ns at the slow corner and +0.216 ns at the fast corner
(``final.setup.*.rpt`` and ``final.hold.*.rpt``, group asynchronous).
Before the trees, r51 had 207 core cells with 25 in series and 95
control cells with 18 in series (section 1).

6. Not checked
==============

The fill, ECO and final stages were not run on the trials rt1 to rt5, so
neither sign-off nor the flat checks saw their trees, and the routed
repair rounds were not measured on them; section 5 gives the finished
layout of r58. The route stage of all trials and of the base run
places the decap cells before detailed routing, which r51 did not. Shift
mode and the test-mode bypass of the synchronizers were not timed. Since
the tree nets are dont_touch, a removal miss after routing can only be
mended by moving the trees' settings, not by hold repair.
