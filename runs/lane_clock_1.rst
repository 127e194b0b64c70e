Lane clock tree 1 and 2
=======================

The lane of trial_place_3 with its chains ordered by clock gate and then by location, through the clock tree and the repair after it (flow/lib/clock.tcl). Run clock_1 gave the egress registers an early branch of their own from the clock root, as first planned. Run clock_2 left them on the balanced tree.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - hold buffers
     - utilization
     - SLVT
   * - clock_1
     - -31.9
     - -143.1
     - +2.5
     - 2,096
     - 56.25%
     - 2.71%
   * - clock_2
     - 0.0 (worst +1.5)
     - 0
     - +2.5
     - 2,207
     - 56.27%
     - 2.39%

Hold repair now finishes. The chains of the trial runs were stitched by location alone and crossed gated branches of the tree at almost every step, and repair stopped at its limit (RSZ-0060 at 8,053 buffers). Ordered by clock gate, the four chains cross between gates 29 times in all.

In clock_1 the egress branch clocked the egress registers about 225 ps before the mean arrival (clock latency 75 ps on the branch, up to 373 ps elsewhere), and ``egr_tready`` to ``egr_tdata`` missed by 31.9 ps, because the input budget counts from the mean arrival. The sign-off limits also hold port registers within 5% of the period of that mean. The early branch was removed, and clock_2 meets setup with SLVT from repair's own swaps on 2.4% of the cells.
