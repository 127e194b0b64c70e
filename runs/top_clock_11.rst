Top clock tree 11: late clock gates tapped higher in the tree (variant, not adopted)
===================================================================================

top_route_3's placement (commit 70e01f3's flow) through the clock stage and the global route again, with one step added to the top's clock script ahead of the clock-gate trim: each clock gate whose registers come later than the top's mean arrival by more than 27.8 ps (half of 5% of the period) at the slow corner takes its clock from the ungated net of ``clk``, anywhere in the tree, whose driver's output arrives early enough by the gate's lateness and stands nearest it (within 150 um; 0.3 ps per um of distance and 10 ps for each gate already moved onto a net count against a tap). All moves go in at once, and a move that brings its registers no nearer the mean is taken back. ``flow/lib/clock.tcl`` at four threads (50 min), then ``flow/lib/route.tcl`` at eight (45 min), in a folder of its own. The step is in the top's clock script behind ``late_gate_taps``, which the top's setup leaves at 0.

Why: the gates' registers in the top's trees spread over 200 ps and more. ``flow/lib/clock_groups.tcl`` lists each register's clock arrival at the slow corner, grouped by the nearest gate above it, and ``scripts/clock_groups.py`` sums the groups up (the spread is the standard deviation of the gates' mean arrivals, weighted by their registers):

::

    build and parasitics                    mean     spread    registers in groups more than
                                                               27.8 ps late / early
    top_route_1, clock stage, placement     817.4    40.5 ps   2,131 / 2,609
    top_route_1, final, extracted           847.4    54.3 ps   2,442 / 5,582
    top_route_3, clock stage, placement     761.9    52.2 ps   4,117 / 8,943
    top_route_3, global route               798.8    56.9 ps   3,956 / 7,288
    this variant, clock stage, placement    763.4    26.0 ps     970 /   929
    this variant, global route              805.5    32.8 ps   1,427 / 3,630

In top_route_1 the latest groups were lane 3's link gate (985.0 ps at the clock stage, 1,042.4 ps extracted) and the steer's read port 2 entry gate (951.4 and 1,042.9 ps); in top_route_3's tree most of the steer's successor gates came 100 to 200 ps late. The worst setup path of top_route_1's final build (``u_ingress.read_pointer`` to ``beat_user[24]``, -232.2 ps) has its launch register on the ungated tree at 922.1 ps, behind six of the tree builder's delay buffers, and its capture register behind the ingress beat gate at 716.7 ps.

The step moved 78 of 90 late gates; the trim that follows then found 3 early gates (6 delay cells) where top_route_3 had 21 (34 cells).

::

    stage                        setup WNS    TNS          hold       cells    overflow
    top_route_3, clock stage     0.0 (+2.6)   0            -6.8 ps    87,413
    this variant, clock stage    0.0 (+0.3)   0            -3.0 ps    86,337
      hold repair: 2,903 endpoints at -214.8 ps (TNS -51.5 ns), 8,864 buffers; top_route_3:
      2,894 endpoints at -231.5 ps (TNS -65.0 ns), 9,916 buffers
      setup repair started from -225.3 ps at u_steer.g_successor[90]'s gate enable (top_route_3:
      -192.4 ps at another successor gate's enable)
    top_route_3, global route    -352.7 ps    -117.2 ns    -79.1 ps   87,413   560
    this variant, global route   -507.4 ps    -152.3 ns    -147.1 ps  86,337   486

The gates stay better balanced on the global route's parasitics, but the global route's timing is worse. Its worst setup path (``pick_slot[2]`` to ``u_steer.taken_run[1]``) runs through five BUFx2 repeaters of 130 to 250 ps each behind a flop output at 505 ps of slew, a long net that this global route, without repair on its parasitics, left unbuffered; its clocks differ by 124 ps. The worst hold miss, ``u_reorder.entry[1005]`` to ``u_steer.g_successor[55].stored[3]``, is captured behind a moved successor gate. The hold buffers after the tree fell by a tenth, not with the spread, so most of them answer skew inside the groups or on the scan paths between them, which this step does not touch.

The step is not adopted. Not done here: detailed routing of this variant, and the hold count and timing after repair on its routed parasitics.
