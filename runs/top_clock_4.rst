Top clock tree 4 and its global route
=====================================

The top at commit 1f202c9 on the routed lane's views (lane_route_2), rebuilt from synthesis with ``make top-grt THREADS=3``. Against top_clock_3 it has three changes, each from that run's worst paths:

- The reset bound ``set_max_delay 1111 -ignore_clock_latency`` now ends at the two synchronizers' first stages. With ``test_mode`` free in the flow it had also covered the test-mode path from ``rst_n`` to every register (-183.6 ps in top_clock_3). The shift mode bounds the resets by one shift period to every register (commit dcdc621, after the sign-off command's early run rejected the first form).
- The steer's successor gates take ``queue_valid & target_busy`` as their enable in place of ``append & target_busy``. A busy target way is never open, so such a fragment always appends, and the two are equal. The direct path's terms (lane idle, page count, taken) were the longest part of the enable cone (-117.6 ps). The bench passes unchanged (``make test``: 16 of 16, the same figures).
- Placement density 0.40 in place of 0.55, since the top's cells fill about 12% of the band and were packed round the window SRAMs.

::

    stage         setup WNS   TNS        hold      cells    util     SLVT
    placement     -37.1 ps    -0.14 ns   -33.2 ps  70,709   54.21%   0
    clock         -88.4 ps    -1.54 ns   -7.3 ps   84,332   55.04%   1.81%
    (top_clock_3  -183.6 ps   -162.8 ns  -35.3 ps  83,904   54.98%   1.44%)

    root delay 9 BUFx2, lanes within 2.0 ps of the top's mean arrival (711.7 ps slow, 415.5 ps fast)

After the tree the successor gates no longer show among the violators. The worst paths left are port paths:

- ``egr0_tready`` to ``egr3_tready`` into the lanes (-80.7 to -88.4 ps). The input comes at the budget of 550 ps after the top's mean arrival, late-derated (781.1 ps), while the lane's clock pin is early-derated (360.2 ps) and the lane model's setup is 194.0 ps. With about 710 ps of latency at SS, the 5% derates cost about 70 ps here, against about 30 ps at the lane's own level, where this path met.
- ``crd_ready`` to the credit unit's ``owed`` and ``crd_data`` registers (-25 to -41.5 ps), the same kind of path at the 450 ps budget.

Hold misses of up to 7.3 ps are between pass-through stage registers (shift paths), before the global route's repair.

Global routing did not finish. Its first 30 iterations left overflow, it then took the non-default rule off one clock net (GRT-0273) and began all 30 iterations again, at one to seven minutes each on the shared machine. It was stopped after 2 h 34 min, in the second round, so this run has no routed database or repair. The log gives no overflow figure before the end of the last round. A diagnostic route of the same clock stage with the clock nets' rules taken off and five iterations gives the figures and the congestion map below. It was run by hand with the commands that flow/lib/route_diagnostic.tcl now holds (``make top-route-diagnostic``), and no flow stage reads it.

The diagnostic route (``global_route -congestion_iterations 5 -allow_congestion`` on the clock stage, 5 min 26 s) ended with overflow on the horizontal layers:

::

    Layer   Resource   Demand    Usage   Max H / Max V / Total overflow
    M2      2241255    728921    32.52%   5 / 0 / 838
    M3      3697602    748154    20.23%   1 / 3 / 24
    M4      2843537    920700    32.38%   6 / 1 / 5878
    M5      3192192    450901    14.13%   1 / 2 / 42
    M6      2493827    716940    28.75%   6 / 0 / 11294
    M7      1933279     83301     4.31%   1 / 2 / 24
    Total                         22.25%  20 / 8 / 18100

Of the 17,551 overflow in the router's congestion report, 17,490 is horizontal, and most of it lies over and between the window SRAMs (about 8,400 in x 400 to 450 um, y 150 to 300 um, the east pair, and 6,600 in x 250 to 350 um, the west pair). Over an SRAM only M5 to M7 are free and M6 is the one horizontal layer there, while each pair's 1,050 pins face each other on M4 across its 40 um column. The map below (``flow/lib/congestion_map.py``: edge use against tracks from the route guides, white empty, yellow half, red full, black over) shows the same. The band outside the middle half stays below half, apart from the pass-through corridor along the lanes' north edge.

.. image:: pictures/top_clock_4_congestion.png

For the next run the SRAM pairs need room for their horizontal traffic: wider columns between the SRAMs of a pair and between the pairs, which the band's width allows (the top's cells fill about 12% of it), and the clock nets' rules kept to the tree's upper levels so that the router does not begin its iterations again for each rule that it takes off.

.. image:: pictures/top_clock_4_place.png

The picture is the placement. The logic now covers the middle half of the band, around and between the window SRAMs, with the lanes' link regions and the pass-through stages in the corridor.

Not checked: routing, GDS and every sign-off check of the top.
