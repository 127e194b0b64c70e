Lane route 7: slew and hold repaired again after the hold buffers
=================================================================

The lane at commit 84faeab, whose global-route stage repairs slew once more on the routes after the hold buffers are legalised, then hold once more, built again from that stage on (placement and clock tree as in lane_route_6): ``make lane-gds THREADS=7``, then ``make lane-views THREADS=6``.

::

    stage                setup WNS     TNS        hold      cells    util     SLVT
    clock                0.0 (+20.6)   0          -1.9 ps   35,424   56.67%   2.59%
    global route         0.0 (+23.3)   0          +10.0 ps  36,033   56.97%   2.83%
    extracted, routed    0.0 (+0.9)    0          +4.3 ps
    ECO (threshold)      0.0 (+0.9)    0          +4.3 ps   36,033   56.97%   2.83%

    detailed route: 13,706 violations after iteration 0, then 2,214, 1,495, 71, 12, 11, 11 and 0;
    2 h 42 min at seven threads (a top detailed route ran beside it at eight), 16.9 GB peak

The second slew repair found 8 nets over its bound (the limit less 20%) on the global routes of the legalised hold buffers and put 17 buffers on them; the hold repair after it put in 12 hold buffers, since the new wire buffers sped up the staging SRAMs' write data by up to 25 ps (-25.5 ps at global route in a first try of this stage without it, which was stopped). The ECO found no setup miss and swapped nothing.

.. image:: pictures/lane_route_7.png

Sign-off: ``signoff run signoff/srm_lane.toml --record -j 5`` (2,462 s to the last check, beside the top's final stages):

::

    OPEN  electrical   11 of 13 items passed
          slew/func/SS: 2 pins over; worst u_feed.sk_entry[184]$_DFF_P_/D 0.3405 ns (at most 0.32),
          _40350_/A2 0.3404 ns
          slew/shift/SS: the same
    SIGNOFF OPEN srm_lane (not signed off): 26 passed; open: electrical; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.000902 hold_slack_ns=0.004298 power_mw=37.649 cell_area_um2=5623.9
    wire_length_um=3.9975e+05

Of the six feed nets over the limit in lane_route_6, one is left, at the slow corner only: ``net142``, from the port buffer ``input143`` (BUFx2 at (88, 122) um) to an AO21 and ``u_feed.sk_entry[184]`` at (131, 20) um. Its global route read 24.6 fF of wire and 248.4 ps of slew, under repair's bound of 256 ps; routed, it has 32.8 fF and 340.5 ps. Its wire came out a third longer than its global route, where the 20% margin allows for 12% (lane_route_2). Every other check passes: lock, size, structure, design, lvs, grid, crossings, equiv, placement, parasitics, slack (36 of 36), corners, routing, bench, coverage, macros, power, rtl, gatesim (18 of 18), ir, drc, mutants and the rest.

Setup at sign-off fell from +8.1 ps (lane_route_6) to +0.9 ps: the extracted slack of this build is 22.4 ps below its global-route estimate, where lane_route_6 read -1.3 ps before its ECO.

Not done here: a larger slew margin on long nets at global route, which would take ``net142`` under the limit, needs another detailed route of the lane.
