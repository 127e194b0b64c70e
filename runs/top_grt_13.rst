Top global route 13: the grid of top_grt_11 with the margin of top_grt_12
=========================================================================

The flow at this revision: the clock gates trimmed against the registers' late mean (top_grt_10), M6 over the window SRAMs at twice the pitch (top_grt_11) and setup repaired to a 60 ps margin at the clock stage (top_grt_12). The global route stage of a block without repair on the routes now also chooses the port budgets' reference register again on the routes' parasitics before its report, as the sign-off command chooses it on the extracted wires. The stage had kept the register chosen when the stage loaded, with no parasitics at all. Placement is top_grt_11's, which is top_grt_8's: ``make top-grt top-congestion top-cuts THREADS=8 LANE_VIEW_DIR=build/srm_lane/clock``, from the clock stage on.

Result
------

::

    stage          top_grt_11                          this build
    clock stage    +1.8 ps, hold -5.3 ps,              -6.2 ps, hold -5.3 ps,
                   5,103 hold buffers, 91,967 cells    4,931 hold buffers, 92,026 cells, SLVT 1.96%
    global route   -125.4 ps (-16.8 ns),               -94.1 ps (-5.93 ns),
                   hold -34.7 ps                       hold -8.0 ps
                   489 overflow by the router          470
    map edges      14,561 over 100%                    14,604 (M3 5,986, M4 7,393, M6 262)
    crossings at SRAM 1, 2     3,078, 3,754            3,083, 3,762

    worst paths:
      -94.1 ps   u_ingress.read_pointer to beat_user[35] (and the other user bits)
      -84.7 ps   u_ingress.read_pointer to u_tracker.header_end
      -60.3 ps   rst_n to the steer's credit_count[1] of lane 1
      -60.2 ps   crd_ready to u_credit.owing_pointer[1]
    hold: -8.0 ps, scan_in[16] to feed0_data[0]

Across the session's four runs from top_grt_8's placement the setup at global route went from -173.0 ps (-24.7 ns) to -94.1 ps (-5.93 ns), and the map's edges over capacity from 22,508 to 14,604. The hold misses of top_grt_10 to top_grt_12 on the input ports, -35.7 ps, read -8.0 ps against the reference chosen on the routes, so most of them came from the reference. Internal paths are not changed by it.

The worst path is the ingress's read pointer, which selects between the two skid entries for about 1,100 bits of write data and sideband. Its net runs through a tree of 13 buffers over the 250 um that the entries spread across, and about half of the path's 1.1 ns is in that tree. The read scheduler's paths into the window SRAMs, the worst in top_grt_10, are now above -60 ps.

Still open, and the reason that the detailed-route gate refuses this build: 14,604 edges over capacity in the map, at and between the inner window SRAMs, and the read pointer path 38.6 ps outside the gate's 55.5 ps. Not done: detailed routing, the sign-off command, flat timing and the targets script on a routed top, and any estimate of the drop on the changed grid.

.. image:: pictures/top_grt_13.png

.. image:: pictures/top_grt_13_congestion.png
