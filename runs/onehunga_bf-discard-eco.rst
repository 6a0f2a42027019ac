==========================================
Discard-counter ECO runs e1 to e22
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

3. State after e11
==================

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

4. Runs e12 to e19
==================

e12 to e15 ran on copies of earlier base tops, to try the stage's
changes while the base was closed again. e12 and e13 used r58, e14 r62
and e15 r63; e16 to e19 ran on the base of r64. Slacks are at the slow corner.
"Estimate" is the stage's own figure after its first repair. "Extracted"
is the figure on the stage's own extraction (flow/common/extract.tcl), or
for e12 on the extraction of make onehunga_bf-discard-report.

+------+--------------------------------+----------+----------------------+-----------+-------+
| Run  | Change                         | Estimate | Extracted (ns)       | Router    | Cells |
|      |                                | (ns)     |                      | viol.     | added |
+======+================================+==========+======================+===========+=======+
| e12  | clock, reset and scan pins     | -0.217   | -1.510; 20 limit     | 0 at the  | 534   |
|      | joined after placement; base   |          | violations           | first     |       |
|      | nets with changed pins on      |          |                      | route     |       |
|      | estimates; rip-up and antenna  |          |                      |           |       |
|      | rounds                         |          |                      |           |       |
+------+--------------------------------+----------+----------------------+-----------+-------+
| e13  | as e12, up to two timing       | -0.217   | -1.510, -1.430,      | 0         | 614   |
|      | rounds on the stage's own      |          | -0.916; 4 limit      |           |       |
|      | extraction                     |          | violations           |           |       |
+------+--------------------------------+----------+----------------------+-----------+-------+
| e14  | as e13, selects placed beside  | -0.960   | not reached          | 1,779,    | -     |
|      | their registers, scan stitches |          |                      | then      |       |
|      | off SRAM pin nets, ECO repair  |          |                      | 1,087;    |       |
|      | hook                           |          |                      | stopped   |       |
+------+--------------------------------+----------+----------------------+-----------+-------+
| e15  | as e14, selects east again,    | -0.276   | -2.310 (30 limit     | 56 to 18  | -     |
|      | macro nets tapped, driver      |          | violations), -0.938  | in the    |       |
|      | sizing                         |          | (2); stopped         | first     |       |
|      |                                |          |                      | round     |       |
+------+--------------------------------+----------+----------------------+-----------+-------+
| e16  | as e15 on top r64, estimates   | -0.304   | -2.855 (22 limit     | -         | -     |
|      | at twice the wire resistance   |          | violations); stopped |           |       |
+------+--------------------------------+----------+----------------------+-----------+-------+
| e17  | repair of the ECO nets alone,  | -2.036   | not reached          | 1,690;    | -     |
|      | 300 um length limit            |          |                      | stopped   |       |
+------+--------------------------------+----------+----------------------+-----------+-------+
| e18  | a buffer beside the driver of  | -7.446   | not reached          | 828;      | -     |
|      | each long net on a failing     |          |                      | stopped   |       |
|      | path                           |          |                      |           |       |
+------+--------------------------------+----------+----------------------+-----------+-------+
| e19  | as e15 on top r64, up to three | -0.290   | -2.069 (28), -0.838  | 0 at the  | -     |
|      | timing rounds                  |          | (2); unfinished      | first     |       |
|      |                                |          |                      | route     |       |
+------+--------------------------------+----------+----------------------+-----------+-------+

In e12 the new registers' pins were joined after the placer's solve.
Seven registers moved to their clock leaves, by up to 343 um for
``header_seen_q[0]``. The 36 registers whose reset leaves were all full
(8 loads each) got 4 leaves of their own: 8 copies of the nearest leaf's
buffer, sg13g2_buf_4, two levels deep from ``reset_tree_control_3_3_net``.
The 181 base nets whose pins changed took placement estimates in place of
the base's parasitics. The first detailed route was clean, with no
antenna fault. On extraction, setup was -1.510 ns, from
``u_element_loader.loader_header_error_count[1]`` to
``u_control_regs.header_discards_q[11]``. On that path the new gate
``eco_5`` (sg13g2_xnor2_1) drove the loader's toggle 2.296 ns up to the
control registers.

In e13 the stage timed its own extraction and repaired on it twice.
This reached -1.430 ns and then -0.916 ns, on the AXI read data
(``axi_rdata[3]``). There the select in front of the base's read mux
stood east of the keepout, and the base's ``_30891_`` (a21oi_1) and
``_30892_`` (o21ai_1) drove 0.11 and 0.09 pF to it. Three byte-mask pins
of ``u_kernel_store.g_bank[2]``'s SRAM read a slew of 1.05 ns against
0.6 ns. New registers had joined the scan chain on that SRAM's pin nets,
and repair had hung a chain of buffers there.

In e14 the 40 selects stood beside their registers, west of the keepout.
The first detailed route then left 1,779 violations at x 0 to 400 um, and
the second 1,087, so the selects went back east. From e14 on, scan
stitches pass over flops whose scan input net drives a macro pin, and
from e15 on, such a net reaches new cells through a tap buffer. The
drivers on the worst paths are sized after repair, and the ECO's repair
hook lets repair spend more area for each unit of slack.

e15's repair on estimates read -0.276 ns, but its first extraction read
-2.310 ns with 30 limit violations. The long new nets read about twice
the resistance on extraction that the estimate gives. From e16 on, the
estimates take twice the platform's wire resistance. e15's rip-up of the
violating nets from the third route call took 32 violations to 66; from
e16 on it starts at the fifth of up to eight calls.

e16 to e19 ran on the base of top r64. Estimates at twice the platform's
wire resistance (e16) made the first extraction worse, not better:
-2.855 ns against e15's -2.310 ns. Repair limited to the ECO's own nets,
with a buffer every 300 um (e17), added 263 buffers, read -2.036 ns on
estimates and left 1,690 router violations. A buffer beside the driver of
each long net on a failing path (e18) read -7.446 ns after repair. All
three were stopped and dropped. e19 runs the stage of commit 1d2e76f: it
adds the tap buffers, the scan stitches off SRAM pin nets and the driver
sizing to e13's steps, with up to three timing rounds. Its first route
was clean. Its first extraction read -2.069 ns and 28 limit violations,
and after one timing round -0.838 ns and 2. The worst paths were the
discard counters' increment chains on ``ctl_clk``, about 20 alternating
nand2 and nor2 gates, and the AXI read data. Their start registers, such
as ``u_control_regs.aw_addr_q[9]`` (sg13g2_sdfrbpq_1), drove 0.43 pF to
the new cells 300 um east of the west keepout. In the second timing
round the detailed route went from 95 violations to 29, 18, 16, 14 and 8
in its first six calls. With the violating nets ripped up from the fifth
call, the seventh and eighth calls ended with 16 and 49. e19 was stopped
in the antenna round that followed, at 22 violations, so it has no final
layout. Sign-off has judged no ECO layout after e11. Rip-up of the
violating nets has now made the route worse twice (e15 and e19). The
next run should call the router without it.

5. Runs e20 to e22
==================

All three ran on the base of top run r64, with the ECO stage at eight
threads. Slacks are at the slow corner on the stage's own extraction.

+------+-----------------------------------+-----------+------------------+--------------+
| Run  | Change                            | First     | After timing     | Router viol. |
|      |                                   | extraction| rounds (ns)      | at the end   |
|      |                                   | (ns)      |                  |              |
+======+===================================+===========+==================+==============+
| e20  | taps beside far start drivers (54 | -1.476    | stopped in its   | -            |
|      | nets), rip-up off (c122e14)       |           | first round      |              |
+------+-----------------------------------+-----------+------------------+--------------+
| e20r | trial of the second step on e20's | -1.476    | -1.888 after one | stopped at   |
|      | routed database, start cells      |           | round            | 632          |
|      | sized in place                    |           |                  |              |
+------+-----------------------------------+-----------+------------------+--------------+
| e21  | new cells kept to the channel of  | -1.692    | -0.243, -0.260,  | 0, no        |
|      | the registers they feed, two      |           | -0.254 (three    | antenna      |
|      | steps (d003852)                   |           | rounds)          | fault        |
+------+-----------------------------------+-----------+------------------+--------------+
| e21t | trial of the second step on e21's | -1.692    | -0.299 after one | 0            |
|      | routed database, weak new gates   |           | round            |              |
|      | buffered, one round               |           |                  |              |
+------+-----------------------------------+-----------+------------------+--------------+
| e22  | as e21t with three rounds, by     | -1.692    | stopped in its   | 17 when      |
|      | make                              |           | first round      | stopped      |
+------+-----------------------------------+-----------+------------------+--------------+

In e20 the read-data paths of e19 were mended: each base net whose
driver, a locked start cell, reached new cells more than 120 um away
drove them through a buffer beside the driver, and repair on estimates
met the base's own slack (+0.038 ns). The first extraction still read
-1.476 ns, now on the counters. The new cells had spread over four
channels between the SRAM rows (x 300 to 625 um, y 1935 to 2654 um), and
a net between two of them ran round the SRAM rows: eco_9 to eco_8, 260 um
apart, read 0.245 pF and 2.47 kohm, with 1.5 times its ground capacitance
in coupling. The last router violations of e20 and e21 lay on Metal5 at
y 2,564 to 2,569 um, over the top edge of u_kernel_store.g_bank[2], whose
pins face the control registers' channel.

From e21 on each new cell keeps to one channel: 467 cells went to the
control registers' channel (y 2,569.1 to 2,662.4 um) and 25 to the
loader's. Setup on estimates before repair rose from -2.283 ns (e20) to
-0.249 ns. The first extraction read -1.692 ns: the start register
u_control_regs.aw_addr_q[8] stands at x 32 um, its tap's net to the
address decode at x 322 um read 0.476 pF (4.36 kohm) through the crowded
west part of the channel, and the decode feeds the counters' 16-bit
increment chain. One timing round took it to -0.243 ns. Rounds two and
three held it at -0.260 and -0.254 ns, since repair left the new gate
eco_3 (sg13g2_o21ai_1, no larger size in the kit) driving 0.116 pF with
1.48 ns of delay. Three SRAM byte-mask pins, u_kernel_store.g_bank[2]
A_BM[43] to [45], read 0.78 ns of slew against 0.6 ns. Their base
driver, rebuffer8020 (sg13g2_buf_1), is a start cell whose net the ECO
did not change; the new wires beside it add coupling. e21 added 649
cells, removed 25, resized 6 start cells in place, moved none, rerouted
887 nets, and ended with no router or antenna violation.

e21t tried the second step alone on e21's routed database with a buffer
after each new gate that has no larger size and takes over 0.8 ns
(eco_3). Its one round read -0.299 ns, against e21's -0.243 ns after its
first round, and routed clean. e22 ran the same change through make with
three rounds and was stopped in its first round at 17 router violations,
so e21 stays the ECO's layout.

6. Sign-off of e21, in part
===========================

Sign-off ran on e21 with the ECO's configuration and
``--only lock,frozen,placement,routing,antenna,slack,electrical,clocks``
(build/signoff/discard-e21-partial), with the pending rows of e19 still
in place. Lock, placement and frozen passed (7 of 7; the except list
allows 25 placement changes and 44 in the clock tree). Routing, antenna,
electrical and clocks failed only on those rows, since nothing failed
under them: the checks themselves pass on e21, and the rows were taken
out. Sign-off's electrical check finds no fault at the byte-mask pins
that the stage's own extraction reads at 0.78 ns. Slack stays open:

::

  fail setup/func/slow_1p08V_125C: -0.2677 ns (at least 0),
  u_core_reset.stage2_q$_DFF_P_/Q to u_control_regs.header_discards_q[4]$_DFF_PN0_/D;
  16 of 16481 endpoints miss, by 1.603 ns in all
  figures: ... setup_slack_ns=-0.2677 hold_slack_ns=0.017804

DRC, LVS, the goals, equivalence and the other checks were not run on
e21, nor the ECO's own checks and own equivalence job.

