=====================================
Top runs r1 to r6: first routed layouts
=====================================

1. Runs
=======

The top was routed six times while its RTL and the lane abstract still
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

The figures of r1, r5 and r6 are compared in the following table. Slacks
are the worst over the slow and fast corners with 5% derates and the setup
and hold uncertainty, on the flow's own extraction at the end.

+-----------------------------+------------+------------+------------+
| Figure                      | r1         | r5         | r6         |
+=============================+============+============+============+
| die (um)                    | 1,929.12 x | 1,929.12 x | 1,929.12 x |
|                             | 4,267.62   | 3,821.58   | 3,821.58   |
+-----------------------------+------------+------------+------------+
| setup at global route (ns)  | -4.378     | -4.018     | -6.088     |
+-----------------------------+------------+------------+------------+
| hold at global route (ns)   | -0.120     | -0.061     | -0.064     |
+-----------------------------+------------+------------+------------+
| gcell edges over their free | 62         | 53         | 0          |
| tracks                      |            |            |            |
+-----------------------------+------------+------------+------------+
| router violations           | 43         | 0          | 0          |
+-----------------------------+------------+------------+------------+
| antenna violations          | 177        | 0          | 0          |
+-----------------------------+------------+------------+------------+
| route stage (s)             | 934        | 2,010      | 355        |
+-----------------------------+------------+------------+------------+
| final setup (ns)            | not run    | -5.963     | -5.892     |
+-----------------------------+------------+------------+------------+
| final setup without         | not run    | -0.998     | met        |
| axi_rst_n (ns)              |            |            |            |
+-----------------------------+------------+------------+------------+
| final hold (ns)             | not run    | +0.019     | +0.044     |
+-----------------------------+------------+------------+------------+
| worst SRAM read path (ns)   | +0.37 at   | +0.045     | +0.049     |
|                             | the tree   |            |            |
+-----------------------------+------------+------------+------------+
| latest register clock (ns)  | 3.72, the  | 4.43       | 4.55       |
|                             | builder's  |            |            |
+-----------------------------+------------+------------+------------+
| cells, final (no fill)      | 41,788 at  | 40,209     | 40,065     |
|                             | global     |            |            |
|                             | route      |            |            |
+-----------------------------+------------+------------+------------+
| cell area, final (um2)      | 783,523 at | 763,897    | 764,597    |
|                             | global     |            |            |
|                             | route      |            |            |
+-----------------------------+------------+------------+------------+

The latest register clock of r5 and r6 is read with the lanes' inner tree
and the late derate. The final setup of r5 and r6 was timed with the
control reset at 5.0 ns. In r5, 121 ends missed; beside those from
axi_rst_n, the worst were these::

   7   -0.998  u_beam_output.read_pointer_q -> u_beam_output.beam_data
   6   -0.704  u_kernel_store.port_bank_q -> u_kernel_store.g_bank
   2   -0.621  u_pass_sequencer.u_coefficients.axis_q -> ...multiplicand_q
  15   -0.438  u_transpose_buffer.u_plane_a.command_column_q -> ...g_bank

In r6 only 73 ends miss, all from axi_rst_n: the three AXI ready outputs
(-5.89 ns) and 70 control registers (-0.96 to -1.29 ns), which the port
reaches through the test bypass of its synchronizer (section 4). In shift
mode r6 met hold (+0.050 ns) and missed setup only on paths from the reset
ports through the bypass to the AXI ready outputs (-1.51 ns); the shift
constraints now hold both resets inactive, as the tester does.

The static IR drop of the top's own cells in r6 is 0.45% on VDD and
0.75% on VSS at the slow corner, with the grid fed over its TopMetal2
straps and inputs at an activity of 0.1 (top cells 56 mW). The flow's tool puts each lane's 103 mW on the
lane pin nearest the lane's centre, which shows 9.5% there; that figure
stands for no real current path and needs the lane's own grid.

4. Open items
=============

- The AXI outputs depend on the control reset without a register, and
  the reset changes on clk edges, so they have half a control cycle less
  their 5.6 ns budget (0.46 ns). That needs the RTL.
- The test bypass of reset_sync is built by synthesis as a glitch-free
  choice with a consensus term, through which the timer follows a reset
  port to every register that the reset reaches. The constraints declare
  the paths to reset pins false; those to data pins and outputs remain. A
  mux cell instantiated in the wrapper would let the case analysis cut
  them.
- In r5 the buffer behind each SRAM drives 17 group buffers, above the
  fanout limit of 8 (20 ends in the limits report); the tree of eights of
  the SRAM clock record replaces it from r6 on.
- The die is 7.37 mm2, above the 7.0 mm2 of the specification.
- Not run: sign-off (beyond the early check, which fails only on port
  entries that the sign-off configuration lacks), the GDS's DRC and LVS,
  and the strict antenna deck. The GDS of r6 was merged with the lanes'
  GDS (105 MB) but not checked.
