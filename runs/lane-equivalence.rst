================================================================
Lane equivalence: the multiplier registers, register by register
================================================================

1. Registers left open
======================

Four multipliers of the lane hold product and result registers that are
fed by wide sums of shifted partial products. Sign-off run lane-full3 of
lane run r10 proves most of the lane's registers against the RTL, but
leaves these to random simulation::

   registers: 5002 of 5550 registers' next states proved equal to the RTL
   not a full proof: 548 of 16837 compare points rest on 20000 random cycles (u_fft.u_twiddle1.g_first.u_multiplier.product_ii_q[10], u_fft.u_twiddle1.g_first.u_multiplier.product_ii_q[11], u_fft.u_twiddle1.g_first.u_multiplier.product_ii_q[12] and 545 more)

The 548 points are all the registers of the four units listed in the
following table, the result registers and the pre and post multipliers
included.

+--------------------------------------------+----------------------+---------+--------+
| Instance                                   | Module               | Product | Result |
|                                            |                      | bits    | bits   |
+============================================+======================+=========+========+
| ``u_fft.u_twiddle1.g_first.u_multiplier``  | complex_multiplier   | 116     | 34     |
+--------------------------------------------+----------------------+---------+--------+
| ``u_fft.u_twiddle2.g_second.u_multiplier`` | twiddle16_multiplier | 94      | 38     |
+--------------------------------------------+----------------------+---------+--------+
| ``u_pre_multiplier``                       | complex_multiplier   | 104     | 30     |
+--------------------------------------------+----------------------+---------+--------+
| ``u_post_multiplier``                      | complex_multiplier   | 104     | 28     |
+--------------------------------------------+----------------------+---------+--------+
| total                                      |                      | 418     | 130    |
+--------------------------------------------+----------------------+---------+--------+

2. Cause
========

``make lane-equiv`` and ``make lane-equiv-final`` ran the equivalence check
with the registers free. That proof covers the 33 outputs and the 154 pins
of the sine table's SRAM for every input sequence, with ``scan_en`` and
``test_mode`` held at 0. It passed on both netlists of r10, but no register
is a compare point in it, so the 548 registers were proved only as far as
they show at the ports.

A trial of the check register by register on the same synthesized netlist
passed, with every register paired with one of the RTL and its data,
clock and clear proved. On the routed netlist the same trial gave no answer
(exit 2), which is not a pass. The check's guard against pulses and
crossings that the RTL lacks took the scan chains for new readers of the
registers, because the scan data pins stay connected although ``scan_en``
is held at 0. The first register named was ``kern_data_q[27]``, which
feeds the scan data pin of ``kern_data_q[26]``. Dropping the guard gave a
pass, but it also drops the search for pulses on clocks and clears in the
whole lane, so it was not taken.

3. Fix
======

Both lane jobs now prove the netlist register by register, and the check's
copy of the routed netlist has its scan data pins (``SCD``) tied to 0. With
``scan_en`` at 0 these pins are unread. A scan enable that is wrongly
asserted still fails the proof, because the flop then loads 0 in place of
its data. The changes are listed below.

- Makefile, lane equivalence rules: ``EQ_REGISTERS=paired EQ_TIE_LOW=SCD``
  added to the last line of ``LANE_EQ_ENV``, with a comment of four lines
  above it.
- The job script in tools/: the variables ``EQ_REGISTERS`` (free by
  default, which keeps the top's job as it was) and ``EQ_TIE_LOW``.
- tools/README.rst: the variables, and notes on both kinds of proof and
  on the scan chains.

The equivalence targets do not depend on the job script, so a build folder
that already holds a pass keeps it until its netlist changes. ``make
signoff`` rebuilds from nothing and runs the new proof.

4. Before and after
===================

All runs used 4 threads on the synthesized and routed netlists of r10,
with ``LANE`` naming a separate build folder. A fresh build of the lane in
that folder gave both netlists byte for byte. The runs are compared in the
following table.

+-------------------------------+------------+---------------+------------------+--------+
| Run                           | Netlist    | Registers     | Result           | Wall   |
+===============================+============+===============+==================+========+
| ``make lane-equiv``, before   | synthesized| free          | pass, ports only | 39 s   |
+-------------------------------+------------+---------------+------------------+--------+
| ``make lane-equiv-final``,    | routed     | free          | pass, ports only | 26 s   |
| before                        |            |               |                  |        |
+-------------------------------+------------+---------------+------------------+--------+
| trial, scan data pins         | routed     | paired        | no answer        | 18 s   |
| connected                     |            |               | (exit 2)         |        |
+-------------------------------+------------+---------------+------------------+--------+
| ``make lane-equiv``, after    | synthesized| paired        | pass             | 28 s   |
+-------------------------------+------------+---------------+------------------+--------+
| ``make lane-equiv-final``,    | routed     | paired, scan  | pass             | 20 to  |
| after                         |            | data tied     |                  | 30 s   |
+-------------------------------+------------+---------------+------------------+--------+

The counts of the proofs after the change are given in the following
table.

+-----------------------------------------------+-------------+---------+
| Count                                         | Synthesized | Routed  |
+===============================================+=============+=========+
| storage elements paired (5,555 flops and the  | 5,576       | 5,576   |
| 21 clock gates)                               |             |         |
+-----------------------------------------------+-------------+---------+
| compare points of the netlist                 | 16,915      | 28,040  |
+-----------------------------------------------+-------------+---------+
| compare points open or undecided              | 0           | 0       |
+-----------------------------------------------+-------------+---------+
| the 548 registers of section 1, proved        | 548         | 548     |
+-----------------------------------------------+-------------+---------+
| the 548 registers of section 1, left          | 0           | 0       |
+-----------------------------------------------+-------------+---------+

Every name of sign-off's list is a flop of the synthesized netlist, and no
register was left unpaired. The synthesis stages served as hints only. The
register-by-register proof of the synthesized netlist passed without them
too, in 10 s.

5. Bad inputs
=============

Each changed job was run through its make target on a netlist with one
fault. The carry gate ``_33216_`` in the cone of
``u_fft.u_twiddle2.g_second.u_multiplier.product_ic_q[20]`` was turned from
OR-AND-invert into AND-OR-invert, and in a second routed netlist the scan
enable of that flop was tied to 1. The results are listed in the following
table.

+--------------------------+----------------------------+---------------------------------+--------+
| Fault                    | Run                        | Result                          | Wall   |
+==========================+============================+=================================+========+
| carry gate               | ``make lane-equiv``        | fail (exit 1), 28 points differ | 15 s   |
|                          |                            | from product_ic_q[20] on, the   |        |
|                          |                            | gate named                      |        |
+--------------------------+----------------------------+---------------------------------+--------+
| carry gate               | ``make lane-equiv-final``  | fail (exit 1), the same points  | 16 s   |
+--------------------------+----------------------------+---------------------------------+--------+
| scan enable tied to 1    | ``make lane-equiv-final``  | fail (exit 1), product_ic_q[20] | 15 s   |
+--------------------------+----------------------------+---------------------------------+--------+
| carry gate               | trial, registers free,     | fail (exit 1) at out_data[0]    | 40 s   |
|                          | synthesized                |                                 |        |
+--------------------------+----------------------------+---------------------------------+--------+

No fault was made that differs at a register without reaching the ports,
so the gap of the free-register proof is known from its own claim and was
not shown by a run.

6. Not checked
==============

- Sign-off was not run again. Its rtl check is unchanged and still reports
  the 548 points as resting on random cycles. The proof above is the
  project's own.
- The proofs hold with ``scan_en`` and ``test_mode`` at 0 and the SRAM
  compared at its pins. The check's search for pulses on clocks and clears
  is best effort and is no sign-off of clock crossings.
- No proof of twiddle16_multiplier alone and no longer wall limit were
  needed, and none was run. The jobs keep their limit of 3,600 s, and the
  trials ran under 1,800 s.
