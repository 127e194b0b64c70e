Top global route 4: the restructured top without placement regions for its tables
=================================================================================

The restructured top (the RTL of run top_grt_3, with the register bridge's wait for a held lane access added, 63,004 cells and 223 clock gates in the flow's synthesis) through floorplan, grid, placement, clock stage and global route on lane_route_8's routed views, at four threads up to the clock stage and eight for the global route, twice side by side in folders of their own. Neither holds the slot tables in a region. Both move each clock gate to the median point of its registers and use the grid of run top_grid_1. The first keeps the wire RC fitted to top_route_6's extraction (run top_calibration_1), the second the platform's.

::

    stage          top_route_6 (routed     top_grt_3 (slot region,  fitted wire RC          platform wire RC
                   views)                  fitted wire RC)
    placement      -3.1 ps, 71,455 cells   -181.8 ps, 76,619        -26.5 ps, 75,598        -13.1 ps, 73,272
    clock stage    -9.6 ps, hold -6.8,     -59.8 ps, hold -151.9,   -34.1 ps, hold -19.4,   +9.2 ps, hold -5.3,
                   10,872 hold buffers,    12,293 hold buffers,     10,295 hold buffers,    9,513 hold buffers,
                   26 delay cells          165 delay cells          no delay cells          no delay cells
    global route   -526.5 ps (-105.6 ns)   -209.4 ps (-84.8 ns)     -278.9 ps (-181.3 ns)   -258.7 ps (-151.7 ns)
                   hold -195.1 ps          hold -160.4 ps           hold -255.2 ps          hold -260.0 ps
                   602 overflow            17,441 overflow          115 overflow            145 overflow
                   88,333 cells            95,353 cells             92,261 cells            88,251 cells

Without the slot region the overflow falls from 17,441 to 115 and 145, a quarter of top_route_6's, and the map of the second build (``runs/pictures/top_grt_4_congestion.png``) no longer has the dark column over the middle: M3 and M4 carry what is left, 3,707 and 5,964 edges over capacity after the layer adjustments, with M5 and M6 almost clear. The clock gates at their registers need no delay cells at all (81 gates with 165 cells in top_grt_3, 18 with 26 in top_route_6), and the tree took 9,513 hold buffers, the fewest of any build of the top.

The fitted wire RC reads 43 ps worse at the clock stage and adds 4,000 cells, but still reads the clock stage 245 ps above the global route, against 268 ps with the platform's figures: the detours across the inner window SRAMs that the correlation found (run top_calibration_1) set the difference, and no per-um figure follows them. The flow keeps the platform's figures.

The pick and next-slot classes are gone. The worst setup paths at global route now run from the drain's lane and way registers (``fragment_lane[1]``, ``u_reorder.group_lane[1]``) through the queue select into the 24 queue heads and tails (``u_steer.queue_head[2][40]``, -258.7 ps), and hold misses of about 260 ps come with them on the global route's clock skew. Neither build meets the readiness for detailed routing (no overflow, setup within 55.5 ps), so neither was routed.

.. image:: pictures/top_grt_4.png

Next: the queue updates take their lane and way from the drain's multiplexer; a one-hot lane and way register per source, decoded where the tracker and the group register load, would start those 24-way writes from registers as the pick select does.
