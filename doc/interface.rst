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

The sine table window at 0x1000 to 0x13FF takes word a at offset 4a and is
write-only. The kernel store window at 0x8000 to 0xBFFF holds, for bin b,
axis a and word w (0 to 31), the 64-bit word at byte offset
``8*(64*b + 32*a + w)``, read and written as two 32-bit halves.
