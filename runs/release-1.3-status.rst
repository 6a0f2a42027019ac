=======================
Release 1.3: run status
=======================

The figures of sections 1 and 2 come from runs of commits 5f02ad7 to
d003852 on an earlier machine, at 4 threads (the ECO stage at 8 from
c122e14 on), on the RTL before the DISCARD_COUNT register and the repairs
of release 1.3 were folded into it. The top of release 1.3 is now top run
r72 (section 3 and runs/release-1.3-repairs.rst). Release 1.3 is not
closed; signoff/pending lists each open item.

1. Base levels
==============

The deciding runs of the base levels are given in the following table.

+----------------------+------------------------------------------------------------+
| Run                  | Result                                                     |
+======================+============================================================+
| lane r14 (lane-full5)| SIGNOFF PASS, 29 checks; setup +0.072 ns, hold +0.021 ns;  |
|                      | 10,694 decap cells, 121,028 um2, 331.6 pF; DRC clean       |
+----------------------+------------------------------------------------------------+
| top r53 (top-full9)  | decap cells and planned reset trees; setup +0.029 ns, hold |
|                      | +0.047 ns; fails electrical (beam_ready's port buffer      |
|                      | replaced by repair); drc, lvs and levels failed because    |
|                      | the lane had not yet been judged in that build             |
+----------------------+------------------------------------------------------------+
| top r54 (top-full10) | port nets held: drc, lvs, levels, ir and power pass, but   |
|                      | beam_ready's buffer fell to buf_1 and setup is -3.087 ns;  |
|                      | reverted                                                   |
+----------------------+------------------------------------------------------------+
| top r55              | port buffer cells held at their size: -0.192 ns, a buf_1   |
|                      | with 1.6 ns of delay left by repair on a lane output path  |
+----------------------+------------------------------------------------------------+
| top r56              | the router keeps each port buffer, and the ECO rounds size |
|                      | the drivers of the worst paths: +0.040 ns, hold +0.044 ns; |
|                      | scan shift hold -0.018 ns at ar_addr_q[9]                  |
+----------------------+------------------------------------------------------------+
| top r57              | last ECO round repairs hold in scan shift over the whole   |
|                      | design: shift met, function setup -0.267 ns                |
+----------------------+------------------------------------------------------------+
| lane r15             | lane rebuilt on this machine: SIGNOFF PASS, 30 checks,     |
|                      | with r14's figures                                         |
+----------------------+------------------------------------------------------------+
| top r58              | last ECO round in scan shift turns six AXI input buffers   |
|                      | into delay cells: SIGNOFF PASS, 30 checks, after the       |
|                      | lane's run; setup +0.039 ns, hold +0.011 ns, 215.9 mW, IR  |
|                      | 0.174%, DRC and LVS clean; 19,627 decap cells, 232,748     |
|                      | um2, 642.9 pF. Own checks: flat skew 0.804 ns at slow      |
|                      | (open), all else passes                                    |
+----------------------+------------------------------------------------------------+
| top r59 to r63       | late leaves inside the u_coefficients data path gate's     |
|                      | tree hang higher (runs/onehunga_bf-gate-split.rst, section |
|                      | 7): flat skew 0.617 to 0.593 ns; r60 and r62 fail the      |
|                      | budget table, r61 to r63 miss setup by 0.19 to 0.20 ns     |
+----------------------+------------------------------------------------------------+
| top r64              | every late leaf of that gate moved, a third function       |
|                      | round, hold trim and lane output sizing: flow setup +0.038 |
|                      | ns, hold +0.044 ns, shift hold +0.022 ns; own checks all   |
|                      | pass, flat skew 0.592 ns at slow; SIGNOFF PASS, 30 checks  |
+----------------------+------------------------------------------------------------+
| lane r15, again      | the lane's GDS was written again with the same layout (its |
|                      | dates differ), so the lane was judged again on this build: |
|                      | SIGNOFF PASS, 29 checks, r15's figures                     |
+----------------------+------------------------------------------------------------+

Sign-off of r64 gave setup +0.038 ns, hold +0.024 ns (scan shift, fast),
216.1 mW, IR 0.175%, port skew 0.142 ns, recovery +2.595 ns and removal
+0.217 ns, with DRC and LVS clean. Runs that were stopped on this build
had rewritten the top's floorplan, place and cts databases with equal
bytes. The flow gate orders stages by date, so their earlier copies were
put back before it ran (README, Status).

The reset trees of r58 are given in runs/onehunga_bf-reset-tree.rst,
section 5: core 156 cells, depth 5 to 8; control 75 cells, depth 4 to 6;
worst recovery +2.604 ns and removal +0.216 ns after routing.

2. Discard-counter ECO
======================

Runs e1 to e22 are recorded in runs/onehunga_bf-discard-eco.rst. The
latest layout, e21 (flow of d003852, on top r64), routes with no router
or antenna violation; on the stage's own extraction it reads setup
-0.254 ns and slew 0.78 ns against 0.6 ns at three SRAM byte-mask pins.
It added 649 cells, removed 25, resized 6 start cells in place and moved
none. Sign-off judged it only in part (section 6 of that record). The
RTL now carries the counters, the bench's 12 runs in design.json are
those of eco/discard_counters/tests.txt with test=status_start and
test=short_resets added behind two of them, and the ECO stage and its
patched bench run at commit 8ec6b06 only.

3. Top of the repairs
=====================

Top run r72 (flow of d5c503a, on lane r15) carries the RTL with the
DISCARD_COUNT register and the four repairs: SIGNOFF PASS, 30 checks (setup
+0.056 ns, hold +0.041 ns, 218.0 mW, IR 0.131%, DRC and LVS clean). The own checks
all pass on it. Runs r65 to r72 are in runs/release-1.3-repairs.rst,
section 5.

4. Release bars, clean clone and hand-off
=========================================

On lane r15 and top r72 of this build at commit 6d4b7b4, the release
bars passed at both levels::

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS onehunga_bf: 31 passed; not applicable: frozen, rebuilt, faults

The top's run notes that the kit's extra rules were not run, since the
release has over 10,000 cells; they and the density rules stay not run at
the top. A clean clone of commit a28400b, whose files differ from it only
in the README, rebuilt both levels with equal
figures (top: setup +0.056 ns, hold +0.041 ns, 39,615 cells), and its
``make signoff`` ended with SIGNOFF PASS at both levels and 8 of 8 own
checks; ``make ci`` in another clean clone passed 15 of 15 steps.
``make handoff`` then collected 36 files into build/handoff with its
manifest.
