===============================================
Top runs p1 to p9: congestion of the first band
===============================================

1. Runs
=======

The first placement of the top (p1) used the band as first planned:
channels of 21 rows (79.38 um), a centre gap of 200 um, TopMetal1 straps
5 um wide and global route reserves of 0.65, 0.5, 0.15 and 0.15 on Metal2
to Metal5. It placed the RTL of 06:53 (23,167 cells, 6,949 flops before
scan) against a lane abstract of 879.36 x 1,364.58 um. The runs p2 to p9
are each a floorplan, a placement and a trial global route on one fixed
netlist (the RTL of 07:12, 23,399 cells and 7,001 flops) and one fixed
lane abstract (879.36 x 1,292.76 um), so that they differ only in the
settings named. Every placement took 20 to 50 s at 4 threads.

2. Cause
========

The global route of p1 overflowed on 10% of the die, up to 3.8 times the
free tracks. Its congestion report, summed by region, shows that the
upright tracks run out, in the centre gap, in the west strip and over the
SRAMs, whose Metal4 has gaps between its supply stripes that the router
takes::

   centre gap   vertical    29,017      west strip   vertical   17,834
   channel      horizontal  20,912      beside lanes vertical   11,396
   over SRAMs   vertical     6,484

In p1, between 830 and 1,190 nets cross each SRAM row of the band, where
the plan counted about 400 for the centre gap. Each row can be crossed only in the
centre gap, in the west strip and in the Metal4 gaps over the SRAMs. The
reserves cut the free tracks by a further third on Metal2 and half on
Metal3, and the TopMetal1 straps, 5 um wide, dropped a via stack on every
rail they crossed, which took ten tracks on each lower layer under each
strap. Cells also filled the west strip beside the lanes, far from their
loads.

3. Fixes
========

The fixes were tried one at a time; the global route overflow that each
left is listed in the following table. Overflow is counted against the
reserved capacity, over all layers, after the router's own repair rounds.

+-----+--------------------------------------------+-----------+----------+
| Run | Change against p1, then against p2         | Overflow  | Die (mm2)|
+=====+============================================+===========+==========+
| p1  | first settings                             | 92,157    | 7.76     |
+-----+--------------------------------------------+-----------+----------+
| p2  | reserves 0.3, 0.2, 0.1, 0.1; TopMetal1     | 30,292    | 7.76     |
|     | straps 2.2 um; no cells beside the lanes   |           |          |
+-----+--------------------------------------------+-----------+----------+
| p3  | named cells of each unit fenced to their   | worse     | 7.76     |
|     | channel                                    |           |          |
+-----+--------------------------------------------+-----------+----------+
| p4  | channels of 25 rows                        | 14,798    | 7.90     |
+-----+--------------------------------------------+-----------+----------+
| p5  | centre gap 300 um                          | 7,818     | 8.12     |
+-----+--------------------------------------------+-----------+----------+
| p6  | channels of 25 rows, gap 250 um            | 8,618     | 8.05     |
+-----+--------------------------------------------+-----------+----------+
| p7  | channels of 25 rows, gap 300 um            | 5,219     | 8.26     |
+-----+--------------------------------------------+-----------+----------+
| p8  | as p7, channel ends at the gap at 40%      | 5,349     | 8.26     |
|     | density                                    |           |          |
+-----+--------------------------------------------+-----------+----------+
| p9  | channels of 27 rows, gap 300 um            | 4,006     | 8.33     |
+-----+--------------------------------------------+-----------+----------+

The fence of p3 held only the cells that kept their names (flops and
clock gates), so the rest followed them apart: TNS after placement went from
-38.5 ns to -168.8 ns and the congested share of the die from 10% to 28%.
It was dropped, and the placer keeps every unit at its banks unaided (each
channel is 40% to 70% full after placement). The lower density at the
channel ends of p8 changed nothing beyond noise and was dropped too.

The flow took p7, the reserves of p2 and the blocked strips. With later
RTL (14-bit lanes) the route of channel 4 still failed at its east half,
where 504 nets must leave past the centre gap against 403 tracks::

   [WARNING GRT-1285] 504 nets must cross the edge of the area from
   (1144.8, 1512.0) to (1929.1, 1620.0) um, but at these settings the
   router counts 403 tracks across it

So the channels now differ: the two plane channels, which hold the
crossbar slices and the drain, get 27 and 29 rows, the element channel 25,
and the kernel channels 23. Metal3 and Metal5 reserves went to 0.15 and
0.05, and the rows under the strips beside the lanes were removed, so that
no rail vias stand in the AXI tracks. The global route then closed with 25
to 36 gcell edges over their free tracks, against 257 before, and with
none in r6 (the route record).

The netlist of r7 did not route at those rows: the router stopped with
violations where the channels meet the centre gap, also at a placement
density of 0.55. Every channel then got two to four more rows (27, 29,
27, 31 and 27) and the density stayed at 0.55, and r9 and r10 routed
clean (the route record).

A die within the specification's 7.0 mm2 was tried before that (p10, on the
netlist of r6): a gap of 214.72 um, which the lanes' span allows without
moving them, and channels of 21 to 27 rows, 6.98 mm2 in all. Its trial
route left 2,014 gcell edges short of free tracks on 6% of the die, where
the floorplan of r6 (7.37 mm2) left none, so the larger die stayed::

   p10: 9,333 tracks over the reserved capacity, 2,014 edges short
   r6:    180 tracks over the reserved capacity, all within free tracks

4. Not checked
==============

The overflow figures are the router's estimate on placements without a
clock tree. The die of every run is above the 7.0 mm2 of the
specification; the lane outline, which sets it, was 26% taller than
planned at the time.
