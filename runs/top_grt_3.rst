Top global route 3: the restructured top with its slot tables in one region
===========================================================================

The top's RTL as restructured for the routed period (the one-hot pick select, the next-slot table written a cycle later without gates, the registered snoops, the free map's release decode from registers; specification, steer), 63,315 cells and 223 clock gates in the flow's synthesis, through floorplan, grid, placement, clock stage and global route on lane_route_8's routed views, at four threads up to the clock stage and at eight for the global route, in a folder of its own. The flow was that of the closure so far: the slot table, its free map, the next-slot table and ``pick_select`` (3,840 registers) held by one region of 84 x 45 um in the middle of the band, each clock gate moved to the median point of its registers after global placement (223 gates moved), the top's wire RC fitted to top_route_6's extraction (run top_calibration_1), and the grid of run top_grid_1.

::

    stage          top_route_6 (routed views)        this run
    placement      -3.1 ps, 71,455 cells              -181.8 ps (-94.9 ns), 76,619 cells
    clock stage    -9.6 ps, hold -6.8 ps,             -59.8 ps (-8.1 ns), hold -151.9 ps,
                   10,872 hold buffers, 88,333 cells  12,293 hold buffers, 95,353 cells,
                   18 early gates, 26 delay cells     81 early gates, 165 delay cells
    global route   -526.5 ps, hold -195.1 ps,         -209.4 ps (-84.8 ns), hold -160.4 ps,
                   602 overflow                       17,441 overflow (39 min for 12 iterations)

The restructure removed every one of the pick and next-slot classes from the top of the report: the worst paths at global route now run from the ingress skid's ``u_ingress.read_pointer`` to ``beat_user[22]`` (-209.4 ps) and from ``fragment_way[0]`` to the steer's ``queue_tail`` (-169.2 ps), where top_route_6 read -512.3 ps from ``pick_slot`` to ``taken_successor``. The congestion did not follow: the map (``runs/pictures/top_grt_3_congestion.png``) shows one dark column over the middle of the band, from the ingress pins down through the gap between the window pairs and the slot region into the corridor, with 22,017 M4 and 10,071 M3 edges over their capacity. The slot region put 3,840 registers and their read trees under the ingress logic, and the fitted wire RC, which reads long nets 15 to 20% heavier, raised the cells from placement on by about 5,000 buffers.

Also tried, with the same flow and a strip of 6 um kept free of placed logic at each window SRAM's pin edge: global placement diverged twice, with soft blockages (GPL-0305, an invalid step length) and with hard ones (GPL-0307, overflow rising again with a worse wire length), so the strip is not in the flow.

Not adopted as it stands. The next builds separate the region from the wire RC: the same RTL without the slot region, with and without the fitted RC.
