==========================================
Discard-counter ECO runs e1 to e11
==========================================

1. Start and change
===================

Every run starts from the routed base top of the same build and applies
the patch in ``eco/discard_counters/`` through the ECO stage
(``make onehunga_bf-discard``; plan, section 12). e1 to e5 ran on the base
of top run r53, e6 to e10 on that of r58 (commit 043e407). The cone report
of the two synthesized netlists is the same for all of them:

- registers: base 7,102, patched 7,138; 40 changed, 40 new, 4 removed;
- difference between the two synthesized netlists: 1,461 cells (937
  added, 524 gone, buffers not counted), so the goal of the ECO's
  sign-off bounds cells added and removed at 2,922.

2. Runs
=======

The runs are described in the following table. Slacks are the stage's own
reports at the slow corner on the base's extraction and the new cells'
estimates; shift is the distance of a new cell from its target after
legalization.

+------+--------------------------------+-------+------------+-----------+----------+------------+
| Run  | Change                         | Cells | Shift      | Setup     | Setup    | Router     |
|      |                                | to    | median,    | placed    | repaired | violations |
|      |                                | add   | 90% (um)   | (ns)      | (ns)     |            |
+======+================================+=======+============+===========+==========+============+
| e5   | whole cones copied from the    | 955   | 70, 173    | -20       | -4.117   | 69,538     |
|      | patched netlist; new cells at  |       |            |           |          | (50,909    |
|      | the centroids of their pins    |       |            |           |          | shorts)    |
+------+--------------------------------+-------+------------+-----------+----------+------------+
| e6   | nets of the routed base taken  | 492   | 98.5,      | -22.435   | -16.64   | over       |
|      | by function, changed pins      |       | 203.1      |           |          | 51,000;    |
|      | patched as selects; centroids  |       |            |           |          | stopped    |
+------+--------------------------------+-------+------------+-----------+----------+------------+
| e7   | as e6, the placer's solve of   | 492   | 177.7,     | -3.45     | +0.04    | 914        |
|      | the new cells from the         |       | 262.7      |           |          |            |
|      | centroids                      |       |            |           |          |            |
+------+--------------------------------+-------+------------+-----------+----------+------------+
| e8   | as e7, new cells kept 300 um   | 492   | 218.9,     | -3.228    | +0.04    | 866        |
|      | from the west edge             |       | 291.3      |           |          |            |
+------+--------------------------------+-------+------------+-----------+----------+------------+
| e9   | as e8, the new cells' target   | 492   | 238.3,     | -3.209    | +0.04    | 40         |
|      | density 0.55                   |       | 360.3      |           |          |            |
+------+--------------------------------+-------+------------+-----------+----------+------------+
| e10  | as e9, up to two further       | 492   | as e9      | as e9     | +0.04    | 8          |
|      | detailed-route calls while     |       |            |           |          |            |
|      | violations remain              |       |            |           |          |            |
+------+--------------------------------+-------+------------+-----------+----------+------------+
| e11  | as e10 with up to five further | 492   | as e9      | as e9     | +0.04    | 4 (and 2   |
|      | calls, and the layout written  |       |            |           |          | antenna    |
|      | with its violations            |       |            |           |          | faults)    |
+------+--------------------------------+-------+------------+-----------+----------+------------+

Cells to add counts the new registers and tie cells with the copied
gates. e5 copied the fan-in cone of each changed pin whole, so the
AXI read data path was built anew (369 of its cells in e6's first trial).
From e6 on, a net of a patched cone that the routed base already computes,
or its inverse, is taken from the database (15 and 4 nets), and 36 of the
40 changed pins are rebuilt as a select in front of their base net; the
read data path then takes 49 cells and the two saturating counters the
rest.

In e6 the new cells stood at the centroids of their pins, which strings
the counters' carry chain out between its ends: the worst path,
``u_control_regs.aw_addr_q[7]`` to ``header_discards_q[9]`` on
``ctl_clk``, ran through 35 gates with nets of 0.15 to 0.2 pF and arrived
37.6 ns after its clock edge. Repair left -16.64 ns. From e7 on, the
placer solves the new cells alone from the centroids, with every start
cell locked; repair then met the base's own slack.

In e7 and e8 the router's violations lay almost all at x 0 to 400 um, y
2,100 to 2,700 um, between the control registers on the west edge and the
new cells. In e8 the incremental global route reported 1,014 tracks of
overflow near (288, 2563) um, where the new cells had piled against the
keepout's edge; at a target density of 0.55 (e9) the global route left no
overflow and the detailed route ended with 40 violations.

Cells added and removed, e7 to e9: e7 added 1,236 and removed 25; e8 and
e9 added 549 and removed 25 (21 gates that the change left dead and the 4
removed registers), which is well inside the goal of 2,922. No start cell
moved in any run; the stage stops with an error if one does. Fill and
decap cells are taken out for the placement and those whose sites stay
free go back under their own names: e9 put back 46,459 and lost 808
(638 decap cells, 21.2 pF of the base's 643 pF).

3. State
========

e11 is the ECO layout of commit 32d4ba9 in build/onehunga_bf-discard: the
further detailed-route calls took the violations from 40 to 21, 8, 6, 6
and 4. The four left are shorts on Metal5 at y 2,663 um, x 260 to 302 um,
all against one net (``net3828``) that crosses the address registers'
nets of the control side (``u_control_regs.ar_addr_q[5]``,
``ar_addr_q[14]``, ``aw_addr_q[14]`` and ``_02312_``). The antenna check
finds 2 faults. Timing after routing is the base's: setup +0.04 ns and
hold +0.167 ns at slow, hold +0.044 ns at fast, on the stage's own
estimates. It added 549 cells and removed 25, none of the start cells
moved, and 808 spacer cells did not go back (638 decap cells, 21.2 pF).
The next step is to take out the wires of the net of the last shorts and
route it alone, as a scripted step of the stage.

Sign-off of e11 with the ECO's configuration (build/signoff/onehunga_bf-discard)
ended SIGNOFF FAIL with 25 checks passed. Frozen, equivalence, placement,
DRC, bench, coverage, mutants and the goals passed, with the figures
cells_added 549, cells_removed 25, cells_resized 0, cells_moved 0,
nets_rerouted 4,852 and eco_cells 574 (at most 2,922). Routing and LVS
(the 4 shorts), antenna (2 nets), electrical, clocks (slew 796 ps at the
new registers' clock pins) and slack (setup -3.113 ns, hold -0.477 ns)
failed, and record, since no run was recorded. The stage's own slacks
were read on the base's parasitics and missed these: its result needs a
fresh extraction before it reports. The own checks on the ECO's top pass
scan shift, four-state, budgets, flow gate and supply vias, and fail flat
timing (skew 1.500 ns at slow).
