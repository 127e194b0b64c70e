Top global route 2: read entries over their lanes (variant, not adopted)
========================================================================

top_route_6's synthesis (commit bf70a94's RTL) through floorplan, grid, placement, clock stage and global route on lane_route_8's routed views, with one change to the top's floorplan: each lane's read entries (``u_steer.g_read[n]``, 1,150 registers and clock gates a lane) held by a region of 100 x 14.8 um over the lane, just above its link region, so that each link word stays local and the window SRAMs' read data crosses the band once. Four threads for the stages up to the clock stage, eight for the global route, in a folder of its own.

::

    stage            top_route_6 (routed views)     this variant
    placement        -3.1 ps, 71,455 cells          -24.7 ps, 71,978 cells
    clock stage      -9.6 ps, 10,872 hold buffers   +3.3 ps, 10,576 hold buffers
    global route     -526.5 ps, 602 overflow        -1,257.1 ps, 33,466 overflow
                                                    hold -380.6 ps, 12 extra iterations in 39 min

The congestion map (``runs/pictures/top_grt_2_congestion.png``, edge use against the tracks after the layer adjustments) puts the overflow in two columns right under window SRAMs 1 and 2, where the read regions of lanes 1 and 2 stand, and on M3, M4 and M6 (17,168 M4 edges and 8,633 M6 edges over their capacity, peaks of 146 and 165%). The outer lanes' regions stay light. The read data of all four SRAMs now reaches every lane, so the 1,024-bit read buses run the width of the band, and under the inner SRAMs they meet the SRAMs' own pin wires, the write data and the middle's logic. The worst path (``pick_slot[2]`` to ``u_steer.taken_run[5]``) runs through the detours.

The variant is not adopted: the read entries stay with the steer in the middle. The same floorplan with the top's calibrated wire RC and its clock gates at their registers (run top_calibration_1) reached the clock stage at +1.7 ps with 10,447 hold buffers and 90,467 cells; its global route was stopped, since the read regions alone decide it.
