Top repeatability 1: one placement, three clock stages, and placement run again
==============================================================================

top_route_3 and top_route_6 share synthesis and have the same cell counts after placement, yet their global routes read -352.7 and -512.3 ps. This run looks for the stage that does not repeat. Every session below ran in a folder of its own on this machine, from top_route_6's databases at commit bf70a94's flow, with lane_route_8's routed views.

Clock stage, from one placement database (top_route_6's ``3_place.odb``), ``flow/lib/clock.tcl``:

::

    session              threads   setup WNS   TNS       hold      hold buffers   cells
    a                    4         -9.6 ps     -19.5 ps  -6.8 ps   10,872         88,333
    b                    4         -9.6 ps     -19.5 ps  -6.8 ps   10,872         88,333
    c                    6         -9.6 ps     -19.5 ps  -6.8 ps   10,872         88,333
    previous session     6         -9.6 ps                         10,872         88,333

The clock stage repeats to the buffer at four and six threads, and across sessions.

Placement, from one floorplan database (top_route_6's ``2_floorplan.odb``), ``flow/lib/place.tcl``, compared by each instance's location, orientation and master:

::

    session   threads   optimize_mirroring   setup WNS   differs from p4
    p4        4         yes                  -3.1 ps     -
    p8        8         yes                  -3.1 ps     2 registers flipped
    p8b       8         yes                  -3.1 ps     2 registers flipped (others than p8's)
    n8        8         no                   -5.1 ps     -
    n8b       8         no                   -5.1 ps     identical to n8

All sessions with ``optimize_mirroring`` put every instance at the same location, but each flipped a different few registers (for example ``feed0_data[164]`` R180 in one and MX in the other), at the same thread count as at another. Without it, two placements are identical. The clock stage run on p8b's placement, whose only difference from p4's is two flipped registers, started hold repair from a total of -71,643.352 ns against -71,643.453 ns and ended with the same 10,872 hold buffers and -9.6 ps, but with 88,330 cells against 88,333, so from there on the databases differ, if only a little. A flip this small does not explain 160 ps at global route. The lane views do differ between the two builds: top_route_3 was built on lane_eco_1's routed views and top_route_6 on lane_route_8's clock-stage views (331.4 ps of insertion delay at SS against 283.8 in the routed views), and the lane itself was placed with ``optimize_mirroring``, so its views were not repeatable between builds either. With the top's timing at the global route set by skew on detoured clock nets, a few picoseconds at the lane boundary move hold repair, the placement of thousands of hold buffers, and with them the detours.

Fix: placement leaves ``optimize_mirroring`` out, each stage runs at a thread count fixed in the Makefile (``mk/flow.mk``, thread counts), and the top is built on the lane's routed views only, so that one commit gives one database at both levels.

Not done here: two whole builds of one commit to the end, compared (the next lane and top builds at the pinned thread counts are the first such pair once repeated), and a check of detailed routing at one thread count in two sessions.
