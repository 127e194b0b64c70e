Lane change 4: the abandon change on the routed lane
====================================================

The lane's patch applied to the base lane's routed database of run lane_route_11 (``build/srm_lane/6_final.odb``, its SPEF and synthesis), which the stage reads and never writes, with the change revision's lane written to ``build/srm_lane_eco``. Make was given ``-o`` for the base build's files, whose scripts are newer than the copied databases:

::

    make lane-change-patch
    make lane-change-layout                        (stopped in detailed routing)
    ECO_ROUTE=0 ... flow/lib/functional_eco.tcl    (the placed change)
    cd build/eco/tree && signoff run signoff/srm_lane_eco.toml -j 4 -D tree=. -D build=../../eco_placed \
      --only equiv,rtl,structure,crossings,frozen,goals,placement
    make scan-sim-lane CHECK_BUILD=build/eco_placed STAGE=6_final

``flow/lib/functional_eco.tcl`` removes the fill, applies ``patch.txt`` of ``make lane-change-patch``, places the new cells, repairs them, legalises them with every base cell locked, removes the wires of the nets whose pins changed and routes those nets again (``global_route -start_incremental`` and ``-end_incremental``, then ``detailed_route``). The base's threshold ECO then runs on the extracted wires without its clock buffer step, and the final stage fills and writes the outputs. Every stage ran at four threads.

Finding the patch points
------------------------

The flow keeps the synthesised netlist's instance and net names, so every one of the 54 base nets that the patch reads is on the routed database under its own name, and each that a cell drives has the same driving pin. Buffers that repair and hold fixing added stand between some drivers and their loads, and repair had swapped the A and B pins of ``_28230_``, so a reconnected pin is found by the base net that it leaves, traced back through buffers to its driving cell. The patch now names that net on each reconnection. ``cfg_valid`` is read behind one of its own buffers, and ``cfg_wdata[15]``, which the base leaves unread, gets a port buffer of its own (``eco_input_cfg_wdata15``).

Each new register takes the clock leaf of the nearest register of its gate group (the ungated ``clk``, as the change's synthesis clocks it) and goes into that register's scan chain just ahead of it, with its scan enable:

::

    u_regs.request_abandon   clknet_leaf_60_clk_regs   ahead of u_regs.request_addr[2]
    u_regs.pending[0 to 5]   clknet_leaf_68_clk_regs   ahead of u_runs.emitted[22] and [54]
    u_regs.rebuild           clknet_leaf_73_clk_regs   ahead of u_runs.end_pending[5]
    u_regs.abandon_discard   clknet_leaf_74_clk_regs   ahead of refill_addr[16]

Timing of the change
--------------------

With the patch of run lane_change_3 placed and the base nets on their extracted wires, setup read -177.3 ps (100.7 ns in all). Two paths of the change's RTL cause it, not the placement:

::

    feed_tag (in) ... _48168_/Y (OR5x1, guard or tag_busy)   1141.2
      eco_pass_start_n/Y (AO21x1)                             1182.5
      eco_tree_start/Y (NAND2x1, 28 loads)                    1287.6
      ... u_regs.u_block_gate.u_icg/ENA                       1377.5   required 1200.2   -177.3

    u_tree.entry_onehot[4] ... _44800_/Y (NAND2x1, ~pop)       668.9
      eco_effect4/Y (OA211x2)                                  723.8
      eco_load4/Y ... u_heads.g_way[5].u_head_gate.u_icg/ENA  1286.2   required 1170.5   -115.7

The pass start waited on ``tag_busy`` in its own cycle, and ``tag_busy`` reads ``feed_valid`` and ``feed_tag`` at the lane's pins, whose budget leaves 555 ps of the period. The effect read ``run_done``, the pop of the same cycle, which comes from the tree's winner register through its fanout. Both fixes are in the change's RTL patch (specification, abandon; design review, rows E2 and E4):

- ``abandon_discard`` holds while ``guard`` or ``tag_busy`` is set, as ``aborting`` does for an abort, and the pass start reads the register. A pass starts one cycle after the discard ends.
- The effect reads registers only. An abandon in the cycle that pops the run's last record lets the run complete and rebuilds the tree, which row E2 had avoided.

The change's bench passes on the new RTL at both levels (``make eco-test``, the lane's 14 of 14 items in 630 s, the top's 16 of 16 in 677 s). The patch follows it. A ready term per way, without the abort, feeds the out flags, the clears, the refill loads and the step, and the abort, which arrives last, joins the clears in one OA21. Way 2's refill load reads the clear's own net, so its two load cells went:

::

    netlist_patch: 8225 points compared, 0 differ on 32768 weighted random patterns
    netlist_patch: cec: Networks are equivalent.  Time =    35.37 sec
    netlist_patch: 92 cells added (9 registers), 175 pins reconnected, 16 base cells left without a load, 0 points differ, proved equal

Placed, the change then read -90.9 ps with the first fix alone and -47.1 ps with both and the new patch. The rest lies on head buffer enables behind the abort (``u_regs.abort`` at 555 ps, the new refill load of way 4, then ``eco_head_load5`` ahead of the head gate of way 5).

Placed change
-------------

The stage places each new cell at the mean of the cells that it connects, base cells standing still, repairs only the new cells and nets (``repair_design`` put 3 buffers on ``eco_tree_start_net``, whose NAND2 drives 28 loads), and legalises them with every base cell locked:

::

    [INFO FLW-0092] Patch: 93 cells, 9 of them registers, 1 port buffers, 175 pins reconnected (1 found on a swapped pin).
    [INFO FLW-0096] 96 cells added (3 renamed from repair), 0 base cells moved.
    [INFO FLW-0097] 193 nets to route again (96 wires removed).

One hold miss is left. The new path from the ``cfg_wdata[15]`` pin through its port buffer into ``request_abandon`` reads -9.5 ps at FF, since that register's leaf clocks it 17.6 ps after the port budget's reference register:

::

    cfg_wdata[15] (in)                       157.6
    eco_input_cfg_wdata15/Y (BUFx2)          167.3
    eco_request_abandon_next/Y (AO22x1)      178.1   required 187.5   -9.5

The stage's hold repair reports no miss (``RSZ-0033``), with the base held, in trials with every net free and after legalisation. The same ``repair_timing -hold -hold_margin 2`` in a session of its own on the saved placed change, with the same cells barred, finds this endpoint, inserts one buffer and reads +4.8 ps, the base's own figure. The stage's session also holds the incremental global route open, which the other does not, and the cause is not found.

On the placed change, with the base's wires extracted and the new nets estimated, the base's threshold ECO swapped 562 cells to SLVT in one pass and took setup from -47.1 ps to +3.3 ps (-1.92 ns to 0 in all). The change revision's chain runs that ECO on its extracted wires, without the step that swaps clock buffers, since its sign-off freezes the clock tree.

Sign-off checks on the placed change, from the change tree, with ``build/eco_placed/srm_lane_eco/6_final.odb`` a link to the placed change:

::

    PASS  placement    4 of 4 items passed, 30 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  crossings    2 of 2 items passed, 129 s
    FAIL  frozen       5 of 6 items passed, 207 s
            fail listed: 2 frozen.except names that match no change: eco_*, FILLER*
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  rtl          7 of 7 items passed, 482 s
            note: not a full proof: 5 of 22970 compare points rest on 20000 random cycles
    PASS  goals        3 of 3 items passed, 0 s
    cells_added 96, cells_moved 0, cells_removed 0, cells_resized 0

The frozen check counts no new cell and no fill as a change of what it keeps, so the except list of the change's configuration now names only the nine new registers, which are new sinks of the clock tree, and frozen then passes (6 of 6, ``clock_tree: frozen.except allows 9 changes``). The scan shift simulation on the placed change's netlist passes on all four chains, chain 0 now 1,850 long and chain 1 1,842, with the nine new registers among them.

Route
-----

The stage removes the wires of the 193 changed nets, finishes the incremental global route and runs ``detailed_route`` on the lane. That route did not stay local. Track assignment took every net of the lane (173,705 vertical and 133,437 horizontal wires), and the router worked the whole die:

::

    [INFO DRT-0199]   Number of violations = 904.
    [INFO DRT-0267] cpu time = 02:52:02, elapsed time = 00:43:57, memory = 15324.03 (MB), peak = 16549.93 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 758 violations.
        elapsed time = 00:15:23, memory = 16255.47 (MB).

The first iteration cost as much processor time as the base lane's own first iteration from nothing (3 h 08 min in run lane_route_11), so at four threads the route would have taken about as long as the lane's whole detailed route, over three hours. It was stopped in its second iteration, and the change revision has no routed lane, GDS or final netlist. ``make lane-change-layout`` builds that chain as it stands. ECO_ROUTE=0 stops the stage after it saves the placed change (``5_2_functional_placed.odb``), from which the checks above and the picture were made.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - base (lane_route_11)
     - patch of lane_change_3, placed
     - this run, placed
   * - cells added
     - 200
     - 
     - 100 and 3 repair buffers
     - 96, 9 of them registers (92 of the patch, 1 port buffer, 3 repair buffers)
   * - base cells moved
     - 360
     - 
     - 0
     - 0
   * - setup at SS (ps)
     - 0
     - +8.1
     - -177.3
     - -47.1, +3.3 after the threshold ECO
   * - setup TNS (ns)
     - 
     - 0
     - -100.7
     - -1.92, 0 after the threshold ECO
   * - hold at FF (ps)
     - 0
     - +4.8
     - -9.5
     - -9.5, on the new port path (+4.8 with one hold buffer, in a session of its own)
   * - equiv, rtl, frozen, goals
     - 
     - 
     - not run
     - pass

Placed figures time the new nets on the placement estimate and the base nets on the base's extraction, whose entries for the 96 nets that lost or gained a pin are stale.

Not done: the route of the changed nets, and with it the threshold ECO on extracted wires, the final stage, the GDS and the change revision's whole sign-off run (``signoff run signoff/srm_lane_eco.toml`` from the change tree, which the rtl and bench checks need, since the design description names its RTL from the project's root). Next: keep the router local. The incremental global route gave every net a new guide, and the router then seems to have taken the whole lane as unrouted, so the changed nets should be routed against the base's own guides, or with the base's nets held as special wires while only the changed nets are routed. The hold miss on ``cfg_wdata[15]`` needs its buffer in the stage itself. After the RTL change ``make eco-trace`` passes (workload 19,148 and ties 8,230 cycles compared), as do ``make eco-four-state`` and ``make lane-change-patch-demo`` (the dropped connection differs at 1 point and is not proved). The RTL change withdraws design review row E2 and has not had a review of its own.

.. image:: pictures/lane_change_4.png
