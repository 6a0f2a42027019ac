=============================
Onehunga-BF interface
=============================

1. Top-level ports
==================

The top level ``onehunga_bf`` has one clock input. The control interface
runs on ``ctl_clk``, which is ``clk`` divided by two inside the block, and
``ctl_phase`` gives its phase at the boundary. The ports are listed in the
following table.

+----------------------+-----+--------+---------+-------------------------------------------+
| Port                 | Dir | Width  | Clock   | Function                                  |
+======================+=====+========+=========+===========================================+
| clk                  | in  | 1      |         | core clock, 160 MHz                       |
+----------------------+-----+--------+---------+-------------------------------------------+
| rst_n                | in  | 1      | clk     | core reset, active low                    |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_rst_n            | in  | 1      | clk     | control reset, active low                 |
+----------------------+-----+--------+---------+-------------------------------------------+
| test_mode            | in  | 1      |         | scan test mode                            |
+----------------------+-----+--------+---------+-------------------------------------------+
| scan_en              | in  | 1      |         | scan shift enable                         |
+----------------------+-----+--------+---------+-------------------------------------------+
| scan_in              | in  | 20     | clk     | scan chain inputs                         |
+----------------------+-----+--------+---------+-------------------------------------------+
| scan_out             | out | 20     | clk     | scan chain outputs                        |
+----------------------+-----+--------+---------+-------------------------------------------+
| elem_valid           | in  | 1      | clk     | element beat valid                        |
+----------------------+-----+--------+---------+-------------------------------------------+
| elem_ready           | out | 1      | clk     | element beat accepted                     |
+----------------------+-----+--------+---------+-------------------------------------------+
| elem_header          | in  | 1      | clk     | the beat is a bin header                  |
+----------------------+-----+--------+---------+-------------------------------------------+
| elem_data            | in  | 64     | clk     | two element samples, or the header        |
+----------------------+-----+--------+---------+-------------------------------------------+
| beam_valid           | out | 1      | clk     | beam beat valid                           |
+----------------------+-----+--------+---------+-------------------------------------------+
| beam_ready           | in  | 1      | clk     | beam beat accepted                        |
+----------------------+-----+--------+---------+-------------------------------------------+
| beam_last            | out | 1      | clk     | last beat of a bin                        |
+----------------------+-----+--------+---------+-------------------------------------------+
| beam_bin             | out | 5      | clk     | bin index                                 |
+----------------------+-----+--------+---------+-------------------------------------------+
| beam_exp             | out | 6      | clk     | block exponent of the bin                 |
+----------------------+-----+--------+---------+-------------------------------------------+
| beam_data            | out | 64     | clk     | two beams                                 |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_awvalid          | in  | 1      | ctl_clk | write address valid                       |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_awready          | out | 1      | ctl_clk | write address ready                       |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_awaddr           | in  | 16     | ctl_clk | write byte address                        |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_wvalid           | in  | 1      | ctl_clk | write data valid                          |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_wready           | out | 1      | ctl_clk | write data ready                          |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_wdata            | in  | 32     | ctl_clk | write data                                |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_wstrb            | in  | 4      | ctl_clk | write byte strobes                        |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_bvalid           | out | 1      | ctl_clk | write response valid                      |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_bready           | in  | 1      | ctl_clk | write response ready                      |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_bresp            | out | 2      | ctl_clk | write response                            |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_arvalid          | in  | 1      | ctl_clk | read address valid                        |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_arready          | out | 1      | ctl_clk | read address ready                        |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_araddr           | in  | 16     | ctl_clk | read byte address                         |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_rvalid           | out | 1      | ctl_clk | read data valid                           |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_rready           | in  | 1      | ctl_clk | read data ready                           |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_rdata            | out | 32     | ctl_clk | read data                                 |
+----------------------+-----+--------+---------+-------------------------------------------+
| axi_rresp            | out | 2      | ctl_clk | read response                             |
+----------------------+-----+--------+---------+-------------------------------------------+
| ctl_phase            | out | 1      | clk     | high in the clk cycle that ends with a    |
|                      |     |        |         | ctl_clk rising edge                       |
+----------------------+-----+--------+---------+-------------------------------------------+

2. Lane ports
=============

The lane partition ``lane`` has the ports in the following table. Every
input is registered at its pin and every output comes from a register.

+--------------+-----+-------+---------------------------------------------------------+
| Port         | Dir | Width | Function                                                |
+==============+=====+=======+=========================================================+
| clk          | in  | 1     | core clock                                              |
+--------------+-----+-------+---------------------------------------------------------+
| rst_n        | in  | 1     | core reset, already synchronized by the top             |
+--------------+-----+-------+---------------------------------------------------------+
| test_mode    | in  | 1     | scan test mode                                          |
+--------------+-----+-------+---------------------------------------------------------+
| scan_en      | in  | 1     | scan shift enable                                       |
+--------------+-----+-------+---------------------------------------------------------+
| scan_in      | in  | 4     | scan chain inputs                                       |
+--------------+-----+-------+---------------------------------------------------------+
| scan_out     | out | 4     | scan chain outputs                                      |
+--------------+-----+-------+---------------------------------------------------------+
| pass_start   | in  | 1     | start of a pass; takes pass_mode and the shadow         |
|              |     |       | coefficients of that direction                          |
+--------------+-----+-------+---------------------------------------------------------+
| pass_mode    | in  | 2     | 0 forward rows, 1 inverse rows, 2 forward columns,      |
|              |     |       | 3 inverse columns                                       |
+--------------+-----+-------+---------------------------------------------------------+
| cfg_valid    | in  | 1     | configuration write                                     |
+--------------+-----+-------+---------------------------------------------------------+
| cfg_addr     | in  | 9     | 0 to 255 sine table word, 0x100 to 0x105 coefficients   |
+--------------+-----+-------+---------------------------------------------------------+
| cfg_data     | in  | 32    | configuration data                                      |
+--------------+-----+-------+---------------------------------------------------------+
| in_valid     | in  | 1     | input sample valid                                      |
+--------------+-----+-------+---------------------------------------------------------+
| in_data      | in  | 2W    | input sample                                            |
+--------------+-----+-------+---------------------------------------------------------+
| in_shift     | in  | 5     | right shift of the input sample                         |
+--------------+-----+-------+---------------------------------------------------------+
| kern_valid   | in  | 1     | kernel sample valid                                     |
+--------------+-----+-------+---------------------------------------------------------+
| kern_data    | in  | 2W    | kernel sample                                           |
+--------------+-----+-------+---------------------------------------------------------+
| out_valid    | out | 1     | output sample valid                                     |
+--------------+-----+-------+---------------------------------------------------------+
| out_first    | out | 1     | first output sample of a frame                          |
+--------------+-----+-------+---------------------------------------------------------+
| out_data     | out | 2W    | output sample                                           |
+--------------+-----+-------+---------------------------------------------------------+
| out_exp      | out | 3     | frame shift s of the frame                              |
+--------------+-----+-------+---------------------------------------------------------+

3. Register map
===============

The address map holds the registers at 0x0000, the sine table at 0x1000
(written to all four lanes) and the kernel store at 0x8000. The registers
are listed in the following table.

+--------+----------------+------+-----------------------------------------------------+
| Offset | Name           | Type | Function                                            |
+========+================+======+=====================================================+
| 0x0000 | ID             | RO   | 0x4F42_0001                                         |
+--------+----------------+------+-----------------------------------------------------+
| 0x0004 | CTRL           | RW   | bit 0 ENABLE: start new bins                        |
+--------+----------------+------+-----------------------------------------------------+
| 0x0008 | STATUS         | RO,  | bit 0 BUSY, bit 1 HEADER_ERROR (W1C), bit 2         |
|        |                | W1C  | ORPHAN_ERROR (W1C), bit 3 CORE_RESET, bits 12:8 bin |
|        |                |      | of the last P1 started                              |
+--------+----------------+------+-----------------------------------------------------+
| 0x000C | BIN_COUNT      | RO   | bins drained since the core reset                   |
+--------+----------------+------+-----------------------------------------------------+
| 0x0010 | BIN_BASE       | RW   | bits 15:0                                           |
+--------+----------------+------+-----------------------------------------------------+
| 0x0014 | BIN_STEP       | RW   | bits 15:0                                           |
+--------+----------------+------+-----------------------------------------------------+
| 0x0018 | DISCARD_COUNT  | RO,  | bits 15:0 HEADER_DISCARDS, bits 31:16 ORPHAN_DROPS  |
|        |                | WC   | (a write clears each field whose bytes it strobes)  |
+--------+----------------+------+-----------------------------------------------------+
| 0x0020 | PRE_C1[0]      | RW   | row axis, signed                                    |
+--------+----------------+------+-----------------------------------------------------+
| 0x0024 | PRE_C2[0]      | RW   | row axis, signed                                    |
+--------+----------------+------+-----------------------------------------------------+
| 0x0028 | FRESNEL_K[0]   | RW   | row axis, signed                                    |
+--------+----------------+------+-----------------------------------------------------+
| 0x002C | POST_C1[0]     | RW   | row axis, signed                                    |
+--------+----------------+------+-----------------------------------------------------+
| 0x0030 | POST_C2[0]     | RW   | row axis, signed                                    |
+--------+----------------+------+-----------------------------------------------------+
| 0x0040 | PRE_C1[1]      | RW   | column axis, as above                               |
+--------+----------------+------+-----------------------------------------------------+
| 0x0044 | PRE_C2[1]      | RW   |                                                     |
+--------+----------------+------+-----------------------------------------------------+
| 0x0048 | FRESNEL_K[1]   | RW   |                                                     |
+--------+----------------+------+-----------------------------------------------------+
| 0x004C | POST_C1[1]     | RW   |                                                     |
+--------+----------------+------+-----------------------------------------------------+
| 0x0050 | POST_C2[1]     | RW   |                                                     |
+--------+----------------+------+-----------------------------------------------------+

DISCARD_COUNT is present in the top from release 1.3, as section 1 of the
Onehunga-BF beamformer datasheet states. ID is the same in both releases,
because the change leaves every other register as it was. Software tells
them apart by a read of 0x0018, which returns DECERR without the register.

The sine table window at 0x1000 to 0x13FF takes word a at offset 4a and is
write-only. The kernel store window at 0x8000 to 0xBFFF holds, for bin b,
axis a and word w (0 to 31), the 64-bit word at byte offset
``8*(64*b + 32*a + w)``, read and written as two 32-bit halves.


4. Element input
================

The element input carries each bin as one header beat followed by 512
sample beats. A beat transfers at a ``clk`` edge at which ``elem_valid``
and ``elem_ready`` are both high. The two beat formats are given in the
following table.

+----------+-------------+----------------------------------------------------------+
| Beat     | elem_header | elem_data                                                |
+==========+=============+==========================================================+
| header   | 1           | bits 4:0 bin index b, bits 31:16 focus range R           |
|          |             | (unsigned), other bits ignored                           |
+----------+-------------+----------------------------------------------------------+
| sample   | 0           | bits 31:0 even element, bits 63:32 odd element, each     |
|          |             | with I in bits 15:0 and Q in bits 31:16                  |
+----------+-------------+----------------------------------------------------------+

Sample beat k of a bin (k from 0 to 511) carries the elements (y, x) and
(y, x + 1) with y = k div 16 and x = 2(k mod 16), so the beats run through
the 32 x 32 plane in row-major order and x is the row axis. The core uses
the upper W bits of each 16-bit component and ignores the bits below.

The loader counts the sample beats that follow a header. The outcome of
every beat is given in the following table.

+----------+------------------------------+----------------------------------------+
| Beat     | Condition                    | Outcome                                |
+==========+==============================+========================================+
| header   | no bin open                  | opens bin b with focus range R         |
+----------+------------------------------+----------------------------------------+
| header   | a bin open with 0 to 511     | the partial bin is discarded,          |
|          | sample beats                 | HEADER_ERROR is set, and the header    |
|          |                              | opens a new bin                        |
+----------+------------------------------+----------------------------------------+
| sample   | a bin open with fewer than   | stored, and the 512th completes the    |
|          | 512 sample beats             | bin                                    |
+----------+------------------------------+----------------------------------------+
| sample   | no bin open                  | dropped, and ORPHAN_ERROR is set       |
+----------+------------------------------+----------------------------------------+

A bin is closed by its 512th sample beat and by a core reset, so any beat
after the 512th that is not a header is dropped as an orphan. Two headers
in a row are the second row of the table with no sample beats, and only
the second header's bin is loaded.

The element store holds two bins. A buffer is free again once P1 of its
bin has read it. ``elem_ready`` follows these rules:

- It is low while the core is in reset and while both buffers hold
  complete bins.
- Otherwise it is high in at least one of every two cycles, and it never
  depends on ``elem_valid``, ``elem_header`` or ``elem_data``.
- It is high in the first cycle after a core reset ends, as section 7
  states.

The same rules apply to orphan beats, which are taken and dropped.

P1 of a complete bin starts only while ENABLE is set. With ENABLE low the
loader fills both buffers and then holds ``elem_ready`` low. When ENABLE is
set, the buffered bins start in the order in which they arrived.

5. Beam output
==============

The beam output sends each bin as 512 beats in beam order. Beat j (0 to
511) carries the beams (v, u) and (v, u + 1) with v = j div 16 and
u = 2(j mod 16). Beam (v, u) has index 32v + u, where u lies along the row
axis (element x, axis 0 of the registers) and v along the column axis
(element y, axis 1). The fields of a beat are given in the following
table.

+------------------+--------------------------------------------------------------+
| Port             | Content                                                      |
+==================+==============================================================+
| beam_data[31:0]  | beam (v, u), I in bits 15:0 and Q in bits 31:16              |
+------------------+--------------------------------------------------------------+
| beam_data[63:32] | beam (v, u + 1), same format                                 |
+------------------+--------------------------------------------------------------+
| beam_bin         | bin index b from the bin's header                            |
+------------------+--------------------------------------------------------------+
| beam_exp         | block exponent E of the drain, the same for all 512 beats of |
|                  | the bin                                                      |
+------------------+--------------------------------------------------------------+
| beam_last        | high on beat 511 only                                        |
+------------------+--------------------------------------------------------------+

Each component is a W-bit value in the upper W bits of its 16-bit field,
with zeros below, and a beam value d stands for d * 2^E. The values are
exactly those of the drain in section 4.7 of the Onehunga-BF beamformer
datasheet. Bins leave in the order of their headers.

A beat transfers at a ``clk`` edge at which ``beam_valid`` and
``beam_ready`` are both high. Once ``beam_valid`` is high, it stays high
and every beam output stays stable until the beat transfers. A core reset
is the only exception, because it drops ``beam_valid`` at once and loses
the rest of the bin, so that bin ends without ``beam_last``. The drain
sends up to one beat per cycle, and with ``beam_ready`` low it waits for as
long as needed without losing data.

6. Control clock
================

The AXI4-Lite ports belong to ``ctl_clk``, which is ``clk`` divided by
two inside the block. Its rising edges are the ``clk`` edges that end a
cycle with ``ctl_phase`` high. The block samples the AXI inputs only at
those edges and changes its AXI outputs only just after them, except that
a control reset clears them just after edge n + 1 of section 7, which need
not be a ``ctl_clk`` edge. A master
clocked by ``clk`` must therefore hold its AXI outputs for two cycles and
can take a handshake only at an edge that ends a cycle with ``ctl_phase``
high.

The divider and ``ctl_phase`` keep running through either reset alone.
They stop only while both resets are asserted together, with ``ctl_phase``
low. After that hold ends, ``ctl_phase`` is low in the first cycle and high
in the second, so the first ``ctl_clk`` edge is the second ``clk`` edge
after the hold.

7. Resets
=========

Both resets are active low. Each pin passes two synchronizer stages on
``clk``, so assertion and release are synchronous to ``clk``. A level
sampled at edge n is in force in the cycle that ends at edge n + 2. If a
reset pin is sampled low at edge n and first sampled high again at edge
m, its reset is in force in the cycles that end at edges n + 2 to m + 1.
A reset pin must be held low for at least two ``clk`` cycles. In
``test_mode`` the synchronizers are bypassed. The effect of each reset is
given in the following table.

+-----------------+------------------------------------+------------------------------------+-----------+
| Resets asserted | Core                               | Registers and AXI                  | Divider   |
+=================+====================================+====================================+===========+
| rst_n alone     | Core state cleared, including the  | Registers keep their values and    | runs      |
|                 | loader, the buffered bins and the  | register accesses work as usual.   |           |
|                 | bins in flight, which are lost.    | Accesses to the sine and kernel    |           |
|                 | elem_ready and beam_valid are low. | windows whose response has not     |           |
|                 | BUSY, P1_BIN and BIN_COUNT read 0  | risen by edge n + 1, or that       |           |
|                 | and CORE_RESET reads 1.            | arrive during the reset, complete  |           |
|                 |                                    | with SLVERR, a read with data 0.   |           |
+-----------------+------------------------------------+------------------------------------+-----------+
| axi_rst_n alone | Every bin whose P1 has started is  | Registers return to their reset    | runs      |
|                 | finished and drained with the      | values. No AXI transfer is         |           |
|                 | coefficients latched at its start. | accepted and every AXI valid       |           |
|                 | No new bin starts until ENABLE is  | output is low. Transactions        |           |
|                 | set again. The loader keeps taking | outstanding when the reset starts  |           |
|                 | beats until both buffers are full. | are dropped without a response.    |           |
+-----------------+------------------------------------+------------------------------------+-----------+
| both together   | as for rst_n alone                 | as for axi_rst_n alone             | held,     |
|                 |                                    |                                    | ctl_phase |
|                 |                                    |                                    | low       |
+-----------------+------------------------------------+------------------------------------+-----------+

The kernel store and the sine tables keep their contents through every
reset, and the contents are unknown after power-up. A write that
completes with SLVERR may or may not have been performed, so software
repeats it.

The error flags and DISCARD_COUNT take the loader's events at the
``ctl_clk`` edges given in section 8. With n and m the edges of a reset as
above, events near a reset are treated as follows:

- A control reset clears the flags and the fields. They take the events
  recorded at the first ``ctl_clk`` edge at or after edge m + 2 and at
  later edges, and no event recorded while the control reset is in force
  is counted.
- A core reset alone keeps the flags and the fields, which can still be
  read and cleared. Events that would be recorded at ``ctl_clk`` edges
  n + 2 to m + 3 are ignored. A beat that transfers at edge n or n + 1 is
  therefore never counted, and one that transfers at edge n - 1 is counted
  only when edge n + 1 is a ``ctl_clk`` edge. No event after the reset is
  recorded before edge m + 5, so every beat from the first cycle after the
  reset on is counted.

With m the edge at which a reset pin is first sampled high again, the
first cycle after the reset ends is the cycle that ends at edge m + 2.
What can transfer in and after that cycle is given in the following
table. A transfer there is performed normally.

+------------------+--------------------------------------------------------------+
| Reset that ended | First transfers                                              |
+==================+==============================================================+
| rst_n            | elem_ready is high in the cycle that ends at edge m + 2, so  |
|                  | a beat transfers at that edge if elem_valid is high, and a   |
|                  | header taken there opens a bin. Sine and kernel window       |
|                  | accesses accepted at a ctl_clk edge at or after m + 2 are    |
|                  | performed normally. beam_valid stays low until the first bin |
|                  | drains.                                                      |
+------------------+--------------------------------------------------------------+
| axi_rst_n        | axi_awready, axi_wready and axi_arready rise at the first    |
|                  | ctl_clk edge at or after m + 2, so a write or read is        |
|                  | accepted from the next ctl_clk edge on. The readies come     |
|                  | from ctl_clk registers alone, which keeps the AXI outputs    |
|                  | clear of the clk-domain reset.                               |
+------------------+--------------------------------------------------------------+
| both together    | The element input is as for rst_n. ctl_phase is low in the   |
|                  | cycle that ends at edge m + 2 and high in the next, so the   |
|                  | first ctl_clk edge is m + 3, where the AXI ready outputs     |
|                  | rise, and the first AXI transfer can be taken at m + 5.      |
+------------------+--------------------------------------------------------------+

When the two pins are released at different edges, each domain follows its
own row, and the divider starts with the first release.

DISCARD_COUNT is read and cleared normally in the first transfers after
either reset. After a control reset, the first read returns the events
recorded from the first ``ctl_clk`` edge at or after edge m + 2 up to its
AR handshake, which is 0 when there are none. After a core reset alone, a
read accepted at a ``ctl_clk`` edge up to m + 4 includes no event newer
than edge n + 1.

8. Register fields
==================

The fields of the registers of section 3 and their reset values are
given in the following table. RW fields, the W1C flags and the
DISCARD_COUNT fields return to their reset values on a control reset. The
other RO fields follow the core and are cleared by a core reset. Unlisted
bits read 0 and ignore writes. A WC field takes no written value, and a
write that strobes one of its bytes clears it whatever the data, as
section 9 states.

+------------------+-------+-----------------+--------+--------------+------------+
| Register         | Bits  | Field           | Access | Reset        | Cleared by |
+==================+=======+=================+========+==============+============+
| ID               | 31:0  | ID              | RO     | 0x4F42_0001  | none       |
+------------------+-------+-----------------+--------+--------------+------------+
| CTRL             | 0     | ENABLE          | RW     | 0            | axi_rst_n  |
+------------------+-------+-----------------+--------+--------------+------------+
| STATUS           | 0     | BUSY            | RO     | 0            | rst_n      |
+------------------+-------+-----------------+--------+--------------+------------+
| STATUS           | 1     | HEADER_ERROR    | W1C    | 0            | axi_rst_n  |
+------------------+-------+-----------------+--------+--------------+------------+
| STATUS           | 2     | ORPHAN_ERROR    | W1C    | 0            | axi_rst_n  |
+------------------+-------+-----------------+--------+--------------+------------+
| STATUS           | 3     | CORE_RESET      | RO     | 1 during a   | none       |
|                  |       |                 |        | core reset   |            |
+------------------+-------+-----------------+--------+--------------+------------+
| STATUS           | 12:8  | P1_BIN          | RO     | 0            | rst_n      |
+------------------+-------+-----------------+--------+--------------+------------+
| BIN_COUNT        | 31:0  | BIN_COUNT       | RO     | 0            | rst_n      |
+------------------+-------+-----------------+--------+--------------+------------+
| BIN_BASE         | 15:0  | BIN_BASE        | RW     | 0            | axi_rst_n  |
+------------------+-------+-----------------+--------+--------------+------------+
| BIN_STEP         | 15:0  | BIN_STEP        | RW     | 0            | axi_rst_n  |
+------------------+-------+-----------------+--------+--------------+------------+
| DISCARD_COUNT    | 15:0  | HEADER_DISCARDS | RO, WC | 0            | axi_rst_n  |
+------------------+-------+-----------------+--------+--------------+------------+
| DISCARD_COUNT    | 31:16 | ORPHAN_DROPS    | RO, WC | 0            | axi_rst_n  |
+------------------+-------+-----------------+--------+--------------+------------+
| PRE_C1, PRE_C2,  | 31:0  | value           | RW     | 0            | axi_rst_n  |
| FRESNEL_K,       |       |                 |        |              |            |
| POST_C1,         |       |                 |        |              |            |
| POST_C2, both    |       |                 |        |              |            |
| axes             |       |                 |        |              |            |
+------------------+-------+-----------------+--------+--------------+------------+

BUSY is high while any bin lies between the start of its P1 and the
transfer of its last beat. P1_BIN holds the bin index of the last P1
started. BIN_COUNT counts ``beam_last`` transfers and wraps at 2^32. A
flag set by the loader in the same cycle as a write of 1 to it stays set.

DISCARD_COUNT counts the element input's losses as they appear in the
outcome table of section 4. HEADER_DISCARDS counts the header beats that
find a bin open with 0 to 511 sample beats, each of which discards the
partial bin and sets HEADER_ERROR. ORPHAN_DROPS counts the sample beats
that find no bin open, each of which is dropped as an orphan and sets
ORPHAN_ERROR. A field counts every such event, whether or not its flag is
already set. A bin closed by a core reset and a beat that does not transfer
are not counted.

Each event is recorded at one ``ctl_clk`` edge, the edge at which it sets
its flag. For a beat that transfers at ``clk`` edge t, this is the first
``ctl_clk`` edge at or after edge t + 2. For a beat that transfers in the
first cycle after a core reset, it is the first ``ctl_clk`` edge at or
after edge t + 3. Every event recorded adds 1 to its field, and a field
that reaches 0xFFFF stays there until it is cleared. Events near a reset
are treated as section 7 states, and section 10 gives the outcome of events
that meet each other or an AXI access.

9. AXI access
=============

The slave takes one transaction at a time on each of the write and read
channels. After the AW and W handshakes, ``axi_awready`` and
``axi_wready`` stay low until the B handshake, and after the AR handshake
``axi_arready`` stays low until the R handshake. Address bits 1:0 are
ignored. The responses are given in the following table.

+------------------------+--------------------------+-----------------+-------------------+
| Address                | Content                  | Read            | Write             |
+========================+==========================+=================+===================+
| offsets listed in      | registers                | OKAY            | OKAY              |
| section 3              |                          |                 |                   |
+------------------------+--------------------------+-----------------+-------------------+
| 0x1000 to 0x13FF       | sine table, word a at    | SLVERR, data 0  | OKAY              |
|                        | 0x1000 + 4a              |                 |                   |
+------------------------+--------------------------+-----------------+-------------------+
| 0x8000 to 0xBFFF       | kernel store             | OKAY            | OKAY              |
+------------------------+--------------------------+-----------------+-------------------+
| every other address,   | none                     | DECERR, data 0  | DECERR, no effect |
| unlisted register      |                          |                 |                   |
| offsets included       |                          |                 |                   |
+------------------------+--------------------------+-----------------+-------------------+

During a core reset the sine and kernel windows answer SLVERR as stated in
section 7. Register accesses and kernel accesses complete within 16
``ctl_clk`` cycles of the handshake. A sine table write completes within
1,024 ``clk`` cycles because it waits for a free table cycle (section 10).

A sine table word carries entry a in bits 15:0 and entry 511 - a in bits
31:16, and the top writes it into the tables of all four lanes in the same
cycle. In the kernel window the half at byte offset ``8*(64*b + 32*a + w)``
holds kernel sample 2w of bin b and axis a, and the half at that offset
plus 4 holds sample 2w + 1. Each sample has I in bits 15:0 and Q in bits
31:16.

Register writes honour each byte strobe, and a byte with its strobe low
keeps its value. DISCARD_COUNT is the exception, since its fields are
cleared whole, as given below. In the W1C flags, a 1 clears the flag only
when the strobe of byte 0 is set. Writes to the sine and kernel windows ignore the
strobes and write all 32 bits.

A write to DISCARD_COUNT ignores ``axi_wdata``. A strobe on byte 0 or 1
clears HEADER_DISCARDS, a strobe on byte 2 or 3 clears ORPHAN_DROPS, and a
write with no strobe set clears nothing. Every write to 0x0018 is answered
with OKAY.

A register read returns the fields as they stand in the ``clk`` cycle that
ends at the ``ctl_clk`` edge where ``axi_rvalid`` rises, the first
``ctl_clk`` edge after its AR handshake. Every register write, the W1C
flags and the DISCARD_COUNT clears included, takes effect at the
``ctl_clk`` edge at which ``axi_bvalid`` rises for it, the first
``ctl_clk`` edge after the later of its AW and W handshakes.

10. Ordering
============

Requests can meet on one address or resource in the cases of the
following table, which gives the outcome of each or states that the order
is free.

+--------------------------------+------------------------------------------------+
| Requests that meet             | Outcome                                        |
+================================+================================================+
| AXI kernel write and a lane    | Every lane read after the write's slot uses    |
| read of the same word          | the new half. Which bin or pass first sees it  |
|                                | is free. Results are exact only when software  |
|                                | writes the kernels of bins that are not in     |
|                                | flight. The two halves of a word are written   |
|                                | by separate writes, so a read between them     |
|                                | sees one new and one old sample.               |
+--------------------------------+------------------------------------------------+
| AXI sine table write and the   | The top holds the write until a cycle in which |
| lanes' table reads             | no lane reads its table, and the write is      |
|                                | never lost. A bin in flight may see the old or |
|                                | the new entry. Every bin whose P1 starts after |
|                                | the B response uses the new entry.             |
+--------------------------------+------------------------------------------------+
| Write to a register that feeds | Bins whose P1 has started keep the             |
| the coefficients (BIN_BASE,    | coefficients latched at that start. A bin      |
| BIN_STEP and the ten axis      | whose P1 starts after the B response uses the  |
| registers) during a bin        | new values, and its P1 may start later while   |
|                                | they are computed again. For a P1 that starts  |
|                                | between the handshake and the response, either |
|                                | value set is used.                             |
+--------------------------------+------------------------------------------------+
| ENABLE cleared during a bin    | Bins whose P1 has started finish and drain.    |
|                                | Buffered bins wait until ENABLE is set again.  |
+--------------------------------+------------------------------------------------+
| AXI read and write of one      | The read returns the value from before the     |
| register accepted at the same  | write.                                         |
| ctl_clk edge                   |                                                |
+--------------------------------+------------------------------------------------+
| AXI read and write of one      | The order is free, so the read returns the old |
| kernel half at the same        | or the new half.                               |
| ctl_clk edge                   |                                                |
+--------------------------------+------------------------------------------------+
| Loader event and a W1C write   | The flag stays set.                            |
| to the same flag in one cycle  |                                                |
+--------------------------------+------------------------------------------------+
| Two loader events of one kind  | Events that section 8 records at one ctl_clk   |
| recorded at one ctl_clk edge   | edge add together, up to 0xFFFF. At most two   |
|                                | are recorded at one edge. The loader raises    |
|                                | elem_ready in consecutive cycles only in the   |
|                                | first two cycles after a core reset, where two |
|                                | beats can be recorded at one edge.             |
+--------------------------------+------------------------------------------------+
| Loader event and a clearing    | The clear applies to the value from before the |
| write of the same field at one | edge. After the edge the field holds the       |
| ctl_clk edge                   | number of events recorded there (1 or 2).      |
|                                | As with the flags, no event is lost.           |
+--------------------------------+------------------------------------------------+
| Loader event and a read of     | The read includes every event recorded at or   |
| DISCARD_COUNT                  | before the ctl_clk edge of its AR handshake,   |
|                                | and a clear that takes effect at that edge.    |
|                                | An event recorded at a later edge is left to   |
|                                | the next read.                                 |
+--------------------------------+------------------------------------------------+
| Clearing write to a field at   | The field is cleared as from any other value,  |
| 0xFFFF                         | to the number of events recorded at the same   |
|                                | edge, and counts on from there.                |
+--------------------------------+------------------------------------------------+
| Two headers in a row           | The first bin is discarded with HEADER_ERROR,  |
|                                | as in section 4, and HEADER_DISCARDS counts    |
|                                | one.                                           |
+--------------------------------+------------------------------------------------+
| Loader writes and P1 reads of  | They use different buffers and never meet.     |
| the element store              |                                                |
+--------------------------------+------------------------------------------------+

11. Throughput
==============

With ENABLE set, ``elem_valid`` high with bins back to back, ``beam_ready``
high and no writes to the registers that feed the coefficients, the block
completes one bin every 2,600 ``clk`` cycles or fewer. In such a run, the
``beam_last`` of each bin from the third on comes at most 2,600 cycles
after that of the bin before it.
