================================================
Lane run r8: setup and hold window of the inputs
================================================

1. Failure
==========

Run r7 (W = 14) ended with two input paths short of setup after
extraction, although every stage before had met timing::

   Startpoint: cfg_data[27] (input port clocked by clk)
   Endpoint: cfg_data_q[27]$_DFF_P_
      2.164    2.164   clock network delay (propagated)
      5.060    7.224 v input external delay
      0.344    7.590 v input29/X (sg13g2_dlygate4sd2_1)
      0.110    7.700 v hold7244/X (sg13g2_buf_1)
      1.974    8.224   clock network delay (propagated)
     -0.339    7.695   library setup time
     -0.005   slack (VIOLATED)

2. Cause
========

Every input is registered at its pin, and the lane's share of the path is
1.0 ns, counted from the mean clock arrival at the registers. With 5%
derates on a tree of about 2.08 ns, the input delay starts from the
reference register's late arrival and the pin register captures on its
early one, which takes 0.19 ns of the share at the slow corner, and the
scan flop's setup takes 0.34 ns. Hold starts from an input delay of 0 ns on
the reference's early arrival at the fast corner, against the pin
register's late one, which costs 0.09 ns there. The path between port and
register must therefore be slower than about 0.40 ns at the slow corner
for hold and faster than about 0.47 ns for setup.

Hold repair padded these paths to 0.05 ns of hold slack or more, whatever
margin it was given (0.1, 0.05, 0 and -0.01 gave the same netlist), and the
large delay cells that it chose left no room for setup. A setup margin did
not help either, since setup repair would not take hold padding out.

3. Fix
======

- The two larger delay cells (sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1)
  are not used, so hold is padded in finer steps.
- The route stage ends with one round of repair on extracted wires, and
  then takes out the hold buffers between each input port and its register
  that the path can spare: nearest the register first, while the path
  misses 0.06 ns of setup slack and keeps 0.02 ns of hold slack (the proc
  ``trim_input_hold``). The port buffers stay.

4. Before and after
===================

Both runs are on the same netlist. The figures are listed in the following
table, on the flow's own extraction.

+------------------------------------+----------+----------+
| Figure                             | r7       | r8       |
+====================================+==========+==========+
| worst setup, slow (ns)             | -0.005   | +0.034   |
+------------------------------------+----------+----------+
| worst hold, fast (ns)              | +0.050   | +0.028   |
+------------------------------------+----------+----------+
| hold buffers taken out             |          | 87       |
+------------------------------------+----------+----------+
| router violations                  | 0        | 0        |
+------------------------------------+----------+----------+
| cells, final                       | 32,574   | 32,965   |
+------------------------------------+----------+----------+

The worst setup end of r8 is now the scan output path from a chain's last
flop (+0.034 ns), and the worst hold ends are the cfg_data inputs at
+0.028 ns. The window is narrow by the budget, not by the layout: an input
delay of 0.1 ns at the minimum, which a register at the top gives with its
own clock-to-output, would widen it by about 0.2 ns at the slow corner. The
lane's sign-off configuration does not give the input budget's minimum
yet.
