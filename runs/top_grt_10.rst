Top global route 10: clock gates judged on late arrivals
========================================================

The placement of top_grt_8, taken through the clock stage and global route again with one change in the top's clock script (``flow/srm_top/clock.tcl``): each clock gate's registers are compared with the late mean arrival of every register on ``clk``, not with the sign-off mean. ``make top-grt top-congestion top-cuts THREADS=8 LANE_VIEW_DIR=build/srm_lane/clock``, with the synthesis, floorplan and placement kept.

Cause
-----

At top_grt_8's global route the ingress's three gated groups came 55 ps before the ungated registers, and the worst path, from ``u_ingress.read_pointer`` to ``beat_user[35]``, had its capture clocked 133 ps before its launch. The clock stage's gate trim had logged no early gate:

::

    [INFO FLW-0051] 0 clock gates were early by more than 27.8 ps and take 0 delay cells (0.0 ps each).

The trim compares each gate's registers by their late arrival (``arrival_max_rise`` at the slow corner) with ``mean_clock_arrival``, which the sign-off command's SDC procedures take midway between early and late. With 5% of OCV on either side, that mean lies about 40 ps below the late arrivals of the same registers. On top_grt_8's clock-stage database the sign-off mean read 737.4 ps and the registers' late mean 786.3 ps, so the ingress groups, at 740.2 to 742.3 ps, read 3 to 5 ps late instead of 44 to 46 ps early. The placement estimate with M5's wire RC, which the clock stage uses, reads every group within a few picoseconds of its global-route arrival less 20 ps (standard deviation 3.6 ps over 252 groups), so the groups were already early at the clock stage and the estimate is not the cause.

The trim and the step for late gates now take the late mean of the registers (``late_register_mean``). The lanes' balance keeps the sign-off mean, against which the port budgets count.

Result
------

::

    stage          top_grt_8                           this build
    clock stage    0 gates trimmed, +1.8 ps,           43 gates take 46 delay cells (24.6 ps
                   hold -5.3 ps, 91,564 cells,         each), +1.8 ps, hold -5.3 ps,
                   5,411 hold buffers                  91,967 cells, 5,103 hold buffers
    global route   -173.0 ps (-24.7 ns), hold -6.5     -139.4 ps (-24.4 ns), hold -35.7 ps
                   4,298 overflow by the router        1,149 overflow by the router
    map edges      22,508 over 100%                    18,985 (M3 8,826, M4 8,654, M6 655)

    clock groups at global route (late, slow corner), about the registers' late mean:
                   -53.2 to +48.6 ps                   -48.1 to +43.7 ps
    ingress entry gates, ungated tree   757.5, 814.6   778.1, 793.8 ps
    window SRAMs' clock pins (mean)     861.6          840.4 ps

The read pointer path gained 51 ps (-122.1 ps). The worst path is now the steer's ``credit_count[1]`` of lane 0 into window SRAM 0's ``addr_in[7]`` (-139.4 ps), which was -141.8 ps before: about 20 levels of the read scheduler and two repair segments of 98 and 216 ps. The next are the same register into lane 1's ``arriving_fields`` (-133.1 ps) and the read pointer into ``beat_user`` (-122.1 ps), where the pointer still drives about 1,100 multiplexer selects through 13 buffers over the 250 um that the ingress entries spread across.

The hold buffers fell by only 6%. The window SRAMs' inputs need the macros' 50 ps hold time, and the SRAMs are clocked 50 ps after the registers' mean, so every write path takes hold buffers whatever the writers' gate does. The hold miss at global route is on ports: ``scan_in[16]`` into ``feed0_data[0]`` (-35.7 ps) and ``ing_tdata`` into the ingress entries (-18.2 ps), counted from the reference register that the clock stage chose for the port budgets. The router's overflow fell to a quarter and the map's edges over capacity by 16%. The placement is top_grt_8's, the map has moved by up to 20% between clock stages of nearly equal placements before, and the crossings at the inner SRAMs are within 5% of top_grt_8's (3,108 and 3,778), so the congestion figures are not taken as a gain of the change.

The change stays in the flow for the skew and the worst paths. The detailed-route gate refuses this build. Not done: detailed routing, the sign-off command, flat timing and the targets script on a routed top.

.. image:: pictures/top_grt_10.png

.. image:: pictures/top_grt_10_congestion.png
