Top global route 9: the ingress beat gate clocked after the mean
================================================================

top_grt_8's placement taken through the clock stage and global route again (``make top-grt top-congestion THREADS=8 LANE_VIEW_DIR=build/srm_lane/clock``), with the clock gate trim of the top's clock script extended to an offset for named gates: the ingress beat gate's 545 registers were trimmed to 60 ps after the ungated registers' mean arrival.

The reason was top_grt_8's slack around that group at global route. Its registers came 55 ps before the ungated registers' mean, the worst setup slack from them was +212.2 ps (to window SRAM 3's ``addr_in[6]``), into them -165.2 ps (the read pointer's select) and hold into them +5.4 ps, and they write the window SRAMs, whose clock pins came about 100 ps after them.

::

    [INFO FLW-0051] 1 clock gates were early by more than 27.8 ps and take 2 delay cells (25.1 ps each).

    stage          top_grt_8                            this build
    clock stage    +1.8 ps, hold -5.3 ps, 91,564 cells  +1.8 ps, hold -5.3 ps, 93,022 cells
                   2,933 hold endpoints, 5,411 buffers  2,903 hold endpoints, 6,357 buffers
    global route   -173.0 ps (-24.7 ns), hold -6.5 ps   -271.9 ps (-27.4 ns), hold -6.5 ps
                   4,298 overflow, 22,508 map edges     883 overflow, 17,901 map edges

The worst path is the same, from ``u_ingress.read_pointer`` to ``beat_user[33]``, and its capture clock came 39 ps later as intended, but the path lost 139 ps. The hold repair put a buffer at its endpoint (``hold17996``, 24.4 ps), since the later capture ate the +5.4 ps of hold into the group, and the global route made its wires slower (the final AO21 read 131.3 ps against 91.8 ps):

::

    wire4212/Y (BUFx12_ASAP7_75t_L)      52.8   1930.5
    _074940_/Y (AO21x1_ASAP7_75t_L)     131.3   2061.8
    hold17996/Y (BUFx2_ASAP7_75t_L)      24.4   2086.2
    slack                                        -271.9

The hold misses did not fall either: the clock stage found about as many endpoints and used 946 more buffers, one of them at the worst path's endpoint. The congestion map came out a fifth lower than top_grt_8's, with more hold buffers, so the map moves by that much between global routes of nearly the same placement, and neither build's figure decides between them. The offset was taken out of the flow. A later clock for that group needs hold margin on the paths into it first.

.. image:: pictures/top_grt_9.png

.. image:: pictures/top_grt_9_congestion.png
