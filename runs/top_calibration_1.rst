Top calibration 1: the placement estimate's wire RC against the routed top
==========================================================================

top_route_6 reads -3.1 ps setup at placement and -9.7 ps after the clock tree, both on the placement estimate, then -512.3 ps on its global route and -795.7 ps extracted from its detailed route. Repair at placement and in the clock stage works on that estimate, so it left the long nets of the band as they were: the worst global-route path takes 243.7 ps in one BUFx2 and 270.9 ps in a gate behind 551.5 ps of slew. We compared the estimate with the global route and the extraction net by net on top_route_6's own databases, fitted the per-um wire RC, and timed the clock stage again with it.

How it was run
--------------

``flow/lib/wire_correlation.tcl`` loads one stage as the flow does (clock tree built, ``scan_en`` and ``test_mode`` left free as in the clock stage and global route), takes its parasitics from the placement estimate, the global route's saved guides or a SPEF, and writes the estimate's SPEF, the summary, the 40 worst setup paths, the same paths as another source found them (``-from``, ``-through`` each pin, ``-to``), and per net the pins' half-perimeter and box, the kind of net and the router's lengths by layer (``report_wire_length -verbose``). ``scripts/wire_correlation.py`` joins the files (``table``), fits and sums them up (``fit``), compares paths (``paths``) and builds mixed SPEFs (``merge``). Each session took 2 to 4 minutes on one thread and about 3 GB. For example:

::

    BLOCK=srm_top BUILD_DIR=DIR STAGE=5_1_grt PARASITICS=global_routing OUT=DIR/top/grt NETS=1 \
      HARD_VIEWS=LANE/clock THREADS=1 openroad -exit -no_init -no_splash flow/lib/wire_correlation.tcl
    BLOCK=srm_top ... STAGE=5_2_route PARASITICS=DIR/srm_top/5_3_eco_before.spef OUT=DIR/top/ext NETS=1 \
      PATHS=DIR/top/grt_worst.txt ...
    BLOCK=srm_top ... STAGE=4_clock PARASITICS=placement WIRE_RC=clock_stage.tcl OUT=DIR/top/clock NETS=1 \
      PATHS="DIR/top/grt_worst.txt DIR/top/ext_worst.txt" ...
    python3 scripts/wire_correlation.py table --estimate top/clock_slow.spef --global top/grt_slow.spef \
      --extracted 5_3_eco_before.spef --nets top/clock.nets --global-lengths top/grt.lengths \
      --routed-lengths top/ext.lengths --macros top/clock.macros > top/nets_clock_stage.tsv
    python3 scripts/wire_correlation.py fit top/nets_clock_stage.tsv

``clock_stage.tcl`` holds the clock stage's own ``set_wire_rc -clock -layer M5``. With the flow change below, loading a stage applies the top's own figures, so the platform's figures then need a ``WIRE_RC`` file that sources the platform's ``setRC.tcl`` again. The sessions repeat the flow's figures: -9.7 ps and -19.8 ps TNS on the clock stage, -512.3 ps and -118.3 ns on the global route, -795.7 ps on the extraction (TNS -164.0 ns against the ECO stage's -163.9 ns, which keeps the case analysis on ``scan_en`` and ``test_mode``). The clock stage's database reads -27.0 ps hold here against -1.1 ps in the stage's own report, which we did not explain. The table of 89,879 nets (86,978 signal, 1,150 clock trunk, 1,901 clock leaf) is ``top/nets_clock_stage.tsv`` in the build folder.

Why the estimate is low
-----------------------

The estimator takes the ``-clock`` wire RC only for clock nets that reach no register clock pin (the trunk, clock buffer to clock buffer and to the clock gates). The leaves that reach the registers take the ``-signal`` RC, so the clock stage's M5 setting reaches 1,150 of the 3,051 clock nets. Signal nets, by the estimate's length (ratios as median, 10th to 90th percentile):

::

    length (um)  nets     routed/estimate     ext C/est C         ext R/est R         grt C/est C
    0-10         58,868   0.98 (0.75-1.13)    1.02 (0.71-1.32)    1.68 (1.20-2.13)    1.38 (1.05-2.76)
    10-30        10,418   1.03 (0.99-1.14)    1.15 (0.92-1.37)    1.41 (0.92-1.87)    1.10 (0.97-1.42)
    30-100       14,470   1.01 (1.00-1.35)    1.17 (0.85-1.66)    0.96 (0.58-1.57)    1.08 (1.00-1.39)
    100-300       3,222   1.39 (1.02-1.82)    1.70 (1.21-2.19)    1.06 (0.61-1.66)    1.41 (1.05-1.82)

No net is over 300 um, since placement repair cuts wires at 200 um. Three things make the long nets slower than their estimate:

- Capacitance per um. On nets over 30 um the extraction reads 0.20 fF (0.15 to 0.23) per um of routed wire, against the estimate's 0.173 and 0.18 from the platform's layer figures for the layers that the routes use (M2 18.7%, M3 17.5%, M4 28.3%, M5 12.2%, M6 21.9%, M7 1.5% of their length). The band's dense routing adds coupling that the platform's figures leave out. Resistance per um is close: 28.1 ohm (18.0 to 43.7) extracted against the estimate's 32.3, since the long routes run mostly on M4 and M6.
- Detours. Of the long nets, those with pins on both sides of a macro (3,469: 3,384 across one of the inner window SRAMs 1 and 2, 85 across the tracker's register file alone) route 1.45 times their estimate (1.01 to 2.05) and extract 1.78 times its capacitance. The other 14,223 route 1.01 times it (1.00 to 1.28). By region of the net's centre, the band's middle between the pairs reads 1.13 (1.01 to 1.72, 4,691 nets) and nets over the SRAMs 1.28 (1.00 to 2.14, 2,889 nets); the corridor, the pair columns and the band's sides read 1.00 to 1.01. The 5,678 nets routed more than 1.3 times their estimate carry 259,147 um of the routes' 2,089,181 um, against 1,769,960 um estimated in all.
- Clock trunks. Over 30 um, the 115 trunks across a macro route 1.72 times their estimate (1.11 to 3.04), the other 276 1.02 times. Per routed um the trunks extract 0.21 fF and 25.5 ohm against the M5 setting's 0.172 fF and 19.3 ohm, since 36% of their length is on M4. The leaves stay close to their estimate over 30 um (1.02 to 1.06 routed, 1.13 to 1.27 in capacitance), and 19 of them route over 1.3 times it.

Fit
---

Median per um of the estimate's length over nets above 30 um, so that the fit takes in the routes' ordinary detour; the vias that the estimator adds at each pin stay as they are. R in kohm/um and C in fF/um, as ``set_wire_rc`` takes them:

::

    nets           target         R       C        (length-weighted mean)   platform (clock stage)
    signal         extraction     0.0314  0.2119   (0.0329  0.2423)         0.0323  0.1733
    signal         global route   0.0361  0.1895   (0.0361  0.2161)
    clock trunk    extraction     0.0230  0.2407   (0.0292  0.2840)         0.0193  0.1716 (M5)
    clock trunk    global route   0.0272  0.2043   (0.0327  0.2585)

The mean weighted by length is pulled up by the detoured nets. With the fit to extraction (median), extraction over the estimate:

::

    length (um)   signal C            signal R            within 10% in C   clock trunk C
    0-10          0.84 (0.58-1.08)    1.71 (1.22-2.16)    27.8%             0.82 (0.60-0.98)
    10-30         0.94 (0.75-1.12)    1.45 (0.94-1.91)    49.2%             0.90 (0.65-1.01)
    30-100        0.95 (0.69-1.36)    0.99 (0.60-1.62)    33.5%             1.01 (0.67-2.16)
    100-300       1.39 (0.99-1.79)    1.09 (0.63-1.70)    12.5%             0.82 (0.71-1.38)

The typical long net then matches, but the spread stays wide: from coupling that changes with the neighbours (0.15 to 0.23 fF/um) and from the detours, which no single per-um figure can follow. The clock leaves, on the signal figures, come to 0.92 (30 to 100 um) and 1.04 (100 to 300 um).

Effect on the clock stage
-------------------------

top_route_6's clock-stage database timed with the fitted values in place of the platform's (``set_wire_rc`` after the platform's file, as the flow change below does), and with mixed parasitics that show what the fit still misses:

::

    parasitics on 4_clock.odb                               setup WNS    TNS          hold
    platform signal RC, clock on M5 (the flow)              -9.7 ps      -0.02 ns     -27.0 ps
    fit to extraction, median (proposed)                    -95.7 ps     -14.86 ns    -41.2 ps
    fit to extraction, length-weighted                      -193.6 ps    -58.29 ns    -64.0 ps
    fit to global route, median                             -67.4 ps     -3.57 ns     -38.4 ps
    fit to global route, length-weighted                    -133.0 ps    -28.92 ns    -68.8 ps
    proposed, nets across a macro x1.45 (their median)      -253.1 ps    -41.06 ns    -94.4 ps
    proposed, global route's for the 3,587 nets across      -510.4 ps    -105.39 ns   -197.6 ps
    proposed, global route's for the 5,678 nets over 1.3x   -513.8 ps    -135.94 ns   -180.1 ps
    global route (5_1_grt.odb)                              -512.3 ps    -118.29 ns   -195.0 ps
    extraction (5_2_route.odb)                              -795.7 ps    -164.03 ns   -166.0 ps

    placement (3_place.odb): -3.1 ps and -0.01 ns on the platform's RC, -89.5 ps and -12.29 ns fitted

The global route's 20 worst paths, each timed through the same pins (means in ps):

::

    parasitics                            slack    data path   of it wires   capture - launch clock
    platform RC (the flow)                +21.0    938.0       137.0         -130.1
    fit to extraction, median             -58.1    1007.2      150.6         -142.0
    fit, nets across a macro x1.45        -101.9   1064.6      184.0         -128.2
    fit, global route's across a macro    -357.7   1313.5      358.6         -135.5
    fit, global route's over 1.3x         -408.8   1313.4      356.7         -186.6
    global route                          -403.9   1304.0      379.1         -188.3
    extraction                            -500.7   1400.5      439.1         -186.0

Of the 277 net stages (driver and wire) on these paths, the fitted estimate gives a median of 1.02 times the global route's, but the lowest tenth reads under 0.45 of it: those are the detoured nets. On path 1 (``pick_slot[2]`` to ``u_steer.taken_successor[0]``), net ``_48494_`` is estimated at 59 um and 10.3 fF, routes 240 um and reads 41.1 fF on the global route and 51.0 fF extracted, and its stage takes 88 ps on the estimate and 328 ps on the global route; the net of ``pick_slot[2]`` itself is estimated at 64 um and routes 196 um.

The fit does not make the clock stage predict the global route within 10%: it reads -95.7 ps against -512.3 ps (19%) and -14.9 ns against -118.3 ns of TNS. Nearly all the rest is in the nets across the window SRAMs. With the global route's parasitics for the 3,587 nets whose pins stand on both sides of a macro, and the fitted estimate for every other net, the clock stage reads -510.4 ps (within 0.4% of the global route) and the 20 paths' data delay within 1%; the 5,678 nets routed over 1.3 times their estimate, clock nets among them, also bring the clock skew within 2 ps. Which nets cross an SRAM is known at placement, but how far each detours depends on the congestion over the SRAMs. Scaled by their median detour (1.45) they give -253.1 ps, half the global route's figure, but only 44 of the 346 ps that the 20 worst paths lose between the fitted estimate and the global route: those paths run through the nets that detour most (2 to 4 times, and wire delay goes as the square of the length). Of those 346 ps, 297 are data delay and 46 clock skew, and the skew comes from the 143 clock nets routed over 1.3 times their estimate, 79 of them trunks across an SRAM, which the estimate cannot see.

The lane
--------

The lane (lane_route_8's 4_clock.odb against its 6_final.spef, on lane_route_8's build) detours little: its long signal nets route 1.02 times their estimate (1.00 to 1.34), those across an SRAM also 1.02 (0.99 to 1.69). Its capacitance per um is low in the same way (0.19 fF/um of routed wire), and its trunks hold to the M5 figures within 7%:

::

    lane fit, median over 30 um   signal R 0.0303 C 0.1970    clock trunk R 0.0206 C 0.1813
    after the fit, 30-100 um      signal C 1.00 (0.78-1.36), R 1.04 (0.50-1.62); trunk C 1.02, R 1.00

    4_clock.odb                   setup WNS   TNS        extraction's 20 worst paths: slack, data
    platform RC, clock on M5      +22.2 ps    0          +33.8 ps   1013.6 ps
    lane fit                      -7.2 ps     -0.07 ns   +2.4 ps    1045.3 ps
    global route (5_1_grt.odb)    +23.3 ps    0          +30.0 ps   1018.1 ps
    extraction (6_final.spef)     +0.9 ps     0          +7.1 ps    1041.4 ps

With the fit, the lane's clock stage predicts its extraction within 5 ps on the worst paths and the data delay within 0.4%, where the platform's RC reads 27 ps optimistic, as its global route does. The lane's 25 ps setup margin covers that difference now. The lane's 4_clock.odb reads +22.2 ps in these sessions against +20.6 ps in its stage's report.

Proposed change
---------------

A block may set the estimate's per-um wire RC in its setup (``wire_rc_signal``, ``wire_rc_clock``), which every stage applies after the platform's file when it loads a database, and the lane's views from its placed and clock-stage databases too. The clock stage keeps ``set_wire_rc -clock -layer M5`` only for a block without its own clock figures. The top takes the median fit to extraction: ``wire_rc_signal {0.0314 0.2119}`` and ``wire_rc_clock {0.0230 0.2407}``, for placement, the clock stage (tree builder, repair and reports) and the repair stages that estimate from placement. The global route and the later stages read their own parasitics and are not changed. The length-weighted values would put the mean detour on every net and over-read most straight nets by 15 to 20%, which would make repair buffer nets that route straight. The lane is left on the platform's figures: it is signed off, its estimate and its global route agree, and the 25 ps margin covers its extraction. When the lane is built again, ``wire_rc_signal {0.0303 0.1970}`` would let that margin come down.

The flow took the two settings into ``flow/lib/openroad.tcl`` and ``flow/lib/clock.tcl`` (not into the lane's views).

Built through global route on the restructured top (run top_grt_4), the fitted values read the clock stage at -34.1 ps and the global route at -278.9 ps with 115 overflow and 92,261 cells, against +9.2 ps, -258.7 ps, 145 and 88,251 with the platform's figures: the estimate still stood 245 ps above the global route, against 268 ps. The top's setup therefore sets no figures and keeps the platform's, and the target of a prediction within about 10% stays missed.

Not checked
-----------

- The prediction at placement has ideal clocks and cannot be set against the global route; only its own figures are given.
- The fit is from one build's extraction (OpenRCX with the platform's rules) at the slow corner's wire figures; the estimate has one figure for all corners.
- The detours are the floorplan's: nets with pins on both sides of a window SRAM have only M5 to M7 over it, with M6 the one horizontal layer (run top_grt_1). Keeping those nets off the SRAMs, or estimating them with their detour (for example from a SPEF scaled per net, as ``merge --scale`` does here), was not tried in the flow.
