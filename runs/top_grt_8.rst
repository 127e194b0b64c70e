Top global route 8: placement repair cuts wires at 100 um
==========================================================

The top at this revision's RTL (the synthesis and floorplan of top_grt_7, kept), placed again with the only change that ``repair_design`` at placement cuts wires at 100 um in place of 200 um (``max_wire_length`` in the top's setup; the lane keeps 200), then taken through the clock stage and global route with ``make top-grt top-congestion THREADS=8 LANE_VIEW_DIR=build/srm_lane/clock`` on lane_route_11's clock-stage views.

Cause
-----

At global route in top_grt_7 the worst path ran from window SRAM 3's ``rd_out[125]`` to lane 0's read entry ``u_steer.g_read[0].entry_data[637]``. One repair buffer drove the bit to four lanes' entries over a 96.6 fF net, and the wire to lane 0's entry, about 310 um away across the band, read 856.6 ps:

::

    u_reorder.g_sram[3].u_sram.u_macro/rd_out[125]    239.8   1098.4
    wire8444/Y (BUFx24_ASAP7_75t_L)     96.6 fF         45.3   1143.7
    _065511_/Y (AO21x1_ASAP7_75t_L)                    856.6   2000.3
    slack                                                       -212.5

The write side showed the same on shorter nets: a 200 um repair segment into window SRAM 0's ``ce_in`` read 195.8 ps at global route. At the clock stage, on placement estimates with the platform's average wire RC, the path from SRAM 3 met setup (the stage's worst slack was +1.1 ps), so its wire was estimated at least 213 ps shorter in delay than the global route made it, and neither repair saw it.

Result
------

::

    stage          top_grt_7 (200 um)                  this build (100 um)
    placement      -54.9 ps (-2.06 ns), 76,061 cells   -60.7 ps (-2.11 ns), 78,988 cells
    clock stage    +1.1 ps, hold -62.5 ps,             +1.8 ps, hold -5.3 ps,
                   88,882 cells                        91,564 cells, 5,411 hold buffers
    global route   -212.5 ps (-24.0 ns), hold -63.3    -173.0 ps (-24.7 ns), hold -6.5 ps
                   875 overflow                        4,298 overflow, routed in 35 min 42 s

The SRAM-to-read-entry paths left the head of the list. The worst path now runs from the ingress's ``read_pointer`` through its select tree to ``beat_user[35]`` (-173.0 ps), with the capture register clocked 133 ps before the launch register, followed by the credit unit's ``kept[15]`` to ``owing_pointer[4]`` (-165.2 ps) and the steer's ``credit_count[1]`` of lane 0 to window SRAM 0's ``ce_in`` (-142.2 ps).

Hold at global route is now -6.5 ps. The clock stage's hold repair found 2,933 endpoints, the worst at window SRAM 0's ``wd_in[253]`` (-116.3 ps), and mended nearly all with 5,411 buffers. Of the build's 7,837 hold buffers, 1,067 end at an SRAM pin and 5,875 stand within the spans of the two SRAM pairs above the corridor (x 160 to 310 um and 400 to 550 um), which are already the most crowded part of the band. The congestion map rose by a quarter:

::

    edges over 100% (peak)    top_grt_7          this build
    M2                        234 (137%)         272 (126%)
    M3                        7,905 (185%)       9,481 (185%)
    M4                        8,732 (157%)       9,900 (168%)
    M5                        450 (168%)         767 (178%)
    M6                        474 (165%)         2,080 (154%)
    M7                        4 (120%)           8 (135%)

The hold misses at the SRAMs' write pins come from the clock tree. With the global route's parasitics (``flow/lib/clock_groups.tcl`` with ``GRT=1``) the window SRAMs' clock pins arrive at 861.6 ps on average, the ungated registers at 814.6 ps and the ingress's three gated groups, which write the SRAMs, at 757.5 to 760.0 ps. At the clock stage, on placement estimates, the ingress groups were within the 27.8 ps window of the gate trim, so the trim left them. Clocking the SRAMs nearer their writers would remove most of the hold buffers, but with the wires cut the SRAMs' input pins now set their timing. The worst slack at each window SRAM's pins with the global route's parasitics:

::

    SRAM    inputs, setup    inputs, hold    outputs, setup
    0       -141.8 ps        -3.3 ps         +122.2 ps
    1       -0.8 ps          +6.9 ps         +237.1 ps
    2       -110.3 ps        +6.8 ps         +237.7 ps
    3       -109.2 ps        +6.8 ps         +46.2 ps

The worst input miss, at SRAM 0, is the steer's read request (``ce_in`` from lane 0's ``credit_count[1]``, about 20 levels of logic). At SRAM 2 the worst is the same request into ``ce_in`` (-110.3 ps), and at SRAM 3 the window's ``u_reorder.pair`` into ``addr_in[0]`` (-109.2 ps). An earlier SRAM clock would trade hold buffers for setup at the inputs.

The cut stays in the flow for its hold and its worst path. The detailed-route gate refuses this build (22,508 edges over capacity and setup 117.5 ps outside the 55.5 ps it allows). Not done: detailed routing, the sign-off command on a routed top, flat timing and the targets script on a routed top.

Crossings at the window SRAMs
-----------------------------

``make top-cuts`` (``flow/lib/cut_demand.py``, written after this run and run on its database) counts the nets whose global-route guides cross the band at the middle of each window SRAM and of the die, by layer and by the unit of the registers that they feed, against the tracks there with the flow's layer adjustments (the supply straps not taken off). Over an SRAM only M6 runs horizontally:

::

    cut (x)             tracks   crossings   M4 below          M6 over (of 1,250)
    SRAM 0 (186.5 um)   4,508      926         446 of 1,080        34
    SRAM 1 (283.7 um)   4,508    3,259         952                874
    middle (355.4 um)   7,228    4,021         663 + 828 over     710
    SRAM 2 (427.0 um)   4,508    3,885       1,123                984
    SRAM 3 (524.2 um)   4,508    1,607         694                 23

    at SRAM 2, by unit: steer read entries 892, SRAM inputs 626 (583 of them on M6 over it),
    pass-through 546, credit unit 321, SRAM outputs 274, ingress 251, lane 2's link 161,
    register access data 117, lane inputs 86, lane 3's link 76, clock 65

The two inner SRAMs carry the band's traffic between the logic between the pairs and the columns. At SRAM 2 the crossings fill 86% of the tracks, M4 under it is over its tracks, and M6 over it reads 79% before the straps, which take about an eighth of M6 (26 straps of 0.288 um over its 84 um). The design review (finding D3) sized the band for about 2,200 nets at this cut: the read data to the far lanes, the write data to one pair and the pass-through bus give 2,100 of the 3,885 here, within a few percent of the plan, and the other 1,800 are the credit unit, ingress, link inputs and register traffic, which the plan counted at about 100. The map's overflow sits under and over the inner SRAMs and in the gap beside SRAM 1, where the slot tables stand.

.. image:: pictures/top_grt_8.png

.. image:: pictures/top_grt_8_congestion.png
