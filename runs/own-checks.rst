=============================================
Own checks beside sign-off: first runs
=============================================

1. Checks
=========

Sign-off judges each level alone. The checks below cover what it does not
measure: timing of the assembled design, the clock across both levels, the
lane port budgets, the scan chains, known outputs after reset and the flow's
own reports. Their targets are defined in scripts/checks.mk, for inclusion in
the top-level Makefile. They are listed in the following table, with their
run time on this machine at 4 threads.

+----------------------+---------------------------------+----------------------------------------------+--------+
| Target               | Script                          | Judges                                       | Time   |
+======================+=================================+==============================================+========+
| ``check-flat``       | scripts/flat_timing.tcl         | setup and hold of both final netlists with   | 25 s   |
|                      |                                 | their SPEFs, both modes, slow and fast; clock|        |
|                      |                                 | insertion and skew at every flop and SRAM    |        |
+----------------------+---------------------------------+----------------------------------------------+--------+
| ``check-budgets``    | scripts/budget_table.tcl        | budget of each side of every lane port path, | 1 s    |
|                      |                                 | measured in the same flat sessions; writes   |        |
|                      |                                 | doc/lane_budgets.rst                         |        |
+----------------------+---------------------------------+----------------------------------------------+--------+
| ``check-scan``       | scripts/scan_shift.py,          | chains traced in the final netlists, then a  | 8 s    |
|                      | scripts/scan_shift_tb.sv        | pattern shifted through every chain          |        |
+----------------------+---------------------------------+----------------------------------------------+--------+
| ``check-x``          | scripts/xcheck.sh,              | control outputs known after both resets, RTL | 2 s    |
|                      | scripts/xcheck_tb.sv            | and final netlists                           |        |
+----------------------+---------------------------------+----------------------------------------------+--------+
| ``check-flow-gate``  | scripts/flow_gate.py            | each level's stage reports against the CI    | 1 s    |
|                      |                                 | gate, with signoff/pending                   |        |
+----------------------+---------------------------------+----------------------------------------------+--------+

The flat sessions read the lane's netlist under each of u_lane0 to u_lane3
and its SPEF with ``read_spef -path``. The flow extracts each level once,
with the platform's single rules file, so the same SPEF serves the slow and
the fast corner, and the summaries say so. No minimum-RC parasitics exist,
so hold at the fast corner is not judged on them.

2. Results on the current builds
================================

The checks ran on the lane's final layout and the top's first final layout.
The results are given in the following table.

+------------------+--------+----------------------------------------------------------------+
| Check            | Result | Figures                                                        |
+==================+========+================================================================+
| flat, func       | fail   | setup WNS/TNS -6.024/-349.151 ns slow, -5.199/-15.585 ns fast; |
|                  |        | hold +0.071 ns slow, +0.050 ns fast                            |
+------------------+--------+----------------------------------------------------------------+
| flat, shift      | fail   | setup -2.242/-8.164 ns slow, -0.954/-3.451 ns fast; hold       |
|                  |        | +0.035 ns slow, -0.023/-0.023 ns fast                          |
+------------------+--------+----------------------------------------------------------------+
| clock, both      | fail   | insertion 4.766 ns slow, 2.152 ns fast (pass); skew 1.576 ns   |
| levels           |        | slow, 0.794 ns fast over 0.6 ns                                |
+------------------+--------+----------------------------------------------------------------+
| parasitics       | pass   | 0 unannotated drivers with loads; 658 drive no load            |
+------------------+--------+----------------------------------------------------------------+
| budgets          | fail   | lane part over 1.000 ns on 254 bit paths (worst out_data 1.807,|
|                  |        | in_data 1.177); top part over 5.060 ns on 18 (out_data 5.718)  |
+------------------+--------+----------------------------------------------------------------+
| scan, lane       | pass   | 4 chains of 1388, 1389, 1389 and 1389 flops, all 5555 flops    |
+------------------+--------+----------------------------------------------------------------+
| scan, top        | pass   | 20 chains: 16 through the lanes, 4 of 1691 or 1692 of the      |
|                  |        | top's 6766 flops                                               |
+------------------+--------+----------------------------------------------------------------+
| reset, RTL and   | pass   | 12 control outputs known in each of 64 cycles after both       |
| netlist          |        | resets                                                         |
+------------------+--------+----------------------------------------------------------------+
| flow gate        | fail   | lane: slack, DRC and supply pass, four reports missing; top:   |
|                  |        | setup -6.062 ns, lanes' supply pins not joined, the same four  |
|                  |        | reports missing                                                |
+------------------+--------+----------------------------------------------------------------+

The worst functional path runs from the port ``axi_rst_n`` to the outputs
``axi_arready``, ``axi_awready`` and ``axi_wready`` (-6.024 ns), and the worst
path between registers from ``u_pass_sequencer.u_coefficients.phase_q[1]``
to ``multiplicand_q[1]`` (-3.712 ns). The same port path sets the shift-mode
figure. The skew comes from the top's SRAM capture registers, which are
clocked at up to 4.54 ns (midpoint, slow) against 2.96 ns for the earliest
top flop and 3.14 ns for the lanes' mean.

The lane's part of a boundary path exceeds its 1.0 ns in the flat timing
although the lane closes on its own. Its outputs leave through ``buf_1``
hold buffers into the top's long wires, and its inputs see the slew of the
top's drivers instead of the ``buf_4`` of its SDC. The 658 drivers without
a load are 558 clock buffers with no sink, 96 unused SRAM outputs and 4
other cells. None of them times anything, so they are counted apart.

The top's final.ir.rpt warns, for VDD and for VSS, that the supply pins of
the four lanes have metal that no wire or via joins to a source, so the
gate fails the top's supply item.

3. Failures on bad inputs
=========================

Each check was run once on a damaged copy of its input under build/checks/,
and once where it cannot run. The runs are listed in the following table.

+-----------------+------------------------------------+------------------------------------------------------+
| Check           | Bad input                          | Output                                               |
+=================+====================================+======================================================+
| flat            | lane SPEF cut at three quarters    | the SPEF reader stops with a syntax error at the     |
|                 |                                    | end of the file, then                                |
|                 |                                    | ``FLAT FAIL (func): read_spef -path u_lane0 ...``    |
+-----------------+------------------------------------+------------------------------------------------------+
| flat            | top netlist of an earlier route,   | the reader warns that each lane's 28-bit ports are   |
|                 | with 32-bit lane ports             | given 32 bits, then ``FLAT FAIL (func): link_design  |
|                 |                                    | onehunga_bf: 13 warnings or errors``                 |
+-----------------+------------------------------------+------------------------------------------------------+
| flat            | top not yet finished               | ``FLAT FAIL (func): missing or empty input           |
|                 |                                    | build/onehunga_bf/final/onehunga_bf.v``              |
+-----------------+------------------------------------+------------------------------------------------------+
| budgets         | lane SDC with the uncertainty      | ``func cfg_valid: the lane's constraints leave it    |
|                 | taken twice in ``outside``         | 1.190 ns, its share is 1.000 ns of 6.060 ns``        |
|                 |                                    | (19 ports)                                           |
+-----------------+------------------------------------+------------------------------------------------------+
| scan            | lane netlist with the reset of one | ``ERROR: chain 1 shows 0 after 183 cycles, before    |
|                 | chain flop tied low                | its 1389 flops are full``                            |
|                 |                                    | ``SCAN FAIL: 71 errors in 384 bits checked``         |
+-----------------+------------------------------------+------------------------------------------------------+
| scan            | simulator missing                  | ``SCAN FAIL: simulator did not start``               |
+-----------------+------------------------------------+------------------------------------------------------+
| reset           | RTL with ``beam_valid`` reset to X | ``ERROR: beam_valid is ...x after both resets,       |
|                 |                                    | cycle 0``                                            |
|                 |                                    | ``XCHECK FAIL (rtl): simulator exit 1``              |
+-----------------+------------------------------------+------------------------------------------------------+
| reset           | time-out of 0.01 s                 | ``XCHECK FAIL (rtl): simulation ran past 0.01 s``    |
+-----------------+------------------------------------+------------------------------------------------------+
| flow gate       | lane reports with setup at         | with ``lane-flow-setup`` listed: ``pending setup     |
|                 | -0.005 ns                          | -0.005 ns``, ``FLOW GATE PASS``; with the row        |
|                 |                                    | removed: ``FAIL setup -0.005 ns``,                   |
|                 |                                    | ``FLOW GATE FAIL: 1 failing``                        |
+-----------------+------------------------------------+------------------------------------------------------+

The gate's fixture holds the lane's own reports and the four that the flow
does not write yet, made by the commands in section 4 on the lane's final
database. On those, every item of the lane passed.

4. Reports that the gate needs
==============================

The flow writes the metrics, router DRC and IR reports that the gate reads.
Four items have no report yet, so the gate fails on them at both levels and
names the missing file. Each must be written at the end of routing or at
finish, with the content given in the following table. An empty file is a
clean result.

+-----------------------+---------------+----------------------------------------------------+
| Report                | Item          | Content                                            |
+=======================+===============+====================================================+
| final.check_setup.rpt | unconstrained | ``check_setup -verbose -unconstrained_endpoints``  |
+-----------------------+---------------+----------------------------------------------------+
| final.sdc.rpt         | unmatched     | what ``read_sdc`` printed, kept with               |
|                       |               | ``with_output_to_variable``                        |
+-----------------------+---------------+----------------------------------------------------+
| final.placement.rpt   | macro         | what ``check_placement -verbose`` printed          |
+-----------------------+---------------+----------------------------------------------------+
| route.wiring.rpt      | unrouted      | one line ``open NET`` for each net that the        |
|                       |               | router's own wiring check finds open after the     |
|                       |               | last detailed route                                |
+-----------------------+---------------+----------------------------------------------------+

The wiring check is a command of the router's own, so the step that writes
its report belongs with the router's settings in tools/.

A report counts only when it is no older than the database of the stage
before its own, so a report of an earlier run is never read as current. A
pending row takes the key ``LEVEL-flow-ITEM`` (for example
``onehunga_bf-flow-setup``), and a row under which nothing fails is itself a
failure.

5. Notes
========

The first form of the flat target named the final netlists and SPEFs as
prerequisites. These files have rules in the flow's make files, so make
rebuilt the top from synthesis through finish, and the lane's synthesis,
before the check ran. The check now tests the files' dates in its recipe
and never starts the flow.

The budget table counts the net across the lane's edge with the top, takes
the lane's part from the mean clock arrival at the lane's flops, and holds
paths whose top end is a chip port (the scan ports in shift mode) to the
lane's budget only. The scan simulation runs without timing
(``+nospecify``), so it proves the chains' order and length but not their
hold margins, which the flat shift-mode timing covers. The reset check holds
every other input low and covers functional mode only. The simulator's
thread cap (``SIM_THREADS``) and the timer's warning code that the flat
sessions let pass (``PNR_QUIET_WARNINGS``) stand in scripts/checks.mk until
the tool make file defines them.

6. Results on top run r22
=========================

From top run r13 on, the flat check reads each level's parasitics from
OpenROAD's extraction with the kit's rules, one file for the slow corner
and one for the fast corner (capacitance times 1.12 and 0.88), as sign-off
does, so hold at the fast corner is now judged on minimum RC. The check
also counts an unused input port as a driver of no load; before, it
stopped on the AXI byte-address bits, which are ports and not pins. The
checks ran on the lane of run lane-r10 and the top of run r22 (commit
eb6d368). The results are given in the following table.

+------------------+--------+----------------------------------------------------------------+
| Check            | Result | Figures                                                        |
+==================+========+================================================================+
| flat, func       | fail   | setup +0.054 ns slow, +0.610 ns fast; hold -0.050 ns slow      |
|                  |        | (axi_rst_n to u_ctl_reset.stage1_q), +0.045 ns fast            |
+------------------+--------+----------------------------------------------------------------+
| flat, shift      | fail   | setup +16.078 ns slow, +18.535 ns fast; hold +0.145 ns slow,   |
|                  |        | +0.055 ns fast; fails on the clock figures only                |
+------------------+--------+----------------------------------------------------------------+
| clock, both      | fail   | insertion 5.209 ns slow (late), over 5.1 ns; skew 1.918 ns     |
| levels           |        | slow, 1.055 ns fast over 0.6 ns                                |
+------------------+--------+----------------------------------------------------------------+
| parasitics       | pass   | 0 unannotated drivers with loads; 104 drive no load            |
+------------------+--------+----------------------------------------------------------------+
| budgets          | fail   | 244 faults; lane part of out_data up to 1.81 ns of its 1.0 ns  |
+------------------+--------+----------------------------------------------------------------+
| scan, lane and   | pass   | 4 lane chains and 20 top chains, 96 bits through each after    |
| top              |        | exactly its length                                             |
+------------------+--------+----------------------------------------------------------------+
| reset, RTL and   | pass   | 12 control outputs known in each of 64 cycles after both       |
| netlist          |        | resets                                                         |
+------------------+--------+----------------------------------------------------------------+
| flow gate        | fail   | lane: four reports missing; top: sdc and wiring reports        |
|                  |        | missing, supply item on the IR report's warnings that the      |
|                  |        | lanes' supply pins have metal no wire joins to a source        |
+------------------+--------+----------------------------------------------------------------+

The flat hold miss is a window of the control reset input, which carries
5.0 ns of input delay from the mean clock arrival. Sign-off times the top
with the lanes as Liberty views and counts that mean over the top's own
registers (3.585 ns at the slow corner); the flat session counts it over
both levels' registers (3.449 ns), so the input starts 0.14 ns earlier
there and its hold is 0.050 ns short. The latest clocks belong to the 56
capture registers of plane B's bank 3 and its SRAM, behind the SRAM's own
tree. The drivers of no load are 96 unused SRAM outputs, the four AXI
byte-address bits and four other cells; the 294 clock buffers that drove
nothing in earlier runs are now removed at the clock tree stage.

The flat check's new reading of port drivers was run once on a bad input:
the top's slow-corner SPEF without the net of the used input port
``axi_wdata[5]``. It reported ``unannotated   1 drivers, 0 in part (104
more drive no load)`` and ``FLAT FAIL (func): 5 faults``.

7. Gate reports, lane supply vias and flat corners on run r22
=============================================================

The lane of run lane-r10 and the top of run r22 were checked again with
``make CHECKS=build/h2 check-flow-gate check-supply-vias check-flat`` at
4 threads. No layout was changed and no stage of the flow was run.

7.1 Gate reports
----------------

``flow/common/gate_reports.tcl`` reads a level's final database, the
slow-corner Liberty files and the functional SDC, and writes the four
reports of section 4 that no stage writes: ``final.sdc.rpt``,
``final.check_setup.rpt``, ``final.placement.rpt`` and
``final.wiring.rpt``. The wiring report holds one line for each net and
kind of fault that the router's open-net check finds. The rules in
scripts/checks.mk keep a content stamp of the database, constraints,
libraries, script and router version under ``$(CHECKS)/gate``, so the
reports are written again only when one of these changes, and a session
that fails leaves none of them. The gate reads ``final.wiring.rpt`` ahead
of ``route.wiring.rpt``. It counts an open and a wire that ends beside its
pin as faults, and lists loops and dead ends without counting them. The
open-net check is a command of the router's own, so the script calls it
through the router's hook in tools/.

The gate's items before and after are given in the following table.

+---------------+----------------+-----------------------------+----------------+----------------+
| Item          | Lane before    | Lane after                  | Top before     | Top after      |
+===============+================+=============================+================+================+
| unconstrained | no report      | 0 endpoints                 | 0 endpoints    | 0 endpoints    |
+---------------+----------------+-----------------------------+----------------+----------------+
| unmatched     | no report      | 0 warnings                  | no report      | 0 warnings     |
+---------------+----------------+-----------------------------+----------------+----------------+
| macro         | no report      | 0 faults                    | 0 faults       | 0 faults       |
+---------------+----------------+-----------------------------+----------------+----------------+
| unrouted      | no report      | 0 nets, 1 loop not counted  | no report      | 0 nets         |
|               |                | (``_12276_`` on Metal1)     |                |                |
+---------------+----------------+-----------------------------+----------------+----------------+
| supply        | pass           | pass                        | fail           | fail           |
+---------------+----------------+-----------------------------+----------------+----------------+

The gate now ends with ``FLOW GATE FAIL: 1 failing``, on the top's supply
item alone.

7.2 Lane supply pins
--------------------

``scripts/supply_vias.tcl`` (``check-supply-vias``) reads the top's final
DEF with the lane abstract and counts, for every supply pin shape of every
lane, the vias of the top's grid that land on it from above. It fails when
a TopMetal1 shape has none. Every lane gives the same counts, which are
listed in the following table.

+-----+-------------------+------------------+------------------------------+
| Pin | TopMetal1 shapes  | Vias on each     | Metal1 shapes, joined by the |
|     |                   |                  | top                          |
+=====+===================+==================+==============================+
| VDD | 19                | 14               | 278, none                    |
+-----+-------------------+------------------+------------------------------+
| VSS | 20                | 14               | 278, none                    |
+-----+-------------------+------------------+------------------------------+

All 156 TopMetal1 shapes are fed, by 2,184 vias in all. The 2,224 Metal1
shapes (0.16 x 0.44 um) are not fed from the top. They are the ends of the
lane's own Metal1 rails where these meet the lane outline on the east and
west edges, and the abstract carries them as pin shapes. Inside the lane,
each of these rails is joined to the TopMetal1 straps by 2 to 20 via
stacks, and the top's rows stop at the 2.0 um halo around each lane. They
are the metal that the IR report's warning names (0.0 % of each pin's
area). Since not every pin shape is fed, the gate still takes the warning
as a fault. It goes away when the lane abstract carries the TopMetal1
straps alone or the lane's rails stop short of its outline, and both of
these change the lane's hand-off views.

7.3 Parasitics of the flat sessions
-----------------------------------

The make rule already gave each level's ``slow.spef`` to the slow corner
and ``fast.spef`` to the fast one, in both modes. In a flat session the
wire capacitance of the top net ``net22652`` is 0.00089 pF slow and
0.00070 pF fast, and that of ``u_lane1/u_reset_sync.stage2_q`` 0.00285 and
0.00224 pF, the ratio of the two files' units (1.12 and 0.88). Without
the rule's variables, the script took one SPEF of each level for both
corners: the router's own extraction of the lane, and a top file that the
flow no longer writes. Its defaults now name the two files of each level,
and a session fails when one is missing or one file is given for both
corners.

The script also read the SDC before the parasitics, so the port reference
pins kept latencies from unannotated nets (Tools of the flow, section 4).
It now reads the SDC after them. The flat figures before and after are
given in the following table.

+-------------------------+-----------------+-----------------+
| Figure (ns)             | Before          | After           |
+=========================+=================+=================+
| func setup, slow / fast | +0.054 / +0.610 | +0.054 / +0.609 |
+-------------------------+-----------------+-----------------+
| func hold, slow / fast  | -0.050 / +0.045 | -0.046 / +0.045 |
+-------------------------+-----------------+-----------------+
| shift setup, slow / fast| +16.078/+18.535 | +16.078/+18.535 |
+-------------------------+-----------------+-----------------+
| shift hold, slow / fast | +0.145 / +0.055 | +0.145 / +0.055 |
+-------------------------+-----------------+-----------------+
| skew, slow / fast       | 1.918 / 1.055   | 1.918 / 1.055   |
+-------------------------+-----------------+-----------------+
| insertion, slow         | 5.209           | 5.209           |
+-------------------------+-----------------+-----------------+

7.4 Hold of the control reset input
-----------------------------------

The only hold miss is ``axi_rst_n`` into ``u_ctl_reset.stage1_q`` at the
slow corner. The top's own timing and the flat timing differ only in the
latency that the input delay starts from. The top's final report at the
slow corner gives:

::

   3.406    3.406   clock network delay (propagated)
   0.000    3.406 ^ input external delay
            3.709   data arrival time
            3.628   data required time
            0.081   slack (MET)

The flat session gives:

::

                     3.278    3.278   clock network delay (propagated)
                     0.000    3.278 ^ input external delay
                              3.582   data arrival time
                              3.628   data required time
                             -0.046   slack (VIOLATED)

The capture side is the same in both (3.821 ns, 0.050 ns uncertainty and
0.244 ns hold time). The input delay counts from the register nearest the
mean clock arrival. The top counts its own registers (mean 3.585 ns,
reference ``u_transpose_buffer.u_plane_a.g_bank[3].data_q[60]``), as
sign-off does with the lanes as Liberty views. The flat session also
counts the lanes' 22,220 registers (mean 3.450 ns, reference
``u_lane1/u_fft.u_twiddle1.g_first.u_multiplier.product_qq_q[14]``).

The path has a window of only 0.13 ns (top) to 0.14 ns (flat) between
setup and hold, because its 5.0 ns input delay is taken on the 6.25 ns
core clock. The top's repair placed it at +0.047 ns setup and +0.081 ns
hold. The flat reference starts 0.128 ns earlier for hold and 0.141 ns
earlier for setup, which gives +0.187 ns setup and -0.046 ns hold. The
shift is as large as the window, so no delay on the path meets both
timings. The two means differ because the top's
registers are split in two groups. Its 4,062 earliest registers arrive
with the lanes (the top's median is 3.393 ns, the lanes' means 3.400 to
3.424 ns). Another 2,890, in the macro band (transpose buffer, beam
output, kernel and element stores), arrive at 3.55 to 4.61 ns, and 57 at
4.90 to 4.96 ns.

The fix at the cause is a top clock tree that brings the band's registers
to the main group. The top's mean then falls to that of the assembled
design, and the top's own repair sets the path against the reference that
the flat timing uses. The same work serves the skew target. Taking the
control reset's input delay from the control clock's registers, which are
all in the top (mean 3.400 ns), gives the same figures in both timings, but
they are -0.092 ns hold and +0.239 ns setup, so that path would still need
a hold repair.

7.5 Failures on bad inputs
--------------------------

Each new or changed check was run once on a damaged copy of its input in
``build/h2``. The runs are listed in the following table.

+----------------+-------------------------------------+----------------------------------------------------+
| Check          | Bad input                           | Output                                             |
+================+=====================================+====================================================+
| gate reports,  | lane final.odb with the wire of     | ``FAIL macro 2 faults, first: ... Site aligned     |
| gate           | ``_00056_`` removed and one buffer  | check failed (1).``, ``FAIL unrouted 3 nets not    |
|                | moved by half a site, made through  | joined (2 beside, 1 open), not counted: 1 loop``,  |
|                | make with ``GATE_BUILD``            | ``FLOW GATE FAIL: 3 failing``                      |
+----------------+-------------------------------------+----------------------------------------------------+
| gate           | lane SDC with a delay on            | ``FAIL unconstrained 1 endpoints``, ``FAIL         |
|                | ``no_such_port`` and ``out_valid``  | unmatched 1 warnings, first: ... port              |
|                | left out of the outputs             | 'no_such_port' not found.``,                       |
|                |                                     | ``FLOW GATE FAIL: 4 failing``                      |
+----------------+-------------------------------------+----------------------------------------------------+
| gate reports   | lane final.odb cut at 20 MB         | the database is refused, the four reports are      |
|                |                                     | removed and the gate names them missing            |
+----------------+-------------------------------------+----------------------------------------------------+
| supply vias    | top DEF without the 546 vias onto   | ``u_lane0 VDD VDD 19 0 0 0``, ``SUPPLY VIAS FAIL:  |
|                | u_lane0's TopMetal1 pins            | 39 of 156 shapes on TopMetal1 have no via``        |
+----------------+-------------------------------------+----------------------------------------------------+
| supply vias    | top DEF missing                     | ``SUPPLY VIAS FAIL: missing or empty input ...``   |
+----------------+-------------------------------------+----------------------------------------------------+
| flat           | lane fast SPEF missing; lane slow   | ``FLAT FAIL (func): missing or empty input ...``;  |
|                | SPEF given as the fast one          | ``FLAT FAIL (func): one SPEF of a level is given   |
|                |                                     | for both corners``                                 |
+----------------+-------------------------------------+----------------------------------------------------+

The gate reads the functional SDC only, so the shift SDC's names are left
to sign-off's own constraint check. The budget table was not rebuilt on
the new flat sessions.

8. Own checks on top run r34
============================

``make -k checks`` ran on top run r34 and lane run lane-r10, the layouts
of release 1.0. Its verdicts are listed in the following table.

+---------------+------------------------------------------------------------+
| Check         | Result                                                     |
+===============+============================================================+
| flat, func    | FLAT FAIL, 2 faults: setup +0.045 ns slow and +0.672 ns    |
|               | fast; hold -0.011 ns slow (``axi_rst_n``) and +0.003 ns    |
|               | fast; skew 0.721 ns slow and 0.366 ns fast; insertion      |
|               | 3.970 ns                                                   |
+---------------+------------------------------------------------------------+
| flat, shift   | FLAT FAIL, 1 fault: setup +15.994 ns, hold +0.053 ns at    |
|               | fast; the same skew                                        |
+---------------+------------------------------------------------------------+
| lane budgets  | BUDGET FAIL, 64 faults, worst lane part 1.116 ns           |
+---------------+------------------------------------------------------------+
| scan shift    | SCAN PASS, 4 lane chains and 20 top chains                 |
+---------------+------------------------------------------------------------+
| reset, four   | XCHECK PASS on the RTL and the netlists                    |
| states        |                                                            |
+---------------+------------------------------------------------------------+
| flow gate     | FLOW GATE PASS at both levels                              |
+---------------+------------------------------------------------------------+
| supply vias   | SUPPLY VIAS PASS, 156 TopMetal1 shapes, 2,184 vias         |
+---------------+------------------------------------------------------------+

On top run r29, before the top's lane pin buffers, the flat hold met
(+0.122 ns slow, +0.020 ns fast), the skew was 0.722 ns and the budgets
had 250 faults. The supply item of the gate passes since the lane
abstract carries its supply pins on TopMetal1 alone.

9. Own checks on top run r42
============================

``make -k checks`` ran on top run r42 and lane run lane-r10. The flat
sessions now split the lane port paths at both corners, and the late clock
gates of the beam output are hung higher by the ECO rounds
(runs/onehunga_bf-clock-gates.rst). The verdicts are listed in the
following table.

+---------------+------------------------------------------------------------+
| Check         | Result                                                     |
+===============+============================================================+
| flat, func    | FLAT PASS: setup +0.054 ns slow and +0.645 ns fast; hold   |
|               | +0.082 ns slow and +0.028 ns fast; skew 0.542 ns slow and  |
|               | 0.320 ns fast; insertion 3.758 ns                          |
+---------------+------------------------------------------------------------+
| flat, shift   | FLAT PASS: setup +16.059 ns, hold +0.038 ns at fast; the   |
|               | same skew                                                  |
+---------------+------------------------------------------------------------+
| lane budgets  | BUDGET FAIL, 60 faults, all at the slow corner, worst lane |
|               | part 1.111 ns; the fast corner's worst lane part 0.447 ns  |
+---------------+------------------------------------------------------------+
| scan shift    | SCAN PASS, 4 lane chains and 20 top chains                 |
+---------------+------------------------------------------------------------+
| reset, four   | XCHECK PASS on the RTL and the netlists                    |
| states        |                                                            |
+---------------+------------------------------------------------------------+
| flow gate     | FLOW GATE PASS at both levels                              |
+---------------+------------------------------------------------------------+
| supply vias   | SUPPLY VIAS PASS, 156 TopMetal1 shapes, 2,184 vias         |
+---------------+------------------------------------------------------------+

The budget table and the row count were each seen to fail on bad input,
as listed in the following table.

+----------------+-------------------------------------+----------------------------------------------------+
| Check          | Bad input                           | Verdict                                            |
+================+=====================================+====================================================+
| lane budgets   | port table with the fast rows of    | ``BUDGET FAIL: ... func.ports.tsv has no ports at  |
|                | func removed                        | the fast corner``                                  |
+----------------+-------------------------------------+----------------------------------------------------+
| lane budgets   | one fast row removed; an arrival of | ``BUDGET FAIL: ... the fast corner lists other     |
|                | ``4.1x7``; a corner named ``typ``   | lane pins than the slow corner``; ``BUDGET FAIL:   |
|                |                                     | ... unparsed line``                                |
+----------------+-------------------------------------+----------------------------------------------------+
| lane budgets   | one fast ``out_first`` arrival      | ``faults by corner: slow 64, fast 1`` and          |
|                | raised (on r34's sessions)          | ``BUDGET FAIL: 65 faults``                         |
+----------------+-------------------------------------+----------------------------------------------------+
| row crossings  | r34's database with its 20 SRAMs    | ``ROW CROSSINGS FAIL: no instance of               |
|                | removed                             | RM_IHPSG13_1P_256x64_c2_bm_bist in ...``           |
+----------------+-------------------------------------+----------------------------------------------------+

10. Own checks on top run r51
=============================

``make checks`` ran on top run r51 and lane run r13, the layouts of
sign-off runs top-full8 and lane-full4, at 4 threads. The lane port
budgets are now those of the datasheet, section 9 (1.05 ns for a lane
input and 1.00 ns for an output). The clock gates of the beam output and
the transpose buffer are copied per channel and the lane clock pins are
brought to the top's mean in the ECO rounds (run record "Top runs r43 to
r51: gated trees within one channel, lanes in step"). The verdicts are
listed in the following table.

+---------------+------------------------------------------------------------+
| Check         | Result                                                     |
+===============+============================================================+
| flat, func    | FLAT PASS: setup +0.016 ns slow and +0.598 ns fast; hold   |
|               | +0.166 ns slow and +0.072 ns fast; skew 0.369 ns slow and  |
|               | 0.227 ns fast; insertion 3.601 ns                          |
+---------------+------------------------------------------------------------+
| flat, shift   | FLAT PASS: setup +15.260 ns slow and +18.188 ns fast, hold |
|               | +0.072 ns at fast; the same skew                           |
+---------------+------------------------------------------------------------+
| lane budgets  | BUDGET PASS, 1,216 lane pins, no fault at either corner;   |
|               | worst lane part 0.972 ns (``out_data``, of 1.00 ns) and    |
|               | 0.950 ns (``in_data``, of 1.05 ns) at slow, 0.403 ns at    |
|               | fast                                                       |
+---------------+------------------------------------------------------------+
| scan shift    | SCAN PASS, 4 lane chains of 1,388 or 1,389 flops and 20    |
|               | top chains, the top's own 4 of 1,747 or 1,748              |
+---------------+------------------------------------------------------------+
| reset, four   | XCHECK PASS on the RTL and the netlists                    |
| states        |                                                            |
+---------------+------------------------------------------------------------+
| flow gate     | FLOW GATE PASS at both levels: lane setup +0.063 ns and    |
|               | hold +0.028 ns, top setup +0.019 ns and hold +0.041 ns     |
+---------------+------------------------------------------------------------+
| supply vias   | SUPPLY VIAS PASS, 156 TopMetal1 shapes, 2,184 vias         |
+---------------+------------------------------------------------------------+

The worst functional path of the flat check is the control reset input
``axi_rst_n`` into its synchronizer, at +0.016 ns setup and +0.199 ns hold
at the slow corner. Its flat hold at the fast corner is +0.078 ns, where
it was +0.028 ns on r42, since the means of the top's and the lanes'
registers now lie 0.02 ns apart (datasheet, section 7.1). The lanes' registers span 3.087 to 3.307 ns at the slow corner
and the top's 3.060 to 3.429 ns. The tightest budget is the top's part of
``in_data``, 5.006 ns of its 5.01 ns, on the path into
``u_lane2/in_data[17]``. Every driver with a load is annotated, and 104
drive none.

The lane's wiring check lists two loops, which the gate does not count.
No check was run on a damaged input for this section. The row count
(``make row-crossings``) is not part of ``make checks`` and was not run on
r51. The flat timing on the hand-off views (``make handoff-flat``) passes
in both modes, with setup +0.019 ns and hold +0.041 ns in functional mode.
