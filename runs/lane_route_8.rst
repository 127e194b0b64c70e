Lane route 8: lane_eco_1 built again from synthesis
===================================================

The build folder of lane_eco_1 was lost with its machine, so the lane was built again from synthesis at commit 3720f98, at the thread counts of the runs that made it (lane_route_6 for synthesis to the clock tree, lane_route_7 for global and detailed route, lane_eco_1 for the ECO, final stage, GDS and views), in a build folder of its own, beside the top's stages:

::

    make lane-clock THREADS=8
    make lane-clock-views THREADS=8
    make lane-route THREADS=7
    make lane-gds lane-views THREADS=4

Every stage's summary came out as in lane_route_7 and lane_eco_1:

::

    stage                setup WNS     TNS        hold      cells    util     SLVT
    clock                0.0 (+20.6)   0          -1.9 ps   35,424   56.67%   2.59%
    global route         0.0 (+23.3)   0          +10.0 ps  36,033   56.97%   2.83%
    final stage          0.0 (+0.9)    0          +4.3 ps   36,033   56.97%   2.83%

    clock stage: 41 stray clock sinks moved, 5 SRAMs on a clock buffer of their own
    detailed route: 13,706 violations after iteration 0, then 2,214, 1,495, 71, 12, 11, 11 and 0;
      1 h 05 min at seven threads (6 h 33 min of CPU), 16.7 GB peak
    ECO: [INFO FLW-0053] 0 cells to SLVT for setup (0 taken back for hold), 0 to LVT for hold.
         [INFO FLW-0062] 2 pins over the slew limit, 1 drivers tried at SLVT, 1 kept; 0 pins over after.
    synthesis to views: 1 h 34 min

.. image:: pictures/lane_route_8.png

Sign-off: ``signoff run signoff/srm_lane.toml --record --out build/signoff/srm_lane -j 3`` (2,291 s, beside the top's detailed route at twelve threads):

::

    PASS  drc          3 of 3 items passed, 2144 s
          note: the deck ran on 45 of the die's 221 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2285 s
          note: survivor 20 (all): rtl/srm_head_buf.sv:120: u_regs.out[4] stuck at 0 in
          'out[way] || head_valid', in the logic of u_heads.cand_valid
          note: survivor 96 (control): rtl/srm_head_buf.sv:109: u_heads.g_way[4].row_valid stuck at
          1 in 'row_valid && (pop || !head_valid || !next_valid)', in the logic of
          u_heads.g_way[4].take_row
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS srm_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

The 22 figures that the run wrote equal those of lane_route_7's and lane_eco_1's runs, so runs/signoff.csv is unchanged: setup +0.9 ps, hold +4.3 ps, 37.649 mW, 28,853 cells in synthesis, 399,749 um of wire. The two mutant survivors are the two listed in the README. The layout is lane_eco_1's; the picture differs from lane_route_7's in one byte of the file.

This build's routed views are the ones that the top's build top_route_6 reads at sign-off.
