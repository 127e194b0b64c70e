Columba-SRM integration notes
=============================

``srm_top`` is a hard block of 710.75 x 284.04 um (201,881 um2, run top_route_6) in ASAP7, routed on M1 to M7. It holds the shared logic, five SRAM macros and four placed instances of the hardened lane ``srm_lane`` (169.45 x 124.74 um, routed on M1 to M6). What the block does at its ports is in the interface note, and its floorplan and clocking in the specification. These notes give what the chip needs to place, clock, supply, test and time the block, and where each figure comes from.

The block is not signed off. The lane passes sign-off at this revision (run lane_route_11). The top's best routed build is top_route_6, which misses setup, hold, IR drop and several electrical and clock limits (misses and estimates, below). Where the top has no signed-off figure, the figure given here is top_route_6's.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
     - relation
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - the chip's core clock, on which the transport engine, the host DMA engine and the packet engine exchange data with the block
     - asynchronous to ``reg_clk``
   * - ``reg_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - the host's register bus clock
     - asynchronous to ``clk``

Each clock is defined on its own port. Nothing inside the block generates or divides a clock, so every port is timed on the clock of its row in the port table. Setup uncertainty is 33 ps and hold 8 ps in both modes. The two clocks meet only in the register port bridge, whose crossings are internal to the block.

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The chip's tree must therefore reach the ``clk`` pin earlier than its neighbours' registers by the block's mean latency, so that both sides see the same edge. The latencies are:

.. list-table:: Clock latency from the pin (ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - ``clk`` to the top's registers, mean
     - 796.0
     - 588.5
     - 471.1
     - top_route_6, sign-off
   * - ``reg_clk`` to the register port bridge, mean
     - 206.5
     - 157.2
     - 130.0
     - top_route_6, sign-off
   * - lane ``clk`` pin to the lane's registers, least to greatest, in the signed-off lane's routed Liberty
     - 212.8 to 318.5
     - 167.7 to 247.7
     - 137.9 to 210.3
     - lane_route_10

The lane figures are the rising edge's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the lane's Liberty views. The chip sees only the top's pins, and the top's tree balances the four lane pins against its own registers. top_route_6 was built on the lane's clock-stage views, whose tree is about 48 ps slower than the routed lane's, so at sign-off the lanes' registers are clocked about 48 ps early against the top's (run top_route_6, the lane's insertion delay). The registers on the top's port paths spread 143.4 ps at SS against the 55.6 ps allowed (run top_route_6), so the mean latency above is not yet a tight figure for every port.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized inside by two plain flops on its own clock and then acts synchronously, so its clock must run through the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - inside
     - ports held quiet
   * - ``rst_n``
     - 16 ``clk`` cycles
     - two-flop synchronizer on ``clk``, then two retiming flops in the top and two in each lane, so every core flop leaves reset on the same edge
     - ``ing_tready``, ``crd_valid`` and ``egrN_tvalid`` are low from at most 5 cycles after ``rst_n`` falls until the core leaves reset, 4 to 8 cycles after ``rst_n`` rises. ``reg_ack`` stays low until a request has been performed after the reset
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - two-flop synchronizer on ``reg_clk``, the register port bridge only
     - ``reg_ack`` is low from at most 3 ``reg_clk`` cycles after ``reg_rst_n`` falls until at least 2 after it rises

The lengths and the quiet ports are the interface note's (resets), with what each reset alone does. After a core reset each lane clears its run table in a 128-cycle sweep, during which link and register accesses wait (specification, run table). A register request made during a core reset waits and is performed after it. The pass-through bus is not reset and keeps its two-cycle delay through either reset.

In the functional mode each reset pin is bounded by ``set_max_delay`` of 1,111 ps to its synchronizer's first stage and has no hold check. With ``test_mode`` high the pins bypass the synchronizers and drive every reset directly. The shift mode bounds them by one shift period (10 ns) to every register they reach.

Note that top_route_6 is built from RTL older than the register port bridge fix of the specification (register bridge and registers). In that netlist a request that the host drops during a register port reset, while a lane write still waits, lets the next access start, and the lane write is then lost. This revision's RTL has the fix, and no routed build of it exists yet.

Ports
-----

Every input is timed as driven by ``BUFx4_ASAP7_75t_L`` and every output as loading 5 fF. Budgets are the external delay at the pin, counted from the mean clock arrival at the block's registers, in both modes unless the row says otherwise. Every minimum delay is 0 ps. Signal pins on the north and south edges are M5 at a 0.096 um pitch. Positions are those of top_route_6, whose pins the floorplan script places by query, so a later build places them the same way.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - edge and position (um)
     - input budget
     - output budget
   * - ingress
     - ``ing_tdata[511:0]``, ``ing_tuser[36:0]``, ``ing_tlast``, ``ing_tvalid`` in, ``ing_tready`` out
     - ``clk``
     - north, centred, x 328.9 to 381.8
     - 450 ps
     - 450 ps
   * - clock and core reset
     - ``clk``, ``rst_n``
     - 
     - north, x 383.8 to 383.9
     - asynchronous (``rst_n``)
     - 
   * - credit return
     - ``crd_data[31:0]``, ``crd_valid`` out, ``crd_ready`` in
     - ``clk``
     - north, x 386.2 to 389.3
     - 450 ps
     - 450 ps
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]`` in, ``reg_ack``, ``reg_rdata[31:0]`` out
     - ``reg_clk``
     - north, x 391.4 to 399.1, with ``reg_clk`` and ``reg_rst_n`` among them
     - 4 ns
     - 4 ns
   * - egress, N = 0 to 3
     - ``egrN_tdata[127:0]``, ``egrN_tlast``, ``egrN_tvalid`` out, ``egrN_tready`` in
     - ``clk``
     - south, under lane N: x 82.7 to 95.2, 260.3 to 272.8, 437.8 to 450.3, 615.4 to 627.9
     - 550 ps
     - 550 ps
   * - pass-through
     - ``ptx_in_data[511:0]``, ``ptx_in_side[23:0]`` in, ``ptx_out_data[511:0]``, ``ptx_out_side[23:0]`` out
     - ``clk``
     - in on the west edge, out on the east edge, y 128.5 to 162.7, bits on M4 (0.096 pitch) and M6 (0.128 pitch) in turn
     - 400 ps
     - 400 ps
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[24:0]`` in, ``scan_out[24:0]`` out
     - ``clk``, chain 24 on ``reg_clk``
     - north, ``scan_en`` and ``test_mode`` at x 21.0, each chain's ends above its end registers
     - chain ends: shift 3 ns, func 450 ps (chains 0 to 23) and 4 ns (chain 24)
     - the same

The pass-through bus is a pure delay of exactly two ``clk`` cycles without flow control, and its two register stages are the two that the neighbours allow inside the outline. The register port is a four-phase handshake: the host must hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from raising ``reg_req`` until it sees ``reg_ack``. They may change on the edge that raises ``reg_req``, since the block takes them into ``reg_clk`` registers one edge later, within their 4 ns budget, and passes them to ``clk`` behind the request's synchronizer. ``egrN_tdata`` has no defined value while ``egrN_tvalid`` is low. ``scan_en`` and ``test_mode`` are held constant in each mode by case analysis, so they have no budget.

Supplies
--------

The supply pins are M7 straps across the whole height of the die (y 1.07 to 282.97 um), 0.544 um wide at a pitch of 5.4 um, VDD and VSS in turn: 131 VDD and 132 VSS straps in top_route_6. The corrected grid of run top_grid_1 has 132 of each, 2.0 um west of top_route_6's. The block uses every layer up to M7 for signals and supplies, so chip wiring over it must stay on M8 and M9. Timing is signed off at 0.63 V (SS) and 0.77 V (FF), and power and IR drop are analysed at 0.7 V.

The block takes 245.1 mW at TT on the sustained workload's activity, with each lane at its own sign-off figure of 37.65 mW and the SRAMs at the assumed powers listed under SRAMs below (runs top_route_6 and lane_eco_1). Because the SRAM powers are assumed, this is an estimate.

.. list-table:: Static IR drop per rail, fed at every M7 strap at 0.7 V
   :header-rows: 1

   * - level
     - share of the 2%
     - VDD
     - VSS
     - run
   * - lane
     - 1.0%
     - 0.49%
     - 0.47%
     - lane_eco_1; lane_route_10 reads 0.48% on its worse rail
   * - top, last routed build
     - 1.0%
     - 0.90%
     - 2.21%, missed
     - top_route_6
   * - top, corrected grid on top_route_6's placement
     - 1.0%
     - 0.89%, estimate
     - 0.91%, estimate
     - top_grid_1
   * - chip
     - none
     - 
     - 
     - 

The block's limit of 2% per rail is shared out between its own two levels (specification, power grid), and every analysis takes an ideal supply at the M7 straps. None of it is left to the chip: the drop in the chip's grid up to the straps adds to the block's and must come from the chip's own budget. With the corrected grid the two levels would add to about 1.38% on each rail (lane_route_8 and top_grid_1), but that figure is an estimate on a grid that has not been routed, and the block keeps its 2% until the top is signed off.

Test
----

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``reg_clk``
   * - func
     - 0
     - 0
     - 1.111 ns
     - 10 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns

``scan_en`` selects the scan input of every scan flop and enables every clock gate (ICGx1 behind ``srm_clock_gate``). ``test_mode`` bypasses both reset synchronizers. Only these two modes are constrained. Capture, with ``scan_en`` low and ``test_mode`` high, is not a timed mode of this block.

The scan flops are SDFHx1, whose only output is QN, so each flop inverts and a chain of odd length inverts. Every chain stays in one clock domain, so none has a lockup latch. The lengths below are those of top_route_6's final netlist and lane_route_8's, which the scan shift simulation shifted through every chain (run top_route_6, 4,150 cycles for the top).

.. list-table:: Scan chains
   :header-rows: 1

   * - chains (bits of ``scan_in`` and ``scan_out``)
     - clock
     - flops
     - length
     - polarity
   * - 0 to 15, lane n on 4n to 4n + 3
     - ``clk``
     - the lane's own
     - 1,842 on chains 1, 5, 9 and 13, 1,841 on the others
     - 1,841 inverts, 1,842 does not
   * - 16 to 23
     - ``clk``
     - the top's core
     - 2,067 on chain 19, 2,066 on the others
     - 2,067 inverts, 2,066 does not
   * - 24
     - ``reg_clk``
     - the register port bridge
     - 37
     - inverts

A synchronizer's first stage never ends a chain. Chain 24 must shift on ``reg_clk`` and the others on ``clk``.

Views
-----

``make handoff`` collects each level's views into a folder of its own, ``build/handoff/srm_top`` and ``build/handoff/srm_lane``, with ``_eco`` folders for the functional change revision once its routed databases exist. Each folder has a manifest of its files with their sizes and SHA-256 sums.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``6_final.gds``
     - the routed DEF streamed with the cells' layouts. The SRAM macros stay empty cells, because the platform ships no layout for them. The top's layout holds the routed lane's
   * - abstract
     - ``<level>.lef``
     - ``write_abstract_lef`` on the routed database
   * - timing model
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - ``write_timing_model`` on the routed database with its SPEF, in the functional mode, one OpenROAD session a corner (with both corners loaded the fast model took the slow clock-to-output). The constraints are read without ``set_driving_cell``, which the model would otherwise count into every input arc
   * - netlist
     - ``6_final.v``
     - written after fill, without tap and filler cells. The top's netlist instantiates ``srm_lane`` as a block, whose netlist is in the lane's folder
   * - parasitics
     - ``6_final.spef``
     - one extraction with the platform's rules. ASAP7 has a single rule set, so the same SPEF stands for every corner
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode. The committed files take the budgets' reference register from the sign-off command's ``at_mean_arrival``, so the chip should read the files as the hand-off writes them
   * - sign-off
     - ``report.json``, the level's rows of ``runs/signoff.csv``
     - the sign-off command's report of the level's last run

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), as the lane's Liberty headers give them. Setup and hold are checked at all three with 5% OCV on cells and nets, and every corner reads the same parasitics.

.. list-table:: Builds that the views come from
   :header-rows: 1

   * - level
     - build
     - RTL
     - state
   * - ``srm_lane``
     - lane_route_10
     - commit 3720f98's lane RTL, before the discard count repair
     - SIGNOFF PASS
   * - ``srm_lane``, this revision
     - lane_route_11, the second build
     - this revision
     - SIGNOFF PASS
   * - ``srm_top``
     - top_route_6
     - commit 3720f98, before the register port bridge fix and the restructure for the routed period
     - not signed off
   * - ``srm_top``, this revision
     - top_grt_13, global route only
     - this revision's
     - no views

The restructured top kept every output port's trace cycle-identical to the first reference RTL on the workload and tie-heavy runs (run trace_handoff). The repairs of five defects at the ports move ``reg_ack`` by one ``reg_clk`` cycle and drop two repeat grant words on those runs, so the reference is now the first RTL with the repairs (runs, trace reference). The functional change revision with its field never written matches the base revision cycle by cycle.

SRAMs
-----

Every SRAM is one of the platform's abstract models, behind a wrapper of the block. Each has a single Liberty view at TT (0.7 V, 25 C), which every corner reads, and no layout. The constraints therefore derate their cell delays by 10% early and late (0.90 and 1.10) in place of the 5% of other cells.

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count
     - assumed power
   * - ``fakeram7_256x256``
     - reorder window
     - 4 in the top
     - 5.5 mW
   * - ``fakeregfile_64x64``
     - sequence tracker
     - 1 in the top
     - 1.5 mW
   * - ``fakeram_256x128``
     - lane staging
     - 4 in each lane, 16 in all
     - 3.0 mW
   * - ``fakeram7_128x64``
     - lane run descriptors
     - 1 in each lane, 4 in all
     - 1.2 mW

Every timing figure on a path through an SRAM, and every power and IR figure, rests on these models and is an estimate. The chip must replace them with real memories of the same pins, whose timing must lie within the derated views.

Misses and estimates
--------------------

Each sign-off miss stands in ``signoff/pending`` with its figure. The top's figures are its last routed build's.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - figure
     - run
   * - top
     - setup
     - -549.0 ps at SS (607 of 35,881 endpoints), -200.9 ps at TT, -35.0 ps at FF at window SRAM 3's output (an estimate, typical SRAM view)
     - top_route_6
   * - top
     - hold
     - -106.9 ps at SS, -116.5 ps at TT, -122.1 ps at FF (1,918 endpoints), the same in the shift mode
     - top_route_6
   * - top
     - setup and congestion, this revision's RTL
     - -258.7 ps and 145 overflow at global route, about 260 ps of hold on the global route's clock skew
     - top_grt_4
   * - top
     - timing across the lane boundary
     - hold -73.8 ps at SS from lane 0's ``cfg_rdata[2]`` into the top, -15.5 ps at FF out of the lanes and -13.9 ps into them
     - top_route_6
   * - top
     - clocks
     - port register spread 143.4 ps at SS against 55.6; 608 of 16,566 register clock pins over the 60 ps clock slew at TT, up to 164.9 ps
     - top_route_6
   * - top
     - electrical
     - 3,080 pins over the 320 ps slew limit at SS, up to 1.444 ns; 3 outputs over their capacitance limit, up to 51.52 fF against 46.08
     - top_route_6
   * - top
     - IR drop
     - VSS 2.21% against 1.0%; 0.91% estimated with the corrected grid
     - top_route_6, top_grid_1
   * - top
     - routing
     - 1 M2 spacing between window SRAM 1 and its ``rdata[238]`` pin wire
     - top_route_6
   * - top
     - size
     - 58,884 logic cells against 48,000 (the planned size corrected in the specification, sizing)
     - top_grt_4
   * - functional change
     - the lane's change on its routed database
     - the layout stage places the patch (96 cells against 200, none of the base moved) and passes equiv, rtl, frozen and goals placed, but setup misses by 47.1 ps on the placement estimate and the incremental route, which reroutes the whole lane, has not been carried through
     - lane_change_4

The top's placement estimate does not predict the global route's detours across the inner window SRAMs (runs top_calibration_1 and top_grt_4), so figures before routing are weak guides to the routed top. The README lists the same open items.

Not yet available
-----------------

- The top's sign-off. Its last full run, on top_route_6, ended SIGNOFF FAIL on lvs and record alone, both on pending rows since removed, and open on size, routing, ir, slack, clocks and electrical.
- Any routed build of this revision's top, and with it a top whose netlist has the register port bridge fix. top_route_6's views are the only routed views of the top.
- The top's LEF, Liberty and hand-off SDC, which no recorded run has written yet.
- The functional change revision's views. Its RTL passes its bench (README, status), and the lane's part is a netlist patch of 92 cells proved equal to the change's synthesis, which its layout stage places on the routed lane (run lane_change_4). That stage's route of the changed nets has not been carried through and the top's part is not written, so neither level has a routed database of the change.
- Real SRAM views and layouts, which the platform does not ship.
