==================================================
Lane run r5: scan outputs and the constant tie net
==================================================

1. Failure
==========

Sign-off of r4, run with a scratch configuration (the project has no lane
design file yet), failed two items although the flow's own equivalence
check had passed::

   FAIL  structure    4 of 6 items passed
           fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
   FAIL  equiv        5 of 6 items passed
           fail registers: 7 of 7207 registers' next states differ from the synthesised netlist:
           u_control.post_curvature[0], u_control.pre_curvature[0], u_fft.u_stage1.rotate_q, ...

2. Cause
========

The RTL ties the scan outputs low, and synthesis drove them from one tie
cell whose net also fed the data pins of the seven registers that the RTL
holds at 0 (for example ``u_fft.u_stage1.rotate_q``). The stitch moved each
scan output port to its chain's last flop and left the tie net to the
registers, but the net kept the port's name, and the routed netlist came
out with the seven data pins on ``net_scan_out_0_``. Sign-off sets the scan
outputs aside by name, so it read those pins as cut and the registers'
next state as changed. The routed netlist was in fact correct, as the
equivalence check with registers free had shown.

3. Fix
======

The stitch now renames a tie net that keeps loads to ``scan_tie_N`` when it
moves the port, and removes it with its cell when nothing else reads it.

4. Before and after
===================

The items are compared in the following table. Run r5 is also on newer RTL.

+------------------------------+-----------------------+------------------+
| Item                         | r4                    | r5               |
+==============================+=======================+==================+
| equiv, routed netlist        | fail, 7 registers     | pass             |
| against synthesis            |                       |                  |
+------------------------------+-----------------------+------------------+
| structure, drivers           | fail, scan_out[0]     | pass             |
+------------------------------+-----------------------+------------------+
| structure, unread inputs     | fail, kern_valid and  | the same         |
|                              | pass_mode[1]          |                  |
+------------------------------+-----------------------+------------------+

The unread inputs come from the RTL, which reads neither port, and need an
entry with a reason in the lane's sign-off configuration or a change in the
RTL. The rtl item also failed in both runs, because the RTL was edited
after each run's synthesis, and was not judged.
