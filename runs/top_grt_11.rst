Top global route 11: M6 straps over the window SRAMs at twice the pitch
=======================================================================

top_grt_10's flow with one change in the top's grid script (``flow/srm_top/pdn.tcl``): the window SRAMs' macro grid carries its own M6 straps at 10.8 um, in line with every other strap of the core grid, which then stops at the SRAMs' halos. The build started from top_grt_8's synthesis and floorplan in a folder of its own: ``make top-grt top-congestion top-cuts THREADS=8 LANE_VIEW_DIR=build/srm_lane/clock``.

Cause
-----

The crossings of top_grt_8's global route (``make top-cuts``, recorded with that run) fill 79% of M6's tracks over window SRAM 2 before the straps are taken off, and M6 is the only horizontal layer there. The core grid's M6 straps, a pair of 0.288 um every 5.4 um, stood over the SRAMs as over the logic: 26 straps over SRAM 2's 84 um, about an eighth of the layer. The SRAMs draw their current from M4 pins under their own M5 straps, which need M6 only to reach the M7 straps.

Result
------

The grid stage logs no warning, and both rails are connected. Over SRAM 2 there are now 13 M6 straps, against 26. Placement and the clock stage came out as top_grt_10's to the cell (78,988 and 91,967 cells, 5,103 hold buffers, the same summaries), since no cell stands over an SRAM, so the global route alone differs:

::

    global route              top_grt_10 (core straps)     this build
    setup                     -139.4 ps (-24.4 ns)         -125.4 ps (-16.8 ns)
    hold                      -35.7 ps                     -34.7 ps
    router overflow           1,149                        489
    map edges over 100%       18,985                       14,561
      M3, M4                  8,826, 8,654                 5,964, 7,321
      M6 (peak)               655 (142%)                   282 (118%)
    crossings at SRAM 1, 2    3,108, 3,778                 3,078, 3,754
      M6 over SRAM 2          961 of 1,250 tracks          1,004

More nets cross SRAM 2 on M6 and fewer beside it on M4, and the map's edges over capacity fell by 23%. The read pointer path, -122.1 ps in top_grt_10, is no longer among the worst eight. The worst path is now ``beat_valid`` into lane 1's ``arriving_fields[17]`` in the steer (-125.4 ps), then lane 1's ``credit_count[1]`` into window SRAM 0 (-104.4 ps) and the credit unit's ``kept[6]`` into ``charged`` and ``owed`` (-94.1 ps). The hold misses are on ports as in top_grt_10 (``scan_in[16]`` into ``feed0_data[0]``, -34.7 ps).

The grid stays in the flow. Not checked: the static drop on this grid. The SRAMs' current passes through half as many M6 straps to M7, and neither the estimate of run top_grid_1 nor the sign-off command's ir check has run on it. The detailed-route gate refuses this build.

.. image:: pictures/top_grt_11.png

.. image:: pictures/top_grt_11_congestion.png
