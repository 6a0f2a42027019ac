==============================================
Lane boundary: constraints from the routed top
==============================================

1. Failure
==========

The lane port budget check on lane run r10 and top run r22 ended with 244
faults, every one of them on the lane's side of a path::

   func u_lane0/out_first: lane part 1.515 ns over its budget of 1.000 ns (u_lane0/out_first$_DFF_PN0_ to g_lane[0].u_port.u_exp_gate.u_cell)
   func u_lane0/out_valid: lane part 1.443 ns over its budget of 1.000 ns (u_lane0/out_valid$_DFF_PN0_ to u_transpose_buffer.u_plane_b.g_hold[0].u_hold_gate.u_cell)
   func u_lane0/rst_n: lane part 1.013 ns over its budget of 1.000 ns (u_core_reset.stage2_q$_DFF_P_ to u_lane0/u_reset_sync.stage1_q$_DFF_P_)
   BUDGET FAIL: 244 faults

2. Cause
========

The lane was built to a ``buf_4`` at every input, 10 fF on every output and
minimum port delays of 0.0. The routed top presents none of these. Its
nets at the lane pins carry up to 246 fF, and hold repair padded the
lane's ports against a minimum delay that the top never comes near. Two
paths of the flat timing at the slow corner show both sides (load, slew,
delay)::

   u_lane0/output135/X (sg13g2_buf_1)    0.013 pF  0.096 ns  0.175 ns
   u_lane0/hold10926/X (sg13g2_buf_1)    0.166 pF  1.052 ns  0.832 ns

   rebuffer10800/X (sg13g2_buf_1)        0.175 pF  1.105 ns  0.866 ns
   u_lane0/input59/X (sg13g2_buf_2)      0.007 pF  0.084 ns  0.395 ns
   u_lane0/hold6639/X (sg13g2_buf_1)     0.005 pF  0.046 ns  0.132 ns
   u_lane0/hold6640/X (sg13g2_buf_1)     0.005 pF  0.047 ns  0.113 ns

The output register's buffer had been sized for 10 fF, and a ``buf_1``
hold buffer behind it drove the top's wire. On the input, the top's
``buf_1`` reaches the lane pin with a 1.13 ns transition, which the lane's
port buffer had not been sized for, and two hold buffers follow it.

3. Trial
========

In a trial, the lane's constraints of both modes took the top's side of
every pin from top run r22: input transitions, output loads and minimum
delays. The values were measured
in two timing sessions that are not part of the flow: the top with the
lanes' timing views and its slow and fast parasitics, for nets, drivers and
transitions, and the flat timing of both levels, for the minimum delays.
They were taken with the lane of run r10 and with each trial lane below,
and the worst of all was kept. The clock and the test controls keep their
``buf_4`` driver.

Synthesis reads the same constraints, and its netlist changed: 27,998
cells against 28,157, and 647 um2 more logic after the floorplan's buffer
removal. The derived outline grows from 277 to 278 rows, 879.36 by
1,058.40 um (930,714 um2, within the 935,000 um2 outline limit). Top run
r22 was floorplanned on the 1,054.62 um lane, so the top must be
floorplanned again on this one.

4. Trials
=========

Three trial lanes were built from nothing with the unchanged flow at
4 threads (``make LANE=build/lane-h4 THREADS=4 lane``, about 2.5 minutes
each). The first two took values measured on fewer lane layouts, and each
moved some figures past them, the first by up to 0.22 ns (the transition
at ``in_valid``) and the second by up to 0.03 ns, so the tables were
widened to cover them. The third is built to the final trial constraints,
its own figures lie within the tables, and it is the trial of record
below. The second differed from it in six table entries, by 0.01 to
0.03 ns. The trial's figures against lane run r10 are
given in the following table. Sign-off figures come from its slack, clocks
and electrical checks, on a scratch copy of the lane's configuration that
names the trial's files.

+---------------------------------------+--------------------+--------------------+
| Figure                                | r10                | Trial              |
+=======================================+====================+====================+
| synthesized cells                     | 28,157             | 27,998             |
+---------------------------------------+--------------------+--------------------+
| logic area with scan flops (um2)      | 565,616            | 566,263            |
+---------------------------------------+--------------------+--------------------+
| outline (um)                          | 879.36 x 1,054.62  | 879.36 x 1,058.40  |
+---------------------------------------+--------------------+--------------------+
| final cells, fill aside               | 33,212             | 32,651             |
+---------------------------------------+--------------------+--------------------+
| cell area (um2)                       | 625,066            | 623,693            |
+---------------------------------------+--------------------+--------------------+
| setup / hold, flow (ns)               | +0.032 / +0.056    | +0.027 / +0.030    |
+---------------------------------------+--------------------+--------------------+
| setup / hold, sign-off (ns)           | +0.037 / +0.052    | +0.064 / +0.008    |
+---------------------------------------+--------------------+--------------------+
| clock latency, slow (ns)              | 2.21               | 2.12               |
+---------------------------------------+--------------------+--------------------+
| hold cells in the lane                | 468                | 375                |
+---------------------------------------+--------------------+--------------------+
| hold cells on output paths            | 27, on 22 of 37    | 0                  |
+---------------------------------------+--------------------+--------------------+
| hold cells on input paths             | 124                | 7                  |
+---------------------------------------+--------------------+--------------------+
| buffers of the 33 sample outputs      | 33 ``buf_1``       | 29 ``buf_8``,      |
|                                       |                    | 3 ``buf_4``,       |
|                                       |                    | 1 ``buf_2``        |
+---------------------------------------+--------------------+--------------------+

The worst sign-off hold path is ``in_shift[0]`` into its register at the
fast corner, whose minimum delay is 0.00. The verdicts were::

   PASS  electrical   19 of 19 items passed, 95 s
   PASS  slack        42 of 42 items passed, 95 s
   PASS  clocks       10 of 10 items passed, 148 s
   figures: period_ns=6.25 setup_slack_ns=0.064279 hold_slack_ns=0.007632

The budget check ran on the flat sessions of the trial lane under top run
r22 (``make CHECKS=build/h4/checks LANE_FINAL=build/lane-h4/final
check-flat``), with the budget script writing its table beside them,
because ``check-budgets`` itself writes the committed table. The flat
session reads the constraints after the parasitics, and then stops on the
timer's warning that the trial's parasitics hold a loop of resistors: the
net of ``kern_data[15]`` reaches its antenna diode over two parallel paths
of about 20 ohm. The timer cuts one of them, which can only read slower,
so that warning was added to the make variable of harmless timer warnings
for this run. The worst lane part of each
port and the faults are listed in the following table, in ns.

+-----------------+---------+-------------+-------------+------------+------------+
| Port            | Faults  | Lane, r10   | Lane, trial | Top, r10   | Top, trial |
+=================+=========+=============+=============+============+============+
| cfg_addr[8:0]   | 2 to 0  | 1.029       | 0.893       | 0.431      | 0.547      |
+-----------------+---------+-------------+-------------+------------+------------+
| cfg_data[31:0]  | 7 to 0  | 1.034       | 0.867       | 0.836      | 0.822      |
+-----------------+---------+-------------+-------------+------------+------------+
| cfg_valid       | 0       | 0.935       | 0.778       | 0.348      | 0.452      |
+-----------------+---------+-------------+-------------+------------+------------+
| in_data[27:0]   | 109     | 1.252       | 0.979       | 4.101      | 4.200      |
|                 | to 0    |             |             |            |            |
+-----------------+---------+-------------+-------------+------------+------------+
| in_shift[4:0]   | 0       | 0.997       | 0.873       | 0.363      | 0.417      |
+-----------------+---------+-------------+-------------+------------+------------+
| in_valid        | 0       | 0.977       | 0.777       | 0.297      | 0.467      |
+-----------------+---------+-------------+-------------+------------+------------+
| kern_data[27:0] | 6 to 0  | 1.034       | 0.810       | 0.492      | 0.556      |
+-----------------+---------+-------------+-------------+------------+------------+
| out_data[27:0]  | 96      | 1.760       | 0.984       | 4.521      | 4.397      |
|                 | to 0    |             |             |            |            |
+-----------------+---------+-------------+-------------+------------+------------+
| out_exp[2:0]    | 12      | 1.823       | 1.112       | 2.133      | 1.933      |
|                 | to 4    |             |             |            |            |
+-----------------+---------+-------------+-------------+------------+------------+
| out_first       | 4 to 0  | 1.515       | 0.884       | 2.238      | 1.998      |
+-----------------+---------+-------------+-------------+------------+------------+
| out_valid       | 4 to 0  | 1.443       | 0.975       | 2.390      | 2.188      |
+-----------------+---------+-------------+-------------+------------+------------+
| pass_mode[1:0]  | 0       | 0.916       | 0.774       | 0.435      | 0.505      |
+-----------------+---------+-------------+-------------+------------+------------+
| pass_start      | 0       | 0.964       | 0.903       | 0.327      | 0.443      |
+-----------------+---------+-------------+-------------+------------+------------+
| rst_n           | 4 to 0  | 1.097       | 0.881       | 4.320      | 4.398      |
+-----------------+---------+-------------+-------------+------------+------------+
| scan_in[3:0]    | 0       | 1.250 shift | 0.991 shift | port       | port       |
+-----------------+---------+-------------+-------------+------------+------------+
| scan_out[3:0]   | 0       | 1.681 shift | 0.970 shift | port       | port       |
+-----------------+---------+-------------+-------------+------------+------------+

The check ends with four faults, all on ``out_exp`` of ``u_lane0`` and
``u_lane1``::

   func u_lane1/out_exp[0]: lane part 1.112 ns over its budget of 1.000 ns (u_lane1/out_exp[0]$_DFF_PN0_ to g_lane[1].u_port.frame_exp[0]$_DFF_P_)
   BUDGET FAIL: 4 faults

Repair gave ``out_exp[0]`` a ``buf_2``, which drives the top's 152 fF to
its port register in 0.431 ns. The second trial had a ``buf_8`` there and
ended with no fault, its worst lane part being ``out_data`` at 0.999 ns.
The lane's own timing cannot tell these apart: sign-off gives
``out_exp[0]`` +0.113 ns of output setup slack. The budget check counts
the lane's part from the mean early clock arrival of the flat design, so
it charges the lane with the early-to-late spread of the whole clock path,
the top's tree to the lane pin included, which the lane's constraints do
not see. In the same flat sessions the functional setup slack rose from
+0.054 to +0.064 ns, and the worst hold slack through a lane pin fell from
+0.088 to +0.043 ns at the fast corner (``in_shift[0]`` of ``u_lane3``).

5. Top side
===========

The remaining faults need a top-side buffer, an
``sg13g2_buf_4`` beside every lane signal pin, so that no lane output
drives a top wire. The top's placement script adds them in its port buffer
step, after the chip ports are buffered and before the timing-driven
placement: for each lane instance and each of its 150 signal pins other
than ``clk``, ``test_mode`` and ``scan_en``, one ``insert_buffer
-buffer_cell sg13g2_buf_4`` with ``-load_pins`` on the lane pin for an
input, or with ``-net`` on the pin's net for an output, ``-location`` a
row from the pin into the top, and ``-buffer_name`` and ``-net_name``
given. The short net between each buffer and its pin is then set
dont-touch, so that repair neither removes the buffer nor puts a hold
buffer or a diode on it. That is 600 buffers and 8,700 um2, in the centre
gap beside the pin fields. The antenna step at the lane pins then finds no
long net, and the lane's constraints can return to a ``buf_4`` driver and
about 10 fF, once the tables are measured again on that top.

6. Open
=======

- Sign-off's constraint check fails on the trial in both modes: every
  minimum port delay above 0.0 is easier than the lane configuration's
  port budget allows (``min at most 0``), and every data input lacks a
  driving cell (``no set_driving_cell for both edges, min and max``). The
  early run of the lane that CI makes fails on the same items. The port
  budgets of the lane configuration must take the measured minimum delays,
  and the driving cells come back with the top's pin buffers. A driving
  cell that gives the top's 1.23 ns transition adds its own 0.9 ns delay
  to the lane's side, so it cannot stand in for the routed top.
- With minimum delays of 0.0, timing of the second trial's layout puts the
  hold slack of ``in_data`` at +0.024 ns and of the outputs at +0.075 to
  +0.093 ns, below the flow's 0.1 ns repair margin, so the padding would
  come back.
- The flat hold of ``axi_rst_n`` at the slow corner moved from -0.046 to
  -0.108 ns. Its input delay counts from the mean of both levels'
  registers, and the trial's tree reaches the lane registers about 0.08 ns
  earlier.
- The flat check splits paths at the slow corner only, so the budget table
  has no fast-corner rows.
- The committed budget table, the lane's full sign-off and equivalence
  proof, and the top on the trial's views were not run, and the top was
  not floorplanned on the taller lane.

7. Decision
===========

The trial constraints were not taken into the lane. They fail sign-off's
constraint check, since a minimum port delay above 0.0 is easier than the
specification's port budget, and they change the lane's outline under the
frozen RTL. The lane keeps the constraints of lane run r10, and the lane
budgets stay open in signoff/pending. The top-side pin buffers of
section 5 followed in top run r34 (section 8).

8. Top-side buffers
===================

Top run r34 puts an ``sg13g2_buf_4`` on the top's side of each of the 600
lane signal pins (all but ``clk``, ``test_mode`` and ``scan_en``), held in
a box 40 um deep in front of each lane's pin field, with the short net to
the pin left untouched by repair. The nets between buffer and pin are 6
to 101 um long (median 35 um). The lane and its constraints are those of
lane run r10. The budget check on r34 against r29 is given in the
following table.

+------------------------------------+------------------+------------------+
| Figure                             | r29              | r34              |
+====================================+==================+==================+
| budget faults                      | 250              | 64               |
+------------------------------------+------------------+------------------+
| worst lane part (ns)               | 1.849, out_exp   | 1.116            |
+------------------------------------+------------------+------------------+
| top setup / hold, flow (ns)        | +0.075 / +0.020  | +0.028 / +0.030  |
+------------------------------------+------------------+------------------+
| flat setup / hold, slow (ns)       | +0.054 / +0.122  | +0.045 / -0.011  |
+------------------------------------+------------------+------------------+
| flat hold, fast (ns)               | +0.020           | +0.003           |
+------------------------------------+------------------+------------------+
| cells                              | 39,141           | 39,682           |
+------------------------------------+------------------+------------------+

The faults left are lane parts of 1.0 to 1.12 ns on ``out_data``,
``out_exp``, ``out_valid``, ``cfg_data``, ``in_data`` and ``kern_data``,
which still include the early-to-late spread of the clock path to the
lane pin. The flat hold miss is ``axi_rst_n`` into its synchronizer, whose
window between setup and hold is about 0.13 ns. Both stay open in
signoff/pending.

9. Pessimism of the top's tree
==============================

The lane's own constraints count its port delays from a register near the
mean of its clock arrivals, and static timing removes the pessimism of the
clock path that this register shares with the launching or capturing
register, the top's tree to the lane pin included. The flat check counts
the lane's part from the mean early arrival of the lane's registers with
no such credit, so it charges the lane with the early-to-late spread of
the top's tree as well. At the slow corner of top run r42 that spread at
the lane pins is 0.101 to 0.102 ns::

   u_lane0/clk  (clk ^) r 0.9625:1.0639
   u_lane3/clk  (clk ^) r 0.9658:1.0674

The port paths of the flat sessions were split again with that spread
taken from the lane's part and given to the top's, as given in the
following table.

+------------------+----------------------------+----------------------------+
| Run              | Flat check                 | Spread given to the top    |
+==================+============================+============================+
| r40              | 60 lane faults, worst      | 2 lane faults, worst       |
|                  | 1.111 ns; no top fault     | 1.010 ns; 1 top fault      |
|                  |                            | (``u_lane1/out_data[27]``, |
|                  |                            | 5.132 ns)                  |
+------------------+----------------------------+----------------------------+
| r42              | 60 lane faults, worst      | 2 lane faults, worst       |
|                  | 1.111 ns; no top fault     | 1.009 ns (``out_data``);   |
|                  |                            | top's worst part 5.028 ns  |
+------------------+----------------------------+----------------------------+

The split leaves faults on both layouts and moves one to the top's side on
r40, so it does not remove them. The check was not changed, and the lane
budgets stay open in signoff/pending with the figures of r42: 60 faults
at the slow corner, none at the fast, and a worst lane part of 1.111 ns.
The fast corner's worst lane part is 0.447 ns.

10. Lane built to a smaller share
=================================

In a trial that was not committed, the lane's layout flow read its port
delays with the outside's share grown by that 0.10 ns, so that its own
timing would leave the spread room on every port path, while synthesis
and sign-off read the specification's share. The lane kept its outline
and pins, but its tree came out 0.23 ns shorter at the slow corner, its
setup missed by 0.014 ns in the flow's last report, and the budget check
under top run r42 gave 61 faults at the slow corner against 60. The flat
check failed as well, with hold -0.105 ns at the slow corner and a skew of
0.695 ns, since the lanes' registers moved early against the top's. The
lane of run r10 was kept.

11. Budgets from the path structure
===================================

The fifth attempt changed the budgets, the lane's constraints and the
lane's last repair together, with the table's measurement as it was. The
datasheet, section 9, now writes each budget from the structure of the
port path, before any measurement: 1.05 ns for an input and 1.00 ns for an
output, the top having 5.01 and 5.06 ns. The largest term on the lane's
side is the early-to-late spread of the whole clock path to the port
register, 0.33 ns, which the plan's uniform 1.0 ns had left out. The
lane's constraints add the 0.10 ns spread of its clock pin in the top to
every port delay, so that the lane is built with that room on its port
paths and not on its own.

The hold buffers were the other half of the lane's part. Lane run r10
carried a ``buf_1`` hold buffer ahead of every output port, 0.21 ns at the
slow corner, against an output hold check that needs none, and two ahead
of each input register. The lane runs of this attempt are listed in the
following table, with setup at the slow corner and hold at the fast one,
timed alone on sign-off's extraction.

+------+-------------------------------------------+---------+--------+---------------------------+
| Run  | Change                                    | Setup   | Hold   | Port padding removed      |
+======+===========================================+=========+========+===========================+
| r11  | budgets and spread in the constraints,    | -0.003  | +0.034 | 16 input and 15 output    |
|      | output hold buffers removed               |         |        | hold buffers              |
+------+-------------------------------------------+---------+--------+---------------------------+
| r12  | the last repair reads each corner's RC,   | -0.004  | +0.029 | 31 input and 15 output    |
|      | where it read nominal capacitance         |         |        | buffers, 19 port buffers  |
|      |                                           |         |        | back from delay cells     |
+------+-------------------------------------------+---------+--------+---------------------------+
| r13  | hold buffers on both sides of an input's  | +0.057  | +0.029 | 33 input and 15 output    |
|      | port buffer                               |         |        | buffers, 19 port buffers  |
+------+-------------------------------------------+---------+--------+---------------------------+

In r11 and r12 the worst input, ``in_data[9]``, kept a hold buffer ahead
of its port buffer, which repair had also made a delay cell::

   in_data[9] (in)                        0.027    7.415
   hold8155/X (sg13g2_buf_1)              0.116    7.531
   input70/X (sg13g2_dlygate4sd1_1)       0.247    7.778
   -0.004   slack (VIOLATED)

The trim walked back from the register and stopped at the port buffer.
From r13 it walks past it. Synthesis reads the tighter output delays and
gave 27,695 cells against 27,607, which takes the lane's derived outline
one row taller, to the frozen 879.36 by 1,058.40 um (930,715 um2 against
the 935,000 um2 goal). Lane run r13 gives SIGNOFF PASS in sign-off run
lane-full4, with setup +0.074 ns and hold +0.024 ns.

On top run r51 the budget table has no fault at either corner. The worst
parts at the slow corner are given in the following table (r42 for
comparison, under the old budgets of 1.0 and 5.06 ns).

+-------------+--------------------+--------------------+
| Port        | r42: lane / top    | r51: lane / top    |
+=============+====================+====================+
| out_data    | 1.111 / 4.927      | 0.972 / 5.021      |
+-------------+--------------------+--------------------+
| in_data     | 1.005 / 4.743      | 0.950 / 5.006      |
+-------------+--------------------+--------------------+
| kern_data   | 1.018 / 0.995      | 0.930 / 0.812      |
+-------------+--------------------+--------------------+
| out_exp     | 1.102 / 1.498      | 0.888 / 1.596      |
+-------------+--------------------+--------------------+

The fresh review of the change found that an input's lane side keeps the
credit of the clock path shared with the top's register, 0.07 ns, which
the lane's own timing cannot earn, so the lane is built to 0.95 ns where
the table allows it 1.05 ns less that credit. The lane meets the tighter
figure (r13: +0.057 ns), and the constraints keep it as margin
(doc/design_review.rst, DR-33).
