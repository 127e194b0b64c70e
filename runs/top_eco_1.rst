Top ECO 1: repair on the routed top and a detailed route of the changed nets (stopped)
=====================================================================================

A stage of its own (``flow/lib/route_eco.tcl``, ``make top-route-repair``) loads a routed database, reads its extraction from a session of its own (extraction drops the router's patches from the database that it runs on), repairs slew and hold on the extracted wires, legalises only the new and resized cells with every other cell locked, removes the wires of each net whose pins changed or whose cells were resized or moved, routes those nets again incrementally, and runs the detailed route on the result. It ran on top_route_1's routed database (``5_2_route.odb``, 22 violations left) and its extraction, in a folder of its own, at three threads, with the lane views of lane_route_7.

::

    extracted, before repair    -383.6 ps setup (TNS -172.8 ns with scan enable free), -132.0 ps hold, 89,770 cells
    repair_design               1,394 slew misses: 1,067 buffers in 1,377 nets, 268 cells resized
    repair_timing -hold         3,161 endpoints: 7,655 hold buffers, hold +10.0 ps on the placement
                                estimates of the changed nets
    legalisation                10,653 cells moved, at most 30.2 um, HPWL +1%
    changed                     10,841 cells, 18,134 nets to route again (7,748 wires removed)

    incremental global route    first try: still in its congestion iterations after about 50 min
                                (the router's default of 50), stopped; second try with 2
                                iterations: ended with congestion
    detailed route              pin access about 20 min; first iteration 122 violations at 10%,
                                19,219 at 20%, 21,146 at 30%, 21,192 at 40% (28 min 47 s), then
                                stopped with DRT-1231: "Pin u_reorder.entry[2150]$_DFF_P_/SE does
                                not have access point"

The incremental route was still in its congestion iterations after about 50 minutes, so the stage bounds them (``eco_congestion_iterations 2`` in the top's setup). The detailed route treated the 18,134 changed nets as a new route through the congested middle: at 40% of its first iteration it had as many violations as top_route_1's own first iteration at its end (37,874), so at this size an ECO with thousands of hold buffers costs about as much as a new detailed route. The stop on DRT-1231 names a scan-enable pin; whether its net was among the changed ones was not checked, and the cure that is known for it (removing that net's wires too and routing again) was not tried.

No later stage reads this stage: the top's threshold ECO still starts from the detailed route. Not done here: the retry after DRT-1231, and the same stage on a build whose clock tree needs fewer hold buffers.
