Top global route 7: the top with the port repairs, on the locked outline
========================================================================

The top at this revision's RTL, with the repairs of the register bridge, the window's null fragments and the credit unit's grant words (interface note), built by ``make top-grt top-congestion`` at eight threads a stage on the clock-stage views of lane_route_11's second build (``LANE_VIEW_DIR=build/srm_lane/clock``), with the clock nets routed first as in top_grt_6. The machine ran the lane's detailed route beside it.

A first attempt on the lane views of lane_route_11's first build stopped in placement:

::

    [INFO FLW-0022] Lane 169.51 x 124.74 um, die 710.96 x 284.31 um, band 153.63 um.
    [ERROR DPL-0036] Detailed placement failed.

That lane was one site wider than the locked outline, and the top's die grew with it (202,133 um2 against 201,900), with 195 instances left without a legal site. On the lane's locked outline the top's floorplan is again 710.75 x 284.04 um, and placement passed.

The synthesis is 65,226 cells, 60,493 logic cells by the sign-off count (58,246 before the repairs, run top_synth_1), with 17,044 flops and 224 clock gates. The credit unit's number match and fence, the tracker's held null fragments and the bridge's word registers account for the 2,250.

::

    stage          top_grt_6 (top_grt_5's placement, clock first)   this build
    placement      -40.9 ps, 73,355 cells                           -54.9 ps (-2.06 ns), 76,061 cells
    clock stage    +6.6 ps, hold -9.4 ps, 87,087 cells              +1.1 ps, hold -62.5 ps, 88,882 cells
    global route   -699.5 ps (-48.1 ns), hold -48.4 ps              -212.5 ps (-24.0 ns), hold -63.3 ps
                   7,550 overflow                                   875 overflow, routed in 34 min 43 s

The worst setup path runs from window SRAM 3's read data to ``u_steer.g_read[0].entry_data[893]``, across the band from the east pair to lane 0's read entries, and the next from lane 3's read entry to ``feed3_data[126]``. The pick select's 128-way read, which led top_grt_5 and top_grt_6, is no longer first. Hold misses by up to 63.3 ps from ``beat_data[147]`` into window SRAM 2, as at the clock stage, where the hold repair left 2,711 endpoints and put in 507 buffers.

The congestion map (``make top-congestion``, picture ``runs/pictures/top_grt_7_congestion.png``) counts every guide against the adjusted tracks:

::

    edges over 100% (peak)     top_grt_6 on top_grt_5's placement     this build
    M2                         214 (137%)                             234 (137%)
    M3                         10,012 (177%)                          7,905 (185%)
    M4                         10,866 (180%)                          8,732 (157%)
    M5                         536 (188%)                             450 (168%)
    M6                         5,144 (165%)                           474 (165%)
    M7                         4 (105%)                               4 (120%)

M6, where the column below window SRAM 1 overflowed, is down by a factor of ten, and M3 and M4 by a fifth. The detailed-route gate counts 17,799 edges over capacity, so it refuses this build, and setup is 157 ps outside the 55.5 ps it allows. Not done: detailed routing, the sign-off command on a routed top, flat timing and the targets script on a routed top.

The band's logic still gathers in its middle 300 um, between and below the window SRAMs (picture below), so the read paths from the outer pairs to the far lanes stay long.

.. image:: pictures/top_grt_7.png

.. image:: pictures/top_grt_7_congestion.png
