====================================
Lane runs r1 to r4: first layouts
====================================

1. Runs
=======

The lane was laid out four times on the day its RTL first landed, through
every stage to GDS, hand-off views and the equivalence check. Each run took
about three minutes of wall time at 4 threads. The RTL was still being
written, so r1, r2 and r3 start from three different versions of it. The
runs and what changed before each are listed in the following table.

+-----+----------------------------------------------------+---------------+
| Run | Change                                             | Netlist       |
+=====+====================================================+===============+
| r1  | first flow settings                                | 38,201 cells, |
|     |                                                    | 7,208 flops   |
+-----+----------------------------------------------------+---------------+
| r2  | clock tree of buffers 8 and 16 with 150 um         | 36,581 cells, |
|     | clusters; new RTL                                  | 7,220 flops   |
+-----+----------------------------------------------------+---------------+
| r3  | global route reserves 0.25, 0.2 and 0.1; new RTL   | 33,238 cells, |
|     |                                                    | 7,207 flops   |
+-----+----------------------------------------------------+---------------+
| r4  | a free row at each end of the outline              | as r3         |
+-----+----------------------------------------------------+---------------+

2. First placement
==================

After placement r1 missed by 0.855 ns (TNS -5.32 ns) on a dozen endpoints
of the post-weight multiplier, all from one product register to the
result register through the sum, rounding and saturation::

   Startpoint: u_post_multiplier.product_iq_q[14]$_DFF_P_
   Endpoint: u_post_multiplier.result_q[12]$_DFF_P_
     2    0.071    0.687    0.668    5.123 v _33401_/Y (sg13g2_xnor2_1)
     1    0.065    0.850    0.742    6.342 ^ _33431_/Y (sg13g2_a21oi_1)
                                    -0.855   slack (VIOLATED)

The path has 28 gates, and two of them drive 65 to 71 fF of wire, because
the multiplier spread over 630 um between the post-weight delay line and
the output pins. Without those two wires the path arrives at about 5.4 ns
against 5.5 ns required. The RTL changed before r2 and the path did not come
back: r2, r3 and r4 met timing after placement (+0.118, +0.222, +0.141 ns).
The tightest register-to-register paths of r4, extracted, are the 17 by 16
bit products of the twiddle and pre-weight multipliers, which meet by
0.38 ns in one cycle, so no path needs pipelining now.

3. Results
==========

The main figures of r1 and r4 are compared in the following table. Slacks
are the worst over the slow and fast corners with 5% derates and the setup
and hold uncertainty; the final ones are on the flow's own extraction.

+------------------------------------+-----------+-----------+
| Figure                             | r1        | r4        |
+====================================+===========+===========+
| outline (um)                       | 879.36 x  | 879.36 x  |
|                                    | 1,364.58  | 1,292.76  |
+------------------------------------+-----------+-----------+
| setup after placement (ns)         | -0.855    | +0.141    |
+------------------------------------+-----------+-----------+
| setup and hold after the clock     | +0.000,   | +0.054,   |
| tree and repair (ns)               | +0.025    | +0.050    |
+------------------------------------+-----------+-----------+
| setup at global route, before      | -0.329    | +0.043    |
| repair (ns)                        |           |           |
+------------------------------------+-----------+-----------+
| global route overflow (tracks)     | 2,861     | 0         |
+------------------------------------+-----------+-----------+
| router violations                  | 0         | 0         |
+------------------------------------+-----------+-----------+
| final setup, extracted (ns)        | -0.022    | +0.045    |
+------------------------------------+-----------+-----------+
| final hold, fast corner (ns)       | +0.034    | +0.038    |
+------------------------------------+-----------+-----------+
| cells, final (no fill)             | 46,692    | 38,674    |
+------------------------------------+-----------+-----------+
| cell area, final (um2)             | 844,696   | 773,341   |
+------------------------------------+-----------+-----------+
| placer's utilization, routed       | 74.6%     | 72.9%     |
+------------------------------------+-----------+-----------+
| equivalence of the routed netlist  | not run   | pass      |
+------------------------------------+-----------+-----------+

In r4 every path that comes close is a port path. The pin registers'
inputs have the lane's 1.0 ns share for setup and an input delay of 0 ns
for hold, so hold buffers on the inputs take most of the setup share: the
worst setup end is in_data[12] at +0.045 ns (slow) and the worst hold end
cfg_data[3] at +0.038 ns (fast). The SRAM read path meets by 0.31 ns. The
static IR drop of r4, fed over all TopMetal1 pins at an input activity of
0.1 (96 mW at the slow corner), is 0.37% on VDD and 0.31% on VSS.

4. Checks
=========

Sign-off was run on r4 with a scratch configuration that adds the design
file and the lane's port budgets, neither of which the project had then. It
gave PASS for placement, grid, macros, antenna, electrical, slack (setup
+0.071 ns, hold +0.027 ns), constrained, clocks, sdc and routing::

   figures: die_area_um2=1.1368e+06 core_area_um2=1.1302e+06 cell_area_um2=7.7334e+05
   wire_length_um=1.3694e+06 period_ns=6.25 setup_slack_ns=0.070891 hold_slack_ns=0.027496

Not run: the bench and everything that needs it (gate simulation, power,
IR drop in sign-off), coverage and mutants. The scan chains were not
flushed in simulation.
