Top clock tree 8
================

The top's skip-io placement of top_place_4 (tracker against the east pair, density 0.40) taken through the clock stage on lane_route_5's clock-stage views: ``make top-clock THREADS=4 LANE_VIEW_DIR=build/srm_lane/clock``, with the floorplan and placement kept. A five-iteration diagnostic global route of the clock stage followed.

::

    stage       setup WNS   TNS        hold       cells    SLVT     overflow   M2    M4    M6
    placement   -25.1 ps    -0.04 ns   -15.9 ps   71,834   0
    clock       -80.0 ps    -0.20 ns   -14.0 ps   89,581   1.19%    2,254      345   819   1,071
    (top_clock_7, on lane_route_3's views
    clock       -31.3 ps    -0.24 ns   -13.2 ps   86,186   1.29%    3,403      429   1,284 1,660)

The worst path ends on ``scan_out[22]`` from ``feed3_way[1]``: the chain ends above lane 3, at the far east of the die, and its port stands at the west end with the top's other chain ports, so the wire crosses the die and the functional budget of the port is missed by 80 ps. Next comes the credit port at -27.5 ps: ``crd_ready`` enters at its pin at (389, 284) um and its buffer drives about 210 um of wire to the grant logic at (480, 162) um.

The scan ports were then moved to the chain ends after stitching (top_clock_9).

Not kept: the layout picture and the congestion map; the machine was shut down before they were saved. The same run's clock-stage figures stand beside top_place_5's timing-driven placement in that run's record.
