Top placement 5: the placer's modes
===================================

Up to top_clock_7 every placement of the flow ran the placer in its skip-io mode (``global_placement -skip_io ... -timing_driven -routability_driven``). The logs of those runs, at both levels, hold no timing-driven iteration (GPL-0100) and no routability iteration (GPL-0040): in skip-io mode the placer ran neither, whatever the flags asked. The pins are placed with the floorplan, so nothing calls for that mode.

Two placements of the top at commit 9e9fa17, each in a work tree of its own from the floorplan of top_place_4 (tracker against the east pair, density 0.40), each followed by the diagnostic global route of its placement (five iterations, ``DIAGNOSTIC_STAGE=3_place``):

- routability and timing: ``global_placement -density 0.40 -timing_driven -routability_driven``, ``THREADS=4``, on lane_route_3's clock-stage views;
- timing only: ``global_placement -density 0.40 -timing_driven``, ``THREADS=3``, on lane_route_5's clock-stage views.

::

    placement               setup WNS    TNS         hold       cells    overflow   M4      M6     wirelength
    skip-io (top_place_4)   -25.1 ps     -0.04 ns    -15.9 ps   71,834   1,278      476     653
    routability and timing  -651.3 ps    -268.9 ns   +1.0 ps    81,678   5,880      2,079   3,066  2,772,809 um
    timing only             -29.7 ps     -0.12 ns    -7.6 ps    70,960   970        295     629    1,874,838 um

The routability-driven placer inflated the cells' area by 269% in its routability iterations and spread the logic over the whole band, the empty ends included. Wirelength rose by half, the overflow more than quadrupled, and repair after placement left setup 651 ps short, with ``u_steer`` paths worst. That mode is not used.

Timing-driven placement alone ran two timing-driven iterations, which grew the cells' area by 7.4%. Its diagnostic route overflowed by 970, against 1,278 for the skip-io placement of top_place_4. Setup after placement was 4.6 ps worse, with the credit port worst (``u_credit.charged``).

That placement was then taken through the clock stage (``THREADS=3``, lane_route_5's clock-stage views) beside the skip-io placement of top_place_4 on the same views (top_clock_8), each with a diagnostic global route of its clock stage:

::

    clock stage             setup WNS    TNS        hold       cells    overflow   M4     M6
    skip-io (top_clock_8)   -80.0 ps     -0.20 ns   -14.0 ps   89,581   2,254      819    1,071
    timing only             -132.6 ps    -3.40 ns   -3.3 ps    94,145   4,241      805    1,279

After the tree the timing-driven placement was worse on both counts. Hold repair strung 19 buffers in a row on ingress inputs (``ing_tuser[23]`` to ``u_ingress.entry[535]``, about 600 ps of buffers), which then missed setup, and the route overflowed by nearly twice as much, on M3, M5 and M7 too. The flow was set to timing-driven placement in commit 2578121 on the placement figures alone, and put back in skip-io mode in commit 9fc0b61.

.. image:: pictures/top_place_5_timing.png

.. image:: pictures/top_place_5_timing_congestion.png

The routability-driven placement, for comparison:

.. image:: pictures/top_place_5_routability_congestion.png

Congestion remains at the foot of each pair's inner SRAM, between the pairs, and along the corridor.

Not checked: the clock tree and routing of the routability-driven placement; why timing-driven placement leaves the ingress inputs needing so much hold repair.
