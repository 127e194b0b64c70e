Top route 5: top_route_3's global route taken to GDS
====================================================

top_route_3's global route (560 overflow, commit 70e01f3's flow) through the flow's detailed route (``flow/lib/detail_route.tcl``, twelve threads), the extraction in a session of its own, the threshold ECO, the final stage and GDS at commit 6822d23 (eight threads), on the routed views of lane_eco_1, in a build folder of its own. Against top_route_1, the top's only other routed build, it has a buffer at every egress port, M5 straps that begin 1.45 to 1.83 um above the lanes' edge, the second pass-through stage clear of lane 2's link, and M7 straps every 5.4 um with denser M5 over the tracker's register file (top_route_2, top_route_3).

::

    stage                 setup WNS    TNS          hold        cells    util     SLVT
    global route          -352.7 ps    -117.2 ns    -79.1 ps    87,413   55.26%   0.99%
    extracted, routed     -487.0 ps    -172.6 ns    -94.2 ps
    ECO (threshold)       -338.2 ps    -61.3 ns     -85.2 ps    87,413   55.26%   4.63%
    final stage           -338.2 ps    -57.8 ns     -135.3 ps

    top_route_1:          -383.6 / -232.2 ps setup and -132.0 / -125.3 ps hold, extracted and
                          after its ECO

    detailed route: 3 h 44 min at twelve threads (16 h 32 min of CPU), 17.9 GB peak
      violations after each iteration: 39,128, 6,971, 5,152, 640, 400, 377, 336, 307, 307, 294,
      269, 182, 150, 72, 57, 54, 54, 71, 60, 52, 33, 29, 29, 29, 29, 29, 21, 21, 3, 3, 3, 3, and 2
      from the 33rd to the 40th and last
      iterations 8 to 13 took 9 to 45 min each with one or two cores' worth of CPU (the 13th:
      45 min 10 s)
      2,078,339 um of wire, 1,314,366 vias
    ECO: 2,509 cells to SLVT for setup (249 taken back for hold), 6 to LVT for hold; 3,512 pins
      over the slew limit, 678 of their drivers kept at SLVT, 2,980 over after
    final stage: 2,981 pins over the 320 ps slew limit at SS, up to 1,303 ps (_59364_/A1)

.. image:: pictures/top_route_5.png

The two violations left both lie on M4 at an SRAM's east edge: a short between net ``_47933_`` and SRAM 1 at (300.37, 200.54) um, and a spacing between SRAM 2 and its own ``rdata[64]`` pin wire at (443.62, 201.31) um. The 22 violations that top_route_1 left at the lanes' north edge, among the feed pins under the M5 straps, are gone with the straps' new start.

Setup is worse than top_route_1's and hold better. The worst setup paths all start at the reorder window's ``pick_slot`` registers and end at the steer's ``taken_*`` registers (-487.0 ps extracted): ``pick_slot[2]`` drives a chain of five BUFx2 fanout buffers, each with ten loads, of which the last takes 359.7 ps on a 20.0 fF net and the one before 177.1 ps on 56.5 fF; the capture clock is 150 ps earlier than the launch clock (801.1 against 651.0 ps). The threshold ECO takes that to -338.2 ps, but a BUFx2 at SLVT still drives those wires; a larger buffer changes the cell's pins and needs those nets routed again. The worst hold misses at the final stage are input ports into the ingress entries (``ing_tdata[207]`` to ``u_ingress.entry[757]``, -123.0 ps), and inside the ingress and the reorder window (``u_ingress.entry[752]`` to ``u_ingress.entry[757]``, -75.8 ps, after the ECO). The final stage's setup skew report reads 510.8 ps for ``clk`` between a lane 2 feed register (908.9 ps) and lane 2's clock pin (431.2 ps), which compares a register with the lane's pin, not two registers.

The congestion map of this global route is top_route_3's.

Sign-off
--------

Three runs of the sign-off command on this build, each by ``--only`` in a folder of its own (``-j 4``, ``-j 2`` and ``-j 6``, started together), read before this record was written:

::

    PASS  power (4 of 4, 1,909 s), grid (7 of 7, 2,880 s)
    OPEN  slack (28 of 36, 3,631 s): setup -338.2 ps at SS (598 of 35,881 endpoints, 59.64 ns in
          all, pick_slot[1] to u_steer.taken_successor[5]), -58.5 ps at TT; hold -85.2 ps at SS
          (u_reorder.g_sram[2] rd_out[116] to u_steer.g_read[2].entry_data[372]), -74.3 ps at TT,
          -75.8 ps at FF (1,623 endpoints, 28.07 ns; u_ingress.entry[752] to the scan input of
          u_ingress.entry[757]), the same in the shift mode
    OPEN  electrical (1 of 13, 3,629 s): 2,980 pins over the 320 ps slew limit at SS, 1,810 at
          TT, 1,567 at FF (worst _59364_/A1, 1.303 ns); u_steer.g_successor[76].stored[2] QN at
          48.47 fF against 46.08, in both modes

Later in the same runs:

::

    PASS  placement (4 of 4, 3,951 s)
    OPEN  ir (1 of 2, 4,017 s): VDD passes (6.59 mV, 0.94%, in its analysis log); VSS 2.25%
          against the top's 1%, 15.7 mV at wire10165 (279.13, 196.56) um, just below window SRAM
          1's south edge (top_route_1: VDD 1.51%, VSS 1.55%); power 94.3 mW in the check's
          figures, with ideal supplies on the 131 VDD and 132 VSS pin shapes on M7

With the denser M7 and register-file M5 straps VDD is under the limit, while VSS is worse than in top_route_1 and peaks just below window SRAM 1; why the two rails differ there was not looked into. routing, lvs, macros, parasitics and clocks had not ended when this record was written, and drc, flat timing and the scan shift simulation were not run on this build. Flat timing was run on it later (``make flat-timing THREADS=1``); of its four sessions only func slow ended before the build folder was lost with its machine: setup -338.2 ps (TNS -58,058.6 ps), hold -87.9 ps (TNS -30,887.3 ps), 0 loaded drivers without parasitics; into the lanes setup +147.0 ps (scan_in[11] to u_lane2/u_heads.g_way[5].head_record[32] SI) and hold +23.2 ps (egr3_tready to u_lane3/u_egress.queue_full), out of the lanes setup -6.5 ps (u_lane2/u_egress.entry_data[253] to scan_out[9]) and hold +8.5 ps (u_lane0/cfg_rdata[2] to u_regs.lane_data[2]).

Not done here: repair on the routed parasitics (top_eco_1 shows what it costs at this size), and a whole sign-off run.
