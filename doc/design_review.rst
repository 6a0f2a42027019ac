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
was found in the top's equivalence check. The floorplan and clock plan of
top run r26 (datasheet, sections 7.1 and 8) were reviewed again against
the requirements alone, which gave DR-16 to DR-27. The hanging of late
clock gates in the ECO rounds (datasheet, section 7.1) was reviewed in
the same way, which gave DR-28 to DR-32. The copies of clock gates per
channel (section 7.1) and the lane port budgets written from the path
structure (section 9) were reviewed against the requirements and those
sections, which gave DR-33 to DR-37. The discard-counter change (datasheet,
sections 3 and 8, and the ECO procedure of the plan, section 12) was
reviewed against the requirements, those sections and the procedure alone,
which gave DR-38 to DR-47.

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
| DR-16 | Beam output registers are clocked at 3.8 to   | high     | Port delays count from the mean clock        | Sign-off slack and clocks (port skew),   |
|       | 4.1 ns, and 2.96 ns from register to pin is   |          | arrival at the registers (reference pin),    | run top-full5 on top run r34.            |
|       | left only if the port delays count from the   |          | which the datasheet now states in section 9; |                                          |
|       | clock's source, not from the tree.            |          | port registers are held within 0.5 ns of it. |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-17 | Lanes are 279 rows high, so a top row         | high     | None needed: rows within 0.4 um of a lane    | LVS and DRC of sign-off run top-full5 on |
|       | abutting a lane edge would meet the lane's    |          | are cut by the macro halo, so no top row     | top run r34; the lane's edge N-well is   |
|       | VSS rail with its own VDD rail.               |          | meets a lane edge. The lane's N-well at its  | not checked at the top (open).           |
|       |                                               |          | edge is inside the lane, which the top's DRC |                                          |
|       |                                               |          | takes as a black box.                        |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-18 | The die is 11,555 um2 under the 7.0 mm2       | medium   | The lane RTL is frozen, so its outline does  | Sign-off goals, run top-full5 (6.988     |
|       | limit, so one more lane row or two channel    |          | not move. Sign-off's goal check fails the    | mm2).                                    |
|       | rows break it.                                |          | die above 7.0 mm2.                           |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-19 | The top registers spread 0.3 ns before        | medium   | The SRAM taps drive the clock pins, which    | Own flat check on top run r42: insertion |
|       | routing and the SRAM clock pins were not      |          | land within 0.1 ns of the register mean      | 3.758 ns, skew 0.542 ns.                 |
|       | listed, leaving little of the 0.6 ns for      |          | (tree report of r29); the root and lane      |                                          |
|       | routing.                                      |          | chains are held, which brought the mean to   |                                          |
|       |                                               |          | 3.2 ns.                                      |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-20 | Lane boundary paths share the clock only to   | medium   | The budgets of section 9 count this spread   | Own lane budget check on top run r51 and |
|       | the hub, so 5% OCV takes about 0.33 ns of the |          | on the lane's side (1.05 ns for an input and | lane run r13: no fault at either corner  |
|       | 6.06 ns that the lane and top budgets split.  |          | 1.00 ns for an output), and the lane's port  | (r42: 60 at the slow corner).            |
|       |                                               |          | padding goes (run record lane boundary,      |                                          |
|       |                                               |          | section 11).                                 |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-21 | SRAM input hold is 0.9 to 1.06 ns at the slow | medium   | Accepted: hold repair pads them (about 2,500 | Cell counts by kind in the clock plan    |
|       | corner, so about 1,540 input nets need 0.7 to |          | cells at the tree stage), and the channels   | record (r29).                            |
|       | 0.9 ns of delay cells.                        |          | hold them at 0.75 placement density.         |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-22 | Rows in the centre gap and west strip run     | medium   | The 2.0 um macro halo keeps cells off the    | Sign-off DRC, run top-full5 on top run   |
|       | past SRAM side edges, where a cell 0.48 um    |          | SRAM sides.                                  | r34.                                     |
|       | away leaves under 0.26 um against 1.8 um      |          |                                              |                                          |
|       | (NW.b1).                                      |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-23 | The clock divider in channel 3 and            | medium   | The divider's clock gate moves to the median | Sign-off clocks (port skew 0.041 ns on   |
|       | control_regs on ctl_clk in channel 1 are 575  |          | of its registers before the tree is built,   | ctl_clk), run top-full5.                 |
|       | um apart, across two SRAM rows.               |          | so ctl_clk's tree stands in channel 1.       |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-24 | Section 11 gave the lane places of top run    | low      | The table gives the places of top run r29,   | Floorplan check on top runs r29 and r34. |
|       | r22.                                          |          | whose floorplan r34 keeps.                   |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-25 | The east SRAMs end at the die edge, so their  | low      | Kept; the integration notes give a keep-out  | Integration notes, section on keep-outs. |
|       | N-well reaches 0.225 um past the die.         |          | of 2.4 um beside the east edge.              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-26 | An SRAM tap at the centroid of the capture    | low      | The datasheet no longer asks capture         | Sign-off slack, run top-full5 on top run |
|       | registers may clock some of them up to 45 ps  |          | registers to be no earlier than the macro;   | r34.                                     |
|       | before the macro.                             |          | the read paths are timed with the derates on |                                          |
|       |                                               |          | the branches below the tap.                  |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-27 | The lane tree latency was 2.15 ns (lane run   | low      | Both sections give lane run r10: 2.15 ns     | Datasheet, sections 7.1 and 9.           |
|       | r10) in one section and 2.2 ns (lane run r9)  |          | slow and 0.93 ns fast.                       |                                          |
|       | in another, with no fast-corner figure.       |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-28 | An ECO round whose input met timing on a      | high     | A round skips only when no clock gate lies   | ECO rounds of top run r42; own flat      |
|       | clean route handed it on unchanged before the |          | above the band as well (datasheet, section   | check, skew 0.542 ns.                    |
|       | late clock gates were measured, so a layout   |          | 7.1).                                        |                                          |
|       | like r34 would keep its 0.721 ns skew.        |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-29 | The saving of a move is read at the new       | medium   | Gates move in the first two rounds only, and | Top run r42: the last round moved no     |
|       | driver's output and misses the wire to the    |          | the last round and the flat check measure    | gate; own flat check.                    |
|       | gate, 0.02 to 0.05 ns in r40, and moves in    |          | the result.                                  |                                          |
|       | the last round were never measured again.     |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-30 | A gate that leaves a leaf net leaves that     | medium   | Buffers left without a load are removed with | Top run r42: no clock buffer without a   |
|       | net's buffer driving nothing, still switching |          | their nets, up the branch.                   | load in the final database.              |
|       | at 160 MHz (five buffers and three above them |          |                                              |                                          |
|       | in r40).                                      |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-31 | The band bounds only the late end of a gate's | medium   | Section 7.1 states that a move is chosen to  | Own flat check on top run r42: top 3.037 |
|       | registers, and the skew split of 0.25 ns for  |          | keep the gate's earliest register inside the | to 3.579 ns, lanes 3.062 to 3.243 ns.    |
|       | the top does not match a band 0.5 ns wide.    |          | band too, and that the flat check judges the |                                          |
|       |                                               |          | sum.                                         |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-32 | Section 7.1 said every clock gate is          | low      | The section names the clk gates and the      | Datasheet, section 7.1.                  |
|       | measured, but gates and registers of ctl_clk  |          | totals per gate.                             |                                          |
|       | are left out, and a gate can move twice.      |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-33 | An input's lane side keeps the 0.07 ns credit | high     | Kept as margin: the lane meets the tighter   | Lane run r13: setup +0.074 ns in         |
|       | of the clock path that it shares with the     |          | figure. Section 9 names the credit and the   | sign-off run lane-full4; budget table on |
|       | top's register, which the lane's own timing   |          | side that keeps it.                          | top run r51.                             |
|       | cannot earn, so the lane is built to 0.95 ns  |          |                                              |                                          |
|       | where the table allows 0.98 ns.               |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-34 | An output at lane slack 0 exceeds 1.00 ns by  | medium   | Kept: the lane's outputs have 0.18 ns or     | Budget table on top run r51: worst       |
|       | the measured pin spread (0.101 ns, not 0.10)  |          | more of their own slack once the hold        | output lane part 0.972 ns.               |
|       | and a pin load up to 17.6 fF.                 |          | buffers go, and the table judges the routed  |                                          |
|       |                                               |          | pair.                                        |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-35 | Section 7.1 gave the lanes' registers a       | medium   | Section 7.1 gives the measured spans and     | Datasheet, sections 7.1 and 9; own flat  |
|       | spread of 0.1 ns and the levels a 0.15, 0.25  |          | leaves the sum to the flat check; the offset | check on top run r51.                    |
|       | and 0.2 ns share, while r47 shows 0.215 ns in |          | term of section 9 cites the lane's port      |                                          |
|       | the lanes and 0.318 ns in the top; the offset |          | registers, at most 0.064 ns from the mean in |                                          |
|       | term of section 9 rested on the share.        |          | lane run r13.                                |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-36 | A copied clock gate joins the scan_en leaf of | medium   | The tree stage runs that repair again when a | Top runs r49 to r51: largest test enable |
|       | its gate after the only repair of nets under  |          | copy takes a test enable net past the limit. | load 8, no net repaired; sign-off        |
|       | case analysis, which can take a leaf to 9     |          |                                              | electrical on r51.                       |
|       | loads against the fanout limit of 8.          |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-37 | The plan quotes top runs r43 to r47 and lane  | medium   | The run table and the gate copy record hold  | runs/runs.csv,                           |
|       | run r13, which the run table did not hold,    |          | every run; the lane boundary record, section | runs/onehunga_bf-gate-split.rst,         |
|       | and cites a run record that did not exist;    |          | 11, says what differs from section 10 (the   | runs/lane-boundary.rst.                  |
|       | section 10 of the lane boundary record had    |          | lane's port padding and each corner's RC).   |                                          |
|       | failed with the same spread.                  |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-38 | The ECO takes out fill and decap cells to     | medium   | Spacer cells (fill and decap) are not start  | ECO run e11: 638 decap cells (21.2 pF)   |
|       | make room for its new cells; the frozen       |          | cells of the frozen comparison. The stage    | lost, reported by the stage; the frozen  |
|       | comparison could count them as removed start  |          | puts back each decap cell whose sites stay   | check of its sign-off passes.            |
|       | cells, and decoupling is lost where the new   |          | free under its own name, fills the rest anew |                                          |
|       | cells stand.                                  |          | and reports the decap cells and capacitance  |                                          |
|       |                                               |          | lost.                                        |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-39 | The four registers that the patch removes sit | high     | The chain is joined across each removed      | Own scan shift check on the top of ECO   |
|       | on scan chains; a removed register leaves its |          | register, and each new register is stitched  | run e11: 20 chains, 96 bits through each |
|       | chain open, and the new ones change the chain |          | ahead of the nearest old scan flop of its    | after exactly its length.                |
|       | lengths that the scan shift check expects.    |          | chain. The scan shift check reads the chains |                                          |
|       |                                               |          | from the ECO's netlist.                      |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-40 | The base bench took offset 0x18 as unlisted   | medium   | The patched bench expects OKAY with the      | ``registers`` of the patched bench.      |
|       | and expected DECERR there.                    |          | count at 0x18 and DECERR at another unlisted |                                          |
|       |                                               |          | offset.                                      |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-41 | Orphan beats arrive one per clk cycle, so two | high     | The loader keeps a 2-bit count of each kind  | ``discard_counts`` (one and two events   |
|       | events can fall inside one ctl_clk period; a  |          | of event; the control side adds the          | inside one ctl_clk period).              |
|       | toggle per event loses the second.            |          | difference modulo 4 at each ctl_clk edge (at |                                          |
|       |                                               |          | most 2 per period).                          |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-42 | A core reset alone takes the loader's counts  | medium   | The last-seen counts have no reset and       | ``discard_resets`` (each reset alone in  |
|       | to 0 while the control side keeps its last-   |          | follow the loader's counts every ctl_clk     | mid-traffic, odd and even core-reset     |
|       | seen values; the jump would read as events,   |          | edge, and the difference is masked while the | lengths, an access in the first cycle    |
|       | and an odd or even reset length puts the two  |          | core is in reset, so a core reset alone adds | after).                                  |
|       | at different phases of ctl_clk.               |          | no false count.                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-43 | Which byte strobes of a write to 0x18 clear   | medium   | The datasheet (sections 3 and 8) states that | ``discard_counts`` (all 16 strobe        |
|       | which field was left open.                    |          | a write clears HEADER_DISCARDS when it       | patterns).                               |
|       |                                               |          | strobes byte 0 or 1 and ORPHAN_DROPS when it |                                          |
|       |                                               |          | strobes byte 2 or 3, whatever the data.      |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-44 | An event in the same cycle as a clearing      | medium   | The clear takes the field to 0 and the event | ``discard_counts`` (an event at the edge |
|       | write could be lost or counted into the       |          | of that cycle is added after it, as the      | of a clearing write).                    |
|       | cleared value.                                |          | datasheet states.                            |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-45 | The new registers' resets hang on leaves of   | medium   | Each new register joins the nearest leaf net | Sign-off's electrical check of an ECO    |
|       | the planned reset tree, which could take a    |          | with room under the fanout limit, chosen     | run after e11, not yet run (open); the   |
|       | leaf past the fanout limit of 8.              |          | from its legal place. Where every leaf of    | stage's log lists each new leaf.         |
|       |                                               |          | its tree is full, the new registers get      |                                          |
|       |                                               |          | leaves of their own, 8 loads at most, copies |                                          |
|       |                                               |          | of the nearest leaf's buffer at the same     |                                          |
|       |                                               |          | depth (ECO run e11 had put 15 and 14 loads   |                                          |
|       |                                               |          | on two leaves; e12 to e19 add 8 copies for   |                                          |
|       |                                               |          | 36 registers).                               |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-46 | The plan did not tie the ECO's start to one   | medium   | The frozen start is the routed base of the   | Frozen check of the ECO's sign-off on    |
|       | base layout, so a rebuilt base would change   |          | same build, which make rebuilds first.       | run e11 (passes).                        |
|       | the start under the frozen check.             |          |                                              |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+
| DR-47 | Each field saturates at 0xFFFF; a wrap to 0   | medium   | The sum saturates at 0xFFFF for steps of 0   | ``discard_saturation``.                  |
|       | under further events would read as a clear.   |          | to 3.                                        |                                          |
+-------+-----------------------------------------------+----------+----------------------------------------------+------------------------------------------+

3. Open weaknesses of the patched bench
=======================================

A probe of the patched bench (12 runs, 100% of lines and 99.86% of
branches covered, 29 of 30 mutants of the whole design killed and 17 of
20 of the control side) found the following weaknesses. None is covered
by a test yet; each stays listed until one is.

- No run drives the test mode with the counters active; the new registers
  are checked on their scan chains by the own scan shift check alone.
- The AXI write address and data never arrive in different cycles, so a
  clearing write split over two cycles is not exercised.
- Both resets released in the same cycle are not specified as an order of
  release, and no run holds both in mid-traffic.
- At most two events per ctl_clk period is a promise of the loader (one
  beat per clk cycle); no run injects a third to show that the sum cannot
  take it.
- The last-seen counts have no reset; their start value after power-up is
  covered only by the two-cycle hold of the control reset.
- The event counts cross from clk to ctl_clk on a half-cycle path, which
  the bench runs at its nominal timing only.
- The surviving mutants of the control side are in the base logic: the
  sine table's write enable, the lane control's shadow gate, the pass
  sequencer's coefficient arm and the lane control's inverse flag.
