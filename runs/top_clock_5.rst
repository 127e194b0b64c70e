Top clock tree 5 and its global route
=====================================

The top at commit 80fe4af, rebuilt from its floorplan with ``make top-grt THREADS=3`` on the routed lane's views (lane_route_2). Against top_clock_4, two changes follow from that run's congestion map:

- The window SRAMs stand further apart, with 64 um columns inside each pair (was 40) and 110 um between the pairs (was 80), for the horizontal traffic over and between the pairs.
- The clock tree keeps its non-default rule at the root only (``clock_tree_synthesis -apply_ndr root_only``), since the router had begun its 30 iterations again for the first rule it took off.

::

    stage         setup WNS   TNS        hold      cells    util     SLVT
    placement     0.0 (+0.6)  0          -33.2 ps  71,715   54.25%   0
    clock         -53.2 ps    -0.20 ns   -16.1 ps  88,628   55.20%   1.15%
    (top_clock_4  -88.4 ps    -1.54 ns   -7.3 ps   84,332   55.04%   1.81%)

    root delay 9 BUFx2, lanes within 8.4 ps of the top's mean arrival (701.4 ps slow)

Only the four egress ready inputs into the lanes miss after the tree (-44.9 to -53.2 ps). The input comes at 550 ps after the top's mean arrival, late-derated (743.0 ps), the lane's clock pin is early-derated (357.2 ps) and the lane model's setup is 194.0 ps. The credit ready paths of top_clock_4 now meet (+1.7 ps). The fix belongs in the lane, whose path from ``egr_tready`` to its registers takes most of the budget. Hold misses of up to 16.1 ps from the steer's read-data entries to the feed registers come before the global route's repair.

.. image:: pictures/top_clock_5_place.png

The placement picture shows the logic in the wider columns and the gap, with the west and east ends of the band nearly empty.

Global routing again did not finish. After its first 30 iterations it took the rule off 17 clock nets and began again. It was stopped 45 minutes after it started, early in its second round, so there is still no routed database. The tree keeps a rule on 766 nets even at the root only, since each clock gate's subtree has a root of its own. The diagnostic route of this clock stage (``make top-route-diagnostic``, rules off, five iterations, 5 min 35 s) leaves 3,299 overflow against 18,100 in top_clock_4:

::

    Layer   Resource   Demand    Usage   Max H / Max V / Total overflow
    M2      2242748    718141    32.02%   4 / 0 / 404
    M3      3697651    721747    19.52%   0 / 1 / 5
    M4      2846023    927681    32.60%   6 / 0 / 1329
    M5      3192592    391507    12.26%   1 / 1 / 7
    M6      2493827    690807    27.70%   4 / 0 / 1548
    M7      1933279     61961     3.20%   0 / 2 / 6
    Total                         21.41%  15 / 4 / 3299

Of the 3,285 overflow in its report, 3,271 is horizontal, and about 2,250 of it lies in x 400 to 450 um, y 150 to 300 um, where the tracker register file stands against the east pair's inner SRAM. The next run should move the register file into the middle of the gap and route the clock nets without the subtrees' rules, then judge the overflow again at global route.

.. image:: pictures/top_clock_5_congestion.png

Not checked: routing, GDS and every sign-off check of the top.
