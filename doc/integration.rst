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
datasheet (sections 7 to 10).

2. Hand-off views
=================

Every view is rebuilt by make from the committed sources. The views and
the targets that build them are listed in the following table.

+----------------------+-------------------------------------------+--------------------------+
| View                 | File                                      | Target                   |
+======================+===========================================+==========================+
| GDS, top             | build/onehunga_bf/final/onehunga_bf.gds   | ``make onehunga_bf``     |
+----------------------+-------------------------------------------+--------------------------+
| netlist, SPEF, SDC   | build/onehunga_bf/final/                  | ``make onehunga_bf``     |
+----------------------+-------------------------------------------+--------------------------+
| lane GDS and LEF     | build/lane/final/lane.gds, lane.lef       | ``make lane``            |
+----------------------+-------------------------------------------+--------------------------+
| lane Liberty, one    | build/lane/final/lane_slow.lib,           | ``make lane``            |
| session per corner   | lane_typ.lib, lane_fast.lib               |                          |
+----------------------+-------------------------------------------+--------------------------+
| lane netlist, SPEF   | build/lane/final/lane.v, lane.spef        | ``make lane``            |
+----------------------+-------------------------------------------+--------------------------+
| lane port budgets    | doc/lane_budgets.rst (generated)          | ``make check-budgets``   |
+----------------------+-------------------------------------------+--------------------------+
| flat timing reports  | build/checks/flat/                        | ``make check-flat``      |
+----------------------+-------------------------------------------+--------------------------+

The lane's Liberty views are written one corner per session, so that the
fast view carries the fast clock-to-output, and from constraints without
a driving cell, so that no arc holds the clock port's driver.

3. Clocks and resets
====================

The block takes one clock, ``clk`` at 160 MHz. The AXI4-Lite ports run on
``ctl_clk``, made inside the block by gating ``clk`` open every second
cycle, and ``ctl_phase`` is high in the ``clk`` cycle that ends with a
``ctl_clk`` edge. A master clocked by ``clk`` must therefore hold its AXI
outputs for two cycles and take a handshake only at such an edge. Both
resets are synchronized inside the block on ``clk`` and must be held low
for two cycles at least. The divider keeps running through a control
reset alone.

The port delays that the block is built to are those of the datasheet's
section 9: 2.8 ns of input delay on the element input, 3.1 ns of output
delay on the beam output, and 5.0 ns in and 5.6 ns out on AXI4-Lite, each
against the block's mean clock arrival at its port registers.

4. Power
========

The block's grid is on TopMetal1 and TopMetal2, and the chip's grid joins
it on TopMetal2. Each lane has its own grid on Metal5 and TopMetal1. Of the
3% static drop per rail, 1.5% is the block's and 1.5% the lanes'. The
SRAMs' VDDARRAY! pins are on the same supply as VDD!.

5. Test
=======

The block has 20 scan chains, ``scan_in[19:0]`` to ``scan_out[19:0]``.
Chains 0 to 15 run through the lanes, four each, and chains 16 to 19
through the top's own flops. In shift mode ``test_mode`` and ``scan_en``
are 1, the clock runs at 25 MHz at most, every clock gate is open and the
reset synchronizers are bypassed. The SRAMs' built-in self-test ports are
tied off.
