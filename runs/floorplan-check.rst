============================================
Floorplan and scan target check on bad input
============================================

1. Check
========

scripts/check_floorplan.py holds a level's floorplan and placed DEF, and
its flow settings, to the targets in flow/targets.toml: outline grid,
starting utilization, pin sides, the lane's pin corner and layers, macro
and lane orientations, the band's rows, the channel between lanes, every
scan chain traced from its input port to its output port, and the flow
settings of routing layers and chains. CI runs it on both levels as
``make check-floorplan-lane`` and ``make check-floorplan-top``.

2. Failure on bad input
=======================

It was run on two damaged copies of the lane's placed DEF of lane run r7,
in build/ and not committed. In the first, the scan input pin of one chain
flop was cut from its net; in the second, the sine-table SRAM was turned
from MX to R0. Both runs exited 1::

   FAIL chain 1: breaks at net u_post_multiplier.negate_i_q after 538 flops
   FAIL 851 scan flops on no chain, e.g. ['out_data[0]$_DFF_PP0_', ...]
   floorplan check: 2 failed

   FAIL u_table.u_sram.u_macro (RM_IHPSG13_1P_256x32_c2_bm_bist) orientation N, allowed ['MX']
   floorplan check: 1 failed

On the undamaged DEF the same command passed, with the four lane chains
of 1,388 and 1,389 flops holding all 5,555 flops. A missing DEF, an
unreadable section or a rule that matches nothing also fails the check.
