======================================
Top runs c1 to c6: clocks of the SRAMs
======================================

1. Cause
========

Behind the first clock tree (c1) every SRAM read path missed setup, by
-0.05 to -0.38 ns after repair. The macro's clock-to-output takes 5.50 ns
at the slow corner with the late derate, the capture register's setup
0.34 ns and the uncertainty 0.19 ns, so the path has 0.2 ns of 6.25 ns in
hand only when both clocks arrive together. The tree gave the SRAM and its
64 capture registers branches that parted two or three levels below the
root, and the early and late derates on two branches of about 3 ns take
0.3 ns between them::

   0.590 ^ clkbuf_2_0_0_clk/X         (last buffer shared)
   3.604 ^ ...u_sram.u_macro/A_CLK    (launch, late)
   9.450 ^ ...read_data[1]$_DFF_P_/CLK (capture, early, one period on)
  -0.377   slack (VIOLATED)

2. Tries
========

The fixes that were tried, and what each left, are listed in the
following table. Slacks are the worst SRAM read path at the slow corner.

+-----+--------------------------------------+------------+-----------------------+
| Run | Change                               | After tree | After global route    |
+=====+======================================+============+=======================+
| c1  | SRAMs as sinks of the tree           | -0.38      | not run               |
+-----+--------------------------------------+------------+-----------------------+
| c2  | SRAM clock pin moved onto the leaf   | -0.49      | not run               |
|     | of most of its capture registers     |            |                       |
+-----+--------------------------------------+------------+-----------------------+
| c3  | SRAM clock pin moved up to the       | +0.37      | hold -1.81 ns,        |
|     | lowest net common to all its capture |            | latency up to 7.54 ns |
|     | registers                            |            |                       |
+-----+--------------------------------------+------------+-----------------------+
| c4  | each SRAM and its capture and input  | +0.37      | +0.12                 |
|     | registers on a small tree of their   |            |                       |
|     | own behind one buffer on its leaf    |            |                       |
|     | (r5 to r10)                          |            |                       |
+-----+--------------------------------------+------------+-----------------------+
| c5  | as c4, the tree's root in the SRAM's | +0.37      | latest clock 5.07 ns  |
|     | place on the leaf (r11)              |            | against 5.11          |
+-----+--------------------------------------+------------+-----------------------+
| c6  | the capture registers alone on the   | +0.63      | see the route record  |
|     | small tree, which joins the SRAM's   |            |                       |
|     | leaf (r12)                           |            |                       |
+-----+--------------------------------------+------------+-----------------------+

The 64 capture registers of one SRAM hang from eight or more leaves, so c2
moved only the SRAM's launch and left most of them on other branches. In
c3 the common net of the capture registers was, for several SRAMs, a
trunk net two levels below the root, and joining the macro's clock pin to
it stretched that trunk across the band. The tree's estimate held at
placement, but the global route laid those trunks through the crowded
centre gap, and the latest register clock went from 4.95 ns to 7.54 ns,
with hold misses of up to 1.8 ns on the scan paths. A useful skew of
0.4 ns in the tree builder, without c3, left the reads at -0.27 ns behind
the tree and at -1.0 ns after global route.

In c4 each SRAM's clock pin takes a buffer of its own on the leaf it was
given, and the registers that capture its read word or drive its inputs
(found by fan-out and fan-in within three cells, about 140 for each SRAM)
move behind a tree of buffers of their own, eight registers or buffers to
a buffer, in order along the macro. Since r11 the root of that tree takes
the SRAM's place on the leaf and drives the SRAM's clock pin itself, which
takes one buffer off the registers' clock. They are then clocked about 0.3 to
0.5 ns after the SRAM over a path shared up to the SRAM's pin, which gives
the read path that margin and the SRAM's inputs their hold time (with the
capture registers alone behind the SRAM, hold before repair missed by
1.10 ns and the tree stage added 3,400 hold buffers; with the input
registers too, 0.60 ns and 1,800). The first version hung all groups of
eight on one buffer, up to 18 of them, above the fanout limit of 8; the
tree of eights replaced it before r6. The clock trunks also
keep to Metal4 and Metal5 since c4, which held the latest register clock
at 4.44 ns through global route.

But the small trees put about 140 registers of each SRAM, 40% of all, 0.4
to 1.3 ns behind the rest once routed, and the port budgets count from the
mean arrival over all registers. In the shift mode of r11 the beam output
registers were clocked 1.17 ns before that mean, and their outputs missed
hold by 0.40 ns; sign-off also holds port registers to 500 ps of the mean.
So in c6 only the 64 capture registers of each SRAM move, the tree's root
joins the SRAM's leaf where the leaf has a place left, and the input
registers stay on the main tree, where hold repair pads their paths into
the SRAM (3,309 cells at the tree stage against about 1,800 in c4). Behind
the tree 1,184 capture registers are clocked 0.3 to 0.5 ns after the
others, and the other registers, 93% of those within 0.2 ns of each other,
stand where the tree builder put them.

3. Not checked
==============

The read paths are checked on the flow's estimates; the extracted figures
are in the route record. The extra clock delay of the SRAM's registers
counts against the paths that leave them, and those were not listed one
by one.
