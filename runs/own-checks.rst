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
