=========================
Onehunga-BF design review
=========================

1. Scope
========

The plan was reviewed before any design work against the requirements
alone. Each finding below is a concrete case that fails on the plan as it
stood, with the fix taken into the datasheet and the test or run that
covers it. Bench runs are named by their ``+test`` argument. A second set
of cases (DR-11 to DR-14) was found later by reading the plan against the
requirements, and each was checked on the design as it stands. DR-15
was found in the top's equivalence check.

2. Findings
===========

The findings are listed in the following table.

+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| No.   | Failing case                                  | Severity | Fix, or reason for none                      | Covered by                               |
+=======+===============================================+==========+==============================================+==========================================+
| DR-01 | With the element buffer in two banks          | high     | Each buffer spans all four banks (bank =     | Bank-conflict, slot and lockstep         |
|       | (bank = y mod 2), lanes 0 and 2 share a bank  |          | y mod 4). Lanes read in even cycles, one     | assertions in the transpose buffer and   |
|       | in P1, so lanes 2 and 3 read a cycle late:    |          | bank each, and the loader writes the other   | element store during every bench run;    |
|       | lockstep breaks or the read latency becomes   |          | buffer in odd cycles.                        | latency assertions (address to lane      |
|       | 6 cycles.                                     |          |                                              | input at most 5, output to write at      |
|       |                                               |          |                                              | most 4).                                 |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-02 | Block floating point that fits only the       | high     | The frame shift comes from the sum of the    | ``corners`` (32767 + j32767, -32768 and  |
|       | frame's largest component overflows in the    |          | magnitudes of I and Q over the frame, which  | mixed signs), ``workload``; the model    |
|       | next multiply (30000 + j30000 at -45 degrees  |          | no later value can exceed. Kernels are       | and RTL agree bit for bit.               |
|       | gives 42426), and an inverse peak needed a    |          | stored with magnitude at most 1, and         |                                          |
|       | shift of 8 against a 3-bit ``out_exp``.       |          | roundings saturate.                          |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-03 | A 28,000-cell lane with full scan and W + 7   | high     | The W + 7 frame buffer is removed. The       | First synthesis counts per level in the  |
|       | bit delay lines needs about 1.0 mm2 at 66%,   |          | transform carries one growth bit per stage   | run records; die area goal in sign-off.  |
|       | so the die grows past 7 mm2.                  |          | only, and the outline is derived from the    |                                          |
|       |                                               |          | first synthesis.                             |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-04 | A core reset that lands on an accepted AXI    | high     | Every core-side access outstanding when the  | ``core_reset``                           |
|       | access to the kernel store or sine table      |          | core reset starts, or arriving during it,    |                                          |
|       | leaves RVALID or BVALID low for ever, or      |          | completes with SLVERR.                       |                                          |
|       | loses a table write behind an OKAY.           |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-05 | A control reset returns the registers to      | medium   | Coefficients are discarded on a control      | ``control_reset``                        |
|       | their reset values while the next bin's       |          | reset and on writes to the registers that    |                                          |
|       | coefficients were already computed from the   |          | feed them, and recomputed before the next    |                                          |
|       | old ones, and the bin in progress was         |          | P1. Every bin whose P1 has started is        |                                          |
|       | undefined while two bins overlap.             |          | finished.                                    |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-06 | A control reset released just before a clk    | medium   | Both resets are asserted and released        | Crossings check of sign-off;             |
|       | edge clears a kernel write request bit by bit |          | through synchronizers on clk.                | ``core_reset`` and ``control_reset``.    |
|       | and writes a wrong address.                   |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-07 | The header rule counted samples where the     | medium   | The rule is stated in beats, with error      | ``header_errors``                        |
|       | stream counts beats (a header at beat 300 is  |          | flags in STATUS.                             |                                          |
|       | 600 samples).                                 |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-08 | With the crossbar in one channel, about 750   | medium   | Crossbar slices sit in the channels of their | Top global route with no overflow and    |
|       | signals crossed the centre gap against about  |          | banks, so only the lane streams, the kernel  | the congestion map at the centre gap,    |
|       | 650 usable tracks.                            |          | broadcast, the configuration bus and a       | in the run records.                      |
|       |                                               |          | schedule word run vertically.                |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-09 | Channel 3 held the element store, loader and  | medium   | The sequencer moves to channel 5.            | Top placement with channel utilization   |
|       | sequencer, about 7,000 cells, more than its   |          |                                              | in the run records.                      |
|       | 80 x 1,569 um holds.                          |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-10 | Capture registers on the macro's clock leaf   | medium   | Capture registers sit at the macro pins with | Slow-corner setup report of every macro  |
|       | cannot hold for 64 registers over 763 um with |          | no logic between, and the tree clocks them   | read path in each layout run.            |
|       | a fanout limit of 8, and only 0.2 ns of the   |          | no earlier than the macro.                   |                                          |
|       | macro read path remains.                      |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-11 | The pre-weight product of a legal sample      | high     | The pre-weight output and the transform      | ``corners``; the extra bit is used on    |
|       | (30000 + j30000 at -45 degrees) saturated at  |          | input carry W + 1 bits, and the frame shift  | every corner sample of the standard      |
|       | W bits before the frame shift was applied, an |          | is applied at the transform output.          | table.                                   |
|       | unrecorded 23% amplitude error.               |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-12 | A P1 that starts late (last element beat      | high     | A forward pass starts only after the last    | ``late_last``                            |
|       | late) meets the previous P4's post-weight     |          | post-weight read of the inverse pass before  |                                          |
|       | reads on the single-port sine table.          |          | it, so the two kinds of table read never     |                                          |
|       |                                               |          | meet. The 32 modulo 64 rule and the lane     |                                          |
|       |                                               |          | delay that it needed are removed.            |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-13 | A control reset alone stopped the divider and | medium   | The divider and ``ctl_phase`` run through a  | ``control_reset`` (``ctl_phase`` checked |
|       | restarted ``ctl_clk`` on either clk phase     |          | control reset alone and are initialized      | through the reset)                       |
|       | under a running AXI master.                   |          | only while both resets are asserted.         |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-14 | An AXI write to the sine table while a bin    | medium   | The sequencer sends table writes on the      | ``table_writes`` (a table write during a |
|       | runs had no safe slot, since the table is     |          | cfg bus only in cycles in which no lane      | running bin); table collision assertion  |
|       | read in 32 consecutive cycles of a frame.     |          | reads its table, by the lane's stated read   | in the lane.                             |
|       |                                               |          | times.                                       |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-15 | The beam skid buffer has nine entries behind  | low      | A testbench assertion holds ``beam_valid``   | Every bench run, though only a           |
|       | a four-bit read pointer, and the top's        |          | known outside the core reset, and every beam | four-state run can fail on it.           |
|       | equivalence proof takes the RTL's read at     |          | output known while it is high. A check bound | ``workload`` fails on a copy of the RTL  |
|       | pointer values 9 to 15 as any value. A        |          | into ``beam_output`` holds both pointers at  | whose read pointer runs past 8, in the   |
|       | pointer past 8 would send a wrong beat that   |          | 8 or below in RTL runs. The RTL is           | four-state simulator and with the bound  |
|       | the proof does not see.                       |          | unchanged.                                   | check.                                   |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
