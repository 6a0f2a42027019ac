=======================
Release 1.3: run status
=======================

The figures below come from runs of commits 5f02ad7 to 9886955 (flow of
top run r53) on this machine.

+----------------------+------------------------------------------------------------+
| Run                  | Result                                                     |
+======================+============================================================+
| lane r14 (lane-full5)| SIGNOFF PASS, 29 checks; setup +0.072 ns, hold +0.021 ns;  |
|                      | 10,694 decap cells, 121,028 um2, 331.6 pF; DRC clean       |
+----------------------+------------------------------------------------------------+
| top r53 (top-full9)  | decap cells and planned reset trees; setup +0.029 ns, hold |
|                      | +0.047 ns; 19,630 decap cells, 232,552 um2, 642.2 pF; fails|
|                      | electrical (beam_ready's port buffer replaced by repair);  |
|                      | drc, lvs and levels failed because the lane had not yet    |
|                      | been judged in this build                                  |
+----------------------+------------------------------------------------------------+
| top r54 (top-full10) | port nets held: drc, lvs, levels, ir and power pass        |
|                      | (216.7 mW), but beam_ready's buffer fell to buf_1 and      |
|                      | setup is -3.087 ns; reverted                               |
+----------------------+------------------------------------------------------------+
| ECO e1 to e5         | cones: 40 changed, 40 new and 4 removed registers, 955     |
|                      | cells; netlists differ by 1,461 cells. e5: legalization    |
|                      | shift median 70 um, setup -4.117 ns after repair, 69,538   |
|                      | router violations at the west edge beside the control      |
|                      | registers. The ECO does not close.                         |
+----------------------+------------------------------------------------------------+

The reset trees on r53: control tree 75 cells, depth 4 to 6, slow recovery
+4.150 ns and removal +1.190 ns, fast recovery +5.160 ns and removal
+0.460 ns. The patched testbench passes its 12 runs, with coverage 100%
of lines and 99.86% of branches and 29 of 30 mutants caught.

Open: the port buffer of beam_ready, a top sign-off run after the lane's,
and the ECO, which needs room beside the control registers and reuse of
base nets in the cones. signoff/pending lists each item.
