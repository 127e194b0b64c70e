Top clock tree 9
================

The top at commit fdc6d61, whose scan ports move to their chains' end registers once the chains are stitched, built from synthesis through the clock stage on the clock-stage views of the lane (the lane of lane_route_5, built again): ``make top-clock THREADS=4 LANE_VIEW_DIR=build/srm_lane/clock``, then ``make top-route-diagnostic`` (five iterations, clock rules off).

::

    stage       setup WNS   TNS        hold       cells    util     SLVT     overflow   M2    M4    M6
    placement   -25.1 ps    -0.04 ns   -15.9 ps   71,754   54.32%   0
    clock       0.0 (+7.8)  0          -13.6 ps   89,770   55.32%   1.05%    2,111      323   775   994
    (top_clock_8, scan ports at the west end
    clock       -80.0 ps    -0.20 ns   -14.0 ps   89,581            1.19%    2,254      345   819   1,071)

    diagnostic route: 2,184,703 um; edges over 100%: M3 3,766, M4 6,565, M6 657

Setup meets after the tree: the scan port paths that missed by 80 ps in top_clock_8 are short now, and the credit port, at -27.5 ps there, meets too. The worst hold misses left are on the egress ready inputs into the lanes (``egr1_tready``, -13.6 ps) and the first top chain's scan input (-12.5 ps).

.. image:: pictures/top_clock_9_place.png

.. image:: pictures/top_clock_9_congestion.png

The logic crowds the gap between the window pairs, under the ingress pins, and the feet of the inner SRAMs; both ends of the band are nearly empty. The darkest part of the map lies under the ingress pins, which stand every other M5 track over 49 um.

Hold repair inserted 12,303 buffers, a fifth of the top's cells. With them taken out again (``remove_buffers`` on the repair's buffers, then ``report_checks -path_delay min`` at the fast corner), 3,804 endpoints missed hold by 157.2 ns in all:

::

    endpoints                                  count   sum (ns)   worst (ps)
    window SRAMs 1 and 2, wd_in                  707    -55.3      -145.5
    u_credit.acknowledge_store                   913    -43.8      -110.9
    feed3_data (lane 3's link)                   257    -19.4      -100.8
    u_ingress.entry                              381    -14.0       -83.4
    u_steer entry_fields                         251     -8.1      -101.3
    beat_data                                    296     -3.5       -70.6
    next_run                                     234     -2.7       -49.1

Each is a clock skew. SRAM 1 is clocked at 580.0 ps at the fast corner, its writers (``beat_data``) at 432.4 ps: its own clock buffer hangs from a level-five branch buffer and its input wire and cell take 129.3 ps. The registers behind lane 3's link gate (``u_link3.u_gate``) are clocked at 616.3 ps, 185 ps after the steer registers that feed them, behind a leaf buffer whose wire takes 95.7 ps. SRAMs 0 and 3 and the other lanes' links miss little.

The same flow with the credit return's pins moved over the east pair's column, in a work tree of its own (``THREADS=3``), placed at -8.9 ps against -25.1 and came out of the clock stage at +5.1 ps setup and -6.4 ps hold, but with 19,652 hold buffers (97,073 cells): the number of hold buffers follows the tree's skew, which changes from one placement to the next.

Not checked: the flow's own global route and everything after it.
