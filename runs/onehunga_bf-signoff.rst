==========================================
Full sign-off runs of both levels
==========================================

1. Runs
=======

The lane was built again from nothing with the RTL and flow of run lane-r9
and signed off in full (run lane-r10). The top was signed off in full on
two layouts: top run r17, the first to meet sign-off's timing, and top run
r22, the hand-off layout. Each run is listed in the following table, with
the checks that did not pass.

+-------------+--------+----------------+------------------------------------------------+
| Sign-off    | Layout | Verdict        | Checks that did not pass                       |
| run         |        |                |                                                |
+=============+========+================+================================================+
| lane-full1  | lane   | PASS           | none; 29 passed                                |
|             | r10    |                |                                                |
+-------------+--------+----------------+------------------------------------------------+
| top-full1   | top    | stopped in DRC | structure, rtl, crossings, clocks, lvs         |
|             | r17    |                |                                                |
+-------------+--------+----------------+------------------------------------------------+
| top-full2   | top    | FAIL           | drc (NW.b1), record; goals open                |
|             | r22    |                |                                                |
+-------------+--------+----------------+------------------------------------------------+
| top-full3   | top    | OPEN           | drc (NW.b1) and goals (die area), both listed  |
|             | r22    |                | in signoff/pending; 28 passed                  |
+-------------+--------+----------------+------------------------------------------------+

2. Findings and fixes
=====================

top-full1 found five faults besides the die area. Each was mended before
top-full2, as listed in the following table.

+-------------+-------------------------------------------+------------------------------------+
| Check       | Finding                                   | Fix                                |
+=============+===========================================+====================================+
| structure   | axi_araddr[1:0] and axi_awaddr[1:0]       | listed as allowed: every register  |
|             | unread                                    | is a 32-bit word                   |
+-------------+-------------------------------------------+------------------------------------+
| rtl         | the transpose hold array, written under   | one register per gated clock       |
|             | four gated clocks, read as a memory that  | (commit 10b11fc)                   |
|             | could not be mapped                       |                                    |
+-------------+-------------------------------------------+------------------------------------+
| crossings   | scan_in into the lanes' chains taken as   | listed with its reason; the shift  |
|             | asynchronous in functional mode; the      | entry goes, since that mode is not |
|             | shift-mode reset entry matched nothing    | searched                           |
+-------------+-------------------------------------------+------------------------------------+
| clocks      | control port registers 0.659 ns from the  | clock gates moved to their         |
|             | mean (w_data_q[10] at 4.332 ns, mean      | registers before the tree (r18,    |
|             | 3.673 ns)                                 | r22: 0.127 ns)                     |
+-------------+-------------------------------------------+------------------------------------+
| lvs         | no run showed the lane's GDS clean        | lane-full1 on the same GDS         |
+-------------+-------------------------------------------+------------------------------------+

top-full1 ran the kit's extra DRC rules, which ran on one core for over an
hour and a half before the run was stopped; from top-full2 on they are
left out, as at a release, and every run prints so. Density rules were not
run.

top-full2 passed 28 checks. The lines that decided it::

   PASS  slack        42 of 42 items passed, 414 s
   PASS  clocks       13 of 13 items passed, 529 s
   PASS  lvs          11 of 11 items passed, 701 s
   FAIL  drc          3 of 4 items passed, 769 s
           fail rule/NW.b1: 20 of '5.1.NW.b1 : Min. PWell width between
           NWell regions (different net) is 1.8 um' at (1536.16, 2581.03) ...
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 7.4598e+06 (at most 7e+06)
   ERROR record       0 of 1 items passed, 0 s

Its figures: setup +0.046 ns, hold +0.055 ns, shift setup +16.313 ns, IR
drop 0.098%, 216 mW with each lane at its own run's 44.0 mW, 100% of lines
and 99.9% of branches, 90% of mutants (85% of control mutants), 42,855
placed cells and 131,222 logic cells over both levels.

The 20 NW.b1 markers lie along the channel edge of each SRAM, where 0.645
um of PWell separates the SRAM's N-well from the first channel row's. The
deck takes the two wells as different nets, so 1.8 um applies. The well
rules of the same deck on the SRAM's own GDS give no marker, and sign-off
counts none of the 4,188 markers that the deck writes inside the SRAMs. Top run r24 moved
the SRAMs to 2.52 um from their channels, and sign-off's DRC passed on it
(3 of 3 items), but its clocks check failed port skew on the beam output
registers (runs/onehunga_bf-eco.rst), so the spacing stays open in
signoff/pending.

3. Hand-off run
===============

top-full3 is the run of record on the hand-off layout (commit 7b5e484),
with the open items of signoff/pending. It was run with ``--record``,
which wrote the top's rows of runs/signoff.csv::

   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN onehunga_bf (not signed off): 28 passed; open: drc, goals;
     not applicable: frozen, rebuilt, faults, record

After top-full3 the bench gained a control reset in ``test_mode``, which
catches the mutant that held the raw control reset high on its test
bypass. Sign-off's bench, coverage and mutation checks on that bench
(run tb-test, commit e9825ff) pass, with 93% of mutants caught (85% of
control mutants) against 90% in top-full3; the layout checks were not
run again, since no design file changed.

4. Not run
==========

The kit's extra DRC rules and its density rules did not run at the top.
The shift mode was not searched for crossings. The lanes are timed at the
top by their Liberty views; the flat timing of both levels is the
project's own check (runs/own-checks.rst).
