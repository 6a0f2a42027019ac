=================================
Onehunga-BF beamformer: datasheet
=================================

1. Design
=========

Onehunga-BF is the beamformer of a 3D imaging sonar. For each frequency bin
it turns a 32 x 32 plane of complex element samples into a 32 x 32 grid of
beams with near-field (Fresnel) focusing. The transform is separable, so it
is done as Bluestein chirp-z transforms along the rows and then along the
columns. Four identical lane partitions do the arithmetic in lockstep, one
row or one column each. The top level holds every memory that lanes share,
the crossbar between lanes and banks, the element loader, the beam output,
the pass sequencer and the AXI4-Lite registers. The design is built in IHP
SG13G2 and runs at 160 MHz.

A forward pass multiplies each of 32 samples by a quadratic-phase
pre-weight, transforms 64 points (the 32 samples and 32 zeros) and
multiplies the spectrum by the bin's kernel spectrum. An inverse pass
transforms the 64 samples back and multiplies the first 32 outputs by the
post-weight. The four passes of one bin are listed in the following table.

+------+-------------------+---------------------------------+-------------------------------------+
| Pass | Lane function     | Reads                           | Writes                              |
+======+===================+=================================+=====================================+
| P1   | forward, rows     | element store, row y, 32 samples| plane A, row y, 64 samples          |
+------+-------------------+---------------------------------+-------------------------------------+
| P2   | inverse, rows     | plane A, row y, 64 samples      | plane B, row y, first 32 outputs    |
+------+-------------------+---------------------------------+-------------------------------------+
| P3   | forward, columns  | plane B, column u, 32 samples   | plane A, column u, 64 samples       |
+------+-------------------+---------------------------------+-------------------------------------+
| P4   | inverse, columns  | plane A, column u, 64 samples   | plane B, column u, first 32 outputs |
+------+-------------------+---------------------------------+-------------------------------------+

Each pass is 8 rounds of 4 frames, one frame per lane, and a frame is 64
cycles at one sample per cycle per lane. The beam output drains plane B in
beam order after P4.

The registers, the element input and its error flags are specified in the
Onehunga-BF interface (sections 3, 4 and 8). From release 1.3 the top also
holds the read-only register DISCARD_COUNT at offset 0x0018, which counts
the partial bins discarded by a header and the sample beats dropped as
orphans, so that host software learns how much the element input lost and
not only that it lost something. The RTL carries the register, and make
lays the top out from it. The ECO that first added it to a routed top is
described in section 12.

2. Units
========

Every unit is one module in its own file. The cell estimates are the
planned sizes, corrected at the first synthesis (section 10 and the run
records). They are listed in the following table.

+-------+-----------------------+------------------------------------------------------+--------+
| Level | Module                | Function                                             | Cells  |
+=======+=======================+======================================================+========+
| top   | element_loader        | element beats and headers into the free buffer       | 1,500  |
+-------+-----------------------+------------------------------------------------------+--------+
| top   | element_store         | 4 banks, launch and capture registers                | 1,500  |
+-------+-----------------------+------------------------------------------------------+--------+
| top   | transpose_buffer      | 8 banks, crossbar slices, pair packing               | 8,000  |
+-------+-----------------------+------------------------------------------------------+--------+
| top   | kernel_store          | 8 banks, AXI port, broadcast pipeline                | 3,500  |
+-------+-----------------------+------------------------------------------------------+--------+
| top   | pass_sequencer        | schedule, addresses, exponents, coefficients         | 4,000  |
+-------+-----------------------+------------------------------------------------------+--------+
| top   | control_regs          | AXI4-Lite slave and registers on ctl_clk             | 1,500  |
+-------+-----------------------+------------------------------------------------------+--------+
| top   | beam_output           | exponent alignment, skid buffer, beat packing        | 1,000  |
+-------+-----------------------+------------------------------------------------------+--------+
| top   | wrappers              | clock_divider, reset_sync, clock_gate, sram_256x64   | 1,000  |
+-------+-----------------------+------------------------------------------------------+--------+
| lane  | input_aligner         | shift by in_shift, frame bound and frame shift       | 800    |
+-------+-----------------------+------------------------------------------------------+--------+
| lane  | phase_generator,      | quadratic phase, quarter-wave lookup in sram_256x32  | 1,500  |
|       | sine_table            |                                                      |        |
+-------+-----------------------+------------------------------------------------------+--------+
| lane  | complex_multiplier    | pre-weight                                           | 3,000  |
+-------+-----------------------+------------------------------------------------------+--------+
| lane  | fft64                 | radix-2^2 single-delay feedback, frame shift         | 13,000 |
+-------+-----------------------+------------------------------------------------------+--------+
| lane  | frame_reorder         | bit-reversed to natural order, 64 samples at W bits  | 3,500  |
+-------+-----------------------+------------------------------------------------------+--------+
| lane  | complex_multiplier    | kernel spectrum or post-weight                       | 3,000  |
+-------+-----------------------+------------------------------------------------------+--------+
| lane  | lane_control          | pass mode, shadow coefficients, frame counters       | 500    |
+-------+-----------------------+------------------------------------------------------+--------+

3. Memories
===========

The design holds 24 single-port macros, each behind a wrapper that
registers the read word at the macro pins. A 64-bit word holds two samples,
the even-indexed one in the low half, and the write mask covers 32-bit
halves. The macros and their mapping are listed in the following table, in
which r is the row of the stored shape, w the word along that row and y
the element row.

+---------------------+--------------------------------+-------+----------------------------------------------+
| Group               | Macro                          | Count | Mapping                                      |
+=====================+================================+=======+==============================================+
| element store E0-E3 | RM_IHPSG13_1P_256x64_c2_bm_bist| 4     | buffer b in every bank, bank = y mod 4,      |
|                     |                                |       | address = 128b + 16(y div 4) + w             |
+---------------------+--------------------------------+-------+----------------------------------------------+
| plane A T0-T3,      | RM_IHPSG13_1P_256x64_c2_bm_bist| 8     | bank = (r + 2w + w div 2) mod 4,             |
| plane B T4-T7       |                                |       | address = r(words per row)/4 + w div 4       |
+---------------------+--------------------------------+-------+----------------------------------------------+
| kernel store K0-K7  | RM_IHPSG13_1P_256x64_c2_bm_bist| 8     | bin b in K(b div 4),                         |
|                     |                                |       | address = 64(b mod 4) + 32(axis) + w         |
+---------------------+--------------------------------+-------+----------------------------------------------+
| sine table, one     | RM_IHPSG13_1P_256x32_c2_bm_bist| 4     | word a holds entry a (low half) and entry    |
| per lane            |                                |       | 511 - a (high half)                          |
+---------------------+--------------------------------+-------+----------------------------------------------+

The stored shape of each plane in each pass is given in section 6. Transpose and element banks are read in even
cycles and written in odd cycles. Kernel banks are read by the lanes in
even cycles and accessed over AXI in odd cycles. Every access pattern of
one cycle falls on four different banks, so lane traffic never contends.

A read takes 5.15 to 5.3 ns at the slow corner, and up to 5.57 ns with the
5% derate, against 6.06 ns of period less uncertainty. The word is
therefore registered at the macro's pin edge with no logic in between, and
the clock tree balances those registers to the macro's clock pin or later.

4. Number format and arithmetic
===============================

This section defines every operation of the data path bit for bit. The
reference model and the RTL both follow it, and the testbench compares them
exactly.

4.1 Samples
-----------

The internal I/Q width W is the package parameter ``IQ_WIDTH``, accepted
from 10 to 16. It is set to 14, the width at which the first synthesis of
the lane comes nearest its estimate of 28,000 cells (28,134 cells against
31,532 at 16). Throughput does not depend on it. A complex sample is a pair of W-bit two's complement
integers. At the top ports and in every memory a component is a 16-bit
field, and a W-bit value occupies its upper W bits with zeros below. Within
a 32-bit sample, I is in bits 15 to 0 and Q in bits 31 to 16. Within a
64-bit word, the even-indexed sample is in bits 31 to 0. On a lane port a
sample is 2W bits wide, with I in bits W-1 to 0 and Q in bits 2W-1 to W.

Rounding is always half up: ``round(v, r) = (v + 2**(r-1)) >> r`` for
r > 0 with an arithmetic shift, and ``v`` for r = 0. ``sat(v, n)`` clamps
v to the range of an n-bit signed integer.

4.2 Input alignment and frame bound
-----------------------------------

Each lane input sample is shifted right by ``in_shift`` (0 to 31) with
rounding: ``a = round(x, in_shift)`` for each component. The frame bound is
the sum of ``|a_I| + |a_Q|`` over the valid samples of the frame (32 in a
forward frame, 64 in an inverse frame). The frame shift s is the smallest
value in 0 to 7 for which the bound is less than ``2**(W-1+s)``, and 7 when
none is.

4.3 Weights from the sine table
-------------------------------

Each lane holds a 512-entry quarter-wave table in one 256 x 32 macro. Word
a holds entry a in bits 15 to 0 and entry 511 - a in bits 31 to 16. Entries
are signed 16-bit values written by software, normally
``floor(32767 * sin(2*pi*(i + 0.5)/2048) + 0.5)``.

A phase p is a 32-bit unsigned number of turns scaled by 2^32. Its bits 31
to 30 are the quadrant q and bits 29 to 21 the index i. With
``S = T[i]`` and ``C = T[511 - i]`` (both sign-extended to 17 bits), the
weight w = (w_I, w_Q) is:

+---+------------+------------+
| q | w_I        | w_Q        |
+===+============+============+
| 0 | C          | S          |
+---+------------+------------+
| 1 | -S         | C          |
+---+------------+------------+
| 2 | -C         | -S         |
+---+------------+------------+
| 3 | S          | -C         |
+---+------------+------------+

The negations are exact in 17 bits. One table read at word
``i < 256 ? i : 511 - i`` gives both S and C.

4.4 Phase generation
--------------------

A frame's phase for sample n (0 to 31) is
``p(n) = c0 + c1*n + c2*n*n`` modulo 2^32, computed by accumulation:
``p(0) = c0``, ``d(0) = c1 + c2``, ``p(n+1) = p(n) + d(n)``,
``d(n+1) = d(n) + 2*c2``, all modulo 2^32. Forward frames use the pre
coefficients and inverse frames the post coefficients, each loaded into the
lane's shadow registers and taken over at ``pass_start``.

4.5 Complex multiplication
--------------------------

The product of a sample x and a 17-bit weight w (or a kernel value widened
to 16 bits with zeros below and sign-extended to 17) is, for each
component, ``round(x_I*w_I - x_Q*w_Q, 15)`` and
``round(x_I*w_Q + x_Q*w_I, 15)``, each computed exactly and then
saturated.

- Pre-weight (forward frames, samples 0 to 31): the result is saturated to
  W + 1 bits. The extra integer bit carries a rotated full-scale sample
  such as 30000 + j30000 at -45 degrees without clipping. Samples 32 to 63
  of a forward frame are zero.
- Kernel (forward frames, outputs 0 to 63): the transform output times the
  kernel sample of the same index, saturated to W bits.
- Post-weight (inverse frames, outputs 0 to 31): the transform output times
  the post-weight for output index k = n, saturated to W bits. Outputs 32
  to 63 of an inverse frame are dropped.

4.6 The 64-point transform
--------------------------

The forward transform is the radix-2^2 decimation-in-frequency transform
``X[k] = sum x[n] * exp(-j*2*pi*n*k/64)``, split as 64 = 4 x 4 x 4. Its
input has W + 1 bits per component. Butterflies and the multiplications by
-j are exact, and each of the six radix-2 stages adds one bit, so stage t
(1 to 6) holds W + 1 + t bits. Rounding happens only in the two twiddle
multiplications:

1. First radix-4 step. For n = 16*n1 + m (n1 in 0..3, m in 0..15) and k1
   in 0..3, ``Y1[k1][m] = sum over n1 of x[16*n1 + m] * (-j)**(n1*k1)``,
   exact at W + 3 bits. Then ``Z1[k1][m] = twiddle(Y1[k1][m], m*k1, 64)``.
2. Second radix-4 step on each of the four 16-point groups. For
   m = 4*m1 + m2 and k2 in 0..3,
   ``Y2[k1][k2][m2] = sum over m1 of Z1[k1][4*m1 + m2] * (-j)**(m1*k2)``,
   exact at W + 5 bits. Then
   ``Z2[k1][k2][m2] = twiddle(Y2[k1][k2][m2], m2*k2, 16)``.
3. Last radix-4 step, exact at W + 7 bits:
   ``X[k1 + 4*k2 + 16*k3] = sum over m2 of Z2[k1][k2][m2] * (-j)**(m2*k3)``.

``twiddle(v, e, N)`` multiplies v by the constant
``c = floor(16384*cos(2*pi*e/N) + 0.5)``,
``s = floor(-16384*sin(2*pi*e/N) + 0.5)`` as
``(round(v_I*c - v_Q*s, 14), round(v_I*s + v_Q*c, 14))``, saturated to the
width of its input.

The inverse transform swaps I and Q at the input and at the output of the
forward transform, which is exact and needs no other hardware.

The transform's output X (W + 7 bits) is scaled by the frame shift s of
4.2: ``sat(round(X, s), W)``. The shift is applied at the output because
in an inverse frame the bound is complete only at the frame's last input
sample, when every stage has already passed part of that frame. The partial
sums of any stage never exceed the bound, so the shift loses no value
beyond the rounding of the twiddles.

4.7 Exponents
-------------

A lane reports s on ``out_exp`` with every output sample of the frame. The
top keeps a 6-bit exponent per row or column of each plane, in which a
stored value v with exponent e stands for v * 2^e. The top sends
``in_shift = 0`` in every pass except P3.

- P1, row y: ``eA[y] = s``.
- P2, row y: ``eB[y] = eA[y] + s``.
- P3, column u: every sample of the column comes from a row r of plane B.
  With ``E = max over r of eB[r]``, the top sends
  ``in_shift = min(E - eB[r], 31)`` with the sample, and the column's
  exponent is ``eA[u] = E + s``.
- P4, column u: ``eB[u] = eA[u] + s``.
- Drain: with ``E = max over u of eB[u]``, each beam of column u is sent
  as ``round(v, min(E - eB[u], 31))``, and ``beam_exp`` is E.

4.8 Coefficients
----------------

The sequencer computes each bin's coefficients from the registers, the bin
index b and the header's focus range R, for each axis a (0 rows, 1
columns). With ``g = BIN_BASE + b*BIN_STEP`` (unsigned, 21 bits) and
``mul(c) = (c*g) >> 16`` (c signed 32-bit, arithmetic shift, kept modulo
2^32):

+-------------+------------------------------------------------------------------+
| Coefficient | Value                                                            |
+=============+==================================================================+
| pre c0      | 0                                                                |
+-------------+------------------------------------------------------------------+
| pre c1      | mul(PRE_C1[a])                                                   |
+-------------+------------------------------------------------------------------+
| pre c2      | mul(PRE_C2[a]) + (R == 0 ? 0 : trunc(mul(FRESNEL_K[a]) / R))     |
+-------------+------------------------------------------------------------------+
| post c0     | 0                                                                |
+-------------+------------------------------------------------------------------+
| post c1     | mul(POST_C1[a])                                                  |
+-------------+------------------------------------------------------------------+
| post c2     | mul(POST_C2[a])                                                  |
+-------------+------------------------------------------------------------------+

The division truncates toward zero. Its dividend is ``mul(FRESNEL_K[a])``
taken as a signed 32-bit value, and R is unsigned. Sums are modulo 2^32.
A phase coefficient is in units of 2^-32 turn.

4.9 Programming the transform
-----------------------------

Let f be the bin frequency, d the element pitch, c the speed of sound and
Z the focus depth. Beam u of an axis points along the tangent
``t0 + u*dt``, seen from element 0 of that axis. The intended beamformer
is the direct sum over the elements (y, x)::

    B(v, u) = sum e(y, x) * A(x, u) * A(y, v)
    A(n, u) = exp(j*2*pi*(F*n*n - (theta0 + u*delta)*n))

with ``theta0 = f*d*t0/c`` and ``delta = f*d*dt/c`` turns per element and
``F = f*d*d/(2*c*Z)`` (0 when R is 0). This is the phase of the path from
each element to a point at depth Z on beam (v, u) in the Fresnel
approximation about the point's foot. The quadratic term is centred on
element 0, because the coefficients have no range-dependent linear term,
so the beam grid is measured from element 0 and not from the array centre.

Writing ``n*u = (n*n + u*u - (u - n)**2)/2`` splits each axis into three
steps, which are the pre-weight, a 64-point circular convolution and the
post-weight:

- pre-weight ``exp(j*2*pi*((F - delta/2)*n*n - theta0*n))``,
- convolution with ``h[m] = exp(j*pi*delta*m*m)`` for m from -31 to 31,
  stored at index m mod 64 with ``h[32] = 0``, done as the forward
  transform, the kernel multiply and the inverse transform,
- post-weight ``exp(-j*pi*delta*u*u)``.

Every term is proportional to f, and ``mul`` scales a register by g/2^16.
With f = g*f_unit and Z = R*r_unit the registers are therefore:

- ``PRE_C1 = round(-2^48 * f_unit*d*t0/c)``,
- ``PRE_C2 = POST_C2 = round(-2^48 * f_unit*d*dt/(2*c))``,
- ``POST_C1 = 0``,
- ``FRESNEL_K = round(2^48 * f_unit*d*d/(2*c*r_unit))``.

The kernel of bin b and axis a is the 64-point transform H of
``h[m] = exp(-j*2*pi*c2*m*m/2^32)``, in which c2 is ``mul(PRE_C2[a])`` of
that bin taken as signed. It is stored as
``floor(32767*H/max|H| + 0.5)`` per component, so its magnitude stays
below 1. The sine table is the standard one of section 4.3. The values
used by the reference model and the test cases are given in the following
table.

+------------------+---------------------+---------------------------------------+
| Quantity         | Value               | Note                                  |
+==================+=====================+=======================================+
| c, d             | 1,500 m/s, 1.5 mm   | half a wavelength at 500 kHz          |
+------------------+---------------------+---------------------------------------+
| f_unit, r_unit   | 8 Hz, 1 mm          | units of g and of the focus range R   |
+------------------+---------------------+---------------------------------------+
| t0, dt           | -0.5, 1/32          | tangents of beams 0 to 31             |
+------------------+---------------------+---------------------------------------+
| BIN_BASE         | 46,000              | bin 0 at 368 kHz                      |
+------------------+---------------------+---------------------------------------+
| BIN_STEP         | 500                 | 4 kHz between bins                    |
+------------------+---------------------+---------------------------------------+
| PRE_C1           | 0x431B_DE83         | both axes                             |
+------------------+---------------------+---------------------------------------+
| PRE_C2, POST_C2  | 0xFDE7_210C         | both axes                             |
+------------------+---------------------+---------------------------------------+
| FRESNEL_K        | 0x64A9_CDC4         | both axes                             |
+------------------+---------------------+---------------------------------------+
| POST_C1          | 0                   | both axes                             |
+------------------+---------------------+---------------------------------------+

The units follow from the 32-bit registers. PRE_C1 stays below 2^31 only
while ``f_unit*d*|t0|/c < 2^-17``, and BIN_BASE places bin 0 at most at
65,535 f_unit, which is 524 kHz with 8 Hz. FRESNEL_K (1.69e9) and its
``mul`` at bin 31 (1.59e9) both stay below 2^31.

The drained beams then equal ``B(v, u) * G / 2^beam_exp``, with the gain
``G = (32767/32768)^4 * 64^2 * (32767/32768)^2 / (max|H_0| * max|H_1|)``
from the four table weights, the two inverse transforms and the two
kernels. Against this sum the bit-accurate model reaches a
signal-to-error ratio of about 58 dB at W = 16 on a focused point target
and on a single tone, 44 dB at W = 12 and 33 dB at W = 10.

5. Lane timing
==============

The lane is a fixed-latency pipeline with no stall. Cycles below are
counted at the lane pins from cycle t, in which the first input sample of a
frame is presented with ``in_valid``. The constants are in the package
``onehunga_pkg`` and are given in the following table.

+----------------------------+-------+-----------------------------------------------+
| Constant                   | Value | Cycle, counted from t                         |
+============================+=======+===============================================+
| ``LANE_LATENCY``           | 134   | output sample 0 at the pins                   |
+----------------------------+-------+-----------------------------------------------+
| ``LANE_KERNEL_OFFSET``     | 129   | kernel sample 0 at the pins                   |
+----------------------------+-------+-----------------------------------------------+
| ``LANE_TABLE_PRE_OFFSET``  | 0     | cfg word that meets the pre-weight read of    |
|                            |       | sample 0                                      |
+----------------------------+-------+-----------------------------------------------+
| ``LANE_TABLE_POST_OFFSET`` | 126   | cfg word that meets the post-weight read of   |
|                            |       | output 0                                      |
+----------------------------+-------+-----------------------------------------------+

The values follow from the pipeline stages. Sample 0 spends 1 cycle in the
pin register, 6 in the pre-weight path (the 4-cycle table read and the
2-cycle multiplier), 74 in the transform and 50 in the reorder, so output 0
is in the reorder register at t + 131. The post multiplier and the output
register add 3 cycles, which gives an even latency with no added stage. The
post-weight read also takes 4 cycles, and the reorder announces each frame
5 cycles ahead of output 0, so the read of output 0 is issued at t + 127,
together with a cfg word presented at t + 126.

- ``pass_start`` is presented at least one cycle before the first sample of
  the pass and after the last input sample of the previous pass. It takes
  ``pass_mode`` and copies the shadow coefficients of that direction (pre
  for a forward pass, post for an inverse pass) into the active set. Each
  frame carries its direction through the pipeline, so the outputs of an
  inverse frame still use the post set after a later forward pass has
  started.
- A forward frame presents samples 0 to 31 in cycles t to t + 31, and
  ``in_valid`` is low in cycles t + 32 to t + 63. An inverse frame presents
  64 samples in cycles t to t + 63. The next frame starts at t + 64 or
  later. ``in_shift`` comes with each sample.
- Output sample k is presented in cycle ``t + LANE_LATENCY + k`` with
  ``out_valid``, for k from 0 to 63 in a forward frame and 0 to 31 in an
  inverse frame. ``out_first`` marks k = 0, and ``out_exp`` holds the frame
  shift during the whole output frame. ``LANE_LATENCY`` must be even.
- In a forward frame, kernel sample k is presented with ``kern_valid`` in
  cycle ``t + LANE_KERNEL_OFFSET + k``.
- The pre-weight read of sample n of a forward frame uses the table port in
  the same internal cycle as a cfg word presented in cycle
  ``t + LANE_TABLE_PRE_OFFSET + n``, and the post-weight read of output k
  of an inverse frame as one presented in cycle
  ``t + LANE_TABLE_POST_OFFSET + k``. The top sends table writes only in
  other cycles.
- The lane has one weight pipeline, so a pre-weight read and a post-weight
  read must never fall in the same cycle. The lane asserts this, and the top
  keeps it by the table rule of section 6.3.
- Coefficient writes (``cfg_addr`` 0x100 to 0x105) go to the shadow
  registers and may come in any cycle.

6. Schedule
===========

6.1 Passes
----------

The pass sequencer runs the four passes of a bin in order, with the four
lanes in lockstep. A pass is 8 rounds of 4 frames, and in round f lane i
works on row or column 4f + i. Every frame starts in an odd cycle at the
lane pins. The accesses and the stored shapes are given in the following
table, in which a row of a plane holds 32 or 16 words.

+-------+------------------------------------+-----------------------------------+---------------------+
| Pass  | Reads                              | Writes                            | Stored shape        |
+=======+====================================+===================================+=====================+
| P1    | element store, bank i for lane i   | plane A, row mode                 | 32 rows of 32 words |
+-------+------------------------------------+-----------------------------------+---------------------+
| P2    | plane A, row mode                  | plane B, row mode, outputs 0 to 31| 32 rows of 16 words |
+-------+------------------------------------+-----------------------------------+---------------------+
| P3    | plane B, column mode               | plane A, column mode              | 64 rows of 16 words |
+-------+------------------------------------+-----------------------------------+---------------------+
| P4    | plane A, column mode               | plane B, column mode, 0 to 31     | 32 rows of 16 words |
+-------+------------------------------------+-----------------------------------+---------------------+
| drain | plane B, words 2m and 2m + 1 of    |                                   |                     |
|       | row v in one access                |                                   |                     |
+-------+------------------------------------+-----------------------------------+---------------------+

In row mode the four lanes take word j of rows 4f to 4f + 3, one word per
two cycles, so lane i gets the two samples of its word in consecutive
cycles. In column mode the lanes take words 2f and 2f + 1 of rows k and
k + 1 (k even), and lane i takes the half of word 2f + i div 2 that holds
column 4f + i, first from row k and then from row k + 1. Writes use the same
patterns, with lanes 2p and 2p + 1 filling the two halves of word 2f + p in
column mode. With bank = (r + 2w + w div 2) mod 4 each pattern covers the
four banks once, and bank b serves the request at offset (b - s) mod 4,
where s is (2j + j div 2) mod 4 in row mode and (k + f) mod 4 in column
mode. The drain reads banks (v + m) mod 4 and (v + m + 2) mod 4 at address
4v + m div 2.

6.2 Slot rule and latencies
---------------------------

The register ``cycle_odd`` toggles in every cycle after the core reset.
Transpose and element banks are read in even cycles and written in odd
cycles, and kernel banks are read by the lanes in even cycles. Each word
read is captured at the macro pins and passes one register in the crossbar
slice of its plane before the lane pin. The write path has no register
between the lane's output register and the pair register at the bank,
because a further stage would move the writes of every pair into even
cycles. The two latencies are given in the following table, counted in
register stages.

+------------------------------+--------------------------------------------+--------------+--------------+
| Latency                      | Stages                                     | First sample | Second       |
|                              |                                            |              | sample       |
+==============================+============================================+==============+==============+
| bank address to lane input   | address register at the bank, macro,       | 4            | 5            |
|                              | capture register, slice register, lane     |              |              |
|                              | input register                             |              |              |
+------------------------------+--------------------------------------------+--------------+--------------+
| lane output to bank write    | lane output register, pair register at the | 3            | 2            |
|                              | bank, write edge                           |              |              |
+------------------------------+--------------------------------------------+--------------+--------------+

A read in even cycle c puts the first sample of its word on the lane pins
in cycle c + 3, which is odd, and so every frame starts in an odd cycle.
``LANE_LATENCY`` is even, so output sample 2j of a frame leaves the lane in
an odd cycle and its pair is written two cycles later, again in an odd
cycle. Both bounds hold without contention, because no slot pattern meets a
bank twice.

The other feeds are registered to keep the same slots. The sequencer issues
``elem_rd_valid`` and ``kern_rd_valid`` in odd cycles, one launch register
before the even read at the bank. The depths from the sequencer's schedule
logic to the lane pins are given in the following table.

+--------------------------+------------------------------------------------------------+
| Signal                   | Registers                                                  |
+==========================+============================================================+
| pass_start, pass_mode,   | ``LANE_CONTROL_DEPTH`` (2): sequencer, lane port           |
| in_valid, in_shift, cfg  |                                                            |
+--------------------------+------------------------------------------------------------+
| element samples          | 1 + ``ELEM_READ_LATENCY`` + ``ELEMENT_FEED_DEPTH``         |
+--------------------------+------------------------------------------------------------+
| kernel samples           | 1 + ``KERNEL_READ_LATENCY`` + ``KERNEL_FEED_DEPTH``        |
+--------------------------+------------------------------------------------------------+
| transpose samples        | 1 + ``SLICE_COMMAND_DEPTH`` + ``BANK_READ_TO_LANE`` (6)    |
+--------------------------+------------------------------------------------------------+

``ELEMENT_FEED_DEPTH`` and ``KERNEL_FEED_DEPTH`` are 1 or 2, and 2 or 3,
chosen by parity so that the samples reach the lanes in the cycles of the
frame. The kernel feed has one register near the centre and one at each
lane port.

6.3 Pass starts
---------------

A pass is launched ``SCHEDULE_LEAD`` (8) cycles before its first input
sample, and the distance d between the first samples of two passes is
always even. The rules for d are given in the following table, with the
values that the package gives.

+-----------+---------------------------------------------------------------+--------+
| Next pass | Rule                                                          | d      |
+===========+===============================================================+========+
| P2        | d >= 512, and the drain of the previous bin has made its last | 512    |
|           | read                                                          |        |
+-----------+---------------------------------------------------------------+--------+
| P3        | d >= ``LANE_LATENCY`` + 454, and the table rule               | 606    |
+-----------+---------------------------------------------------------------+--------+
| P4        | d >= 512                                                      | 512    |
+-----------+---------------------------------------------------------------+--------+
| P1        | d >= 514, the table rule, ENABLE set, the next buffer full    | 606    |
|           | and its coefficients written to the lanes                     |        |
+-----------+---------------------------------------------------------------+--------+

``pass_start`` reaches the lane pins one cycle before the first sample. An
inverse pass takes input until t + 511, so the pass after it starts at
d >= 513, and at 514 with the odd start. P3 needs the largest row exponent
E of plane B before its first sample is aligned. P2's last frame reports its
shift at t + ``LANE_LATENCY`` + 448, E is known four cycles later, and
``in_shift`` passes two more registers. P3 reads the last rows of a column
only after P2 has written them, which needs d > ``LANE_LATENCY`` + 427 and
is covered.

The table rule applies to a forward pass that follows an inverse pass (P3
after P2, and P1 after the P4 of the previous bin), because the post-weight
reads of the inverse pass are still in the lanes. The last of them, for
output 31 of frame 7, meets a cfg word at t + 479 +
``LANE_TABLE_POST_OFFSET``. The first pre-weight read of the forward pass
meets one at t + d + ``LANE_TABLE_PRE_OFFSET``. The forward pass is
therefore launched only when d > 479 + ``LANE_TABLE_POST_OFFSET`` -
``LANE_TABLE_PRE_OFFSET``, which is 605 with the package values, and every
pre-weight read then comes after every post-weight read. A later start only
widens the gap, so a P1 that waits for its last element beat needs no
further rule. The sequencer asserts that no cycle holds both kinds of read.

P2 writes plane B from t + ``LANE_LATENCY`` + 2 on, and the drain of the
previous bin cannot be hurried once ``beam_ready`` holds it. P2 is therefore
launched only after the drain's last read.

6.4 Drain
---------

The drain starts four cycles after P4's last frame has reported its shift,
when the exponents of all columns and their maximum E are stored. Row 0 of
the last column group is written two cycles after that frame's first
output, so no read overtakes its write. Each read takes words 2m and
2m + 1 of a row in an even cycle, and it is made only when ``drain_ready``
was high in that cycle and the one before, one cycle per word. The first
word leaves the capture register three cycles after the decision and the
second one cycle later from a holding register, so each word appears on
``drain_valid`` exactly ``DRAIN_READ_LATENCY`` (4) cycles after the cycle
that granted it. With ``beam_ready`` high the drain reads one word per cycle
and takes 512 cycles. Each word carries the shifts min(E - eB[u], 31) of its
two columns, and E and the bin are held for the whole drain.

6.5 Cycle budget
----------------

With bins back to back and ``beam_ready`` high, a bin takes the cycles given
in the following table. Each forward pass that follows an inverse pass is
held by the table rule, which outweighs the exponent rule of P3 (588), and
each inverse pass follows its forward pass after the 512 cycles of input.

+-------------------------------+--------+
| Step                          | Cycles |
+===============================+========+
| P1 to P2                      | 512    |
+-------------------------------+--------+
| P2 to P3, table rule          | 606    |
+-------------------------------+--------+
| P3 to P4                      | 512    |
+-------------------------------+--------+
| P4 to P1, table rule          | 606    |
+-------------------------------+--------+
| total                         | 2,236  |
+-------------------------------+--------+

The drain of a bin starts at t4 + ``LANE_LATENCY`` + 452 = t4 + 586 and
makes its last read 512 cycles later, at t4 + 1,098. The next P2 is
launched at t4 + 1,110, so the drain holds it only when ``beam_ready`` has
been low. The workload run of the testbench measures 2,236 cycles per bin
from the third bin on, against 2,600, which leaves 364 cycles of margin.

6.6 Configuration writes
------------------------

The lanes' shadow coefficients are written in bursts of three words (c0, c1
and c2) on the shared cfg bus. The set for the next pass is written just
after the launch of the pass before it, whose direction is the other one,
and the rows' pre set of a bin as soon as the bin's coefficients are
computed. The coefficient unit computes the set of the next buffer once the
columns' post set of the bin in flight is written. It takes about 370 cycles
and is started again after every ``reg_coef_dirty``, and a P1 starts only
with a complete set that has reached the lanes.

A sine table write from the registers is held until its word reaches the
lane pins in a cycle c with no table read, that is c is not
t + ``LANE_TABLE_PRE_OFFSET`` + n of a forward frame nor
t + ``LANE_TABLE_POST_OFFSET`` + k of an inverse frame (n, k from 0 to 31).
Coefficient bursts go first. The longest run of busy cycles is 64, where a
forward pass starts right after the last post-weight read of an inverse
pass, so a write waits a little over 64 cycles at most.

7. Clocks, resets and modes
===========================

The design has one clock input and one divided clock, listed in the
following table.

+---------+--------------------------------------------+----------+-----------------------------------------------+
| Clock   | Source                                     | Period   | Domain                                        |
+=========+============================================+==========+===============================================+
| clk     | port clk                                   | 6.25 ns  | lanes, memories, crossbar, sequencer, loader, |
|         |                                            |          | beam output                                   |
+---------+--------------------------------------------+----------+-----------------------------------------------+
| ctl_clk | clk through the clock_divider's clock gate,| 12.5 ns  | control_regs and the AXI4-Lite ports          |
|         | open in every second cycle                 |          |                                               |
+---------+--------------------------------------------+----------+-----------------------------------------------+

Every ctl_clk edge is a clk edge, so paths between the two domains are
timed as synchronous paths, and ``ctl_phase`` gives the divided clock's
phase at the boundary. The divider's phase register is cleared only while
both resets are asserted, so a control reset alone neither stops nor
shifts the 80 MHz phase under a running AXI master. The clear joins two
resets that switch independently, so it is synchronous and masks the
phase at the gate's enable, and no asynchronous set or clear at either
level is driven through logic that combines two reset sources.

Both resets are asserted and released through two-stage synchronizers on
clk, which never stops, so both edges are synchronous to every domain that
keeps running. Each lane synchronizes its reset input once more, so that
it stands alone as a hardened block. The effects of each reset alone are
given in the interface description.

The modes are ``func`` and ``shift``. In shift mode ``test_mode`` and
``scan_en`` are 1, clk runs at 25 MHz (40 ns), every clock gate is open
through its test enable, and the reset synchronizers are bypassed. Every
flop is on a scan chain. Each lane has 4 chains and the top has 4 of its
own, so the top has 20 chain pins each way. Every clock gate is
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper.

7.1 Clock tree
--------------

The SRAM rows block the upright routing layers, so a clock net that joins
two channels must run through the centre gap or the west strip. The tree
builder does not see this, and a tree of its own choosing crosses the rows
and is routed around them: in top run r24 three buffers drove 0.26 to
0.32 pF and put the beam output registers 1.49 ns from the mean. The
upper levels of the top's tree are therefore laid out by the flow, and the
builder adds and balances the rest. Every sink of ``clk`` joins the tap of
its channel half, sinks in the centre gap and the west strip joining the
nearest channel. Each SRAM's clock pin and its 64 capture registers first
share a buffer of their own, so that their clock paths part only below it
and the 5% derates act on that short part alone. The root and lane chains are held as built, with
buffers 450 um apart, since the lane pins' latency sets that of the whole
design. The levels at the slow corner in top run r29 after the tree stage
are listed in the following table.

+-------------------------------+----------------------------------+-----------+
| Level                         | Place                            | Latency   |
+===============================+==================================+===========+
| root chain, 3 buffers         | channel 3, from the clk pin east | 0.16 to   |
|                               | to the centre gap                | 0.52 ns   |
+-------------------------------+----------------------------------+-----------+
| hub                           | centre gap, channel 3            | 0.67 ns   |
+-------------------------------+----------------------------------+-----------+
| lane chains, 2 buffers each   | centre gap, up and down to the   | 0.82 to   |
|                               | lane pin fields                  | 0.98 ns   |
+-------------------------------+----------------------------------+-----------+
| lane clock pins               | inner lane corners               | 1.19 ns   |
+-------------------------------+----------------------------------+-----------+
| spine steps and channel nodes | centre gap, one node a channel   | 0.98 to   |
|                               |                                  | 2.29 ns   |
+-------------------------------+----------------------------------+-----------+
| channel taps, 10              | channel halves                   | 1.26 to   |
|                               |                                  | 2.42 ns   |
+-------------------------------+----------------------------------+-----------+
| SRAM taps, 20                 | beside each SRAM's capture       | 2.57 to   |
|                               | registers                        | 2.92 ns   |
+-------------------------------+----------------------------------+-----------+
| top registers and SRAM pins   | channels, gap, strip             | 3.1 to    |
|                               |                                  | 3.3 ns    |
+-------------------------------+----------------------------------+-----------+

The lane's own tree takes 2.13 ns at the slow corner from its pin to its
registers (mean of lane run r13), so the lanes' registers land at about
3.2 ns with the top's. The delay between the hub and the nodes is the
builder's balance of the top against that lane latency. The skew limit of
0.6 ns across both levels is judged by the flat check on the routed
layouts. In top run r51 the lanes' registers span 0.22 ns, the top's
0.37 ns, and the two means lie 0.02 ns apart, as given in the table at the
end of this section.

Such a gate's first net reaches its far channel only through the centre
gap, at two to three times the length that the builder estimates, so the
builder hangs the gate too low and its far registers come late (top runs
r24 to r42). Before the tree is built, every clock gate of ``clk`` in the
beam output and the transpose buffer whose registers stand in more than
one channel therefore gets a copy in each further channel, on the same
enable, test enable and clock pin. The gate keeps the registers of the
channel that holds most of them, and each copy takes those of its own
channel, a register in the centre gap or the west strip counting with the
channel nearest to it. Each gated tree then stays inside one channel and
the builder balances it on its own estimate. The equivalence checks prove
the copies at both levels, since each drives the registers of its gate
with the same function of the clock and the enable.

The clock divider's gate, whose output is the source of ``ctl_clk``, and
the gates of ``ctl_clk`` stay whole, since their copies would take the
divided clock itself across the rows (top run r43: 0.4 ns more behind the
divider, and the whole tree 1.2 ns later to match). The gates of the pass
sequencer and the element feed stay whole too. With copies there the
builder gives up skew on purpose, because it finds a hold at a clock gate
that it cannot mend, and balances every sink to the latest, 0.4 to 0.7 ns
later (top run r45). The registers of these gates lie in the centre gap and
the channel beside it, or their gates feed ``ctl_clk`` registers whose
period is 12.5 ns.

The builder hangs the lane clock pins on its own estimate of the lane
chains, which the extracted wires find faster (top run r50: the lanes'
registers 0.09 ns before the top's mean when routed). The first two ECO
rounds on the extracted wires therefore compare, at the slow corner, the
mean of the top's registers with the lanes' mean, which is each lane
pin's arrival plus the lane's own mean latency from the clock report that
comes with its views. Where the gap holds half a buffer or more, each lane
clock pin takes that many ``buf_16`` beside it, rounded to the nearest,
at most three. In top run r51 the first round adds one buffer a pin and
the second none.

The same rounds still measure the registers behind every clock gate of
``clk`` and hang a gate whose latest register lies more than 0.25 ns
after the mean of the top's registers from a higher net of its own
branch. In top runs r44 to r51 they find no such gate and move none. The
builder's estimate takes 1.40 ohm/um for clock wires, which the long clock
nets read when extracted, against the platform's 2.49 ohm/um for the
lower layers. The flat check gives the figures in the following table, at
the tree and at global route on the estimated parasitics (``make
onehunga_bf-tree``) and on the routed layouts of top run r51 with lane run
r13. The estimate at global route is the most pessimistic of the three.

+----------------------------+--------------------+--------------------+--------------------+
| Figure (r51, slow corner)  | Tree               | Global route       | Routed             |
+============================+====================+====================+====================+
| clock gates with registers | 34 of 113 placed,  | 16 of 133          | 16 of 133          |
| on both sides of an SRAM   | 16 of 133 after    |                    |                    |
| row                        | the copies         |                    |                    |
+----------------------------+--------------------+--------------------+--------------------+
| lanes' registers           | 3.046 to 3.272 ns  | 2.985 to 3.182 ns  | 3.087 to 3.307 ns  |
+----------------------------+--------------------+--------------------+--------------------+
| top's registers            | 3.032 to 3.274 ns  | 3.013 to 3.501 ns  | 3.060 to 3.429 ns  |
+----------------------------+--------------------+--------------------+--------------------+
| skew, both levels          | 0.242 ns           | 0.516 ns           | 0.369 ns           |
+----------------------------+--------------------+--------------------+--------------------+
| skew at the fast corner    | 0.166 ns           | 0.268 ns           | 0.227 ns           |
+----------------------------+--------------------+--------------------+--------------------+
| insertion                  | 3.438 ns           | 3.676 ns           | 3.601 ns           |
+----------------------------+--------------------+--------------------+--------------------+

The figures at the tree and at global route come before the lane pins'
buffers, which the ECO rounds add.

8. Floorplan
============

The floorplan is built by the flow from the lane abstract and the SRAM's
LEF, so that it follows the lane outline at every synthesis. The lane
outline comes from 66% starting utilization of the synthesized lane with
its scan flops, plus the sine-table SRAM with its halo, on a width that
the top sets (879.36 um) and a height in whole rows. The lane's signal
pins lie on its bottom edge within 74 um of its bottom-right corner, one
to a 0.48 um track, alternately on Metal2 and Metal4, so that they land on
a top track in all four placements. The regions of the top in top run r51
are listed in the following table, with y from the south edge.

+------------------------------+-------------------------+---------------------------------------------+
| Region                       | Place (um)              | Content                                     |
+==============================+=========================+=============================================+
| die                          | 1,819.68 x 3,844.26     | 6.995 mm2                                   |
+------------------------------+-------------------------+---------------------------------------------+
| lanes u_lane2 (MX), u_lane3  | y 0 to 1,058.40         | 879.36 x 1,058.40 each                      |
| (R180)                       |                         |                                             |
+------------------------------+-------------------------+---------------------------------------------+
| band                         | y 1,066.88 to 2,781.16  | 20 SRAMs in five face pairs                 |
+------------------------------+-------------------------+---------------------------------------------+
| channel 1 (24 rows)          | y 2,570.40 to 2,661.12  | kernel K0 to K3, control_regs               |
+------------------------------+-------------------------+---------------------------------------------+
| channel 2 (24 rows)          | y 2,237.76 to 2,328.48  | kernel K4 to K7, pass_sequencer             |
+------------------------------+-------------------------+---------------------------------------------+
| channel 3 (26 rows)          | y 1,897.56 to 1,995.84  | element store, loader, clock divider,       |
|                              |                         | reset synchronizers, clock root             |
+------------------------------+-------------------------+---------------------------------------------+
| channel 4 (32 rows)          | y 1,534.68 to 1,655.64  | plane B and its crossbar slice, beam output |
+------------------------------+-------------------------+---------------------------------------------+
| channel 5 (28 rows)          | y 1,186.92 to 1,292.76  | plane A and its crossbar slice              |
+------------------------------+-------------------------+---------------------------------------------+
| centre gap                   | x 840.64 to 1,035.20    | lane streams, kernel broadcast, cfg bus,    |
|                              |                         | clock spine                                 |
+------------------------------+-------------------------+---------------------------------------------+
| west strip                   | x 0 to 56.16            | AXI pins and their route to the band        |
+------------------------------+-------------------------+---------------------------------------------+
| lanes u_lane0 (R0), u_lane1  | y 2,785.86 to 3,844.26  | as the south row                            |
| (MY)                         |                         |                                             |
+------------------------------+-------------------------+---------------------------------------------+
| plain channel between lanes  | x 935.52 to 940.32      | 4.80 um                                     |
+------------------------------+-------------------------+---------------------------------------------+

The die width is two lanes, the plain channel and the west strip. The
west strip carries the 115 AXI and ``ctl_phase`` wires past the north
lanes on every second track of Metal2 and Metal4 (117 sites). The centre
gap (194.56 um) holds the pin fields of the four inner lane corners and
the streams between them, and sets with the SRAM width how far the lanes
stand apart. The height is the two lane rows, the five face pairs (two
SRAM rows of 118.78 um and a channel each) and the approach rows between
the band and the lanes. The channels hold 24 to 32 rows (91 to 121 um)
in place of 80 um, since narrower channels overflowed where they meet the
centre gap, and each holds an even number of rows from an N row, so that
both edge rows turn their P-well halves to the SRAMs. The SRAM's N-well
reaches 0.225 um past its outline, and an edge row that turned its N-well
to the SRAM left 0.645 um against the 1.8 um of rule NW.b1 (top run r22).
Channel 1 holds 24 rows, since the lane of run r13 is one row taller than
before and the die must stay within 7.0 mm2. It had the most room to give
(row use 0.57 in top run r34), while channel 5 at 26 rows moved the clock
tree 0.4 ns later (top run r48).
The element input, clock, resets and test pins are on the west edge, the
beam output on the east edge, and AXI on the north edge above the west
strip.

The top's cells by region in the final layout of top run r51 are listed
in the following table, with the share of each region's row area that
they take. The channel rows of the table reach 1.26 um past the channel
edges, to the SRAMs.

+-------------+--------+-----------------+-------------+
| Region      | Cells  | Cell area (um2) | Row use     |
+=============+========+=================+=============+
| channel 1   | 4,674  | 90,637          | 0.547       |
+-------------+--------+-----------------+-------------+
| channel 2   | 5,439  | 102,031         | 0.616       |
+-------------+--------+-----------------+-------------+
| channel 3   | 6,626  | 143,251         | 0.798       |
+-------------+--------+-----------------+-------------+
| channel 4   | 7,176  | 145,827         | 0.661       |
+-------------+--------+-----------------+-------------+
| channel 5   | 6,035  | 98,371          | 0.509       |
+-------------+--------+-----------------+-------------+
| centre gap  | 7,866  | 157,018         | 0.479       |
+-------------+--------+-----------------+-------------+
| west strip  | 1,380  | 24,569          | 0.263       |
+-------------+--------+-----------------+-------------+

No upright track passes over an SRAM, since the macro's Metal2 is
covered by its obstructions and its Metal4 by obstructions and supply pins.
A net that joins two channels therefore crosses each SRAM row between
them in the centre gap or the west strip, which give every row 968 tracks
of Metal2 and Metal4 after the via stacks under the TopMetal1 straps. The
nets with pins on both sides of each row's middle line in top run r34 are
given against those tracks in the following table.

+------+-----------------------------+----------------+-------+--------+-------+
| Row  | Between                     | Signal nets    | Clock | Tracks | Ratio |
+======+=============================+================+=======+========+=======+
| 1    | north lanes and channel 1   | 422            | 14    | 968    | 0.45  |
+------+-----------------------------+----------------+-------+--------+-------+
| 2    | channels 1 and 2            | 606            | 32    | 968    | 0.66  |
+------+-----------------------------+----------------+-------+--------+-------+
| 3    | channels 2 and 3            | 420            | 23    | 968    | 0.46  |
+------+-----------------------------+----------------+-------+--------+-------+
| 4    | channels 3 and 4            | 567            | 32    | 968    | 0.62  |
+------+-----------------------------+----------------+-------+--------+-------+
| 5    | channels 4 and 5            | 504            | 12    | 968    | 0.53  |
+------+-----------------------------+----------------+-------+--------+-------+
| 6    | channel 5 and south lanes   | 302            | 23    | 968    | 0.34  |
+------+-----------------------------+----------------+-------+--------+-------+

The global route's reserves leave about 775 of the 968 tracks, which puts
row 2 at 0.82. Its crossings come from the kernel store, whose AXI write
registers in channel 1 feed the kernel SRAMs that face channel 2, and from
the control registers that feed the pass sequencer in channel 2. The
count is made by ``make row-crossings``.

9. Timing budgets
=================

The timing targets hold at the slow corner (1.08 V, 125 C) with 5% OCV
derates, and hold also at the fast corner. Setup uncertainty is 190 ps and
hold uncertainty 50 ps, so a clk path has 6.06 ns. Port delays count from
the mean clock arrival at the block's registers, as the neighbours' own
registers see the same chip clock at the end of their trees, so a port
register's share is the budget less its own offset from that mean, and
sign-off holds port registers within 0.5 ns of it. The port budgets of the
block follow from the neighbours' delays in the following table.

+------------------+--------+-------------+------------------------------------+
| Interface        | Clock  | Delay       | Left inside the block              |
+==================+========+=============+====================================+
| element input    | clk    | 2.8 ns in   | 3.26 ns pin to register            |
+------------------+--------+-------------+------------------------------------+
| beam output      | clk    | 3.1 ns out  | 2.96 ns register to pin            |
+------------------+--------+-------------+------------------------------------+
| AXI4-Lite inputs | ctl_clk| 5.0 ns in   | 7.31 ns pin to register            |
+------------------+--------+-------------+------------------------------------+
| AXI4-Lite outputs| ctl_clk| 5.6 ns out  | 6.71 ns register to pin            |
+------------------+--------+-------------+------------------------------------+

Every lane input is registered at its pin and every lane output comes from
a register, so the lane's side of each boundary path is the port register
and its pin, and the top's side the wire and buffers to its own register.
The lane's budget of a port is written from that structure at the slow
corner, as the sum of the terms in the following table, and the top's
budget is the rest of the 6.06 ns. The budget table counts the lane's part
of a flat path from the mean early arrival at the lane's registers for an
output, and from the mean late arrival for an input, so the lane's side
carries the early-to-late spread of the whole clock path to its port
register, 10% of the 3.3 ns insertion of the lanes' registers (section
7.1), the top's tree to the lane pin included. Cell delays are those of the
kit's slow library at the loads of the plan, with the 5% late derate.

+----------------------------------------------+---------+---------+
| Term (ns, slow corner)                       | Input   | Output  |
+==============================================+=========+=========+
| clock spread at the port register            | 0.33    | 0.33    |
+----------------------------------------------+---------+---------+
| port register's offset from the lane's mean  | 0.075   | 0.075   |
| (lane run r13: at most 0.064 ns)             |         |         |
+----------------------------------------------+---------+---------+
| pin net and port buffer (``buf_1`` to        | 0.15    | 0.19    |
| ``buf_4``)                                   |         |         |
+----------------------------------------------+---------+---------+
| hold padding, two buffers ahead of an input  | 0.22    | 0       |
| register                                     |         |         |
+----------------------------------------------+---------+---------+
| register setup or clock-to-output            | 0.34    | 0.39    |
| (``sdfrbpq``)                                |         |         |
+----------------------------------------------+---------+---------+
| credit of the clock path that the top's      | -0.07   | 0       |
| register shares, 10% of the 0.67 ns to the   |         |         |
| hub, which an input's lane side keeps        |         |         |
+----------------------------------------------+---------+---------+
| sum                                          | 1.045   | 0.985   |
+----------------------------------------------+---------+---------+
| lane budget, rounded up to 0.05 ns           | 1.05    | 1.00    |
+----------------------------------------------+---------+---------+
| top budget                                   | 5.01    | 5.06    |
+----------------------------------------------+---------+---------+

An output takes no hold padding, because its hold check at the lane pin
has a port delay of 0 and the register's own clock-to-output. The layout
flow removes the hold buffers that repair adds there at the SRAM's hold
margin, and those ahead of an input register that hold can spare. The same
budgets hold at the fast corner, where every term is smaller.

The lane's constraints give each port the top's budget as its outside
delay, plus the early-to-late spread of the lane's clock pin in the top
(0.10 ns at the slow corner in top run r42, 5% either way on the top's
1.0 ns to the pin). The lane is thus built with room for that spread on
its port paths alone, while its own paths share it. The lane's
constraints also assume a ``buf_4`` driving each input and 10 fF on each
output, so the top puts an ``sg13g2_buf_4`` beside every lane signal pin
but the clock and the test controls (600 in all), in a box 40 um deep in
front of each pin field, and no lane output drives a top wire. The budget
table of every lane port is written from the flat timing of both final
layouts and kept with the hand-off.

A macro read takes 5.15 to 5.3 ns at the slow corner and up to 5.57 ns
with the derate. With about 0.3 ns of register setup only 0.2 ns is left,
which is why every read word is captured at the macro's pin edge and the
macro and its capture registers share a clock buffer (section 7.1), so
that the derates act only on the short branches below it.

Clock insertion is at most 5.1 ns to any flop or macro, and the skew at
most 0.6 ns across both levels. The lane's tree takes 2.13 ns at the slow
corner and 0.89 ns at the fast one (mean of lane run r13), and the top's
tree is balanced against that latency from the lane's timing views.

The static IR drop of 3% per rail is shared as 1.5% at the top and 1.5% in
the lane, since the drops of the two levels add.

10. Levels and names
====================

The levels are ``lane`` (module ``lane``, instances ``u_lane0`` to
``u_lane3``) and ``onehunga_bf`` (the top). Each has a sign-off
configuration that includes the specification's limits for that level.
The modes are ``func`` and ``shift``, and the clocks ``clk`` and
``ctl_clk``.

11. Lane pin placement
======================

One lane layout is placed four times, as R0 (``u_lane0``), MY
(``u_lane1``), MX (``u_lane2``) and R180 (``u_lane3``), so its pins must
land on the top's routing grid in every orientation. The lane's 153 signal
pins stand on its bottom edge, 0.20 um wide and 0.80 um long, alternately
on Metal2 and Metal4, one to each 0.48 um track.

The rule that keeps them on the grid has three parts:

- Metal2 and Metal4 are vertical in the kit, with a 0.48 um pitch, and both
  levels place their tracks at multiples of 0.48 um from their own lower-left
  corner. A pin centre is therefore a whole number of pitches from the lane's
  corner.
- The lane is 879.36 um wide, which is 1,832 pitches, and the lanes stand at
  x = 56.16 um (117 pitches) and x = 940.32 um (1,959 pitches). A mirror
  about the vertical axis moves a pin at x from the lane's left edge to
  879.36 um less x, which is again a whole number of pitches. R0 and MX
  therefore keep every pin on a track, and MY and R180 move it to another
  track.
- The top routes signals on Metal2 to Metal5, so both pin layers are open to
  it, and a pin is reached along its own vertical layer. Its y position
  therefore needs no grid. A mirror keeps the layer of every pin.

A lane width off the pitch would leave R0 and MX on the grid and put MY
and R180 between tracks. The lane width is therefore taken on the 0.48 um
site grid, which is also the track pitch.

The pin field lies within 74 um of the lane's bottom-right corner in R0,
and the lane flow holds it within its pin span of 80 um. A mirror about
the vertical axis moves the field to the bottom-left corner, and one about
the horizontal axis moves it to the top edge. The north lanes face the band
with their bottom edge and the south lanes with their top edge, so all
four fields lie at the inner corners beside the plain channel, inside the
centre gap (x 840.64 to 1,035.20 um), where the lane streams run. The
placed pin fields of top run r29 are given in the following table.

+----------+-------------+------------------------+--------------------+----------------------+
| Instance | Orientation | Lower-left corner (um) | Pin edge, y (um)   | Pin centres, x (um)  |
+==========+=============+========================+====================+======================+
| u_lane0  | R0          | 56.16, 2,785.86        | 2,785.86, south    | 861.60 to 934.56     |
+----------+-------------+------------------------+--------------------+----------------------+
| u_lane1  | MY          | 940.32, 2,785.86       | 2,785.86, south    | 941.28 to 1,014.24   |
+----------+-------------+------------------------+--------------------+----------------------+
| u_lane2  | MX          | 56.16, 0               | 1,054.62, north    | 861.60 to 934.56     |
+----------+-------------+------------------------+--------------------+----------------------+
| u_lane3  | R180        | 940.32, 0              | 1,054.62, north    | 941.28 to 1,014.24   |
+----------+-------------+------------------------+--------------------+----------------------+

The band spans y 1,059.32 to 2,781.16 um, so each field is 4.70 um from
the nearest SRAM row.

The floorplan check of every top floorplan holds the rule. It transforms
each lane pin of the lane's LEF by the orientation and position of every
lane instance in the top's DEF, and fails unless every pin centre lies on a
track of its layer from the DEF's TRACKS, the layer is one of the lane's
pin layers within the top's signal layers, the pin lies on the lane edge
that faces the band, and the pin lies within the lane's pin span of the
inner corner. On the floorplans of top runs r22 and r29, and on those of
trial runs r20, r23 (a narrower die) and r24, all 612 pins pass. On a scratch copy of
the lane LEF with ``in_data[5]`` moved 0.1 um east, the check fails at
that pin in all four instances. On a scratch copy of the top's DEF with
``u_lane1`` moved 0.24 um east, it fails at all 153 pins of ``u_lane1``
and passes the other three lanes.

12. Discard-counter ECO
=======================

The register DISCARD_COUNT (Onehunga-BF interface, sections 3 and 8) was
first built as an ECO on the routed top run r64. The RTL and the testbench
now carry the change, and the top is laid out from them, so the ECO stage
is no longer part of the build or of CI. Its patch (``eco/discard_counters/``),
its make file (``flow/eco.mk``), its scripts and its sign-off configuration
stay in the tree and run at commit 8ec6b06, where the RTL is the base that
the patch applies to. The rest of this section describes that stage.

12.1 Procedure
--------------

The ECO stage runs on the base's routed database, that of the last repair
round, in the following steps:

1. The patched top is synthesized with the base's script, settings,
   constraints and cell list.
2. Both synthesized netlists are compared register by register. A register
   is changed where it is new or where its fan-in cone, cut at registers,
   ports, macro pins and constants, differs. The same holds for output
   ports and macro input pins.
3. The fill and decap cells are removed, so that the new cells find room.
   Each decap cell that stands on free sites after placement goes back
   under its own name, the rest of the free sites are filled anew, and the
   stage reports the decap cells and capacitance lost.
4. The changed registers' fan-in cones are copied from the patched netlist
   into the database under new names. Their inputs join the database nets
   of the same registers, of the port buffers and of the macro pins, since
   register names match between the two while gate and net names do not.
   A net of a patched cone that the routed base already computes, or its
   inverse, is taken from the database instead of copied; simulation finds
   the candidates and decision diagrams prove each. A changed register pin
   is rebuilt as a select in front of its base net, out = S ? X : B, where
   S covers every input pattern on which the patched and base functions
   differ and X equals the patched function wherever S holds, if that
   costs fewer cells than a copy of the pin's cone; each select is proved
   before it is taken.
5. Gates left without a load are removed, repeatedly, until none is left.
   Clock tree cells, port buffers, lane pin buffers and macros are never
   removed.
6. Only the new cells are placed: the placer solves them alone from the
   centroids of their pins at a target density of 0.55, east of a 300 um
   keepout along the west die edge, whose routing the control registers
   and the north wires already fill. Each new cell keeps to one channel
   between the SRAM rows: a register to the channel that holds most
   registers of its module, a gate to the channel of the registers, macro
   pins and ports that it feeds, so that the new nets do not run round
   the SRAM rows. Every start instance is locked, so no start cell moves.
7. The new registers' clock, reset and scan pins are joined from their
   legal places. Each hangs on the nearest leaf net of the existing clock
   tree that clocks its neighbours in function and has room under the
   fanout limit of 8, so that no tree cell is added; a register more than
   100 um from every such leaf moves beside one. A reset pin takes the
   nearest leaf of its reset tree with room; where every leaf is full, the
   new registers get leaves of their own, up to 8 loads each, copies of the
   nearest leaf's buffer hung from the first ancestor with room through as
   many copies as levels climbed, so that they sit as deep in the tree as
   their neighbours. New registers are scan flops on an existing chain,
   inserted in location order ahead of the nearest old scan flop, so that
   full scan holds.
8. A base net whose driver, a start cell, now reaches new cells more than
   120 um away drives them through a buffer placed beside the driver, and
   a base net that drives a macro pin reaches the new cells through a tap
   buffer; no new register joins a scan chain on such a net. Timing and
   electrical rules are then repaired with the new nets and every base
   net whose pins changed on placement estimates, and the other nets on
   the base's extracted parasitics of each corner. Repair may add buffers
   and resize new cells, and the drivers on the worst paths are then sized
   one at a time. A start cell on a path that still misses takes a larger
   size of its kind only where the wider cell fits on the free sites at
   its own place, so that it does not move.
9. The changed nets are routed incrementally. The detailed route is called
   again while violations remain, up to eight times, until two calls in a
   row gain nothing; antennas are repaired in up to four rounds, each
   followed by the same detailed-route calls. This ends the stage's first
   step, which writes the routed database and a state file: the start
   cells, the base's fill and the nets that the edits changed.
10. The second step starts from them. The routed layout is extracted with
    the base's extractor and timed. If a check misses, the step repairs on
    that extraction as in step 8, routes the nets that changed in the same
    way, and extracts again, up to three rounds; the last extraction is
    the one it reports. The free sites are then filled. Extraction, the
    GDS merge, the reports and the hand-off views follow as for the base.

The four lanes and the 20 SRAMs are untouched.

12.2 Frozen parts and targets
-----------------------------

The ECO has its own sign-off configuration, with the specification's
limits of the top and a frozen table whose start is the base's routed
layout. The parts that the ECO must keep, and the cells allowed to differ,
are given in the following table.

+-------------+------------------------------------+----------------------------------+
| Part        | Kept                               | Allowed to differ                |
+=============+====================================+==================================+
| ports       | every port and its direction       | none                             |
+-------------+------------------------------------+----------------------------------+
| pins        | every pin shape, edge and order    | none                             |
+-------------+------------------------------------+----------------------------------+
| outline     | die and core                       | none                             |
+-------------+------------------------------------+----------------------------------+
| placement   | every start cell in its place      | the removed gates of the old     |
|             |                                    | cones, each named                |
+-------------+------------------------------------+----------------------------------+
| clock tree  | its cells, places and sinks        | the new registers as sinks       |
+-------------+------------------------------------+----------------------------------+

Two goals bound the change. No start cell moves, and the cells added and
removed together are at most twice the difference between the two
synthesized netlists. That difference is the number of cells in the
changed cones of the patched netlist plus those in the changed cones of
the base. Every held target of the base top holds for the ECO'd top too,
the flat timing across both levels included.

Sign-off's equivalence check compares the ECO's netlist with the
synthesized patched RTL, and the project's own equivalence job proves the
ECO's netlist equal to the patched RTL. The own checks of section 9 and
the scan shift, four-state and flow checks run on the ECO'd top with the
lane views.
