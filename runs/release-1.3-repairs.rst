===========================================================
Release 1.3 repairs: STATUS BUSY, checks, divider, SRAM grid
===========================================================

Four faults of release 1.3 change the RTL or the top's flow. The top is
laid out again from RTL that carries all four repairs and the
DISCARD_COUNT register, so the discard-counter ECO stage is no longer
needed. Its patch, make file, scripts and sign-off configuration stay in
the tree and run at commit 8ec6b06. The lane's RTL is unchanged, and lane
run r15 is rebuilt on this machine with equal results.

1. STATUS showed a new P1_BIN with BUSY 0
=========================================

``status_bin`` was loaded at the launch of P1, while ``status_busy`` was
registered from ``bin_open_q``, itself set at the launch, so BUSY rose one
``clk`` cycle after P1_BIN. A STATUS read takes its data at a ``ctl_clk``
edge, which fell in that cycle when the loader ran off the ``ctl_clk``
parity. ``status_busy`` now also takes ``launch_first`` (commit
edd3e64).

The bench's test=status_start (behind test=table_writes) reads STATUS
back to back across the start of P1, three bins at each loader parity.
Before the repair it failed at the third bin of one parity, as given in
the following table, and after it the run passes in sign-off's bench
check and in the four-state simulator.

+-------------+--------------------------------------------------------------+
| RTL         | First failure                                                |
+=============+==============================================================+
| before      | ``ERROR: STATUS 0x00000800 with P1_BIN 8 and BUSY 0 while    |
| edd3e64     | the bin is in flight, AR handshake at edge 47742, 381 cycles |
|             | after its last sample beat``; the next read, 387 cycles      |
|             | after it, returned 0x0000_0801                               |
+-------------+--------------------------------------------------------------+
| edd3e64 on  | none, BENCH PASS                                             |
+-------------+--------------------------------------------------------------+

2. Checks fired after a core reset of two cycles
================================================

The checks that use ``$past`` in the transpose buffer and its slices were
enabled as soon as ``rst_n`` was high again, while their window of up to
five edges still reached into the reset. The lanes enter reset two cycles
after the top and present output samples in the top's first reset
cycles, which the top's reset drops. Each such check now waits until more
edges than its look-back have passed since the release (commit 085ce46).
No other check of either level uses ``$past``, and test=short_resets runs
with every check on.

test=short_resets (behind test=registers) takes twelve core resets of
two cycles, 410 to 648 cycles after a last sample beat. Before the
repair the four-state simulator saw the checks fire after seven of them,
as given in the following table, with the two bins after the last reset
still exact. After it no check fires and both bins are exact.

+--------------+--------+-----------------+------------------------------------------+
| Last beat of | Offset | n a ``ctl_clk`` | Check that fired before the repair       |
|              |        | edge            |                                          |
+==============+========+=================+==========================================+
| bin 3        | 410    | yes             | none                                     |
+--------------+--------+-----------------+------------------------------------------+
| bin 17       | 431    | yes             | none                                     |
+--------------+--------+-----------------+------------------------------------------+
| bin 3        | 457    | yes             | none                                     |
+--------------+--------+-----------------+------------------------------------------+
| bin 17       | 478    | no              | transpose_slice.sv, first and second     |
|              |        |                 | sample, transpose_buffer.sv, first       |
|              |        |                 | output sample                            |
+--------------+--------+-----------------+------------------------------------------+
| bin 3        | 504    | yes             | none                                     |
+--------------+--------+-----------------+------------------------------------------+
| bin 17       | 525    | yes             | none                                     |
+--------------+--------+-----------------+------------------------------------------+
| bin 3        | 540    | no              | transpose_buffer.sv, first output sample |
+--------------+--------+-----------------+------------------------------------------+
| bin 17       | 563    | no              | transpose_slice.sv, second sample        |
+--------------+--------+-----------------+------------------------------------------+
| bin 3        | 597    | no              | transpose_buffer.sv, first output sample |
+--------------+--------+-----------------+------------------------------------------+
| bin 17       | 610    | yes             | transpose_slice.sv, first and second     |
|              |        |                 | sample                                   |
+--------------+--------+-----------------+------------------------------------------+
| bin 3        | 636    | no              | transpose_buffer.sv, first output sample |
+--------------+--------+-----------------+------------------------------------------+
| bin 17       | 648    | yes             | transpose_buffer.sv, first output sample |
+--------------+--------+-----------------+------------------------------------------+

In a two-state simulation the first check that fires stops the run
(``transpose_slice.sv:555``, after the reset 478 cycles after bin 17).

3. The divider's clear joined the two resets
============================================

The divider's phase register had an asynchronous clear driven by the OR
of the two synchronized resets, which reach it through different reset
trees. ``phase_q`` now has no asynchronous clear: it is cleared
synchronously while both resets are asserted, and ``ctl_phase`` and the
clock gate's enable are ``phase_q`` masked by the same OR, so that
``ctl_phase`` is low from the first cycle of the hold (commits 5cd78fe
and 97add1e). With the clear alone, the bench's test=registers saw
``ctl_phase is not low while both resets are in force (cycle 857)``.

The own check ``make check-reset-clears`` traces every asynchronous set
and clear of both levels' synthesized and final netlists back to its
reset sources. It failed on the top before the repair, as given below,
and now passes with one source at every pin (7,025 at the top, 5,555 in
the lane)::

   u_clock_divider.phase_q$_DFF_PP0_/RESET_B  axi_rst_n (from the port and
     u_ctl_reset.stage2_q$_DFF_P_), rst_n (from the port and
     u_core_reset.stage2_q$_DFF_P_)
   RESET CLEARS FAIL  onehunga_bf build/onehunga_bf/synth/onehunga_bf.v:
     1 of 7025 asynchronous pins join reset sources

The mask's gates first hung at leaves of the reset trees, and the own
flat check of top run r65 read setup -0.027 ns at the ``ctl_phase`` port
(3.1 ns output budget), through the whole core tree. Taking those gates
off the trees when the trees are built moved the placement, and that
trial (r66) read 1.377 ns of flat clock skew. The first timing round on
the routed top now moves their reset pins onto the synchronizers' own
nets instead (commit 25c7b95), and r67 reads +0.060 ns there.

4. Power straps on Metal5 at the top
====================================

The top's grid laid 2.0 um Metal5 straps at a 40 um pitch across each of
the 20 SRAMs, joined from Metal4 to Metal5 and TopMetal1, which put power
on Metal5 at the top. The own check ``make check-grid-layers`` reads the
supply wires of each level's final DEF and fails on any outside the
level's grid layers and its Metal1 rails. On the layout before the repair
it failed as given below::

   Metal5     VDD      STRIPE         60 wires      46685.4 um
   Metal5     VSS      STRIPE         60 wires      46537.8 um
   GRID LAYERS FAIL  onehunga_bf build/onehunga_bf/final/onehunga_bf.def:
     120 supply wires on Metal5, outside Metal1 followpins, TopMetal1,
     TopMetal2

The repair took the Metal5 straps out of the SRAM grid: stacked vias now
join each SRAM's Metal4 supply pins to the TopMetal2 straps that cross
the macro (commit 93faa9c). On top run r67 the layer check passed, but
the flow gate failed: an SRAM's VDD! pins cover only the periphery band
within 38.825 um of its pin edge, and in six of the ten SRAM rows no VDD
strap of the 75.6 um pitch crossed that band::

   FAIL     supply         1 faults, first: [WARNING PSM-9101] Net VDD: 12
     pin(s) of blocks have metal that no wire or via joins to a source, most
     of all u_kernel_store.g_bank\[0\].u_s (final.ir.rpt)
   FLOW GATE FAIL: 1 failing

The power report named 83.9% of the area of that pin as unjoined.

Six more VDD straps on TopMetal2, one along each of those bands and at
least 3 um clear of the VSS straps, now join them (commit d5c503a). They
are added when the grid is built again after the clock tree, ahead of
global routing, since changes of the vias over the SRAMs laid with the
floorplan moved the placement and the tree (section 5). On top run r72
both checks pass::

   GRID LAYERS PASS  onehunga_bf build/onehunga_bf/final/onehunga_bf.def:
     1105 supply wires on Metal1 followpins, TopMetal1, TopMetal2, 4481 via
     patches
   FLOW GATE PASS

5. Layout runs
==============

The top was laid out again from the RTL with all four repairs. Runs r65
to r72 are given in the following table (flow figures at the slow
corner; own flat figures from ``make check-flat``). The lane is lane run
r15, rebuilt on this machine with equal results and SIGNOFF PASS.

+------+---------+-----------------------------------------------------------+
| Run  | Flow of | Result                                                    |
+======+=========+===========================================================+
| r65  | 97add1e | setup +0.012 ns; own flat setup -0.027 ns at ctl_phase,   |
|      |         | through the whole core reset tree                         |
+------+---------+-----------------------------------------------------------+
| r66  | trial   | mask off the reset trees where they are built: flat skew  |
|      |         | 1.377 ns, setup -0.395 ns; rejected                       |
+------+---------+-----------------------------------------------------------+
| r67  | 25c7b95 | setup +0.047 ns, hold +0.044 ns; SIGNOFF PASS, 30 checks; |
|      |         | own checks pass but the flow gate (PSM-9101, section 4)   |
+------+---------+-----------------------------------------------------------+
| r68  | trial   | TopMetal1 straps over every fifth SRAM pin column: timing |
|      |         | rounds -1.2 to -3.7 ns, 56 router violations; rejected    |
+------+---------+-----------------------------------------------------------+
| r69  | trial   | TopMetal2 pitch of 68.9 um, so that a VDD strap crosses   |
|      |         | every band: placement moved and the tree came 0.9 ns      |
|      |         | deeper; hold -0.026 ns at the axi_rst_n synchronizer in   |
|      |         | sign-off's slack check; rejected                          |
+------+---------+-----------------------------------------------------------+
| r70  | trial   | r67's grid on the floorplan, the six band straps added    |
|      |         | ahead of global routing: placement and tree as r67; flat  |
|      |         | skew 0.772 ns behind a clock buffer of 0.76 ns load slew  |
+------+---------+-----------------------------------------------------------+
| r71  | trial   | that buffer sized up: flat skew 0.518 ns; flat setup      |
|      |         | -0.027 ns at elem_ready                                   |
+------+---------+-----------------------------------------------------------+
| r72  | d5c503a | output port paths sized to 0.12 ns: setup +0.056 ns, hold |
|      |         | +0.041 ns, 39,615 cells, 0 router violations; own checks  |
|      |         | all pass (flat setup +0.131 ns, hold +0.035 ns, skew      |
|      |         | 0.518 ns at slow, insertion 3.800 ns)                     |
+------+---------+-----------------------------------------------------------+

Sign-off of r72 after the lane's own run (``signoff run
signoff/onehunga_bf.toml --record``) gave SIGNOFF PASS, 30 checks, with
the figures recorded in runs/signoff.csv at commit 576d43a: setup
+0.056 ns at slow, hold +0.041 ns at fast (scan shift +0.050 ns), port
skew 0.301 ns, IR drop 0.131%, 218.0 mW at the workload, recovery
+2.811 ns and removal +0.361 ns (worst of both resets), DRC and LVS
clean. Its verdict line::

   SIGNOFF PASS onehunga_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
