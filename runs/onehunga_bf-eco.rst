=====================================================
Top runs r13 to r24: repair on sign-off's extraction
=====================================================

1. Runs
=======

Top run r12 closed at +0.015 ns of setup slack in the flow and missed by
0.730 ns in sign-off. Runs r13 to r24 found the causes on the paths that
sign-off reported and mended each in the flow. All ran at four threads on
the lane of run lane-r9, whose RTL and flow did not change. Each run and
what changed before it are listed in the following table.

+-----+-------------------------------------------------+-------------+
| Run | Change                                          | Commit      |
+=====+=================================================+=============+
| r13 | fill stage without the router's own repair;     | 5e99883     |
|     | two ECO rounds on OpenROAD's extraction with    |             |
|     | the kit's rules, rerouting only changed nets    |             |
+-----+-------------------------------------------------+-------------+
| r14 | constraints read again after the parasitics;    | b553b99     |
|     | hold buffers of input ports trimmed             | (part)      |
+-----+-------------------------------------------------+-------------+
| r15 | the trim steps over the port buffer; clock      | b553b99     |
|     | buffers that drive nothing removed after the    | (part)      |
|     | SRAM trees                                      |             |
+-----+-------------------------------------------------+-------------+
| r16 | the ECO may size scan flops                     | b553b99     |
|     |                                                 | (part)      |
+-----+-------------------------------------------------+-------------+
| r17 | an ECO round whose input meets timing hands it  | b553b99     |
|     | on unchanged                                    |             |
+-----+-------------------------------------------------+-------------+
| r18 | clock gates moved to the median of their        | trial       |
|     | registers before the tree                       |             |
+-----+-------------------------------------------------+-------------+
| r19 | control registers held in channel 1             | trial       |
+-----+-------------------------------------------------+-------------+
| r20 | as r18, on the RTL of 10b11fc                   | trial       |
+-----+-------------------------------------------------+-------------+
| r21 | the port trim walks back from the register;     | trial       |
|     | then a third ECO round                          |             |
+-----+-------------------------------------------------+-------------+
| r22 | RTL of bd58ab4 (beam buffer as before), with    | 69399f4     |
|     | the changes of r18 and r21                      |             |
+-----+-------------------------------------------------+-------------+
| r23 | r22 on a die of 1,823.52 x 3,836.70 um          | trial       |
+-----+-------------------------------------------------+-------------+
| r24 | r22 with the SRAMs 2.52 um off their channels   | trial       |
+-----+-------------------------------------------------+-------------+

2. Causes and fixes
===================

Extraction. The router's own extraction read the long nets of the top
with about half the wire resistance that sign-off's extraction finds, so
its rounds of repair on drawn wires closed paths that sign-off still
failed. From r13 the filled layout is extracted by OpenROAD with
IHP_rcx_patterns.rules, as sign-off does, and the corner files differ
only in their capacitance unit (1.12 and 0.88 pF). On r13 this gave the
same slack as sign-off on the worst path, and sign-off passed recovery and
hold at every corner.

Reference pins. r13 still missed setup in sign-off on one input::

   fail setup/func/slow_1p08V_125C: -0.14439 ns (at least 0),
     axi_rst_n to u_ctl_reset.stage1_q$_DFF_P_/D; 2 of 16391 endpoints miss

The flow timed that input from 3.463 ns, sign-off from 3.674 ns. The
router took the latency of the port's reference pin when the constraints
were read, before the parasitics. Read again after them, the same path
gave -0.147 ns in the flow. The ECO sessions, the report and the shift
timing now read the constraints after the parasitics (tools/README.rst
has the note). The five hold buffers that earlier stages had put on the
path for the wrong window stood ahead of its port buffer, where the
lane's trim does not look, so r14 found none and r15 walks past the
port buffer.

Scan flops. In r15 a control register drove a long net with a scan flop
of the smallest drive, which no repair may change since the scan flops
are kept from synthesis. r16 lets the ECO use the larger scan flops,
which took that path from -0.106 ns to +0.058 ns in a trial.

Second round. In r16 the first round met timing on its own extraction
(+0.011 ns, hold +0.027 ns). The second round, aiming at 0.2 ns, padded
82 hold buffers and rerouted 437 nets, and ended at -0.102 ns on the beam
ready input. From r17 a round whose input meets timing with a clean route
saves it unchanged.

Control clock. The flat check of r17 found the control clock's latest
register at 5.60 ns, and sign-off its port registers 0.659 ns from the
clock's mean. Clock gates stood in another channel than their registers,
and the tree's nets across an SRAM row ran up to 3.9 mm for a span of
0.36 mm, around the macros, which the tree builder does not see. r18
moves each gate to the median of its registers before the tree; the
latest control-clock register came to 4.94 ns and the farthest port
register to -0.266 ns. r19 held all control registers in channel 1
instead, and its global route failed with 2,742 nets across one SRAM row
against 1,176 tracks, so that idea was dropped.

RTL. Sign-off's RTL check stopped on the transpose slices' hold array,
written under four gated clocks, and the top's equivalence proof found no
answer in 30 minutes because the beam buffer reads an unknown past its
nine entries. Commit 10b11fc gave each hold register its own signal and
filled the pointer range with zeros. r20 met timing on that RTL, but r21,
whose port trim found more buffers, missed by 0.021 ns on the beam ready
paths through the wider read multiplexer, and a third ECO round took them
to -0.179 ns after rerouting 54 nets. Commit bd58ab4 put the beam buffer
back and lets the proof take the RTL's unknown as any value; the proof
of the routed top then passes in 12 s. r22 is the committed flow on that
RTL: its first ECO round met timing and the other two passed it on.

Die area. r23 took the floorplan of the area trials, 1,823.52 x 3,836.70
um (6.996 mm2): lanes 4.8 um apart, a centre gap of 194.56 um, the two
kernel groups side by side in the north, channels of 25, 25, 23, 32 and
30 rows and a placement density of 0.75. It routed clean, but its ECO
rounds ended at -0.303 ns and, after rerouting 41 nets, at -0.665 ns.

N-well spacing. Sign-off's DRC of r22 found one NW.b1 marker along the
channel edge of each SRAM::

   fail rule/NW.b1: 20 of '5.1.NW.b1 : Min. PWell width between NWell
     regions (different net) is 1.8 um' at (1536.16, 2581.03) ...

The SRAM's N-well reaches 0.225 um past its outline and the first row's
0.39 um below its own, so 1.26 um of pin clearance leaves 0.645 um of
PWell between them. r24 put the SRAMs 2.52 um off their channels (die
3,889.62 um tall). Sign-off's DRC passed on it, and it met timing (+0.013
ns, hold +0.053 ns), but its clock tree, already at the fill stage,
clocked the beam output registers at 4.87 ns against a mean of 3.38 ns
through three buffers that each drove 0.26 to 0.32 pF of wire around an
SRAM row. Sign-off failed its port skew by 1.49 ns, so r22 stays the
hand-off layout.

3. Results
==========

The results of the runs that reached the final stage are listed in the
following table. Slack is on the final extraction at both corners, from
the flow's report unless marked sign-off.

+--------------------------+----------+----------+----------+----------+----------+----------+
| Figure                   | r13      | r17      | r18      | r22      | r23      | r24      |
+==========================+==========+==========+==========+==========+==========+==========+
| die (mm2)                | 7.46     | 7.46     | 7.46     | 7.46     | 6.996    | 7.50     |
+--------------------------+----------+----------+----------+----------+----------+----------+
| setup before the ECO     | -0.729   | -0.267   | -0.414   | -0.529   | -0.401   | -0.418   |
| (ns)                     |          |          |          |          |          |          |
+--------------------------+----------+----------+----------+----------+----------+----------+
| hold before the ECO (ns) | -0.120   | -0.161   | -0.115   | -0.047   | -0.003   | -0.231   |
+--------------------------+----------+----------+----------+----------+----------+----------+
| final setup (ns)         | +0.067;  | +0.011;  | +0.040   | +0.047;  | -0.665   | +0.013;  |
|                          | sign-off | sign-off |          | sign-off |          | sign-off |
|                          | -0.144   | +0.010   |          | +0.046   |          | met      |
+--------------------------+----------+----------+----------+----------+----------+----------+
| final hold (ns)          | +0.025   | +0.027;  | +0.016   | +0.055;  | +0.030   | +0.053   |
|                          |          | sign-off |          | sign-off |          |          |
|                          |          | +0.018   |          | +0.055   |          |          |
+--------------------------+----------+----------+----------+----------+----------+----------+
| router violations        | 0        | 0        | 0        | 0        | 0        | 0        |
+--------------------------+----------+----------+----------+----------+----------+----------+
| control clock, latest    | -        | 5.33     | 4.94     | 3.89     | -        | -        |
| register, mid (ns)       |          |          |          |          |          |          |
+--------------------------+----------+----------+----------+----------+----------+----------+
| cells, final             | 42,670   | 41,370   | 42,816   | 42,855   | 41,054   | 44,040   |
+--------------------------+----------+----------+----------+----------+----------+----------+

4. Not checked
==============

Runs r14 to r16, r18 to r21 and r23 were judged on the flow's reports,
not by sign-off; r24 had sign-off's slack, clocks, electrical and DRC
checks only. The clock nets across the SRAM rows are still longer than the
tree builder plans, and no check holds them to a length. Which stage moved
the beam output registers' clock in r24 was not found.
