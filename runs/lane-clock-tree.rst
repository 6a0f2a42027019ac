=================================================
Lane runs r1 and r2: clock tree depth and spread
=================================================

1. Cause
========

The first layout (r1) built the tree from buffers of drive 4, 8 and 16 with
leaf clusters of at most 60 um. The tree came out 16 levels deep with 2,714
buffers, most of them driving one to three loads, and the registers' clock
arrived 2.6 to 3.1 ns after the pin at the slow corner, twice the 1.5 ns of
the lane tree that the top's clock budget assumes. The clock path to one
reorder entry shows the depth (clock buffers only, delays in ns).

::

   0.142    0.186 ^ clkbuf_0_clk/X (sg13g2_buf_16)
   0.162    0.464 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_4)
   0.211    1.020 ^ clkbuf_5_0_0_clk/X (sg13g2_buf_4)
   0.108    1.891 ^ clkbuf_12_4_0_clk/X (sg13g2_buf_16)
   0.138    2.546 ^ clkbuf_leaf_46_clk/X (sg13g2_buf_4)
   0.216    2.763 ^ u_fft.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.126    3.056 ^ clkbuf_leaf_3__00099_/X (sg13g2_buf_8)

The deep tree also left the pin registers 0.26 ns before the mean arrival,
so the 1.0 ns lane share of an input path lost that much, and r1 ended with
kern_data inputs failing setup by 22 ps after extraction.

2. Trials at placement
======================

Each trial built the tree on r1's placed database and timed it on estimated
wires. Arrivals are those of the register clock pins at the slow corner,
and the range is that of the 0.1 ns bins that hold them. The trials are
listed in the following table.

+-------+-------------------------+----------+--------+---------+-----------+
| Trial | Buffers, cluster span   | Extra    | Clock  | Mean    | Range     |
|       |                         |          | cells  | (ns)    | (ns)      |
+=======+=========================+==========+========+=========+===========+
| r1    | 4, 8, 16; 60 um         |          | 2,714  | 2.89    | 2.8 - 3.0 |
+-------+-------------------------+----------+--------+---------+-----------+
| A     | 8, 16; 60 um            |          | 2,183  | 1.84    | 1.6 - 1.9 |
+-------+-------------------------+----------+--------+---------+-----------+
| C     | 8, 16; 100 um           |          | 1,798  | 1.77    | 1.6 - 1.9 |
+-------+-------------------------+----------+--------+---------+-----------+
| D     | 16; 60 um               |          | 2,277  | 1.73    | 1.5 - 1.9 |
+-------+-------------------------+----------+--------+---------+-----------+
| E     | 8, 16; 60 um            | buffers  | 2,268  | 2.18    | 2.1 - 2.3 |
|       |                         | 300 um   |        |         |           |
|       |                         | apart    |        |         |           |
+-------+-------------------------+----------+--------+---------+-----------+
| F     | 16; 100 um              |          | 1,797  | 1.97    | 1.8 - 2.1 |
+-------+-------------------------+----------+--------+---------+-----------+
| G     | 8, 16; 150 um           |          | 1,469  | 1.74    | 1.6 - 1.8 |
+-------+-------------------------+----------+--------+---------+-----------+
| H     | 8, 16; 100 um           | skew     | 1,769  | 1.86    | 1.5 - 2.0 |
|       |                         | 0.3 ns   |        |         |           |
+-------+-------------------------+----------+--------+---------+-----------+

Trial G was taken: the fewest clock cells, a mean arrival among the
lowest, and a narrow spread. Leaf clusters stay at 8 sinks, the library's
fanout limit.

3. After the change
===================

The routed and extracted layouts with trial G's settings (r2 on the RTL of
that hour, r4 on the later one) are compared with r1 in the following
table. Arrivals are midway between early and late. The r1 figures were
read off its paths and latency report, not measured over all registers.

+-----------------------------------+---------+---------+---------+
| Figure                            | r1      | r2      | r4      |
+===================================+=========+=========+=========+
| mean arrival, slow corner         | about   | 2.23 ns | 2.09 ns |
|                                   | 2.9 ns  |         |         |
+-----------------------------------+---------+---------+---------+
| mean arrival, fast corner         |         | 0.97 ns | 0.90 ns |
+-----------------------------------+---------+---------+---------+
| range of the registers, slow      |         | 2.1 -   | 1.9 -   |
|                                   |         | 2.3 ns  | 2.2 ns  |
+-----------------------------------+---------+---------+---------+
| port registers from the mean      | -0.26   | +0.06   | +0.04   |
|                                   | ns      | ns      | ns      |
+-----------------------------------+---------+---------+---------+
| SRAM clock from the mean          |         | -0.02   | -0.10   |
|                                   |         | ns      | ns      |
+-----------------------------------+---------+---------+---------+
| worst setup slack, extracted      | -0.022  | +0.056  | +0.045  |
|                                   | ns      | ns      | ns      |
+-----------------------------------+---------+---------+---------+

In r4 the registers that capture the SRAM's read word are clocked 0.12 ns
after the SRAM (slow corner), so the read path has that much more than the
period, and it meets by 0.31 ns. At the typical corner the registers' mean
arrival is 1.33 ns, within 1.2 to 1.4 ns, which is the lane tree of about
1.5 ns that the top's clock budget assumes. Run r8 on the committed RTL
keeps these figures: 2.08 ns at the slow corner, 1.32 ns at the typical one
and 0.90 ns at the fast one, with the SRAM clocked 0.11 ns ahead of the
register mean at the slow corner. The top's tree has to match them, as the
lane's timing views state.
