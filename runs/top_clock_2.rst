Top clock tree 2
================

The top at commit 46aeda4: the RTL of the abort fix, the lane chain ends on the north edge above their lanes, and the new clock stage. The lanes' timing views come from the lane's clock stage of the same RTL (``make lane-clock-views``, lane run route_2). At placement the worst path missed by 20.4 ps (TNS -0.03 ns): ``ptx_out_data[396]`` to its east port, from the misplaced pass-through stage below. The scan path to lane 3, which missed by 50 to 62 ps in top_place_3, no longer shows among the failing paths.

The clock stage takes the lanes' clock pins off the net before the tree, as it does the SRAMs' (review finding M9). The tree builder then listed 374 clock gates on its macro tree and 4,149 registers on its register tree, and balanced the gates with delay buffers of their own. After the tree the lanes were fed by an equal-length branch of 19 BUFx12 from a buffer under the clock port (about 410 ps at the slow corner for 460 um), and the top's own tree was delayed at its root by 15 BUFx2 (313 ps) to meet them::

    lane     corner  pin arrival  lane insertion  top mean  offset (ps)
    u_lane0  slow    410.2        321.5           730.5      1.2
    u_lane3  slow    408.3        321.5           730.5     -0.7
    u_lane0  fast    228.7        219.1           430.5     17.3
    u_lane3  fast    227.4        219.1           430.5     16.0

    after repair: setup WNS -286.5 ps, TNS -280.6 ns, hold -20.5 ps, 85,747 cells,
    11,138 hold buffers, SLVT 1.35%

The lanes are balanced, so the fix of M9 holds. Two faults remained, read from the worst paths:

- The 536 registers of each pass-through stage stood at the west edge (x = 12 to 16 um), not in their regions at one third and two thirds of the width. The floorplan had put the instances on the regions only, and the placers keep an instance in a region only through a group. Their leaf buffer came 240 ps after the top's mean arrival, so ``ptx_out_data`` missed its 400 ps output budget by 259 ps (a 700 um wire to the east pins) and ``ptx_in_data`` to ``ptx_middle`` missed hold by 136 ps at the fast corner before repair.
- Each window SRAM's clock pin, on the nearest leaf net, came about 410 ps after the registers (643.6 ps against 212.9 ps at the built tree): a window SRAM's clock pin loads 25 fF, as much as 25 registers. Its read data then missed setup at the steer's read-data entries (``u_steer.g_read[0].write_entry``, -274 ps after repair).

The next run gives each region a group, gives each SRAM a clock buffer of its own beside its pin fed from the net above the nearest leaf, and delays any clock gate whose registers come more than 27.8 ps early (none did here at the slow corner). Not checked: routing and every sign-off check of the top. There is no layout picture of this run, which was stopped at the clock stage.
