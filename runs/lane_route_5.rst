Lane route 5: the lane with stray clock sinks moved, routed
===========================================================

The lane at commit 9e9fa17 (a clock sink more than 35 um from its leaf buffer moves to the nearest leaf of the same clock source), built from synthesis to GDS and views with ``make lane-gds lane-views THREADS=8``.

::

    stage                setup WNS     TNS        hold      cells    util     SLVT
    clock                0.0 (+20.6)   0          -1.9 ps   35,424
    global route         0.0 (+23.3)   0          +2.8 ps   36,004   56.95%
    extracted, routed    -1.3 ps                  -1.1 ps
    ECO (threshold)      0.0 (+8.1)    0          -0.8 ps                     2.92%

    detailed route: 13,421 violations after iteration 0, then 1,992, 1,533, 60, 7, 4, 4 and 0;
    1 h 50 min at eight threads, 17.1 GB peak

The clock stage moved 41 sinks at the stray-sink step. The ECO moved 35 cells to SLVT. The final stage's own report read hold at -6.5 ps, from ``feed_data[255]`` to ``u_feed.sk_entry[269]``, whose capture clock arrives 56 ps after the mean arrival that the input budget counts from.

Sign-off: ``signoff run signoff/srm_lane.toml --record -j 4``. The machine was shut down while it ran, and its report, the layout picture and the databases were lost with the build folder. Before that it had printed:

::

    PASS  lock, size, structure, design, placement, lvs, equiv, grid, parasitics, slack (36 of 36),
          corners, crossings, routing, exceptions, constrained, clocks (10 of 10), sdc, bench
    FAIL  electrical (7 of 13 items passed)

Clocks passed all ten items, where lane_route_4 had one register clock pin over the slew limit, and the netlist reads (structure, equiv, crossings, parasitics) passed with the clock buffers' nets named apart. Which electrical items failed was not read before the shutdown. The rest of the run (rtl, power, ir, drc, gatesim, coverage, mutants and the others) did not finish.

Not kept: the layout picture and the sign-off report. The lane was built again from the same commit's flow in lane_route_6.
