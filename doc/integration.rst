===============================
Onehunga-BF integration notes
===============================

1. Block
========

Onehunga-BF is delivered as one hard block, ``onehunga_bf``, with four
instances of the hardened lane partition ``lane`` inside it. The block
takes the element stream from the channelizer on its west edge, sends the
beam stream to the detection block on its east edge, and is controlled
over AXI4-Lite from the north. The ports and their behaviour are given in
the interface description, and the numbers that set the layout in the
datasheet (sections 7 to 11).

The figures below come from the layouts that sign-off judged: top run r51
(sign-off run top-full8), built by the flow of commit d43f6cf, and lane
run r13 (sign-off run lane-full4). Both levels pass sign-off, at the
release bars as well (sign-off runs top-release3 and lane-release2, with
the same figures), and the die of 6.995 mm2 is within the specification's
7.0 mm2. The project's own checks on top run r51 with lane run r13 pass,
the lane port budgets included, which have no fault at either corner. The
clock across both levels (section 5) and the flat hold of ``axi_rst_n``
(section 9) meet the specification. ``make handoff`` collects the views of
these layouts (section 8).

2. Outline and pins
===================

The outline of top run r51 is 1,819.68 um wide and 3,844.26 um high
(6.995 mm2), with its origin at the lower-left corner. Every signal pin is
a 0.20 x 0.72 um shape on the die edge. The pins are placed by side as
given in the following table.

+-------+----------------------------------------+------+-----------------------+-------------------------+
| Side  | Ports                                  | Pins | Layers                | Span along the edge     |
+=======+========================================+======+=======================+=========================+
| west  | clk, rst_n, axi_rst_n, test_mode,      | 112  | Metal3 (71),          | y 1,897.98 to           |
|       | scan_en, scan_in, scan_out, elem_*     |      | Metal5 (41)           | 1,995.42 um             |
+-------+----------------------------------------+------+-----------------------+-------------------------+
| east  | beam_*                                 | 78   | Metal3 (57),          | y 1,551.06 to           |
|       |                                        |      | Metal5 (21)           | 1,655.22 um             |
+-------+----------------------------------------+------+-----------------------+-------------------------+
| north | axi_* except axi_rst_n, ctl_phase      | 115  | Metal2 (57),          | x 0.48 to 55.20 um      |
|       |                                        |      | Metal4 (58)           |                         |
+-------+----------------------------------------+------+-----------------------+-------------------------+

The clock pin ``clk`` is on Metal3 at y 1,988.70 um. The south edge has no
pins. The west and east spans face channels 3 and 4 of the band, and the
north span ends at x 55.20 um, clear of the lanes, which start at
x 56.16 um.

3. Layers and keep-outs
=======================

The block uses every routing layer of the kit. Signals run on Metal2 to
Metal5, and the grid on Metal1, TopMetal1 and TopMetal2. The use of each
layer is given in the following table, with the signal wire lengths of
sign-off run top-full8.

+-----------+----------------------------------------------------+------------------------+
| Layer     | Use in the block                                   | Over the outline       |
+===========+====================================================+========================+
| Metal1    | cell rails (0.44 um), no signal wire               | closed                 |
+-----------+----------------------------------------------------+------------------------+
| Metal2    | signals (0.712 m), north pins                      | closed                 |
+-----------+----------------------------------------------------+------------------------+
| Metal3    | signals (1.340 m), west and east pins              | closed                 |
+-----------+----------------------------------------------------+------------------------+
| Metal4    | signals (0.871 m), north pins, SRAM supply pins    | closed                 |
+-----------+----------------------------------------------------+------------------------+
| Metal5    | signals (1.373 m), west and east pins, via pads of | closed                 |
|           | the SRAM supply stacks                             |                        |
+-----------+----------------------------------------------------+------------------------+
| TopMetal1 | grid straps (2.2 um), the lanes' own straps        | closed                 |
+-----------+----------------------------------------------------+------------------------+
| TopMetal2 | VDD and VSS straps (5.0 um), the supply pins       | free between straps    |
+-----------+----------------------------------------------------+------------------------+

The lanes obstruct Metal1 to TopMetal1 over their whole outline, and the
SRAMs obstruct Metal1 to Metal4. The chip therefore places no cell inside
the outline and routes no wire across it below TopMetal2. On TopMetal2 the
block holds nothing but its straps, which leave 32.8 um free in every
37.8 um, and 9.6 um or more beside the six straps of section 4 that lie
between them, so chip wires may cross there at the kit's spacing from the
straps. The pins are reached from outside the outline on their own
layers.

Inside the outline, rows are cut 2.0 um in x and 1.4 um in y around every
SRAM and lane. In top run r51 the plain channel between the lanes
(x 935.52 to 940.32 um, 4.80 um wide) and the strip beside the lanes at
the west edge (x 0 to 56.16 um) hold no rows and carry wires only.

The east column of lanes and SRAMs ends at the east edge with no strip
beside it. The SRAM's N-well reaches 0.225 um past its outline, and so
past the die beside each SRAM of that column. The chip must therefore
keep 2.4 um beside the east edge clear of its own cells and N-well.

4. Power
========

The supply pins are the TopMetal2 straps, 57 for VDD and 51 for VSS,
each 5.0 um wide and running the full width of the die. Each net has a
75.6 um pitch, with VSS centred at y = 20.0 + 75.6k um and VDD at
y = 57.8 + 75.6k um (k = 0 to 50). Six more VDD straps, at y = 1172.0,
1320.0, 1667.0, 2227.0, 2345.0 and 2685.0 um, cross the periphery band of
the SRAMs in the rows that no strap of the pitch crosses there. The chip's grid joins the straps on
TopMetal2. The final DEF also marks the ends of Metal1 rails and
TopMetal1 straps at the die edge as pin shapes. They are ends
of the block's own grid and are not meant as supply points.

Inside, the straps feed TopMetal1 straps of 2.2 um at a 75.6 um pitch,
with VSS centred at x = 10.0 + 75.6k um and VDD at x = 47.8 + 75.6k um
(k = 0 to 23). They run over the channels and the centre gap and stop
about 8 um short of each SRAM, the pair in the west strip runs the full
height, and they feed the Metal1 rails of the cells. Stacked vias join
each SRAM's Metal4 supply pins to the TopMetal2 straps that cross the
macro, so the top lays no supply strap on Metal2 to Metal5. The VDD!
pins cover only the band within 38.825 um of an SRAM's pin edge, and the
six straps above join them where no strap of the pitch does. The SRAMs'
VDDARRAY! pins are on VDD. Each
lane brings its own grid on Metal5 and TopMetal1 up to TopMetal1 strap
pins (19 for VDD and 20 for VSS), and the block's TopMetal2 straps join
them with vias where they cross.

The specification's static IR drop of 3% per rail is shared as 1.5% for
each level, since the drops of the two levels add. The measured drops are
given in the following table, from sign-off's static analysis with ideal
supplies on each level's supply pins.

+--------+--------+------------------------------+------------------------------+--------------+
| Level  | Share  | VDD                          | VSS                          | Run          |
+========+========+==============================+==============================+==============+
| top    | 1.5%   | 0.101% (1.21 mV)             | 0.122% (1.46 mV)             | top-full8    |
+--------+--------+------------------------------+------------------------------+--------------+
| lane   | 1.5%   | 0.077% (0.92 mV)             | 0.062% (0.74 mV)             | lane-full4   |
+--------+--------+------------------------------+------------------------------+--------------+

The top's analysis holds every TopMetal2 strap at the supply along its
whole length. A chip grid that feeds the straps only at the die edges
adds the drop along 1,820 um of strap, which the chip's own analysis must
cover. The block draws 217.0 mW in the bench workload at the typical
corner (sign-off run top-full8), in which each lane counts with the
44.0 mW of its own run (sign-off run lane-full4).

5. Clocks
=========

The block takes one clock, ``clk`` at 160 MHz (25 MHz in scan shift). The
AXI4-Lite ports run on ``ctl_clk``, made inside the block by the clock
divider's gate, which opens ``clk`` in every second cycle, so every
``ctl_clk`` edge is a ``clk`` edge. The output ``ctl_phase`` leaves a
``clk`` register and is high in the ``clk`` cycle that ends with a
``ctl_clk`` edge. A master clocked by ``clk`` must therefore hold its AXI
outputs for two cycles and take a handshake only at such an edge. In
shift mode every clock gate is open and ``ctl_clk`` is not defined.

Every port delay counts from the mean clock arrival at the block's own
registers, which the hand-off constraints fix through one reference
register for each clock. The neighbours' registers must be clocked that
much later than the block's ``clk`` pin for the port delays of the
specification to hold on their side. The mean arrivals of sign-off run
top-full8 are given in the following table.

+---------+------------------+------------------+------------------+----------------------------+
| Clock   | Slow (ns)        | Typical (ns)     | Fast (ns)        | Port registers, farthest   |
|         |                  |                  |                  | from the mean (slow)       |
+=========+==================+==================+==================+============================+
| clk     | 3.221            | 2.031            | 1.377            | 0.121 ns of 157            |
+---------+------------------+------------------+------------------+----------------------------+
| ctl_clk | 3.297            | 2.095            | 1.419            | 0.094 ns of 111            |
+---------+------------------+------------------+------------------+----------------------------+

The lane's timing views carry the insertion delay of its clock pin as
minimum and maximum clock tree paths. From the minimum path at the
fastest input slew to the maximum path at the slowest, it runs from 1.954
to 2.619 ns at the slow corner, from 1.237 to 1.706 ns at the typical
corner and from 0.857 to 1.188 ns at the fast corner (lane run r13). The
mean latency from the lane's clock pin to its registers is 2.125 ns at the
slow corner and 0.892 ns at the fast corner. The lane reports it in
lane.clock.rpt, which comes with its views.

The top's tree is balanced against that latency. Every clock gate of
``clk`` in the beam output and the transpose buffer whose registers stand
in more than one channel is copied into each further channel before the
tree is built, so that each gated tree stays inside one channel. The ECO
rounds then compare the mean of the top's registers with that of the
lanes' registers, taken from each lane pin's arrival and the lane's mean
latency, and bring the lane clock pins to the top's mean with ``buf_16``
cells beside them (one a pin in top run r51). This is given in the
datasheet, section 7.1, and in the run record "Top runs r43 to r51: gated
trees within one channel, lanes in step".

In the flat check on top run r51 with lane run r13, the clock across both
levels meets the specification's insertion and skew. The latest arrival
at any flop or SRAM is 3.601 ns at the slow corner against 5.1 ns. The
skew between the earliest and latest midpoints is 0.369 ns at the slow
corner and 0.227 ns at the fast corner against 0.6 ns. At the slow corner
the lanes' midpoints run from 3.087 to 3.307 ns and the top's from 3.060
to 3.429 ns. The top's early end is the kernel store's address registers
and its late end the control registers on ``ctl_clk``.

6. Resets
=========

The block has two active-low resets, ``rst_n`` for the core and
``axi_rst_n`` for the control registers and the AXI4-Lite ports. Both
enter through two-stage synchronizers on ``clk`` and must be held low for
at least two ``clk`` cycles. Each lane synchronizes its reset input once
more. The constraints time both pins as inputs on ``clk``, ``rst_n`` with
2.8 ns of input delay and ``axi_rst_n`` with 5.0 ns, and scan shift holds
both high.

A core reset alone clears the loader, the buffered bins and the bins in
flight, which are lost. The registers keep their values and answer as
usual, while accesses to the sine and kernel windows complete with
SLVERR. A control reset alone returns the registers to their reset values
and drops outstanding AXI transactions without a response. Bins whose P1
has started finish and drain, and no new bin starts until ENABLE is set
again. The clock divider runs through either reset alone and is held,
with ``ctl_phase`` low, only while both are asserted. The cycle of each
first transfer after a reset is given in the interface description,
section 7.

7. Port budgets
===============

The block is built to the port delays of the specification. The
constraints give each port that the specification does not name the
delay of its neighbour's interface. The delay at each interface is given
in the following table. The room left inside the block is derived in the
datasheet, section 9.

+----------------------+---------+---------------------------+----------------+
| Ports                | Clock   | Delay                     | Set by         |
+======================+=========+===========================+================+
| elem_valid,          | clk     | 2.8 ns in                 | specification  |
| elem_header,         |         |                           |                |
| elem_data            |         |                           |                |
+----------------------+---------+---------------------------+----------------+
| elem_ready           | clk     | 3.1 ns out                | constraints    |
+----------------------+---------+---------------------------+----------------+
| beam_valid,          | clk     | 3.1 ns out                | specification  |
| beam_last, beam_bin, |         |                           |                |
| beam_exp, beam_data  |         |                           |                |
+----------------------+---------+---------------------------+----------------+
| beam_ready           | clk     | 2.8 ns in                 | constraints    |
+----------------------+---------+---------------------------+----------------+
| AXI4-Lite inputs     | ctl_clk | 5.0 ns in                 | specification  |
+----------------------+---------+---------------------------+----------------+
| AXI4-Lite outputs    | ctl_clk | 5.6 ns out                | specification  |
+----------------------+---------+---------------------------+----------------+
| ctl_phase            | clk     | 3.1 ns out                | constraints    |
+----------------------+---------+---------------------------+----------------+
| rst_n                | clk     | 2.8 ns in                 | constraints    |
+----------------------+---------+---------------------------+----------------+
| axi_rst_n            | clk     | 5.0 ns in                 | constraints    |
+----------------------+---------+---------------------------+----------------+

The constraints drive every input from a ``sg13g2_buf_4`` and load every
output with 10 fF. In scan shift each side of a port path gets half of
the 40 ns period less uncertainty (19.905 ns).

The worst port paths of sign-off run top-full8 in functional mode are
given in the following table. Sign-off reads the committed constraints
and times the lanes as their views. The slack of every port with the
hand-off constraints is written by ``make handoff`` to
sdc/onehunga_bf.MODE.ports.rpt, whose worst slacks for top run r51 in
functional mode are +0.019 ns of setup and +0.041 ns of hold.

+-------------------------+------------------+------------------------------+
| Check                   | Slack (ns)       | Port and corner              |
+=========================+==================+==============================+
| input setup             | +0.018           | ``axi_rst_n``, slow          |
+-------------------------+------------------+------------------------------+
| input hold              | +0.041           | ``axi_rst_n``, fast          |
+-------------------------+------------------+------------------------------+
| output setup            | +0.778           | ``beam_data[16]``, slow      |
+-------------------------+------------------+------------------------------+
| output hold             | +0.240           | ``axi_bvalid``, fast         |
+-------------------------+------------------+------------------------------+

In shift mode the worst output setup slack is 15.519 ns at the slow corner
(``scan_out[5]``, from lane 1) and the worst output hold slack 0.241 ns at
the fast corner (``beam_data[43]``).

8. Hand-off views
=================

``make handoff`` collects the views of the layouts that sign-off judged
into build/handoff. It refuses a GDS, abstract or timing view whose
digest differs from the one that the sign-off run recorded, takes the
constraints from git as that run read them, and checks each view's
content before it lists it in MANIFEST.txt with its run and commit (full
digests in SHA256SUMS). After ``make signoff`` it needs no arguments, and
reads the sign-off runs in build/signoff/onehunga_bf and build/signoff/lane.
For recorded runs, the runs and their sign-off folders are named::

   make handoff HANDOFF_TOP_RUN=onehunga_bf-r51 HANDOFF_LANE_RUN=lane-r13 \
     HANDOFF_TOP_SIGNOFF=build/signoff/top-full8 \
     HANDOFF_LANE_SIGNOFF=build/signoff/lane-full4

The views are listed in the following table.

+----------------------------------+---------------------------------------------------------------+
| File                             | Content                                                       |
+==================================+===============================================================+
| gds/onehunga_bf.gds              | the assembled top, each of its four lanes the lane GDS        |
+----------------------------------+---------------------------------------------------------------+
| gds/lane.gds                     | the lane alone                                                |
+----------------------------------+---------------------------------------------------------------+
| lef/lane.lef                     | lane abstract with 153 signal pins on Metal2 and Metal4, VDD  |
|                                  | and VSS on the TopMetal1 straps that the top's grid joins (19 |
|                                  | and 20), and obstructions on Metal1 to TopMetal1              |
+----------------------------------+---------------------------------------------------------------+
| lib/lane_slow.lib, lane_typ.lib, | lane timing views with the clock pin's insertion delay, each  |
| lane_fast.lib                    | written in a session of its own from the parasitics of its    |
|                                  | own RC corner (slow: maximum RC, typical: nominal, fast:      |
|                                  | minimum RC)                                                   |
+----------------------------------+---------------------------------------------------------------+
| netlist/onehunga_bf.v, lane.v,   | final netlists, and the same with supply connections          |
| and .pwr.v of each               |                                                               |
+----------------------------------+---------------------------------------------------------------+
| spef/LEVEL.slow.spef,            | parasitics of each level, maximum RC for the slow corner and  |
| LEVEL.fast.spef                  | minimum RC for the fast one                                   |
+----------------------------------+---------------------------------------------------------------+
| sdc/LEVEL.MODE.sdc               | constraints of each level in func and shift, standalone       |
+----------------------------------+---------------------------------------------------------------+
| sdc/LEVEL.MODE.ports.rpt         | worst slack at each port with those constraints               |
+----------------------------------+---------------------------------------------------------------+
| budgets/lane_budgets.rst, .tsv   | lane port budgets, and every bit of every lane port           |
+----------------------------------+---------------------------------------------------------------+
| timing/                          | flat timing of both levels, both modes, slow and fast, setup  |
|                                  | and hold, with the clock skew and insertion summary           |
+----------------------------------+---------------------------------------------------------------+

The constraints are written from a timing session on each level's final
netlist and parasitics, so every value is a number and every port delay
names its reference register pin. They source no file, and a fresh
session reads each of them with no warning beyond those of the committed
constraints.

The parasitics of both levels come from the open extractor that sign-off
runs, with the kit's rules, on each level's final DEF. It writes one
nominal file, and the corner files of a level differ from it only in
their ``*C_UNIT`` line, which scales the extracted capacitance by 1.12
(slow) and 0.88 (fast). The resistance is nominal in all of them. A
reader that ignores the unit's factor times every corner at 1.0. The
lane's timing views are written from the same files of lane run r13,
lane_slow.lib from the file at 1.12, lane_typ.lib from the file at 1.0
and lane_fast.lib from the file at 0.88, so they match sign-off's maximum,
nominal and minimum RC. The lane's clock report (lane.clock.rpt) goes with the
views to the top's ECO rounds, but is not part of build/handoff.

The views hold no abstract or timing model of ``onehunga_bf`` itself. The
chip's floorplan takes the outline, pins, layers and supply straps of
sections 2 to 4 from the final DEF of top run r51.

For top run r51 and lane run r13, ``make handoff`` with the arguments
above collected 36 files, each checked against sign-off runs top-full8 and
lane-full4.

9. Flat timing on the hand-off views
====================================

The flat timing reads both netlists as one design, with the lanes as
their netlist and not as their timing views. A session for one mode takes
these steps:

1. Read the cell and SRAM Liberty files of the slow and fast corners.
2. Read netlist/onehunga_bf.v and netlist/lane.v, and link
   ``onehunga_bf`` with its hierarchy.
3. Read the top's SPEF of each corner, and the lane's SPEF of each corner
   once for each of ``u_lane0`` to ``u_lane3`` with ``-path``.
4. Read sdc/onehunga_bf.MODE.sdc.

``make handoff-flat`` runs this session for both modes on build/handoff
and writes its reports to build/checks/handoff-flat. Its results for top
run r51 with lane run r13 are given in the following table.

+-------+--------+-----------------+----------------+
| Mode  | Corner | Setup WNS (ns)  | Hold WNS (ns)  |
+=======+========+=================+================+
| func  | slow   | 0.019           | 0.166          |
+-------+--------+-----------------+----------------+
| func  | fast   | 0.638           | 0.041          |
+-------+--------+-----------------+----------------+
| shift | slow   | 15.263          | 0.166          |
+-------+--------+-----------------+----------------+
| shift | fast   | 18.153          | 0.072          |
+-------+--------+-----------------+----------------+

The flat reports in timing/ come from ``make check-flat``, which reads the
same netlists and parasitics from the layouts' own folders and the
committed constraints in the flat session itself. There the port delays
count from the mean over the registers of both levels. Its results on top
run r51 with lane run r13 are given in the following table.

+-------+--------+-----------------+----------------+
| Mode  | Corner | Setup WNS (ns)  | Hold WNS (ns)  |
+=======+========+=================+================+
| func  | slow   | 0.016           | 0.166          |
+-------+--------+-----------------+----------------+
| func  | fast   | 0.598           | 0.072          |
+-------+--------+-----------------+----------------+
| shift | slow   | 15.260          | 0.166          |
+-------+--------+-----------------+----------------+
| shift | fast   | 18.188          | 0.072          |
+-------+--------+-----------------+----------------+

Every path meets setup and hold, and every driver with a load is
annotated. The clock across both levels meets the specification as
given in section 5. The worst setup path is the control reset input
``axi_rst_n`` into its synchronizer, whose hold is +0.199 ns at the slow
corner and +0.078 ns at the fast corner. With the hand-off constraints
the port delays count from the reference registers that the block's own
session chose, so the figures of ``make handoff-flat`` can differ from
these on that path.

10. Test
========

The block has 20 scan chains, ``scan_in[19:0]`` to ``scan_out[19:0]``.
Chains 0 to 15 run through the lanes, four each, and chains 16 to 19
through the top's own flops. In shift mode ``test_mode`` and ``scan_en``
are 1, the clock runs at 25 MHz at most, every clock gate is open and the
reset synchronizers are bypassed. The SRAMs' built-in self-test ports are
tied off.
