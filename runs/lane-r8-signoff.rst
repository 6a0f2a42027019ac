==============================
Lane run r8: sign-off checks
==============================

1. Run
======

Run r8 is the lane on the committed RTL of 2026-12-21 (IQ_WIDTH 14), laid
out by the flow with every fix of the earlier records. Sign-off was run on
its DEF and GDS with a scratch copy of the lane's configuration, to which
the lane's port budgets were added, since the committed configuration has
no ``[[timing.port]]`` entry yet. The entries used are listed in the
following table.

+-------+---------------+---------------+--------------+---------+
| Mode  | input_ns      | output_ns     | driver       | load_ff |
+=======+===============+===============+==============+=========+
| func  | [0.0, 5.06]   | [0.0, 5.06]   | sg13g2_buf_4 | 10      |
+-------+---------------+---------------+--------------+---------+
| shift | [0.0, 19.9]   | [0.0, 19.9]   | sg13g2_buf_4 | 10      |
+-------+---------------+---------------+--------------+---------+

2. Results
==========

The checks run and their results are listed in the following table.

+-------------------------+--------+---------------------------------------+
| Check                   | Result | Figure or failing item                |
+=========================+========+=======================================+
| slack                   | pass   | setup +0.043 ns, hold +0.023 ns       |
+-------------------------+--------+---------------------------------------+
| clocks, electrical,     | pass   |                                       |
| constrained, sdc        |        |                                       |
+-------------------------+--------+---------------------------------------+
| corners, parasitics     | pass   |                                       |
+-------------------------+--------+---------------------------------------+
| placement, macros,      | pass   | die 930,710 um2, cells 625,610 um2    |
| grid, antenna           |        |                                       |
+-------------------------+--------+---------------------------------------+
| routing                 | pass   | wire 1.15 m                           |
+-------------------------+--------+---------------------------------------+
| drc, lvs                | pass   | SRAM as a black box, density not      |
|                         |        | checked                               |
+-------------------------+--------+---------------------------------------+
| equiv, rtl              | pass   | rtl: 548 of 16,837 points by random   |
|                         |        | simulation only                       |
+-------------------------+--------+---------------------------------------+
| crossings               | pass   | no chain ends on a synchronizer's     |
|                         |        | first stage                           |
+-------------------------+--------+---------------------------------------+
| structure               | fail   | unread inputs kern_valid and          |
|                         |        | pass_mode[1]                          |
+-------------------------+--------+---------------------------------------+

The same layout with the committed configuration fails the early run on
the port budgets alone (input_delay, output_delay, driver and load in both
modes), because no ``[[timing.port]]`` entry gives them.

3. Not run
==========

The bench and all that needs it (gate simulation, power, IR drop in
sign-off, coverage, mutants), and lock, frozen, rebuilt, levels, goals and
record. The flow's own estimate of the static IR drop, fed over all
TopMetal1 pins at an input activity of 0.1 (103 mW at the slow corner), is
0.86% on VDD and 0.76% on VSS. The scan chains (four of 1,388 to 1,389
flops) were not flushed in simulation.
