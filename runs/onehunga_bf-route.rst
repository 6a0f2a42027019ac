========================================
Top runs r1 to r12: first routed layouts
========================================

1. Runs
=======

The top was routed twelve times while its RTL and the lane abstract still
changed. The band had channels of 25 rows and a centre gap of 300 um from
r1 on (the congestion record). Each run and what changed before it are
listed in the following table.

+-----+------------------------------------------------+------------------------+
| Run | Change                                         | Inputs                 |
+=====+================================================+========================+
| r1  | SRAM clock pins on the common net of their     | RTL of 07:24, 16-bit   |
|     | capture registers                              | lanes 879.36 x 1,285.2 |
+-----+------------------------------------------------+------------------------+
| r2  | rows removed from the strips beside the lanes  | RTL of 07:58, 14-bit   |
|     |                                                | lanes 879.36 x 1,058.4 |
+-----+------------------------------------------------+------------------------+
| r3  | lane diodes only on nets over 150 um           | as r2                  |
+-----+------------------------------------------------+------------------------+
| r4  | channels of 23 to 29 rows by their load;       | as r2                  |
|     | reserves 0.3, 0.15, 0.1, 0.05                  |                        |
+-----+------------------------------------------------+------------------------+
| r5  | each SRAM with its registers on a small tree   | as r2                  |
|     | of its own; clock trunks on Metal4 and Metal5  |                        |
+-----+------------------------------------------------+------------------------+
| r6  | SRAM trees of eights; reset synchronizers      | netlist synthesized at |
|     | beside their pins; control reset at 5.0 ns;    | 09:07, lanes as r2     |
|     | repair on extracted routes                     |                        |
+-----+------------------------------------------------+------------------------+
| r7  | none                                           | RTL of 09:36 with the  |
|     |                                                | reset bypass as a mux  |
|     |                                                | cell                   |
+-----+------------------------------------------------+------------------------+
| r8  | placement density 0.55                         | as r7                  |
+-----+------------------------------------------------+------------------------+
| r9  | channels of 27, 29, 27, 31 and 27 rows         | as r7                  |
+-----+------------------------------------------------+------------------------+
| r10 | none                                           | RTL of 10:24 (b8fec70),|
|     |                                                | lanes 879.36 x 1,054.62|
+-----+------------------------------------------------+------------------------+
| r11 | SRAM clock pin on the root of its registers'   | as r10                 |
|     | tree, one buffer less before them              |                        |
+-----+------------------------------------------------+------------------------+
| r12 | only the capture registers on the SRAM's tree, | as r10                 |
|     | which joins the SRAM's leaf                    |                        |
+-----+------------------------------------------------+------------------------+

2. Causes and fixes
===================

r1 routed to 43 shorts and 177 antenna violations in 934 s. Four shorts
joined AXI pins to VDD at the north edge, where a rail via stack of the
TopMetal1 strap in the west strip met the pins::

   violation type: Short
     srcs: net:axi_wdata[29] net:VDD
     bbox = (57.0200, 4267.4750) - (57.2200, 4267.6200) on Layer Metal2

The strips beside the lanes carry no cells, so from r2 on they carry no
rows either, and no rail vias. The antenna violations were on nets into
hold buffers that repair added after the diodes; the route stage now
checks and repairs antennas again on the drawn wires.

r2 put 938 diodes beside the lane pins, which stand 153 to a lane on
every track of 73 um at the inner corner. The router's violations rose
from 46,715 to 118,022 in its second round, around the pin fields of the
south lanes, and the run was stopped. In r3 only nets longer than 150 um
get diodes (423), and the pin registers beside the lanes drive the rest.

r3 stopped at global route, on the east half of channel 4::

   [WARNING GRT-1285] 504 nets must cross the edge of the area from
   (1144.8, 1512.0) to (1929.1, 1620.0) um, but at these settings the
   router counts 403 tracks across it

r4 gave the plane channels more rows and lowered the reserves, and its
global route closed with 36 gcell edges over their free tracks. But the
latest register clock moved from 4.95 ns at placement to 7.54 ns on the
global routes, because the SRAM clock pins of r1 hung on trunk nets that
the router then led through the crowded gap (the SRAM clock record). Hold
repair added 5,972 buffers, TNS went to -250 ns, the router's violations
rose to 116,705, and the run was stopped. r5 builds the SRAM trees of the
SRAM clock record instead, and routed clean: 0 router violations after
about 20 rounds (24,890 after the first), one antenna round, and 0
antenna violations, in 2,010 s.

From r7 on the RTL held the reset bypass in a mux cell, which cut the
paths of section 4 and left only the AXI ready outputs and the control
reset's synchronizer input failing. But r7's netlist did not route at the
floorplan of r6: the router stopped after a start that left 24,553
violations, most of them where the channels meet the centre gap. A lower
placement density (r8) brought the first rounds down from 51,344 to
12,624, but the route still stopped at 1,644, all at the east end of
channel 5. With two to four more rows in every channel (r9, 7.46 mm2) the
global route ended with every gcell edge within its free tracks, and the
router closed in 573 s. r10 is the same floorplan on the RTL that
pipelines the top's long paths.

In r5 the control reset port got the AXI input budget of 5.0 ns that the
specification's limits give every axi_* port, which left its synchronizer
1.85 ns short, since the placer had drawn the first stage away from its
pin towards its loads. From r6 on both
synchronizers are held within 40 um of their pins. r6 also repairs on the
extracted routes before fill, which closed every other path (section 3),
and its global route ended with all gcell edges within their free tracks::

   [INFO GRT-9010] 136 gcell edges exceed the adjusted capacity by 143
   tracks; all have free tracks.
   [INFO RCX-0910] Routed: setup slack -5.892, total -112.799, hold slack
   -0.011, pins at or over limits 32.
   [INFO RCX-0911] Round 1 kept: setup slack -5.892, total -101.547, hold
   slack 0.044, pins at or over limits 1.

3. Results
==========

The figures of r1, r6, r10 and r12 are compared in the following table.
Slacks are the worst over the slow and fast corners with 5% derates and
the setup and hold uncertainty, on the flow's own extraction at the end.

+-----------------------------+------------+------------+------------+------------+
| Figure                      | r1         | r6         | r10        | r12        |
+=============================+============+============+============+============+
| die (um)                    | 1,929.12 x | 1,929.12 x | 1,929.12 x | 1,929.12 x |
|                             | 4,267.62   | 3,821.58   | 3,866.94   | 3,866.94   |
+-----------------------------+------------+------------+------------+------------+
| setup after placement (ns)  | -3.96      | -6.30      | +0.191     | +0.191     |
+-----------------------------+------------+------------+------------+------------+
| setup at global route (ns)  | -4.378     | -6.088     | -0.226     | -0.296     |
+-----------------------------+------------+------------+------------+------------+
| hold at global route (ns)   | -0.120     | -0.064     | -0.125     | -0.234     |
+-----------------------------+------------+------------+------------+------------+
| gcell edges over their free | 62         | 0          | 0          | 0          |
| tracks                      |            |            |            |            |
+-----------------------------+------------+------------+------------+------------+
| router violations           | 43         | 0          | 0          | 0          |
+-----------------------------+------------+------------+------------+------------+
| antenna violations          | 177        | 0          | 0          | 0          |
+-----------------------------+------------+------------+------------+------------+
| route stage (s)             | 934        | 355        | 609        | 398        |
+-----------------------------+------------+------------+------------+------------+
| final setup (ns)            | not run    | -5.892     | -0.189     | +0.015     |
+-----------------------------+------------+------------+------------+------------+
| final hold (ns)             | not run    | +0.044     | +0.050     | -0.038     |
+-----------------------------+------------+------------+------------+------------+
| shift setup, hold (ns)      | not run    | -1.512,    | +16.855,   | +16.658,   |
|                             |            | +0.050     | +0.050     | +0.043     |
+-----------------------------+------------+------------+------------+------------+
| worst SRAM read path (ns)   | +0.37 at   | +0.049     | +0.642     | +0.617     |
|                             | the tree   |            |            |            |
+-----------------------------+------------+------------+------------+------------+
| latest register clock (ns)  | 3.72, the  | 4.55       | 5.11       | 4.66       |
|                             | builder's  |            |            |            |
+-----------------------------+------------+------------+------------+------------+
| cells, final (no fill)      | 41,788 at  | 40,065     | 40,855     | 42,315     |
|                             | global     |            |            |            |
|                             | route      |            |            |            |
+-----------------------------+------------+------------+------------+------------+
| cell area, final (um2)      | 783,523 at | 764,597    | 783,173    | 802,059    |
|                             | global     |            |            |            |
|                             | route      |            |            |            |
+-----------------------------+------------+------------+------------+------------+

The latest register clock of r6 to r12 is read with the lanes' inner tree
and the late derate. r6 to r12 were timed with the control reset at
5.0 ns. In r6 the 73 ends that missed all came from axi_rst_n, through
the synthesized bypass of section 4. In r10 one end missed::

   1   -0.189  axi_rst_n -> u_ctl_reset.stage1_q

Hold repair had put three buffers (0.52 ns) on that input, since the
first stage is clocked 0.26 ns before the mean arrival that the port
counts from, and the 5.0 ns budget leaves about 1 ns for the path. The
latest register clock of r10, 5.11 ns, was on the SRAM registers behind
their own tree. r11 took one buffer out of that tree (5.07 ns routed), but
its shift mode missed hold on the beam and AXI read outputs by 0.43 ns,
because the SRAM registers behind their trees pulled the mean arrival
1.2 ns past the output registers (the SRAM clock record). r12 keeps only
the capture registers behind the SRAMs' trees: setup meets in both modes,
shift hold too, and one end misses hold at the fast corner by 0.038 ns,
again the control reset's synchronizer input, whose setup has 0.069 ns.

The static IR drop of the top's own cells in r12 is 0.51% on VDD and
0.33% on VSS at the slow corner, with the grid fed over its TopMetal2
straps and inputs at an activity of 0.1 (top cells 43 mW). The flow's
tool puts each lane's 97 mW (the lane run's own figure) on the lane pin
nearest the lane's centre, which shows 8.9% there; that figure stands for
no real current path and needs the lane's own grid.

4. Open items
=============

- Up to r6 the AXI ready outputs depended on the control reset without a
  register, which changes on clk edges, so they had 0.46 ns of their
  budget; and synthesis built the test bypass of reset_sync as a
  glitch-free choice whose consensus term carried a reset port to every
  register the reset reaches. The RTL of r7 and r10 mends both (a mux cell
  in the wrapper, ready outputs from ctl_clk registers), and the false path
  that the constraints had for the bypass was dropped.
- The control reset's synchronizer input is held between a 5.0 ns input
  budget on clk and hold at the fast corner: -0.038 ns of hold in r12
  with 0.069 ns of setup.
- r11 and r12 are runs of the flow in a scratch folder on the netlist of
  r10; the make targets in the shared build folder were run by CI and
  others at the same time.
- In r5 the buffer behind each SRAM drives 17 group buffers, above the
  fanout limit of 8; the tree of eights replaces it from r6 on.
- The die is 7.46 mm2, above the 7.0 mm2 of the specification.
- Not run: sign-off beyond the early check, the GDS's DRC and LVS, and the
  strict antenna deck. The GDS of r12 was merged with the lanes' GDS
  (111 MB) but not checked.
