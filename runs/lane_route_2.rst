Lane route 2 and its first sign-off run
=======================================

The lane at commit 38dcc92 (the abort fix of review finding M10; the lane's flow files are unchanged from 6230474), built with ``make lane-views THREADS=3`` from synthesis to GDS and views, then ``signoff run signoff/srm_lane.toml`` on that build at 6230474.

::

    stage            setup WNS   TNS       hold     cells    util     SLVT
    clock            0.0 ps      0         -4.1 ps
    global route     0.0 (+10.7) 0         +3.4 ps  36,121   56.85%   2.01%
    final (extracted) -13.4 ps   -0.18 ns  -10.8 ps

    detailed route: 12,782 violations after iteration 0 (31 min), then 2,029, 1,504, 36, 5, 5 and 0
    after a stubborn-tiles pass; 2 h 14 min at three threads, 19.2 GB peak

The sign-off run (figures from its report) read setup -13.4 ps at SS in the functional mode (49 of 15,346 endpoints, -0.18 ns in all, worst ``u_heads.g_way[0].next_valid`` to ``u_heads.g_way[2].next_record[56]``), +0.18 ps hold at SS, +7.5 ps at TT, +1.4 ps at FF, shift mode met with +6.06 ns. DRC 0, router violations 0, clock skew 106.8 ps, port skew 30 ps, clock latency 300 ps at SS. Passed: lock, size, design, grid, lvs, crossings, equiv, macros, parasitics, corners, routing, rtl, exceptions, constrained, sdc, drc and antenna (the kit has no antenna rules), each failing only because its pending row was no longer needed. Misses:

- slack: the setup miss above.
- electrical: 88 pins over the 320 ps slew limit at SS (worst 359 ps, on the feed skid entries), and ``scan_in[3]`` meets logic with no port buffer.
- clocks: one register clock pin at 81.7 ps of slew at TT against 60 (``u_heads.g_way[5].row_record[50]``).
- structure: ``rel_page_way[3]`` constant and ``cfg_wdata[30:13]`` unread, which now have allow entries with their reasons, and ``cfg_wdata[31]`` unread, which is not explained and has none.
- bench, coverage, mutants, gatesim, power and ir did not build: the lane's bench is the top's, whose RTL holds the top's macros, and the lane's configuration lacked their models. They are in the configuration now; these checks have not run since.

A timing ECO on the routed lane was tried in a scratch folder (extracted parasitics, repair_design, repair_timing with placed cells locked, wires of changed nets removed, incremental global route, detailed route). Repair itself met setup with 21 resized cells and found 154 hold endpoints, but the detailed route that followed ran up over a million violations by 60% of its first iteration and then stopped on a broken connection of ``test_mode``. The script is not in the flow.

Second sign-off run
-------------------

``signoff run signoff/srm_lane.toml --record -j 2`` at commit 1f202c9 on the same build (the lane's RTL and flow files unchanged; the pending rows of the checks that had not built removed, and an allow entry for ``feed_way[3]``): OPEN, 24 checks passed, slack, clocks and electrical open with the figures above (setup -13.4 ps, 88 slew pins, ``scan_in[3]``, the 81.7 ps clock pin). Its figures are the lane's rows in runs/signoff.csv. The checks that did not build the first time now pass: bench (12 of 12), coverage, mutants (2 of 2, with six survivors of the lane's own draw, listed in the README), gatesim (18 of 18), power (37.52 mW) and ir. structure passes with the new allow entry: this run names ``feed_way[3]`` as unread (bit 3 of the way, which WAYS = 6 does not use, as with ``rel_page_way[3]``) and no longer names ``cfg_wdata[31]``. Both runs read the same netlist file name, but the final stage was written again at 12:12 after the first run (from the same routed database and script); which netlist the first run's structure check read, and why it named ``cfg_wdata[31]``, was not settled. The run took 48 minutes on two cores; drc ran its deck on 45 of the die's 221 windows.

.. image:: pictures/lane_route_2.png

The picture is the final lane with fill. Not checked here: flat timing across the lane boundary.
