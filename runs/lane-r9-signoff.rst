===============================
Lane run r9: full sign-off pass
===============================

1. Run
======

Run r9 is the lane rebuilt from nothing on commit 904790b (IQ_WIDTH 14,
reset bypass as a mux cell, assertions armed at the first reset), with
the committed sign-off configuration, which now holds the lane's port
budgets, its two unread ports and its coverage exclusions. The bench is
the top's, with the lane tested where it stands in all four instances.
The run was made with ``--record``, which wrote runs/signoff.csv.

2. Results
==========

Every check passed. The last lines of the run were::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The main figures are given in the following table.

+-------------------------------+---------------------------------------+
| Figure                        | Value                                 |
+===============================+=======================================+
| outline                       | 879.36 x 1,054.62 um (927,391 um2)    |
+-------------------------------+---------------------------------------+
| cells synthesized, placed     | 28,157, 33,212                        |
+-------------------------------+---------------------------------------+
| setup, hold slack             | +0.037 ns, +0.052 ns                  |
+-------------------------------+---------------------------------------+
| clock latency, skew           | 2.21 ns, 0.095 ns (slow corner)       |
+-------------------------------+---------------------------------------+
| power, workload               | 44.0 mW                               |
+-------------------------------+---------------------------------------+
| static IR drop                | 0.079%, fed over the TopMetal1 pins   |
+-------------------------------+---------------------------------------+
| coverage, lines and branches  | 100%, 100%, with the exclusions       |
+-------------------------------+---------------------------------------+
| mutants caught                | 90% of all, 85% of control            |
+-------------------------------+---------------------------------------+
| router and DRC markers        | 0, 0                                  |
+-------------------------------+---------------------------------------+

The IR figure feeds the grid over all of the lane's TopMetal1 pin shapes,
as the top joins them, so it is the lane's own share alone. The drop of
the top's grid on top of it is judged at the top.
