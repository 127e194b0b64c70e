Lane change 1: the abandon field as a patch of the routed lane
=============================================================

We synthesised the change revision's lane (the base sources with eco/rtl.patch applied) with the flow's own synthesis script, and compared it with the base revision's synthesised lane (lane_route_8, whose ``1_synth.v`` our synthesis of the base reproduced to the byte):

::

    make lane-change-patch FLOW_BUILD=/var/cache/columba-ecophys ECO_TREE=/var/cache/columba-ecophys/eco/tree

The comparison (``scripts/functional_eco.py``) pairs registers by name, then by next-state function, simulates every net of both netlists on 4,096 random patterns of the shared registers, macros and inputs, and copies the change netlist's logic behind each register, clock gate, macro pin or output whose function differs, back to the nets that the base already has:

::

    functional_eco: 8286 of 8306 leaves paired (19 by function), 20 new registers, 11 removed
    functional_eco: 8306 cells copied, 0 nets redriven, 3146 pins reconnected, 0 points differ

The patch is correct in simulation but about 40 times too large. The change's tree hold and rebuild enter the loser tree's step and start, and its way clear enters the run ends, and each of these reaches every register that they enable. The redrive search below found no base net that carries them alone, so the copy takes a new input gate for each of 3,146 register inputs, with the cones behind them.

We tried redriving one base net at a time (moving its loads to a copied net whose value is the base net's when the new registers are at reset). The widest such nets reached 2 to 18 of the differing registers, and taken greedily they broke more points than they mended, so the search is off.

=====================================================  =====  ==========================================
figure                                                 limit  patch by register cones
=====================================================  =====  ==========================================
cells added                                            200    8,306 copied and 20 registers (9 new)
register inputs whose function changes                        3,146
points that differ after the patch (random patterns)   0      0
=====================================================  =====  ==========================================

Not run: the layout stage (``flow/lib/functional_eco.tcl``), placement, incremental route, extraction, timing, the scan shift simulation and the sign-off checks frozen, equiv and structure, since the patch is over the cell limit before any layout. ``signoff validate signoff/srm_lane_eco.toml`` passes. The pairing by function can take a new register for a base register whose next state is zero while the new registers are at reset (the change's ``abandon_discard`` was so paired), which the equivalence check would have to accept as a renamed register.

The patch can only meet the limit if the change's control signals are one net each in the base netlist. That needs the base lane synthesised again with those nets kept (a new base netlist, placement and route), or a patch written by hand at the tree's step and start and the run ends, about 40 cells as the plan estimates.
