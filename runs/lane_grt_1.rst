Lane global route 1 and 2
=========================

Global routing of the lane on M2 to M6 with the repair after it (flow/lib/route.tcl), first on clock_2 with layer adjustments of 0.4 on M2 and 0.25 above (grt_1), then on clock_3 with the fix below (grt_2).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ns)
     - hold (ps)
     - overflowing cells at first
     - extra iterations to no overflow
     - utilization
     - SLVT
   * - grt_1
     - -96.6
     - -5.22
     - -281.1
     - 3,457
     - 17
     - 57.92%
     - 3.42%
   * - grt_2
     - 0.0 (worst +1.9)
     - 0
     - +6.7
     - 2,051
     - 7
     - 56.60%
     - 2.35%

In grt_1 the clock leaf ``clknet_4_13_0_u_egress.pop_clk`` carried 64 fF with 1,049 ps of slew. The tree builder had left its buffer west of SRAM 2 while every load was east of it. Over an SRAM only M5 and M6 are free, and M6 alone crosses it horizontally, so the congestion map put the overflow over SRAMs 1 and 2, and the leaf's detour made the hold miss.

Two changes followed:

- The clock stage moves every tree buffer that stands on the far side of a macro from its loads back beside them (43 buffers, run clock_3, 0.0 ps setup and +1.3 ps hold after repair).
- Global routing holds back 0.05 of M6 and 0.15 of M5 instead of 0.25, since those two layers carry all the crossings over the SRAMs.

Wirelength fell from 547k to 470k um. grt_2 meets setup and hold on global-route parasitics with no overflow.

.. image:: pictures/lane_clock_3.png

The picture is the clock stage of clock_3. Cells crowd the centre column and the two logic columns between the SRAM pairs, and the south fifth of the lane is nearly empty, so a lower placement density may be worth a try. Detailed routing of grt_2 had not finished when this record was written, so there is no DRC count, final database, GDS or sign-off figure for the routed lane yet.
