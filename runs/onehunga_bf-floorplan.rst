======================================
Top floorplan: derivation against plan
======================================

1. Derivation
=============

The floorplan script reads the lane outline from the lane abstract and the
SRAM size from its LEF, and builds the die from them. All x positions lie
on the 0.48 um site grid and all channel and lane edges on the 3.78 um row
grid, so every lane pin stays on a Metal2 or Metal4 track in all four
orientations (the script checks this and stops otherwise).

- Columns. The lanes of a row stand 24.96 um apart (52 sites, the most
  under 25 um), and the centre gap of the band is centred on that plain
  channel, so that it holds the pin fields within 80 um of both inner
  corners. The west SRAM column stands 60 um or more from the west edge,
  and the east column at the east edge, where a strip of rows would be too
  narrow to use. Where the gap and the columns need more width than the
  lanes, the lanes move east, and the strips beside them carry no rows.
- Rows. Each face pair is an MX row of SRAMs with its pins up, a channel of
  whole rows, and an R0 row with its pins down. Each SRAM row stands
  1.26 um off its channel, so that the channel's edge rails get their vias
  up (with the rows against the macro edge, pdngen left one rail on each
  edge unjoined, PDN-0257). Pairs stand back to back, 1 um or more apart,
  and the lanes stand 8 um or more from the band.
- SRAMs. Each SRAM is found by its cell and its instance name and mapped
  to its slot: kernel banks 0 to 3 to pair 1, plane A to pair 2, the
  element store to pair 3, plane B to pair 4 and kernel banks 4 to 7 to
  pair 5, with bank 0 upper left, 1 upper right, 2 lower left and 3 lower
  right. Element bank i thus sits on the side of lane i.

2. Result against the plan
==========================

The floorplan of run r10 (lane abstract of 879.36 x 1,054.62 um, 14-bit
lanes) is compared with the plan in the following table. Positions are in
um from the die's south-west corner.

+-----------------------+--------------------------+-------------------------------+
| Item                  | Plan                     | Layout                        |
+=======================+==========================+===============================+
| die                   | about 1,844 x 3,669      | 1,929.12 x 3,866.94           |
|                       | (6.77 mm2)               | (7.46 mm2)                    |
+-----------------------+--------------------------+-------------------------------+
| lane outline          | 879.36 x 1,024.38        | 879.36 x 1,054.62             |
+-----------------------+--------------------------+-------------------------------+
| lane columns          | x 60 and 964.4           | x 102.72 and 1,007.04         |
+-----------------------+--------------------------+-------------------------------+
| plain channel         | x 939.4 to 964.4         | x 982.08 to 1,007.04          |
+-----------------------+--------------------------+-------------------------------+
| band                  | y 1,034 to 2,634         | y 1,063.10 to 2,803.84        |
+-----------------------+--------------------------+-------------------------------+
| channels 1 to 5       | 80 each                  | 102.06, 109.62, 102.06,       |
|                       |                          | 117.18, 102.06                |
+-----------------------+--------------------------+-------------------------------+
| centre gap            | x 844.5 to 1,044.5       | x 844.48 to 1,144.64          |
+-----------------------+--------------------------+-------------------------------+
| west strip            | x 0 to 60                | x 0 to 60 at the band,        |
|                       |                          | 0 to 102.72 beside the lanes  |
+-----------------------+--------------------------+-------------------------------+
| north lanes           | from about y 2,644       | y 2,812.32 to 3,866.94        |
+-----------------------+--------------------------+-------------------------------+
| lane orientations     | R0, MY, MX, R180         | the same                      |
+-----------------------+--------------------------+-------------------------------+
| west pins             | at channel 3             | y 1,887 to 1,988, Metal3 and  |
|                       |                          | Metal5                        |
+-----------------------+--------------------------+-------------------------------+
| east pins             | at channel 4             | y 1,535 to 1,643              |
+-----------------------+--------------------------+-------------------------------+
| AXI pins              | north, above the strip   | x 0 to 102.72, Metal2 and     |
|                       |                          | Metal4                        |
+-----------------------+--------------------------+-------------------------------+

3. Deviations
=============

Each deviation and its reason:

- The lane outline comes from the lane flow, 30 um taller than planned.
- The centre gap is 300 um wide and the channels are 27 to 31 rows, because
  the planned band overflowed the global route and later netlists left the
  router open at the channel ends (the congestion and route records). The
  plane channels, which hold the crossbar and the drain, are the tallest.
- So the lanes move 42.72 um east, the strip beside them widens to
  102.72 um, and a strip of 42.72 um stands east of the east lanes. Both
  carry no rows. The plain channel keeps 24.96 um.
- The die is 7.46 mm2, above the 7.0 mm2 of the specification. Of the
  0.69 mm2 above the plan, about 0.12 mm2 come from the taller lanes,
  0.27 mm2 from the taller channels and 0.33 mm2 from the wider gap.
- Over the SRAMs the router also uses the gaps in their Metal4 between the
  supply stripes, which the SRAM's LEF leaves free; the plan counted
  Metal5 alone.

4. Power grid
=============

The top grid has rails of 0.44 um on Metal1 in every row, upright
TopMetal1 straps of 2.2 um and horizontal TopMetal2 straps of 5 um, both at
a pitch of 75.6 um, with vias from Metal1 to TopMetal1 at every crossing.
TopMetal2 carries the supply pins and runs over the lanes, whose TopMetal1
pins it joins by vias alone. Over each SRAM, Metal5 straps of 2 um at a
pitch of 40 um cross the macro's Metal4 supply stripes (VDD!, VDDARRAY!
and VSS!) and reach up to TopMetal1. The TopMetal1 straps were 5 um wide
at first, and their via stacks took ten tracks of each lower layer at
every rail; at 2.2 um they take five.
