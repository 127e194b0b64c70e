Top route 6: the top built again from synthesis on the lane's clock-stage views
===============================================================================

The build folders of top_route_5 and lane_eco_1 were lost with their machine. The lane was built again (lane_route_8), and so that the top's stages could run beside the lane's detailed route, the top was built from synthesis at commit 3720f98 on the views of the lane's clock stage (``build/srm_lane/clock``), as top_route_1 was, in a build folder of its own:

::

    make top-synth THREADS=4
    make top-grt LANE_VIEW_DIR=build/srm_lane/clock THREADS=6
    make top-route LANE_VIEW_DIR=build/srm_lane/clock THREADS=12

The flow is top_route_3's: the top's flow files differ from commit 70e01f3 only by the step for late clock gates, which is off, and by stages that no later stage reads. Against top_route_3:

::

    stage          setup WNS    TNS          hold       cells    util     SLVT
    synthesis                                            61,923 (own logic, as top_route_3)
    placement      -3.1 ps      -14.6 ps     -16.1 ps   71,455   54.31%   0       (as top_route_3)
    clock          -9.7 ps      -19.8 ps     -1.1 ps    88,403   55.29%   0.99%   (+2.6, 0, -6.8, 87,413)
    global route   -512.3 ps    -118.3 ns    -195.0 ps  88,403   55.29%   0.99%   (-352.7, -117.2 ns, -79.1)

    clock stage: 1,939 slew buffers in 550 nets, 10,937 hold buffers (9,916 in top_route_3);
      11 delay cells at the top tree's root, 26 on 18 early clock gates, 19 buffers on the
      lanes' branch; lane registers within 28.3 ps of the top's mean arrival
    global route: 23 min, 558 overflow (M2 41, M3 5, M4 158, M5 9, M6 337, M7 8), 2,338,959 um
    stage times: floorplan and grid 7 min, placement 2 min, clock stage 18 min

.. image:: pictures/top_route_6_congestion.png

The congestion map of this global route (flow/lib/congestion_map.py on its database, run by hand with the flow's layer adjustments) has 6,201 M3 edges and 7,243 M4 edges over 100% of their tracks and a peak of 130% on M6, against top_route_3's 6,022, 7,007 and 130%: the same two logic columns between the SRAMs of each window pair carry it.

The lane's insertion delay
--------------------------

The clock stage writes the lanes' clock pins against the top's mean arrival (``reports/4_clock_lanes.rpt``). With the clock-stage views that this build read, and with the routed views of lane_route_8 (the second clock stage below):

::

    views         corner   lane insertion   lane pin arrival   top mean arrival
    clock stage   slow     331.4 ps         405.8 ps           727.8 ps
    clock stage   fast     226.7 ps         225.1 ps           423.5 ps
    routed        slow     283.8 ps         405.3 ps           675.7 ps
    routed        fast     181.3 ps         224.8 ps           394.3 ps

The routed lane's tree is 47.6 ps faster at SS and 45.4 ps at FF than its clock-stage estimate, and the top's tree on the clock-stage views is balanced for the slower lane: at sign-off, which reads the routed views, the lanes' registers are clocked about 48 ps earlier against the top's than this build's tree assumes. That takes about 48 ps of hold from every path from the top into a lane and from a lane into the top.

A second clock stage on the routed views
----------------------------------------

The same placement, taken through the clock stage and global route again on lane_route_8's routed views in a folder of its own (``make top-grt THREADS=6``), came out alike:

::

    clock          -9.6 ps      -19.5 ps     -6.8 ps    88,333   55.29%   0.98%
    global route   -526.5 ps    -105.6 ns    -195.1 ps  88,333   55.29%   0.98%

    clock stage: 1,937 slew buffers, 10,872 hold buffers, 8 delay cells at the root; lane
      registers within 13.4 ps of the top's mean arrival
    global route: 602 overflow (M2 33, M3 2, M4 166, M5 16, M6 378, M7 7), 2,326,729 um

Neither clock stage came out as top_route_3's, although synthesis and placement did, to the cell, and the flow's clock stage is unchanged since. lane_route_8 repeats lane_eco_1's stage summaries and sign-off figures; whether its views equal lane_eco_1's byte for byte cannot be checked, as those were lost. What else differs is not known. Both global routes lose 150 to 175 ps of setup and over 100 ps of hold against top_route_3's.

The build folder
----------------

While the detailed route ran, a call of ``make top-congestion`` without the view folder made the floorplan, grid and placement databases of this folder again on the routed views, and was stopped in the clock stage. The three databases came out with the same sizes and summaries; the clock-stage and global-route databases that the detailed route reads are this build's own, and their dates were set after the new placement so that make takes them as current. The clock stage's log in the folder is that of the stopped run; the clock-stage figures above were read from this build's log before.

Detailed route
--------------

``make top-route LANE_VIEW_DIR=build/srm_lane/clock THREADS=12``: 3 h 15 min at twelve threads (9 h 21 min of CPU), 17.9 GB peak, 2,088,075 um of wire and 1,328,825 vias. Violations after each iteration:

::

    39,632, 7,257, 5,611, 643, 409, 381, 356, 355, 352, 320, 292, 189, 175, 126, 102, 101, 31,
    111, 69, 23, 18, 18, 3, 3, 2, 2, 2, and 1 from the 28th to the 40th and last

    iterations 1 to 4: 10 min 36 s, 10:25, 7:16, 4:45; 9 to 17: 8:13, 8:00, 5:05, 9:21, 11:43,
    25:12, 18:31, 32:24, 12:20, on one or two cores' worth of CPU; from the 18th on, seconds each

The one violation left is an M2 spacing between window SRAM 1 and its own ``rdata[238]`` pin wire at (267.11, 231.70) um, on the SRAM's east edge, as top_route_5's two were. The second clock stage's global route above went into detailed route beside it, at twelve threads, and was stopped after 13 iterations (114 violations left) so that its 15 GB were free for this build's sign-off run; nothing reads it.

ECO, final stage and GDS
------------------------

``make top-gds LANE_VIEW_DIR=build/srm_lane/clock THREADS=8`` (the extraction in a session of its own, the threshold ECO, the final stage and GDS with lane_route_8's layout, 7 minutes in all):

::

    stage                 setup WNS    TNS          hold        cells    util     SLVT
    extracted, routed     -795.7 ps    -163.9 ns    -166.0 ps   88,403   55.29%   0.99%
    ECO (threshold)       -549.0 ps    -58.8 ns     -155.3 ps   88,403   55.29%   4.77%
    final stage           -549.0 ps    -58.8 ns     -155.3 ps

    top_route_5:          -487.0 ps extracted, -338.2 ps after its ECO, -135.3 ps hold

    [INFO FLW-0052] Threshold pass 0: setup -609.1 ps, hold -166.0 ps.
    [INFO FLW-0052] Threshold pass 2: setup -548.7 ps, hold -166.0 ps.   (passes 3 to 5 the same)
    [INFO FLW-0053] 2674 cells to SLVT for setup (277 taken back for hold), 1 to LVT for hold.
    [INFO FLW-0062] 3635 pins over the slew limit, 710 drivers tried at SLVT, 669 kept; 3080 pins over after.
    final stage: 3,083 pins over the 320 ps slew limit at SS, up to 1,444 ps (_59392_/A1); among
      them the D pins of the steer's successor registers (u_steer.g_successor[122].stored[5],
      948 ps)

.. image:: pictures/top_route_6.png

This build's routed top is 308 ps worse in extracted setup than top_route_5's and 211 ps worse after the ECO, in line with its global route (-512.3 against -352.7 ps). The layout picture draws the filled band in black.

Scan shift simulation on this build's final netlists (``make scan-sim THREADS=2``, beside the sign-off run): the lane's 4 chains pass on lane_route_8's netlist (3,700 cycles, build 53 s), and the top's 25 chains pass through the four lanes' netlists (4,150 cycles, build 603 s, simulation 1 s).

Flat timing across the lane boundary (``make flat-timing THREADS=1``, the top's and lane_route_8's final netlists and parasitics, one session a mode and corner, beside the sign-off run):

::

    flat func slow: FAIL, setup worst slack -549.0 ps TNS -58795.2 ps, hold worst slack -170.2 ps
    flat func slow: into lanes setup 117.6 ps (scan_in[7] to u_lane1/u_heads.g_way[5].head_record[32] SI),
      hold 46.3 ps (egr2_tready to u_lane2/u_egress.queue_full)
    flat func slow: out of lanes setup 41.9 ps (u_lane2/egr_tvalid to egr2_tdata[120]),
      hold -73.8 ps (u_lane0/cfg_rdata[2] to u_regs.lane_data[2])
    flat func fast: FAIL, setup worst slack -35.0 ps TNS -96.4 ps, hold worst slack -122.1 ps;
      into lanes hold -13.9 ps, out of lanes hold -15.5 ps (the same two paths)
    flat shift slow: FAIL, setup 154.7 ps, hold -106.9 ps; out of lanes hold -73.8 ps
    flat shift fast: FAIL, setup 507.7 ps, hold -120.6 ps; into lanes hold -16.6 ps, out of lanes hold -15.5 ps
    0 loaded drivers without parasitics in each session

On top_route_5, built on the routed views, the boundary hold paths read +23.2 ps into the lanes and +8.5 ps out of them (the latter the same path) at the slow corner, the only session of its flat timing that ended; here the path out of lane 0's register port misses by 73.8 ps, about what the lane's 48 ps faster routed tree and this build's slower top tree take from it (the lane's insertion delay, above).

Sign-off
--------

The whole run, on this build with lane_route_8's routed views: ``signoff run signoff/srm_top.toml --record --out build/signoff/srm_top -j 10``, started right after the GDS, with the scan shift simulation and flat timing beside it. The checks that had ended when this record was written:

::

    PASS  lock (2 of 2), design (14 of 14), structure (6 of 6), equiv (6 of 6), bench (16 of 16),
          coverage (3 of 3), rtl (6 of 6, 464 s), crossings (8 of 8, 707 s), gatesim (24 of 24,
          750 s), mutants (2 of 2, 998 s), placement (4 of 4, 1,545 s), drc (3 of 3, 2,414 s; the
          deck ran on 418 of the die's 2,088 windows), parasitics (3 of 3), corners (11 of 11)
    OPEN  size (1 of 2): 57,607 cells (at most 48,000), buffers and ties aside
    FAIL  lvs (7 of 8, 1,721 s): every item passes but the pending row, which nothing fails
          under any more ("remove the row"); the row is removed
    OPEN  electrical (1 of 13, 2,844 s): slew/func/SS 3,080 pins over, worst _59392_/A1 1.444 ns
          (at most 0.32), 1,937 at TT, 1,668 at FF; capacitance 3 pins over, worst _91994_/Y
          51.52 fF (at most 46.08); the same in the shift mode
    OPEN  slack (27 of 36, 2,847 s):
          setup/func/SS -0.549 ns, pick_slot[4] to u_steer.taken_successor[0], 607 of 35,881
            endpoints, 62.81 ns in all
          setup/func/TT -0.201 ns (86 endpoints); setup/func/FF -0.035 ns, window SRAM 3's
            rd_out[221] to u_steer.g_read[0].entry_data[989] (4 endpoints)
          hold/func/SS -0.107 ns, u_reorder.slot_discard[42] to the scan input of
            slot_discard[108] (837 endpoints); TT -0.116 ns; FF -0.122 ns, u_reorder.entry[59] to
            slot_discard[125] (1,918 endpoints, 65.39 ns in all); hold the same in the shift mode
    note: paths that touch fakeram7_256x256 and fakeregfile_64x64 are estimates, since
          their timing views are typical only

Later in the same run:

::

    PASS  grid (7 of 7, 4,733 s), constrained (19 of 19, 6,130 s), exceptions (3 of 3), sdc
          (21 of 21)
    OPEN  clocks (11 of 16, 6,130 s): port skew 143.4 ps at SS against 55.6
          (u_steer.g_read[1].entry_data[142] clocked at 939.4 ps, mean 796.0; 355 of 2,408 port
          registers over), 109.7 ps at TT, 100.9 ps at FF; 608 of 16,566 register clock pins over
          60 ps of clock slew at TT, up to 164.9 ps at u_reorder.entry[1126], in both modes

And later (the last read before this record was written, at about 8,000 s):

::

    PASS  power (4 of 4, 6,406 s), macros (15 of 15, 7,694 s)
    OPEN  ir (1 of 2, 7,593 s): VDD passes (6.31 mV, 0.90%, in its analysis log); VSS 2.21%
          against the top's 1%, 15.5 mV at wire10163 (279.13, 196.56) um, just below window SRAM
          1's south edge, as in top_route_5 (2.25%)

The run then ended (about 9,300 s):

::

    OPEN  routing (5 of 6, 9,292 s): 1 M2 spacing, window SRAM 1 and its rdata[238] at
          (267.115, 231.705) um
    PASS  levels (1 of 1), goals (3 of 3)
    FAIL  record: nothing fails under the pending row srm_top:record; 24 figures were written
          to runs/signoff.csv, not compared
    SIGNOFF FAIL srm_top (not signed off): 22 passed; failed: lvs, record; open: size, routing,
    ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

lvs and record failed only on their pending rows, both now removed; with them gone the same run would read OPEN. runs/signoff.csv holds the top's 24 figures from this run.

lvs passes on this build, where top_route_1 had 7 shorts at the lanes' north edge. The setup miss at the fast corner comes from an SRAM output whose timing view is typical only.
