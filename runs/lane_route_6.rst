Lane route 6: lane_route_5 built again
======================================

The build folder of lane_route_5 was lost with its machine, so the lane was built again from synthesis at commit 9fc0b61 with the same flow: ``make lane-gds lane-views THREADS=8``. Every stage's summary came out as in lane_route_5:

::

    stage                setup WNS     TNS        hold      cells    util     SLVT
    clock                0.0 (+20.6)   0          -1.9 ps   35,424   56.67%   2.59%
    global route         0.0 (+23.3)   0          +2.8 ps   36,004   56.95%   2.82%
    ECO (threshold)      0.0 (+8.1)    0          -0.8 ps   36,004   56.95%   2.92%
    final report         0.0 (+8.1)    0          -6.5 ps

    detailed route: 2 h 05 min at eight threads, 17.0 GB peak, down to 0 violations
    clock stage: 41 stray clock sinks moved; ECO: 35 cells to SLVT, none taken back

.. image:: pictures/lane_route_6.png

Sign-off: ``signoff run signoff/srm_lane.toml --record -j 8``. Electrical fails on the slew limit of six input nets (320 ps), in both modes:

::

    FAIL  electrical   7 of 13 items passed
          slew/func/SS: 6 pins over; worst _40622_/A2 0.4071 ns (at most 0.32), _40624_/A2 0.3556 ns
          slew/func/TT: 1 pins over; worst _40622_/A2 0.3522 ns
          slew/func/FF: 1 pins over; worst _40622_/A2 0.3272 ns
          (shift: the same)

Each of these nets is driven by a feed input's port buffer (BUFx2, for example ``input262`` at (76, 122) um, on the lane's north edge) and runs about 100 um down to its AO21 and a hold buffer at (129, 42) um, with 36 to 39 fF of routed wire. The flow's own final report lists the same six pins. Repair at global route, with its 20% slew margin, saw them under the limit; a larger port buffer, or the feed logic placed nearer its pins, would take them under it. The threshold-only ECO cannot.

The whole run took 31 minutes (1,837 s to the last check):

::

    SIGNOFF FAIL srm_lane (not signed off): 26 passed; failed: electrical; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.008087 hold_slack_ns=0.000728 power_mw=37.674 cell_area_um2=5620.1
    wire_length_um=4.0001e+05

Passed: lock, size, structure, design, grid, equiv, parasitics, slack (36 of 36), corners, crossings, lvs, placement, rtl, exceptions, constrained, clocks (10 of 10), sdc, bench, routing, coverage, macros, gatesim (18 of 18), drc, power, mutants and ir. With the electrical row now in signoff/pending, the same build would read OPEN. The rtl check notes that 5 of its 22,943 compare points rest on 20,000 random cycles, not a proof; the ir check ran with ideal supplies on the 23 M6 pin shapes of each rail, and power and IR drop of the two SRAM types are estimates from their Liberty.

Scan shift simulation on this build's final netlist (``make scan-sim-lane THREADS=4``)::

    scan srm_lane chain 0: length 1841, inverting, PASS, 1859 bits
    scan srm_lane chain 1: length 1842, non-inverting, PASS, 1858 bits
    scan srm_lane chain 2: length 1841, inverting, PASS, 1859 bits
    scan srm_lane chain 3: length 1841, inverting, PASS, 1859 bits
    scan srm_lane: PASS, 4 chains, 3700 cycles, build 65 s, simulation 0 s
