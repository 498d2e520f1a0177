First synthesis and the choice of ROUND_STAGES
==============================================

Run S1 synthesized the slice at commit 2e3fcc5 with the slow-corner LVT and
SLVT libraries, once with ``ROUND_STAGES`` = 1 and once with 2 (the second from
a copy of the RTL with only the parameter's default changed).

.. list-table::
   :header-rows: 1

   * - ROUND_STAGES
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT share
   * - 1
     - 52,285
     - 14,753
     - 8,800
     - 7.1%
   * - 2
     - 57,672
     - 
     - 9,483
     - 13.9%

The specification asks for the value nearest 28,000 cells a slice, which is
1. Both counts are far from that estimate: the slice holds 14,753 registers,
not the 5,000 of the plan, because the eight line slots and the sequencer's
two line buffers carry 5,120 bits of line data alone, and the cipher and the
hash add about 12,000 cells. Nothing was cut or padded to move the count. The
locked planned size of the slice (56,000 cells, of which synthesis may hold
1.5 times) covers both.

The top synthesized to 4,815 cells (731 um2, 0.6% SLVT) with the slice as a
black box.

The synthesis estimate missed the clock by 27 ps on ``ctl_req_valid``, a flop
that drives its pin with no logic between, where the plan's 650 ps output
budget leaves 259 ps for the clock-to-output and the port. Its worst
register path was in the cipher loop, 14 ps short. Both were left to
placement, which met them (run S2).

What was not checked here: hold, power and any corner other than SS.
