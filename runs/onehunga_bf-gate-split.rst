==================================================================
Top runs r43 to r51: gated trees within one channel, lanes in step
==================================================================

1. Cause
========

Closure of top run r42 rested on the first two ECO rounds hanging 14
clock gates higher in their branch (runs/onehunga_bf-clock-gates.rst). Each
of the beam output's nine entry gates and a stream gate of plane A drove
registers in channel 3 and channel 4, and its first net reached the far
channel only through the centre gap. The placed layout of r42 holds 40 of
the 113 clock gates with registers on both sides of an SRAM row
(``make onehunga_bf-tree``, scripts/gate_spans.tcl). Lane views with 5 ps
more clock delay (r38) had spread such registers over 0.7 to 0.8 ns.

2. Change
=========

Before the tree is built, a clock gate of ``clk`` whose registers stand in
more than one channel keeps those of its main channel, and a copy of it on
the same enable, test enable and clock pin takes those of each other
channel (flow/onehunga_bf/cts.tcl). The copies are placed at the median of
their registers and join their channel's tap like any other sink. Which
units get copies was settled by the runs and tree trials of sections 3 and
4, and is the setting ``clock_gate_split``.

The tree builder hangs the lane clock pins on its own estimate of the lane
chains, which the extracted wires find faster, so the lanes' registers
came 0.09 to 0.24 ns before the top's mean on the routed layouts. The ECO
rounds that measure the clock gates now also compare the mean of the
top's registers with the lanes' (each lane pin plus the lane's own mean
latency, which the lane hands over with its views) and put as many
``buf_16`` beside each lane clock pin as the gap holds whole buffers, to
the nearest. Both steps report their counts in the rounds' logs.

3. Runs
=======

All runs are at 4 threads from nothing, with the lane views named. The
flat figures are those of the project's flat check on the routed layouts,
at the slow corner unless marked.

+------+-------------+------------------------+--------+--------+---------+---------+-----------+---------+
| Run  | Lane views  | Copies                 | Skew   | Skew   | Flat    | Flat    | Budget    | Die     |
|      |             |                        | slow   | fast   | setup   | hold    | faults    | mm2     |
+======+=============+========================+========+========+=========+=========+===========+=========+
| r42  | r10         | none, 14 rehung        | 0.542  | 0.320  | +0.054  | +0.028  | 60 (old   | 6.988   |
|      |             |                        |        |        |         | fast    | budgets)  |         |
+------+-------------+------------------------+--------+--------+---------+---------+-----------+---------+
| r43  | r10         | every gate, ctl_clk    | stopped at the tree: insertion 4.77 ns on the estimate    |
|      |             | too (50)               |                                                           |
+------+-------------+------------------------+--------+--------+---------+---------+-----------+---------+
| r44  | r10         | every gate of clk (28) | 0.316  | 0.137  | +0.054  | -0.018  | 250 (lane | 6.988   |
|      |             |                        |        |        |         | fast    | of r10)   |         |
+------+-------------+------------------------+--------+--------+---------+---------+-----------+---------+
| r45  | r13         | every gate of clk (31) | 0.445  | 0.168  | +0.083  | -0.051  | 9         | 7.009   |
+------+-------------+------------------------+--------+--------+---------+---------+-----------+---------+
| r46  | r13         | beam output, plane A   | 0.554  | 0.292  | +0.101  | -0.057  | 0         | 7.009   |
|      |             | (13)                   |        |        |         |         |           |         |
+------+-------------+------------------------+--------+--------+---------+---------+-----------+---------+
| r47  | r13         | beam output, transpose | 0.417  | 0.165  | +0.119  | +0.053  | 0         | 7.009   |
|      |             | buffer (20)            |        |        |         | fast    |           |         |
+------+-------------+------------------------+--------+--------+---------+---------+-----------+---------+
| r48  | r13         | as r47; channel 5 of   | 0.453  | 0.179  | +0.143  | -0.083  | 2         | 6.995   |
|      |             | 26 rows                |        |        |         |         |           |         |
+------+-------------+------------------------+--------+--------+---------+---------+-----------+---------+
| r49  | r13         | as r47; channel 1 of   | 0.426  | 0.205  | +0.054  | +0.004  | 0         | 6.995   |
|      |             | 24 rows                |        |        |         | fast    |           |         |
+------+-------------+------------------------+--------+--------+---------+---------+-----------+---------+
| r50  | r13         | as r49; lane pins      | 0.369  | 0.228  | +0.006  | +0.073  | 0         | 6.995   |
|      |             | balanced               |        |        |         | fast    |           |         |
+------+-------------+------------------------+--------+--------+---------+---------+-----------+---------+
| r51  | r13         | as r50; port hold      | 0.369  | 0.227  | +0.016  | +0.072  | 0         | 6.995   |
|      |             | buffers balanced       |        |        |         | fast    |           |         |
+------+-------------+------------------------+--------+--------+---------+---------+-----------+---------+

Every flat hold miss in the table is the same path, from ``axi_rst_n`` to
the first stage of its synchronizer, whose setup and hold window at the
AXI input budget is about 0.13 ns wide. The top's own timing counts its
input delay from the mean of the top's registers and the flat check from
the mean of both levels, so every ns that the lanes lie before the top's
mean moves the flat check's reference early by about three quarters of
it. With the lanes in step (r50) the two references agree and the flat
hold has 0.165 ns, but the path's setup then holds only +0.006 ns in the
flat check and +0.01 ns in the top's own timing, with +0.04 ns of hold at
the fast corner. In r51 the ECO rounds size the hold buffers of every port
path that is short of the setup margin, not only of a failing one, so
that the smaller of the two slacks is the largest that the sizes give,
and the path's flat setup rose to +0.016 ns (+0.018 ns in sign-off run
top-full8).

In every run from r44 on, the rounds' rehang found no gate above the band
and moved none::

   rehang_late_gates: 0 gates above the band 2.969 to 3.469 ns, 0 moved

and the lane pins of r50 took one buffer each in the first round and none
in the second::

   balance_lane_pins: top's registers 3.219 ns, lanes' 3.126 ns, gap 0.094 ns, 1 buffers of 0.137 ns a pin
   balance_lane_pins: top's registers 3.219 ns, lanes' 3.254 ns, gap -0.035 ns, 0 buffers of 0.140 ns a pin

The lane of run r13 is one row taller than that of r10 (section 11 of
runs/lane-boundary.rst), and the top grew with it to 7.009 mm2 (r45 to
r47), over the 7.0 mm2 limit. Channel 5 at 26 rows (r48) moved the tree
builder's balance 0.4 ns later and broke the ``axi_rst_n`` window, while
channel 1 at 24 rows (r49), whose row use was 0.57, kept the tree of r47.

4. Tree trials
==============

The copies of r45 made the tree builder give up skew on purpose::

   [INFO CTS-0925] No skew on purpose: hold at a clock gate or a port is not checked or cannot be mended.

and it then balanced every sink to the latest, with the lanes' pins held
back by as much. The tree stage alone was run again on the placed layout
of r45 with copies in some units only, as given in the following table.
Copies in the beam output and the transpose buffer keep the builder's skew
on purpose, and copies in the pass sequencer or the element feed beside
them do not.

+------------------------------------------------------+---------+-------------------+
| Units with copies                                    | Copies  | Tree latency (ns) |
+======================================================+=========+===================+
| none                                                 | 0       | 1.02 to 3.44      |
+------------------------------------------------------+---------+-------------------+
| beam output                                          | 11      | 1.03 to 3.32      |
+------------------------------------------------------+---------+-------------------+
| transpose buffer, element feed                       | 10      | 1.03 to 3.33      |
+------------------------------------------------------+---------+-------------------+
| pass sequencer, kernel store, lane ports             | 10      | 1.13 to 3.58      |
+------------------------------------------------------+---------+-------------------+
| beam output, plane A                                 | 13      | 1.02 to 3.31      |
+------------------------------------------------------+---------+-------------------+
| beam output, transpose buffer                        | 20      | 1.02 to 3.30      |
+------------------------------------------------------+---------+-------------------+
| beam output, plane A, element feed                   | 14      | 1.03 to 3.37      |
+------------------------------------------------------+---------+-------------------+
| beam output, transpose buffer, element feed          | 21      | 1.45 to 3.75,     |
|                                                      |         | no skew on purpose|
+------------------------------------------------------+---------+-------------------+
| beam output, transpose buffer, pass sequencer        | 28      | 1.75 to 4.08,     |
|                                                      |         | no skew on purpose|
+------------------------------------------------------+---------+-------------------+
| all but the element feed                             | 30      | 1.43 to 3.83,     |
|                                                      |         | no skew on purpose|
+------------------------------------------------------+---------+-------------------+
| every unit                                           | 31      | 1.71 to 4.04,     |
|                                                      |         | no skew on purpose|
+------------------------------------------------------+---------+-------------------+

The builder's own option to copy clock gates, given the same placed
layout, made no copy.

5. Gates left whole
===================

The clock gates of r51 with registers on both sides of an SRAM row, on the
placed layout before the copies and after the tree, are given by unit in
the following table (``make onehunga_bf-tree``, whose reports list every
gate with its registers by region).

+--------------------------------------+-----------+-----------+
| Unit                                 | Placed    | After the |
|                                      |           | tree      |
+======================================+===========+===========+
| beam output                          | 11        | 0         |
+--------------------------------------+-----------+-----------+
| transpose buffer                     | 8         | 0         |
+--------------------------------------+-----------+-----------+
| control registers (``ctl_clk``)      | 12        | 12        |
+--------------------------------------+-----------+-----------+
| clock divider                        | 0         | 1         |
+--------------------------------------+-----------+-----------+
| pass sequencer                       | 2         | 2         |
+--------------------------------------+-----------+-----------+
| element feed                         | 1         | 1         |
+--------------------------------------+-----------+-----------+
| total                                | 34 of 113 | 16 of 133 |
+--------------------------------------+-----------+-----------+

The clock divider's gate counts after the tree only, because its sinks
are then the gates of ``ctl_clk`` behind the tree's buffers, some of which
stand in channel 2.

After the copies, 16 of the 133 clock gates of r51 still have registers on
both sides of an SRAM row (21 in r47): the twelve gates of ``ctl_clk`` in
the control registers, the clock divider's gate, whose output is the
source of ``ctl_clk``, the element feed's unpack gate and the pass
sequencer's configuration and datapath gates. Copies of the ``ctl_clk``
gates would carry the divided clock across the rows (r43), and copies in
the pass sequencer or the element feed cost the builder's skew on purpose
(section 4). None of these gates lies late on the routed layouts, and the
flat skew of section 3 counts them.

6. Not run
==========

The tree trials of section 4 ran only the tree stage. The top's full
sign-off ran on r51 alone: SIGNOFF PASS in sign-off run top-full8, with
setup +0.018 ns, hold +0.041 ns, IR drop 0.122% and 217.0 mW. The runs r43
to r50 were trials on the working tree, with the settings named.

7. Late leaves inside a gate's tree (r59 to r64)
================================================

Top run r58 gave SIGNOFF PASS but a flat skew of 0.804 ns at the slow
corner against 0.6 ns. Eleven registers of the data path gate of
``u_pass_sequencer.u_coefficients`` (``quotient_q``, ``carry_q`` and
``sum_q``) reached their clock at 3.958 ns, against 3.70 ns or less for
every other register and 3.154 ns for the earliest. The ECO rounds had
already hung the gate from its channel's node. Inside the gate's tree,
the leaf buffer ``clkbuf_leaf_22__01512_`` stood 288 um from the buffer
that drove it, ``clkbuf_4_3__f__01512_`` (sg13g2_buf_8, 0.338 pF), and
added 0.568 ns.

From r59 the ECO rounds that may move gates also move the leaves of such
a gate: a leaf whose registers lie past the band takes its input from a
higher level of the gate's own tree. The runs below were made from
nothing at 4 threads with the lane views of lane r15. Flat figures come
from the project's flat check (make check-flat, check-budgets).

+------+-----------------------------------------+--------+---------+-----------+
| Run  | Leaves moved                            | Skew   | Flow    | Budget    |
|      |                                         | slow   | setup   | faults    |
+======+=========================================+========+=========+===========+
| r59  | 21, 22, 23 to ``clknet_3_1_0``, aimed   | 0.617  | +0.039  | 0         |
|      | at the band's top edge                  |        |         |           |
+------+-----------------------------------------+--------+---------+-----------+
| r60  | as r59, aimed at the band's lower half  | 0.593  | +0.018  | 2         |
|      | (``clknet_2_0_0``); the kernel bank 2   |        |         |           |
|      | gate's leaves, 3 ps past, in eco1 too   |        |         |           |
+------+-----------------------------------------+--------+---------+-----------+
| r61  | only leaves more than 0.05 ns past the  | 0.597  | -0.192  | not run   |
|      | band: 22 and 23                         |        |         |           |
+------+-----------------------------------------+--------+---------+-----------+
| r62  | as r61, with a third function round     | 0.593  | -0.187  | 2         |
|      | (eco3) after the moves                  |        |         |           |
+------+-----------------------------------------+--------+---------+-----------+
| r63  | as r62, with hold buffers trimmed on    | not run| -0.203  | not run   |
|      | failing paths and lane output paths     |        |         |           |
|      | sized                                   |        |         |           |
+------+-----------------------------------------+--------+---------+-----------+
| r64  | every leaf past the band of a gate more | 0.592  | +0.038  | 0         |
|      | than 0.05 ns past it: 20 to 23          |        |         |           |
+------+-----------------------------------------+--------+---------+-----------+

The saving is read from the arrival at the drivers, while the leaf's
long input wire stays: in r59 leaf 22 was to come 0.430 ns earlier and
came 0.156 ns earlier, so r60 on aims at the band's lower half. In r60
the leaves of the kernel bank 2 gate, only 3 ps past the band, moved in
the first round too. The repairs of every later round then changed, and
two lane output paths, ``u_lane3/out_data[6]`` and ``u_lane2/out_data[9]``
into the transpose buffer's plane B, kept only 0.03 to 0.06 ns of flat
slack. Their top part then ran to 5.189 ns against a budget of 5.060 ns.
Leaves therefore move only for a gate whose registers lie more than
0.05 ns past the band. r61 moved only the leaves more than 0.05 ns past
it. ``carry_q`` then took its clock 0.45 ns before ``high_q[26]``, which
stood on a leaf left in place, and the path between them missed setup by
0.19 to 0.20 ns. The extra function round of r62 and the trims of r63
could not mend it. r64 moves every leaf of that gate past the band, and
it keeps the third round (eco3), the hold trim and the sizing of lane
output paths to 0.17 ns of slack.

In r64 the flat check passes in both modes, with a skew of 0.592 ns at
slow and 0.330 ns at fast, and insertion of 3.934 ns. The budget table
has no fault, and the flow's final setup is +0.038 ns, with hold of
+0.044 ns in function and +0.022 ns in scan shift. The latest registers
are now those of ``u_control_regs.g_bin_word[0]`` (3.746 ns) and the
earliest those of the transpose buffer's plane B hold registers (3.154 ns), so the
margin to 0.6 ns is 8 ps.
