Lane route 9: the lane built again without optimize_mirroring, at pinned thread counts
=====================================================================================

The lane built from synthesis at commit 6d40af2, whose placement leaves ``optimize_mirroring`` out (run top_repeat_1) and whose stages run at the thread counts that the Makefile pins (8, detailed route 7, views 4): ``make lane-gds lane-views`` in a build folder of its own, 1 h 32 min. Its RTL, constraints and every other stage script are those of lane_route_8.

::

    stage                lane_route_8                    this build
    placement            -28.2 ps                        -31.0 ps
    clock                0.0 (+20.6), hold -1.9 ps       0.0 (+11.8), hold -2.3 ps, 35,450 cells
    global route         0.0 (+23.3), hold +10.0 ps      0.0 (+17.7), hold +10.0 ps, 35,844 cells
    detailed route       0 violations after 8 passes     12,702, 1,943, 1,247, 18, 5, 5, 0 (1 h 05 min)
    final stage          0.0 (+0.9), hold +4.3 ps        0.0 (+24.9), hold -17.1 ps

The ECO stage swapped 21 cells to SLVT for setup and read hold at +2.4 ps, and the final stage's own report then read -17.1 ps on the same wires. The sign-off command's whole run on this build (``signoff run signoff/srm_lane.toml -j 6``, 30 min) passed 27 checks and failed slack on hold alone, and record only on its setup figure:

::

    FAIL  slack        30 of 36 items passed, 230 s
          fail hold/func/FF: -0.013116 ns (at least 0), feed_data[55] to u_feed.sk_entry[69]$_DFF_P_/D;
          16 of 15351 endpoints miss, by 0.1124 ns in all
    FAIL  record       23 of 24 items passed, 0 s
          fail setup_slack_ns: 0.024935, recorded as 0.000902 (within 0.0222)

Cause: the lane's port budgets count from a register near the tree's mean arrival, which the constraints choose when they are read. The ECO stage read the constraints on the estimate's wires and the SPEF after them, so it judged the feed inputs against another register than sign-off does: on the same database and SPEF it read the path at +7.4 ps, and with the constraints read again after the SPEF at -13.1 ps, sign-off's figure. The feed skid registers sit 42 ps after that register here, and no threshold swap can mend a path that holds nothing but the LVT port buffer.

Fix, in part: every stage on extracted wires reads the constraints again after the SPEF, so the flow now sees sign-off's figure. A repair of hold and slew with buffers on the extracted wires before the threshold ECO, with only the changed nets routed again (``5_2_repair``, ``flow/lib/route_eco.tcl``), was tried. Its first detailed route stopped in the second iteration on a pin without access point, on a net that the repair had not changed:

::

    [INFO FLW-0070] ECO: 277 new or changed cells, 548 nets to route again (273 wires removed), 0 nets removed.
    [INFO DRT-0199]   Number of violations = 3142.
    [INFO DRT-0199]   Number of violations = 379.
    [ERROR DRT-1231] Pin u_egress.entry_data\[98\]$_DFF_P_/SE does not have access point

so the stage now removes that pin's net's wire, routes it again globally and starts the detailed route over.

The second attempt removed the SE pin's net's wire and routed it again, and the detailed route stopped on the same pin. The repair was then cut down to hold alone with a margin of 4 ps (no slew repair, whose 70 buffers the lane did not need): 27 endpoints, 35 hold buffers, 70 nets to route again. That route stopped on the same pin too (``u_egress.entry_data[98]/SE``, 39 s into the second iteration), although no new cell stands near that egress register, so the pin's lost access comes from the incremental route itself and not from where the new cells stand. The run was stopped there. This build has no database after the repair, and the lane's flow at this revision is not yet shown to reach SIGNOFF PASS. The signed-off lane database remains lane_eco_1's.

::

    stage                               new cells   nets routed again   detailed route
    5_2_repair, hold and slew, 10 ps    277         548                 DRT-1231 in iteration 2, twice
    5_2_repair, hold alone, 4 ps        35          70                  DRT-1231 on the same pin

The lane's ECO stage reads the detailed route again (``make lane-repair`` builds the repair for diagnosis, and no later stage reads it), so the flow at this revision ends with the hold miss, listed in ``signoff/pending``; with the constraints read again, its threshold ECO has not been run on this build. Next: find why the incremental route loses that pin's access (the pin access of the untouched instance, or its neighbours' wires that the 0th iteration rips up), or repair hold already at the global route with the constraints read again on its parasitics, which needs the lane routed again. Not done: the lane's ECO, final stage, views and sign-off run after a repair; the top's builds of this revision read lane_route_8's views.
