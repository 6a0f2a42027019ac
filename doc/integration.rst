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

The figures below come from the layouts that sign-off judged: top run r42
(sign-off run top-full7) and lane run lane-r10 (sign-off run lane-full3).
Both levels pass sign-off, and the die of 6.988 mm2 is within the
specification's 7.0 mm2. The project's own checks on top run r42 pass
except the lane port budgets, which have 60 faults at the slow corner and
none at the fast corner. Their worst lane part is 1.111 ns against 1.0 ns.
The clock across both levels (section 5) and the flat hold of
``axi_rst_n`` (section 9) meet the specification. Closing the budget
faults will change the figures of a later layout.

2. Outline and pins
===================

The outline of top run r42 is 1,819.68 um wide and 3,840.48 um high
(6.988 mm2), with its origin at the lower-left corner. Every signal pin is
a 0.20 x 0.72 um shape on the die edge. The pins are placed by side as
given in the following table.

+-------+----------------------------------------+------+-----------------------+-------------------------+
| Side  | Ports                                  | Pins | Layers                | Span along the edge     |
+=======+========================================+======+=======================+=========================+
| west  | clk, rst_n, axi_rst_n, test_mode,      | 112  | Metal3 (75),          | y 1,890.42 to           |
|       | scan_en, scan_in, scan_out, elem_*     |      | Metal5 (37)           | 1,987.86 um             |
+-------+----------------------------------------+------+-----------------------+-------------------------+
| east  | beam_*                                 | 78   | Metal3 (58),          | y 1,546.02 to           |
|       |                                        |      | Metal5 (20)           | 1,647.66 um             |
+-------+----------------------------------------+------+-----------------------+-------------------------+
| north | axi_* except axi_rst_n, ctl_phase      | 115  | Metal2 (57),          | x 0.48 to 55.20 um      |
|       |                                        |      | Metal4 (58)           |                         |
+-------+----------------------------------------+------+-----------------------+-------------------------+

The clock pin ``clk`` is on Metal3 at y 1,981.14 um. The south edge has no
pins. The west and east spans face channels 3 and 4 of the band, and the
north span ends at x 55.20 um, clear of the lanes, which start at
x 56.16 um.

3. Layers and keep-outs
=======================

The block uses every routing layer of the kit. Signals run on Metal2 to
Metal5, and the grid on Metal1, TopMetal1 and TopMetal2. The use of each
layer is given in the following table, with the signal wire lengths of
sign-off run top-full7.

+-----------+----------------------------------------------------+------------------------+
| Layer     | Use in the block                                   | Over the outline       |
+===========+====================================================+========================+
| Metal1    | cell rails (0.44 um), no signal wire               | closed                 |
+-----------+----------------------------------------------------+------------------------+
| Metal2    | signals (0.681 m), north pins                      | closed                 |
+-----------+----------------------------------------------------+------------------------+
| Metal3    | signals (1.337 m), west and east pins              | closed                 |
+-----------+----------------------------------------------------+------------------------+
| Metal4    | signals (0.886 m), north pins, SRAM supply pins    | closed                 |
+-----------+----------------------------------------------------+------------------------+
| Metal5    | signals (1.377 m), west and east pins, SRAM supply | closed                 |
|           | straps (2.0 um)                                    |                        |
+-----------+----------------------------------------------------+------------------------+
| TopMetal1 | grid straps (2.2 um), the lanes' own straps        | closed                 |
+-----------+----------------------------------------------------+------------------------+
| TopMetal2 | VDD and VSS straps (5.0 um), the supply pins       | free between straps    |
+-----------+----------------------------------------------------+------------------------+

The lanes obstruct Metal1 to TopMetal1 over their whole outline, and the
SRAMs obstruct Metal1 to Metal4. The chip therefore places no cell inside
the outline and routes no wire across it below TopMetal2. On TopMetal2 the
block holds nothing but its straps, which leave 32.8 um free in every
37.8 um, so chip wires may cross there at the kit's spacing from the
straps. The pins are reached from outside the outline on their own
layers.

Inside the outline, rows are cut 2.0 um in x and 0.4 um in y around every
SRAM and lane. In top run r42 the plain channel between the lanes
(x 935.52 to 940.32 um, 4.80 um wide) and the strip beside the lanes at
the west edge (x 0 to 56.16 um) hold no rows and carry wires only.

The east column of lanes and SRAMs ends at the east edge with no strip
beside it. The SRAM's N-well reaches 0.225 um past its outline, and so
past the die beside each SRAM of that column. The chip must therefore
keep 2.4 um beside the east edge clear of its own cells and N-well.

4. Power
========

The supply pins of top run r42 are the TopMetal2 straps, 51 for VDD and
51 for VSS, each 5.0 um wide and running the full width of the die. Each
net has a 75.6 um pitch, with VSS centred at y = 20.0 + 75.6k um and VDD
at y = 57.8 + 75.6k um (k = 0 to 50). The chip's grid joins the straps on
TopMetal2. The final DEF also marks the ends of Metal1 rails, Metal5
straps and TopMetal1 straps at the die edge as pin shapes. They are ends
of the block's own grid and are not meant as supply points.

Inside, the straps feed TopMetal1 straps of 2.2 um at a 75.6 um pitch,
with VSS centred at x = 10.0 + 75.6k um and VDD at x = 47.8 + 75.6k um
(k = 0 to 23). They run over the band and its channels, the pair in the
west strip over the full height, and feed the Metal1 rails of the cells.
Metal5 straps (2.0 um at a 40 um pitch) cross each SRAM's Metal4 supply
pins and reach up to TopMetal1. The SRAMs' VDDARRAY! pins are on VDD. Each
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
| top    | 1.5%   | 0.136% (1.64 mV)             | 0.156% (1.87 mV)             | top-full7    |
+--------+--------+------------------------------+------------------------------+--------------+
| lane   | 1.5%   | 0.079% (0.95 mV)             | 0.054% (0.65 mV)             | lane-full3   |
+--------+--------+------------------------------+------------------------------+--------------+

The top's analysis holds every TopMetal2 strap at the supply along its
whole length. A chip grid that feeds the straps only at the die edges
adds the drop along 1,820 um of strap, which the chip's own analysis must
cover. The block draws 222.7 mW in the bench workload at the typical
corner (sign-off run top-full7), in which each lane counts with the
44.0 mW of its own run (sign-off run lane-full3).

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
top-full7 are given in the following table.

+---------+------------------+------------------+------------------+----------------------------+
| Clock   | Slow (ns)        | Typical (ns)     | Fast (ns)        | Port registers, farthest   |
|         |                  |                  |                  | from the mean (slow)       |
+=========+==================+==================+==================+============================+
| clk     | 3.334            | 2.120            | 1.453            | 0.067 ns of 157            |
+---------+------------------+------------------+------------------+----------------------------+
| ctl_clk | 3.350            | 2.148            | 1.488            | 0.022 ns of 111            |
+---------+------------------+------------------+------------------+----------------------------+

The lane's timing views carry the insertion delay of its clock pin as
minimum and maximum clock tree paths. From the minimum path at the
fastest input slew to the maximum path at the slowest, it runs from 1.935
to 2.589 ns at the slow corner, from 1.225 to 1.687 ns at the typical
corner and from 0.844 to 1.178 ns at the fast corner (lane run lane-r10).

In the flat check on top run r42 with lane run lane-r10, the clock across
both levels meets the specification's insertion and skew. The latest
arrival at any flop or SRAM is 3.758 ns at the slow corner against 5.1 ns.
The skew between the earliest and latest midpoints is 0.542 ns at the slow
corner and 0.320 ns at the fast corner against 0.6 ns. At the slow corner
the lanes' midpoints run from 3.062 to 3.243 ns and the top's from 3.037
to 3.579 ns. The late end is the beam output's entry registers, whose
clock gates drive registers in channels 3 and 4 across the SRAM rows. The
ECO rounds hang these gates higher in their branch, as given in the
datasheet, section 7.1, and in the run record "Top runs r35 to r42: late
clock gates behind SRAM rows".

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
delay of its neighbour's interface. The worst slack at each interface
with the hand-off constraints is given in the following table, over the
slow and fast corners of top run r42 in functional mode. The room left
inside the block is derived in the datasheet, section 9.

+----------------------+---------+---------------------------+----------------+-------------+------------+
| Ports                | Clock   | Delay                     | Set by         | Setup slack | Hold slack |
|                      |         |                           |                | (ns)        | (ns)       |
+======================+=========+===========================+================+=============+============+
| elem_valid,          | clk     | 2.8 ns in                 | specification  | 1.594       | 0.128      |
| elem_header,         |         |                           |                |             |            |
| elem_data            |         |                           |                |             |            |
+----------------------+---------+---------------------------+----------------+-------------+------------+
| elem_ready           | clk     | 3.1 ns out                | constraints    | 1.174       | 0.294      |
+----------------------+---------+---------------------------+----------------+-------------+------------+
| beam_valid,          | clk     | 3.1 ns out                | specification  | 0.578       | 0.135      |
| beam_last, beam_bin, |         |                           |                |             |            |
| beam_exp, beam_data  |         |                           |                |             |            |
+----------------------+---------+---------------------------+----------------+-------------+------------+
| beam_ready           | clk     | 2.8 ns in                 | constraints    | 0.065       | 0.400      |
+----------------------+---------+---------------------------+----------------+-------------+------------+
| AXI4-Lite inputs     | ctl_clk | 5.0 ns in                 | specification  | 4.826       | 0.102      |
+----------------------+---------+---------------------------+----------------+-------------+------------+
| AXI4-Lite outputs    | ctl_clk | 5.6 ns out                | specification  | 4.729       | 0.246      |
+----------------------+---------+---------------------------+----------------+-------------+------------+
| ctl_phase            | clk     | 3.1 ns out                | constraints    | 1.135       | 0.320      |
+----------------------+---------+---------------------------+----------------+-------------+------------+
| rst_n                | clk     | 2.8 ns in                 | constraints    | 1.808       | 0.211      |
+----------------------+---------+---------------------------+----------------+-------------+------------+
| axi_rst_n            | clk     | 5.0 ns in                 | constraints    | 0.012       | 0.059      |
+----------------------+---------+---------------------------+----------------+-------------+------------+

The constraints drive every input from a ``sg13g2_buf_4`` and load every
output with 10 fF. In scan shift each side of a port path gets half of
the 40 ns period less uncertainty (19.905 ns), and the worst port slack is
15.880 ns for setup (``scan_in``) and 0.071 ns for hold (``axi_araddr``).

8. Hand-off views
=================

``make handoff`` collects the views of the layouts that sign-off judged
into build/handoff. It refuses a GDS, abstract or timing view whose
digest differs from the one that the sign-off run recorded, takes the
constraints from git as that run read them, and checks each view's
content before it lists it in MANIFEST.txt with its run and commit (full
digests in SHA256SUMS). The views are listed in the following table.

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
| lib/lane_slow.lib, lane_typ.lib, | lane timing views, one session per corner, with the clock     |
| lane_fast.lib                    | pin's insertion delay                                         |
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

The two corner files of a level differ only in their ``*C_UNIT`` line,
which scales the extracted capacitance by 1.12 (slow) and 0.88 (fast).
The resistance is nominal in both. A reader that ignores the unit's
factor times both corners at 1.0.

The views hold no abstract or timing model of ``onehunga_bf`` itself. The
chip's floorplan takes the outline, pins, layers and supply straps of
sections 2 to 4 from the final DEF of top run r42.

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
and writes its reports to build/checks/handoff-flat. The results for top
run r42 with lane run lane-r10 are given in the following table.

+-------+--------+-----------------+----------------+
| Mode  | Corner | Setup WNS (ns)  | Hold WNS (ns)  |
+=======+========+=================+================+
| func  | slow   | 0.012           | 0.188          |
+-------+--------+-----------------+----------------+
| func  | fast   | 0.611           | 0.038          |
+-------+--------+-----------------+----------------+
| shift | slow   | 15.942          | 0.222          |
+-------+--------+-----------------+----------------+
| shift | fast   | 18.282          | 0.038          |
+-------+--------+-----------------+----------------+

Every path meets setup and hold, and every driver with a load is
annotated. The clock across both levels meets the specification as
given in section 5. The flat reports in timing/ come from make
check-flat, which reads the committed constraints in the flat session
itself. There the port delays count from the mean over the registers of
both levels, and the control reset's hold is +0.082 ns at the slow corner
and +0.028 ns at the fast corner (flat check on top run r42). The two
sets of reports therefore differ on that path, and both meet.

10. Test
========

The block has 20 scan chains, ``scan_in[19:0]`` to ``scan_out[19:0]``.
Chains 0 to 15 run through the lanes, four each, and chains 16 to 19
through the top's own flops. In shift mode ``test_mode`` and ``scan_en``
are 1, the clock runs at 25 MHz at most, every clock gate is open and the
reset synchronizers are bypassed. The SRAMs' built-in self-test ports are
tied off.
