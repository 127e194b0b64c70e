Lane route 11: the discard count change, the locked outline and hold from the clock tree above the leaf
=======================================================================================================

The lane built from this revision's RTL, whose discard count after an abort or abandon now counts 48 cycles with ``feed_ready`` high after the acknowledge (interface note, lane boundary). The flow was that of lane_route_10, pinned at seven threads for detailed routing and eight for the other stages. The machine also ran simulations and the top's stages beside it, so the wall times below are longer than a quiet machine gives.

First build: one site too wide
------------------------------

The floorplan sized the core from each synthesis at 52% of cells and macros. The new count widened it by one site:

::

    [INFO FLW-0020] Cells 4690.2 um2, macros 5979.1 um2, core 167.35 x 122.58 um, die 169.51 x 124.74 um.

That is 21,144 um2 against the lane's limit of 21,140, and the top's die, built from the lane's width, came to 710.96 x 284.31 um (202,133 um2 against 201,900). The first build went through routing before this was seen:

::

    stage             first build (169.51 um)
    global route      0.0 (+25.4), hold +10.0 ps, 34,997 cells
    detailed route    12,229, 1,989, 1,388, 40, 6, 6, 0 (2 h 05 min, 7 threads)
    threshold ECO     88 cells to SLVT for setup, 1 leaf buffer to SLVT: +19.5 ps, hold +0.4 ps
    final stage       0.0 (+19.5), hold -0.5 ps
    sign-off          slack: hold -0.121 ps at FF on one endpoint, feed_word[1] to u_feed.sk_entry[9]
                      (func and shift); size, structure, design, placement, lvs, parasitics,
                      electrical, corners, crossings, equiv and grid passed before the run was stopped

The miss is lane_route_10's case again: an input port's hold buffer and port buffer into a feed skid register clocked 37 ps after the register that the port budgets count from. The threshold ECO had already put that register's leaf buffer at SLVT and read +0.4 ps, but the final stage (-0.5 ps) and sign-off (-0.12 ps) each choose their own reference register for the port budgets. The ECO's step now takes endpoints within 2 ps of zero and, where the leaf is already at SLVT, the buffers above it (``clkbuf_2_3_0_u_feed.skid_clk`` here, over seven leaves of the skid clock). On a copy of this build the ECO then put 2 buffers at SLVT, read +3.3 ps, and the final stage +2.2 ps with setup unchanged at +19.5 ps.

The fix for the outline is in the floorplan: the core is the outline locked at RTL freeze, 167.292 x 122.58 um (die 169.452 x 124.74 um, 21,137 um2), and the floorplan reports the utilization that the netlist gives in it:

::

    [INFO FLW-0020] Cells 4690.2 um2, macros 5979.1 um2, core 167.29 x 122.58 um, die 169.45 x 124.74 um, utilization 52.03% against 52%.

Second build: the locked outline
--------------------------------

The lane was built again from the floorplan on the locked outline, at the same thread counts:

::

    stage             second build (169.452 um)
    placement         -17.5 ps (-2.44 ns), hold -6.7 ps
    clock stage       +22.2 ps, hold +5.1 ps
    global route      0.0 (+24.5), hold +10.0 ps
    detailed route    13,222, 2,123, 1,444, 63, 9, 9, 3, 0 (2 h 36 min at 7 threads, beside the top's
                      stages and two CI runs)
    threshold ECO     21 cells to SLVT for setup, 1 driver for slew, no clock buffer swapped:
                      +8.1 ps, hold -1.8 ps
    final stage       0.0 (+8.1), hold +4.8 ps, 34,990 cells, 11,599.5 um2, 2.82% SLVT

Its clock-stage views fed the top's global route (run top_grt_7). The sign-off command's whole run on it (``signoff run signoff/srm_lane.toml -j 6``) passed size, structure, design, equiv, placement, crossings, lvs, electrical, parasitics and corners, and every slack item:

::

    FAIL  slack        36 of 37 items passed, 403 s
            fail pending/*: nothing fails under the pending row srm_lane:slack: remove the row

The row that recorded the first build's hold miss was removed. That run was stopped with the machine, and ``signoff run signoff/srm_lane.toml --record -j 6`` ran again on the same build at commit 604b158, whose lane sources are those of the build:

::

    PASS  slack        36 of 36 items passed, 541 s
    PASS  routing      6 of 6 items passed, 1842 s
    PASS  bench        13 of 13 items passed, 2209 s
    PASS  coverage     3 of 3 items passed, 2725 s
    PASS  ir           2 of 2 items passed, 3302 s
    PASS  gatesim      20 of 20 items passed, 3354 s
    PASS  drc          3 of 3 items passed, 3367 s
            note: the deck ran on 45 of the die's 221 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3502 s
    SIGNOFF PASS srm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: setup +8.1 ps and hold +5.0 ps, 37.59 mW, 28,831 cells by the sign-off count. The mutant survivors are the two that the verification notes list for the lane. The DRC deck ran on a sample of windows, as on every lane run.

.. image:: pictures/lane_route_11.png
