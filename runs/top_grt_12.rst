Top global route 12: setup repaired to a 60 ps margin at the clock stage
========================================================================

top_grt_10's flow and placement (the core grid of top_grt_8, before top_grt_11's M6 change), with one change in the top's setup: the clock stage repairs setup to a margin of 60 ps on placement estimates, in place of 10 ps. ``make top-grt top-congestion top-cuts THREADS=8 LANE_VIEW_DIR=build/srm_lane/clock`` in a folder of its own, with the synthesis, floorplan, grid and placement kept.

Cause
-----

In top_grt_10 the clock stage ended at +1.8 ps on placement estimates and the global route read -139.4 ps, with 24.4 ns of negative slack. The worst paths lost about 140 ps between the two, most of it in repair segments that the route took around the inner window SRAMs: in the worst one a 100 um segment of window SRAM 0's ``addr_in[7]`` read 216.0 ps. The margin was 10 ps, set for the step from estimates to extraction on the lane.

Result
------

::

    stage          top_grt_10 (10 ps)                 this build (60 ps)
    clock stage    repair to +10.0 ps, 375 resized,   repair to +39.9 ps (112 endpoints
                   47 buffers; +1.8 ps after hold     short of 60), 1,318 resized (1,135 to
                   repair, 5,103 hold buffers,        another Vt), 97 buffers; -6.2 ps after
                   91,967 cells, SLVT 1.15%           hold repair, 4,931 hold buffers,
                                                      92,026 cells, SLVT 1.96%
    global route   -139.4 ps (-24.4 ns), hold -35.7   -133.2 ps (-9.95 ns), hold -35.7 ps
                   1,149 overflow by the router       1,188
    map edges      18,985 over 100%                   19,308

The margin takes 59% off the negative slack at global route for 59 more cells and no more congestion. The worst slack moved little: the read pointer into ``beat_user`` reads -133.2 ps here against -122.1 ps in top_grt_10, on a path of 13 buffers over long segments whose routes the estimate does not see. Hold repair after the setup repair took back most of the margin on the estimate (+39.9 to -6.2 ps).

The margin goes into the flow with top_grt_11's grid (run top_grt_13). Not done: detailed routing, the sign-off command, flat timing and the targets script on a routed top.

.. image:: pictures/top_grt_12_congestion.png
