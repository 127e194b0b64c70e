Top grid 1: the VSS rail under the window SRAMs and the M7 strap offset
=======================================================================

The sign-off command's ir check on top_route_6 passed VDD and failed VSS against the top's 1% share, on a grid that is the same for both rails:

::

    drop/VDD  pass  0.90214 % (at most 1), 6.31 mV at input521 (376.299, 282.15)
    drop/VSS  fail  2.2107 % (at most 1), 15.5 mV at wire10163 (279.126, 196.56)

The worst VSS point lies on the row boundary 2.16 um below window SRAM 1, and top_route_5 had it at the same place (2.25%). The same build's grid stage logged 69 PDN-0110 warnings on VDD, all on M6 to M7 crossings at the edges of lane 2.

Cause
-----

We read both rails' supply wiring from top_route_6's grid database (``2_floorplan.odb``) and counted vias by layer pair, by region and on every M2 rail segment. The totals hide the fault, since VSS has more M2 to M5 stacks than VDD (34,123 against 33,897). Per rail segment it shows: three VSS segments have a stretch of over 12 um with no via, and no VDD segment has one.

- The VSS rail at y = 196.56 um runs the whole width but has no via from 163.4 to 206.6, 260.6 to 303.8, 406.4 to 449.6 and 503.6 to 546.8 um, a 43.2 um gap under each window SRAM (104 vias against 132 on the rails below it).
- The VSS rails at y = 232.74 and 265.14 um, just outside the tracker register file's halo, end 18 um past their last via.

The core grid's straps stop at a macro grid's halo, and pdngen then trims them back to their last via. The window SRAMs stand on the row grid and the halo was 2.16 um, eight rows, so its south edge fell exactly on a rail, and with the rows' order that rail is VSS. An M5 strap that ends in the middle of a rail cannot hold a via there, so the straps under each SRAM were trimmed back to the rail below. The cells of the top row under the SRAM had their VSS fed over 21.6 um of M1 and M2 rail from either side, while their VDD rail, on the row's lower edge, had a via every 5.4 um. At the register file the halo's edges fall 60 nm and 20 nm from a VSS rail, too close for a via. The SRAMs' and the register file's own supply pins connect alike on both rails (654 VDD and 660 VSS M4 to M5 vias on each window SRAM, 144 and 152 on the register file), as does every lane pin (31 M6 to M7 vias on each of the 23 VDD and 23 VSS pins of every lane).

The PDN-0110 warnings are slivers. The lanes stand at a pitch of 177.552 um, no multiple of the 5.4 um M7 pitch, and the top's M6 straps between two lanes end 0.1 um short of the lane's pins. The VDD strap at x = 360.392 um overlaps those M6 strap ends west of lane 2 by 8 nm (46 warnings, each crossing reported twice), and the VDD strap at 527.792 um overlaps the east ends of lane 2's own pins by 4 nm (23 warnings). The first strap still has vias on lane 2's pins, cut to 432 nm against 544, and the second on the top's M6 straps east of the lane, cut to 436 nm. Every lane pin had its 31 vias, so the slivers cost almost nothing in drop.

Fix
---

The grid script (``flow/srm_top/pdn.tcl``, commit caf434f) now does two things:

- Each macro grid's halo is taken from the rows: its south and north edges move toward the macro to the middle of the row that they fall in, so no edge halves a rail. The window SRAMs get 2.025 um south and 1.995 um north, the register file 2.085 and 2.045 um, and 2.16 um east and west as before. The script stops if two instances of one master would need different halos.
- The M7 offset is chosen from the lanes' M6 pin ends, where the VSS and VDD strap pair lies farthest from every end. It comes out at 0 um, 0.808 um clear of every end, which puts the straps 2.0 um west of where they were.

The floorplan is unchanged.

Runs
----

The floorplan and grid stages ran from top_route_6's synthesis at two threads, on lane_route_8's routed views (``HARD_VIEWS``), whose LEF is the same file as that of the clock-stage views that top_route_6 read. The floorplan database has the same size as top_route_6's, to the byte. The grid stage logs:

::

    [INFO FLW-0023] M7 straps at offset 0.000 um, 0.808 um clear of every lane pin end.
    [INFO FLW-0025] Grid sram halo 2.16 2.025 2.16 1.995 um.
    [INFO FLW-0025] Grid regfile halo 2.16 2.085 2.16 2.045 um.
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

It has no warning at all. To estimate the drop on top_route_6's placement we removed the supply wiring and supply pins from its final database and ran the new grid script on it in a scratch folder. Then ``analyze_power_grid`` ran on each rail, on top_route_6's own final database and on the rebuilt one, with the same assumptions for all four runs: each instance's power from that build's sign-off power check, plus 5.5 mW for each window SRAM and 1.5 mW for the register file as the limits give, each lane at its own sign-off power (37.65 mW), 245.11 mW in all, 0.7 V, fed at the M7 supply pins, and the kit's layer resistances. On the old grid this reproduces the sign-off command's figures on both rails.

Results
-------

=============================================================  ========================  ==============
figure                                                         top_route_6               new grid
=============================================================  ========================  ==============
PDN-0110 warnings in the grid stage                            69                        0
M7 straps, VDD and VSS                                         131, 132                  132, 132
M6 to M7 vias, VDD and VSS                                     7,035 (69 narrow), 7,014  7,019, 7,019
M2 to M5 via stacks, VDD and VSS                               33,897, 34,123            33,897, 34,157
vias on the VSS rail at y = 196.56 um                          104                       132
rail segments unfed over 12 um, VDD and VSS                    0, 3                      0, 0
M2 to M5 stacks in the 12 um below window SRAM 1, VDD and VSS   156, 149                  156, 156
static drop on VDD (estimate)                                  0.90%, 6.31 mV            0.89%, 6.21 mV
static drop on VSS (estimate)                                  2.21%, 15.47 mV           0.91%, 6.35 mV
VSS drop at (279.126, 196.56) um                               15.47 mV                  1.20 mV
=============================================================  ========================  ==============

On the new grid both rails' worst points are at the ingress input buffers under the north edge (``input521`` at (376.30, 282.15) um on VDD, ``input520`` at (376.25, 281.88) um on VSS), with 0.09% to 0.11% left under the top's 1%.

Not checked
-----------

- The drop figures are estimates on top_route_6's placement with a grid that the router never saw. The new grid has not been through placement, routing or the sign-off command. Its M7 straps stand 2.0 um west of the routed build's, and its M5 and M6 straps reach up to 0.135 um into the SRAMs' and register file's placement halos. Whether the detailed route converges on it, and what the ir check reads on a routed build, is left to the next build of the top.
- The rebuilt grid on the routed database was not checked against its signal wires for shorts. Only the supply nets were analysed.
- The power is top_route_6's sign-off figure at TT with the limits' macro powers, as the check uses. The SRAM models are the platform's abstract ones, so the macro currents are estimates, and the current density was not looked at.
