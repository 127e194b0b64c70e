Runs
====

Each row is one implementation run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 33 ps of setup uncertainty, with ideal clocks before the clock tree and propagated clocks after it. Hold is at the fast corner. Area is the placed instance area with the SRAMs included, and at the top with the lanes as blocks. The trace reference for the RTL is recorded in trace_reference.rst, and the trace comparisons of the hand-off revision in trace_handoff.rst. The record of each run is in the file that the first column names.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - WAYS
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells (synthesis)
     - area (um2)
   * - trial_synthesis
     - lane, top
     - 6 to 12
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - lane 25,415 at 6 ways, top 54,819 (own logic)
     - 
   * - trial_place_1
     - lane
     - 8
     - global placement
     - -514.1
     - -497.9
     - -4.5
     - not routed
     - not routed
     - 35,536
     - 12,001
   * - trial_place_2
     - lane
     - 8
     - global placement
     - -17.6
     - -1.1
     - -7.6
     - not routed
     - not routed
     - 35,789
     - 12,192
   * - top_place_1
     - top
     - 8
     - global placement
     - -1097.1
     - -2022.0
     - -9.1
     - not routed
     - not routed
     - 72,429 (own logic)
     - 116,146
   * - trial_place_3
     - lane
     - 6
     - global placement
     - -18.6
     - -3.3
     - -5.7
     - not routed
     - not routed
     - 29,203
     - 10,980
   * - top_place_2
     - top
     - 6
     - global placement
     - -1015.2
     - -1720.7
     - -9.3
     - not routed
     - not routed
     - 52,135 (own logic)
     - 106,697
   * - top_place_3
     - top
     - 6
     - global placement
     - -49.9
     - -0.05
     - -9.3
     - not routed
     - not routed
     - 62,062 (own logic)
     - 108,789
   * - lane_clock_1 (clock_1)
     - lane
     - 6
     - clock tree
     - -31.9
     - -0.14
     - +2.5
     - not routed
     - not routed
     - 
     - 11,566
   * - lane_clock_1 (clock_2)
     - lane
     - 6
     - clock tree
     - 0.0
     - 0
     - +2.5
     - not routed
     - not routed
     - 
     - 11,570
   * - lane_grt_1 (grt_1)
     - lane
     - 6
     - global route
     - -96.6
     - -5.22
     - -281.1
     - 0 after 17 extra iterations
     - not routed
     - 
     - 11,908
   * - lane_grt_1 (clock_3)
     - lane
     - 6
     - clock tree
     - 0.0
     - 0
     - +1.3
     - not routed
     - not routed
     - 
     - 11,596
   * - lane_grt_1 (grt_2)
     - lane
     - 6
     - global route
     - 0.0
     - 0
     - +6.7
     - 0 after 7 extra iterations
     - not routed
     - 
     - 11,636
   * - top_clock_1
     - top
     - 6
     - clock tree
     - -347.5
     - -396.9
     - -18.4
     - not routed
     - not routed
     - 
     - 110,966
   * - top_clock_2
     - top
     - 6
     - clock tree
     - -286.5
     - -280.6
     - -20.5
     - not routed
     - not routed
     - 
     - 110,409
   * - lane_route_2
     - lane
     - 6
     - GDS, sign-off runs OPEN (second run: 24 passed, slack, clocks and electrical open)
     - -13.4
     - -0.18
     - +0.2
     - 0
     - 0
     - 28,999
     - 11,669
   * - top_clock_3
     - top
     - 6
     - clock tree
     - -183.6
     - -162.8
     - -35.3
     - global route stopped
     - not routed
     - 
     - 110,014
   * - top_clock_4
     - top
     - 6
     - clock tree, global route stopped
     - -88.4
     - -1.54
     - -7.3
     - not converged after 30 iterations and a second round
     - not routed
     - 
     - 110,139
   * - top_clock_5
     - top
     - 6
     - clock tree, global route stopped
     - -53.2
     - -0.20
     - -16.1
     - 3,299 in a five-iteration diagnostic route (18,100 for top_clock_4's clock stage)
     - not routed
     - 
     - 110,453
   * - top_clock_6
     - top
     - 6
     - clock tree, global route stopped
     - 0.0 (+1.0)
     - 0
     - -9.0
     - 16,219 in a five-iteration diagnostic route
     - not routed
     - 
     - 110,425
   * - top_place_4
     - top
     - 6
     - global placement, three variants
     - -17.2 to -69.8
     - -0.04 to -1.67
     - -15.5 to -16.0
     - 1,278 to 21,106 in five-iteration diagnostic routes
     - not routed
     - 
     - 108,496 to 108,714
   * - lane_route_3
     - lane
     - 6
     - GDS after a threshold ECO, sign-off runs FAIL (first: 21 passed, the ECO's extraction dropped the router's patches; second: 22 passed, routing, drc and lvs failing only on their pending rows, clocks and electrical open)
     - 0.0 (+7.9)
     - 0
     - +3.3
     - 0
     - 0 in the second run (first run: the ECO's extraction dropped the router's patches)
     - 28,858
     - 12,047
   * - lane_clock_4
     - lane
     - 6
     - global route
     - 0.0 (+25.3)
     - 0
     - -2.2
     - 0
     - not routed
     - 28,858
     - 11,698
   * - top_clock_7
     - top
     - 6
     - clock tree, global route (stopped in its repair)
     - -31.3
     - -0.24
     - -13.2
     - 760 after 30 iterations (3,403 in a five-iteration diagnostic route)
     - not routed
     - 
     - 110,241
   * - lane_route_4
     - lane
     - 6
     - GDS after a threshold ECO, sign-off run FAIL (13 passed; netlist reads stopped on a net named like its buffer, clocks open)
     - 0.0 (+6.2)
     - 0
     - +5.4
     - 0
     - 0
     - 28,853
     - 11,698
   * - top_place_5
     - top
     - 6
     - global placement outside skip-io mode (two variants), the timing-driven one on through the clock tree
     - placement -651.3 (routability and timing) and -29.7 (timing); clock -132.6
     - -268.9 and -0.12; clock -3.40
     - +1.0 and -7.6; clock -3.3
     - 5,880 and 970 in five-iteration diagnostic routes; clock 4,241
     - not routed
     - 
     - 
   * - lane_route_5
     - lane
     - 6
     - GDS after a threshold ECO; sign-off run cut off by a machine shutdown (electrical failed 7 of 13, clocks passed)
     - 0.0 (+8.1)
     - 0
     - -0.8
     - 0
     - 0
     - 
     - 
   * - top_clock_8
     - top
     - 6
     - clock tree
     - -80.0
     - -0.20
     - -14.0
     - 2,254 in a five-iteration diagnostic route
     - not routed
     - 
     - 
   * - top_clock_9
     - top
     - 6
     - clock tree (and a variant with the credit pins over the east pair's column)
     - 0.0 (+7.8); variant 0.0 (+5.1)
     - 0
     - -13.6; variant -6.4
     - 2,111 in a five-iteration diagnostic route
     - not routed
     - 
     - 110,486
   * - lane_route_6
     - lane
     - 6
     - GDS after a threshold ECO (lane_route_5 built again); sign-off run FAIL (26 passed, electrical failed on six input nets over the slew limit)
     - 0.0 (+8.1)
     - 0
     - -0.8
     - 0
     - 0
     - 28,853
     - 11,678
   * - top_clock_10
     - top
     - 6
     - clock tree, variant with late gates moved up the tree (stopped in setup repair)
     - -171.7 before repair
     - 
     - 
     - not routed
     - not routed
     - 
     - 
   * - top_route_1
     - top
     - 6
     - GDS after a threshold ECO (no repair on global-route parasitics); sign-off run below
     - -232.2
     - -37.9
     - -125.3
     - 668
     - 22
     - 62,062 (own logic)
     - 110,486
   * - lane_route_7
     - lane
     - 6
     - GDS (slew and hold repaired again after the hold buffers); sign-off run OPEN (26 passed, electrical open on one feed input net over the slew limit)
     - 0.0 (+0.9)
     - 0
     - +4.3
     - 0
     - 0
     - 28,853
     - 11,682
   * - lane_eco_1
     - lane
     - 6
     - GDS: lane_route_7's routed database through the ECO stage with its slew step; sign-off PASS (27 passed)
     - 0.0 (+0.9)
     - 0
     - +4.3
     - 0
     - 0
     - 28,853
     - 11,682
   * - top_route_2
     - top
     - 6
     - global route with repair on its parasitics (stopped in setup repair after 1 h 39 min of slew repair)
     - -525.5 after slew repair
     - -141.0
     - 
     - 1,416
     - not routed
     - 61,923 (own logic)
     - 110,757 (clock stage)
   * - top_route_3
     - top
     - 6
     - global route, no repair on its parasitics
     - -352.7
     - -117.2
     - -79.1
     - 560
     - not routed
     - 61,923 (own logic)
     - 110,376
   * - top_grt_1
     - top
     - 6
     - global route of top_route_3's clock stage with four router settings (3 iterations, critical nets, CUGR, clock nets first), and with the clock on M5 or M6 to M7
     - -200.1 to -3096.9
     - -15.0 to -546.9
     - -49.9 to -110.1
     - 502 to 149,771
     - not routed
     - 61,923 (own logic)
     - 110,376 (clock stage)
   * - top_place_6
     - top
     - 6
     - global route at densities 0.32 and 0.48 and with a window gap of 200 um
     - -414.7 to -814.8
     - -70.7 to -298.6
     - -79.5 to -401.9
     - 419 to 33,780
     - not routed
     - 61,923 (own logic)
     - 110,637 to 110,977 (clock stage)
   * - top_route_4
     - top
     - 6
     - repair on global-route parasitics read back from a SPEF; detailed route stopped after 4 iterations
     - -264.5
     - -64.9
     - +10.1
     - 41,290 edges over their tracks
     - 36,274 after iteration 3
     - 61,923 (own logic)
     - 111,120
   * - top_eco_1
     - top
     - 6
     - repair on top_route_1's routed database and a detailed route of the 18,134 changed nets (stopped at 40% of its first iteration on DRT-1231)
     - -383.6 before repair
     - -172.8 before repair
     - +10.0 on estimates after 7,655 hold buffers
     - 
     - 21,192 at 40% of iteration 0
     - 61,923 (own logic)
     - 
   * - top_clock_11
     - top
     - 6
     - clock tree with late clock gates tapped higher in the tree, and its global route (not adopted)
     - +0.3 (clock), -507.4 (global route)
     - 0, -152.3
     - -3.0, -147.1
     - 486
     - not routed
     - 61,923 (own logic)
     - 110,298 (clock stage)
   * - top_route_5
     - top
     - 6
     - top_route_3's global route through detailed route, threshold ECO, final stage and GDS
     - -338.2
     - -57.8
     - -135.3
     - 560
     - 2
     - 61,923 (own logic)
     - 110,376
   * - lane_route_8
     - lane
     - 6
     - GDS: lane_eco_1 built again from synthesis after its build folder was lost; every stage as before, sign-off PASS (27 passed)
     - 0.0 (+0.9)
     - 0
     - +4.3
     - 0
     - 0
     - 28,853
     - 11,682
   * - top_route_6
     - top
     - 6
     - built again from synthesis on the lane's clock-stage views through detailed route, threshold ECO, final stage and GDS (global route of a second clock stage on the routed views in brackets; its detailed route was stopped)
     - -549.0 (-526.5 at global route)
     - -58.8 (-105.6)
     - -155.3 (-195.1)
     - 558 (602)
     - 1
     - 61,923 (own logic)
     - 110,444 (110,439)
   * - top_repeat_1
     - top
     - 6
     - top_route_6's placement through three clock stages (four and six threads), and its floorplan placed five times: the clock stage repeats, placement with optimize_mirroring flips a few registers each run
     - -9.6 (clock)
     - -0.02
     - -6.8
     - 
     - 
     - 61,923 (own logic)
     - 110,439 (clock stage)
   * - top_calibration_1
     - top
     - 6
     - no build: top_route_6's placement estimate, global route and extraction correlated net by net; fitted per-um wire RC reads -95.7 ps at the clock stage against -9.7
     - -95.7 (clock, fitted)
     - -14.9
     - 
     - 
     - 
     - 61,923 (own logic)
     - 
   * - top_grid_1
     - top
     - 6
     - no build: the grid rebuilt on top_route_6's placement with mid-row macro grid halos, estimated drop 0.89% VDD and 0.91% VSS (2.21% before)
     - 
     - 
     - 
     - 
     - 
     - 61,923 (own logic)
     - 
   * - top_grt_2
     - top
     - 6
     - global route with each lane's read entries over the lane (not adopted)
     - -1,257.1
     - -206.8
     - -380.6
     - 33,466
     - not routed
     - 61,923 (own logic)
     - 110,628 (clock stage)
   * - top_grt_3
     - top
     - 6
     - restructured top RTL with its slot tables in one region (not adopted)
     - -209.4
     - -84.8
     - -160.4
     - 17,441
     - not routed
     - 63,315 (own logic)
     - 111,782 (global route)
   * - top_grt_4
     - top
     - 6
     - restructured top RTL without table regions, fitted and platform wire RC (platform adopted; fitted in brackets)
     - -258.7 (-278.9)
     - -151.7 (-181.3)
     - -260.0 (-255.2)
     - 145 (115)
     - not routed
     - 63,004 (own logic)
     - 110,551 (111,427)
   * - lane_route_9
     - lane
     - 6
     - built again without optimize_mirroring at pinned thread counts; sign-off failed hold at 16 feed inputs (figures of the build before the routed hold repair)
     - 0.0 (+24.9)
     - 0
     - -13.1 (sign-off, FF)
     - 0
     - 0
     - 28,858
     - 11,668
   * - lane_change_1
     - lane
     - 6
     - no layout: the abandon change's lane compared with the base by register cones, 8,306 cells against 200
     - 
     - 
     - 
     - 
     - 
     - 28,921 (change)
     - 
   * - lane_change_2
     - lane
     - 6
     - no layout: the abandon change as a hand-written patch of the base lane netlist, 99 cells against 200, proved equal to the change's synthesis (ABC cec, sign-off equiv and rtl)
     - 
     - 
     - 
     - 
     - 
     - 28,957 (patched base)
     - 
   * - top_clock_12
     - top
     - 6
     - tree drivers moved below the window SRAMs' row, from top_grt_4's placement (up to 10 um; 47 um in brackets, its global route not run); not kept
     - -437.5 (clock stage -144.4)
     - -165.8
     - -280.2
     - 168
     - not routed
     - 63,004 (own logic)
     - 110,551 (111,224)
   * - top_synth_1
     - top
     - 6
     - synthesis only: one-hot queue selects, timed without wires (before the change in brackets)
     - +93.9 (-101.2)
     - 0 (-11.6)
     - 
     - not routed
     - not routed
     - 62,543 (63,004)
     - 
   * - lane_route_10
     - lane
     - 6
     - from lane_route_9's clock stage, constraints read again on the global route's wires, hold mended from the clock side in the threshold ECO; SIGNOFF PASS
     - 0.0 (+6.9)
     - 0
     - +2.7 (sign-off, FF)
     - 0
     - 0
     - 28,853
     - 11,673
   * - top_grt_5
     - top
     - 6
     - one-hot queue selects (top_synth_1) through global route on lane_route_10's views
     - -616.3
     - -100.4
     - -394.8
     - 11,545
     - not routed
     - 62,543 (own logic)
     - 110,614
   * - top_grt_6
     - top
     - 6
     - global route with the clock nets routed first and held as blockages, on top_grt_4's clock stage (top_grt_5's in brackets)
     - -250.9 (-699.5)
     - -137.2 (-48.1)
     - -15.6 (-48.4)
     - 98 (7,550) by the router, more edges over capacity than before in the congestion map
     - not routed
     - 63,004 (62,543) (own logic)
     - 110,551 (110,614)
   * - lane_change_3
     - lane
     - 6
     - no layout: the lane patch on the base netlist after the discard count change, 99 cells, 180 pins, proved equal (ABC cec, sign-off equiv and rtl)
     - 
     - 
     - 
     - 
     - 
     - 28,935 (patched base)
     - 
   * - lane_route_11
     - lane
     - 6
     - discard count change; first build one site over the outline (169.51 um), rebuilt on the locked outline; threshold ECO's hold step up the clock tree
     - 0.0 (+8.1)
     - 0
     - +4.8 (final stage), +5.0 at sign-off (SIGNOFF PASS)
     - 0
     - 0
     - 28,836
     - 11,599
   * - top_grt_7
     - top
     - 6
     - the port repairs through global route, clock first, on lane_route_11's clock-stage views
     - -212.5
     - -24.0
     - -63.3
     - 875 by the router, 17,799 edges over capacity in the map
     - not routed
     - 65,226 (60,493 logic by the sign-off count)
     - 110,825
   * - top_grt_8
     - top
     - 6
     - top_grt_7 placed again with repair cutting wires at 100 um, through global route
     - -173.0
     - -24.7
     - -6.5
     - 4,298 by the router, 22,508 edges over capacity in the map
     - not routed
     - 65,226 (60,493 logic by the sign-off count)
     - 111,081
   * - top_grt_9
     - top
     - 6
     - top_grt_8 with the ingress beat gate trimmed to 60 ps after the mean, through global route (taken out again)
     - -271.9
     - -27.4
     - -6.5
     - 883 by the router, 17,901 edges over capacity in the map
     - not routed
     - 65,226 (60,493 logic by the sign-off count)
     - 111,187
   * - top_grt_10
     - top
     - 6
     - top_grt_8's placement, clock gates trimmed against the registers' late mean arrival (43 gates, 46 delay cells), through global route
     - -139.4
     - -24.4
     - -35.7
     - 1,149 by the router, 18,985 edges over capacity in the map
     - not routed
     - 65,226 (60,493 logic by the sign-off count)
     - 111,111
   * - top_grt_11
     - top
     - 6
     - top_grt_10 with the window SRAMs' M6 straps at twice the pitch, through global route
     - -125.4
     - -16.8
     - -34.7
     - 489 by the router, 14,561 edges over capacity in the map
     - not routed
     - 65,226 (60,493 logic by the sign-off count)
     - 111,111
   * - top_grt_12
     - top
     - 6
     - top_grt_10 with setup repaired to a 60 ps margin at the clock stage, through global route
     - -133.2
     - -9.95
     - -35.7
     - 1,188 by the router, 19,308 edges over capacity in the map
     - not routed
     - 65,226 (60,493 logic by the sign-off count)
     - 111,120
   * - top_grt_13
     - top
     - 6
     - top_grt_11's grid and placement with top_grt_12's 60 ps margin, the port budgets' reference chosen again on the routes, through global route
     - -94.1
     - -5.93
     - -8.0
     - 470 by the router, 14,604 edges over capacity in the map
     - not routed
     - 65,226 (60,493 logic by the sign-off count)
     - 111,120
   * - lane_change_4
     - lane
     - 6
     - the abandon change placed on lane_route_11's routed lane, 96 cells, none of the base moved; equiv, rtl, frozen and goals pass placed; the incremental detailed route reroutes the whole lane and was stopped in its second iteration (758 violations)
     - -47.1 (placed; +3.3 after the threshold ECO on the same wires)
     - -1.9
     - -9.5 (the new cfg_wdata[15] path)
     - not routed
     - not routed
     - 28,928 (patched base)
     - 11,612 (placed)
