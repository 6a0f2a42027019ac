==========================================
Top run r34: nets across the SRAM rows
==========================================

1. Counting
===========

The routed top of run r34 was read by scripts/row_crossings.tcl
(``make row-crossings``), which counts for each SRAM row of the band the
nets that cross it and the upright tracks that can carry them. The rows are
found from the band regions of the floorplan (section 8 of the datasheet).
The two SRAM rows that stand back to back between two channels make one
row here, since a net that crosses one crosses both, so the band has six
rows with the outer rows against the lanes.

A net crosses a row at the middle when its pins lie on both sides of the
row's middle line, and through when they lie at or beyond both faces of
the row. A pin stands at the centre of its shapes, and the SRAM's
signal pins lie within 0.26 um of its face. Supply nets are left out.
Clock nets are those of clock type (the tree and the clock plan) or those
that reach a clock pin of the slow libraries. The 20 nets that tie off the
SRAM's test clock are counted as signal nets.

The tracks are those of Metal2 and Metal4, the vertical layers among the
signal layers, on the database's grid of 0.48 um. A track counts when a
wire on it, with its spacing, meets no supply wire or via over the whole
height of the row and stays clear of every block. The ratio is the signal
and clock nets at the middle over these tracks.

2. Result
=========

The rows of run r34 are listed from the north in the following table. The
SRAMs are named as in section 3 of the datasheet, and y is from the south
edge of the die.

+-----+--------------------+-----------------+-----------------------+--------+---------+-------+--------+-------+
| Row | Between            | SRAMs           | y (um)                | Middle | Through | Clock | Tracks | Ratio |
+=====+====================+=================+=======================+========+=========+=======+========+=======+
| 1   | north lanes,       | K0, K1          | 2,662.38 to 2,781.16  | 422    | 14      | 14    | 968    | 0.45  |
|     | channel 1          |                 |                       |        |         |       |        |       |
+-----+--------------------+-----------------+-----------------------+--------+---------+-------+--------+-------+
| 2   | channels 1 and 2   | K2 to K5        | 2,322.18 to 2,561.58  | 606    | 341     | 32    | 968    | 0.66  |
+-----+--------------------+-----------------+-----------------------+--------+---------+-------+--------+-------+
| 3   | channels 2 and 3   | K6, K7, E0, E1  | 1,989.54 to 2,228.94  | 420    | 214     | 23    | 968    | 0.46  |
+-----+--------------------+-----------------+-----------------------+--------+---------+-------+--------+-------+
| 4   | channels 3 and 4   | E2, E3, T4, T5  | 1,649.34 to 1,888.74  | 567    | 258     | 32    | 968    | 0.62  |
+-----+--------------------+-----------------+-----------------------+--------+---------+-------+--------+-------+
| 5   | channels 4 and 5   | T0, T1, T6, T7  | 1,286.46 to 1,525.86  | 504    | 242     | 12    | 968    | 0.53  |
+-----+--------------------+-----------------+-----------------------+--------+---------+-------+--------+-------+
| 6   | channel 5,         | T2, T3          | 1,059.32 to 1,178.10  | 302    | 0       | 23    | 968    | 0.34  |
|     | south lanes        |                 |                       |        |         |       |        |       |
+-----+--------------------+-----------------+-----------------------+--------+---------+-------+--------+-------+

Every row has the same 968 tracks. The centre gap holds 758 of them and
the west strip 210, and the via stacks under the TopMetal1 straps take 26
tracks of each layer in the gap and 11 in the strip. No track crosses an
SRAM. The macro's Metal2 is covered by its obstructions, and its Metal4 by
obstructions and supply pins that leave no gap wider than 0.26 um over its
height. The floorplan and congestion records of the earlier runs took
the gaps in the SRAM's Metal4 as open to the router, which they are not. The report gives the tracks of each opening::

   row  between                         y1        y2  middle through  clock  tracks   over  ratio
   2    channel 1, channel 2       2322.18   2561.58     606     341     32     968      0   0.66

   2    west strip                                                     0.00    56.16  Metal2   116   105  Metal4   116   105
   2    centre gap                                                   840.64  1035.20  Metal2   405   379  Metal4   405   379
   6    over u_transpose_buffer.u_plane_a.g_bank[2].u_sram.u_macro    56.16   840.64  Metal2  1634     0  Metal4  1634     0

3. Modules
==========

Each crossing net is given the module of its driver. A net that a buffer
or an unnamed gate drives takes the module from which most of that cell's
inputs come, traced back to the first named cell. The largest modules at
the middle of each row are listed in the following table, with the nets
through the row in brackets.

+-----+------------------------------------------------------------------------------+
| Row | Modules (nets at the middle, through)                                        |
+=====+==============================================================================+
| 1   | ports 88 (1), g_lane[0].u_port 60 (0), g_lane[1].u_port 59 (0),              |
|     | u_control_regs 44 (12), u_lane0 37 (0), u_lane1 37 (0)                       |
+-----+------------------------------------------------------------------------------+
| 2   | u_kernel_store 162 (78), u_control_regs 129 (59), u_pass_sequencer 92 (50),  |
|     | u_lane0 33 (30), u_lane1 33 (32)                                             |
+-----+------------------------------------------------------------------------------+
| 3   | u_pass_sequencer 146 (54), u_control_regs 47 (1), u_lane0 33 (23),           |
|     | u_lane1 33 (26), u_kernel_feed 29 (23)                                       |
+-----+------------------------------------------------------------------------------+
| 4   | u_transpose_buffer.u_plane_b 158 (12), u_transpose_buffer.u_plane_a 65 (13), |
|     | u_element_feed 62 (17), u_beam_output 62 (58), u_pass_sequencer 61 (45)      |
+-----+------------------------------------------------------------------------------+
| 5   | u_transpose_buffer.u_plane_b 100 (0), u_transpose_buffer.u_plane_a 77 (58),  |
|     | u_element_feed 56 (52), u_pass_sequencer 51 (51), u_lane3 46 (15)            |
+-----+------------------------------------------------------------------------------+
| 6   | g_lane[3].u_port 56 (0), g_lane[2].u_port 54 (0),                            |
|     | u_transpose_buffer.u_plane_a 52 (0), u_lane2 37 (0), u_lane3 37 (0)          |
+-----+------------------------------------------------------------------------------+

The outer rows are crossed almost only beside them. The lane pin buffers
stand in the centre gap in front of the pin fields, within the height of
rows 1 and 6, and the lane port registers (about 80 named cells of each
``g_lane[i].u_port`` in the gap) drive them from beside the same row. The
lanes' outputs leave from these buffers down the gap, and in row 6 the
stream of plane A runs from channel 5 to the buffers of the south lanes
(52 nets). In row 1 the AXI inputs enter at the north pins, take their
port buffers in the west strip beside the row and run to
``u_control_regs`` in channel 1. Only 14 signal nets go through row 1.
Twelve of ``u_control_regs`` and one of the clock divider run to the
output buffers of the north pins, which stand in the west strip just above
the band, and the test mode input runs to the north lanes.

Row 2 is the most crossed, because the kernel store and the registers are
split across it. ``u_kernel_store`` has 1,125 named cells in channel 1 and
986 in channel 2. Its port registers for write data and address stand in
channel 1 and feed all eight banks, and the banks of rows 2 and 3 that
face channel 2 (K4 to K7) are reached only through the row.
``u_control_regs`` sits in channel 1 (314 named cells) and down the west
strip beside rows 2 and 3 (189), and its coefficient and bin words are
read by the coefficient unit of the pass sequencer in channel 2 (391 named
cells). Its registers in the strip beside row 3 also give most of its 47
nets there.

Row 3 is crossed mainly by the pass sequencer, whose named cells stand
mostly in the centre gap beside that row (357 of them). From there it
sends the lane configuration words, its timers and its row bases up and
down the gap to the lane ports and the channels. The kernel broadcast from
``u_kernel_feed`` (30 cells in the gap beside row 2) crosses rows 2 to 6
on its way to the lane ports, as the floorplan intends.

In row 4, 107 of the 158 nets of plane B have both ends in the centre gap
beside the row. Of its named cells 301 stand in the gap, most of them
beside rows 4 and 5, outside its channel. Its second hold registers and
the read words of its banks run there. The beam output is split across the
row, with 266 named cells in channel 3 and 664 in channel 4, and 55 nets
join the two halves. The floorplan puts all of it in channel 4, beside its
pins on the east edge. In row 5, 99 of the 100 nets of plane B again stay
in the gap beside the row (its ``g_hold`` registers and column commands),
while 51 nets of plane A run from its 1,555 named cells in channel 5 to
its 64 in channel 4.

The constants that cross the rows (71 nets at the middles in all) come
from one tie-high and one tie-low cell whose nets the flow's repair
buffered into trees across the band.

4. Failure
==========

On a copy of the r34 database with its 20 SRAMs removed, the session
ends with exit status 1, the target fails, and the report holds only this
line::

   ROW CROSSINGS FAIL: no instance of RM_IHPSG13_1P_256x64_c2_bm_bist in /var/cache/onehunga-build/rows/bad/no_srams.odb

It stops in the same way when the band regions, the centre gap or the
west strip, the track grid of a vertical layer, the supply wires or any
row cannot be found, or when an SRAM lies in no row.

5. Not counted
==============

The count uses pin positions, not the routed wires of r34, so a net that
detours past a row's end or runs through the gap without a pin beyond
the middle line is missed. Nets that pass along the gap inside one row,
the pin access of the gap's own cells and the horizontal tracks were not
counted. The tracks are counted before the global route's reserves of 0.3
on Metal2 and 0.1 on Metal4, which leave about 775 of the 968, against
which row 2 stands at 0.82. TopMetal1 carries only the supply and was not
counted. The lanes' own routing and the wires over the lanes were not
examined.
