==============================
Discard-counter ECO: the patch
==============================

The patch adds the DISCARD_COUNT register at offset 0x0018 of the control
window, as the datasheet specifies it (Onehunga-BF Interface, sections 3,
8 and 9). It applies to rtl/ and tb/ as they stand at commit 8ec6b06,
where ``make onehunga_bf-discard-rtl`` copies both folders to
build/onehunga_bf-discard/, applies the patches and writes the copy's
design description there. The RTL and the testbench now carry the change,
so the patch and the ECO stage are kept for that commit only and are not
part of the build.

The files are listed in the following table.

+--------------+-------------------------------------------------------------+
| File         | Content                                                     |
+==============+=============================================================+
| rtl.patch    | element_loader: 2-bit event counts in place of the toggles; |
|              | control_regs: last-seen counts, the two saturating fields,  |
|              | their clears by byte strobe and the read decode; top: the   |
|              | wider connection                                            |
+--------------+-------------------------------------------------------------+
| tb.patch     | the register run and three runs behind header_errors        |
|              | (discard_counts, discard_resets, discard_saturation)        |
+--------------+-------------------------------------------------------------+
| tests.txt    | the twelve runs of the patched testbench, one per line      |
+--------------+-------------------------------------------------------------+

The loader's events can arrive one per clk cycle, two within one ctl_clk
period, so a single toggle no longer suffices. Each count steps by at most
2 between ctl_clk edges, and the control side adds the difference modulo
4. The sums for 0 to 3 events are formed from ctl_clk registers alone and
the events only select one, since the event counts leave clk registers
with one clk period to go.

The testbench patch also reads the expected error flags of a case from
bits 2:1 of its size word, as the case generator writes them. The base
testbench reads bits 1:0, which no base run exposes, since none checks
the flags at the end of a case with errors.

The testbench checks the register against an own model of its timing,
built from the ports at each ctl_clk edge, on every read of 0x0018. The
new runs are described in the following table.

+---------------------+------------------------------------------------------+
| Run                 | Covers                                               |
+=====================+======================================================+
| discard_counts      | one and two events inside one ctl_clk period, an     |
|                     | event at the edge of a clearing write, all 16 strobe |
|                     | patterns, the model's count of the header_errors case|
+---------------------+------------------------------------------------------+
| discard_resets      | each reset alone in mid-traffic, with an access in   |
|                     | the first cycle after it, at odd and even core-reset |
|                     | lengths                                              |
+---------------------+------------------------------------------------------+
| discard_saturation  | each field held at 0xFFFF under further events       |
+---------------------+------------------------------------------------------+
| registers           | OKAY with the count at 0x0018, DECERR at another     |
|                     | unlisted offset                                      |
+---------------------+------------------------------------------------------+
