Top clock tree 3
================

The top at commit 6230474 on the lane's clock-stage views of lane_route_2's RTL: regions with placement groups, a clock buffer for each SRAM, the clock gate trim and the lanes' own branch. ``make top-clock LANE_VIEW_DIR=build/srm_lane/clock THREADS=1``.

::

    placement: setup WNS -5.4 ps, TNS -5.9 ps, hold -13.4 ps, 71,144 cells, utilization 54.19%
    clock:     setup WNS -183.6 ps, TNS -162.8 ns, hold -35.3 ps, 83,904 cells, SLVT 1.44%
    root delay 11 BUFx2, lanes within 27.1 ps of the top's mean arrival (10.7 ps slow, 27.1 ps fast)
    5 SRAMs on clock buffers of their own, no clock gate early by more than 27.8 ps

The pass-through stages now stand in their regions (``ptx_middle[214]`` at x = 250 um, ``ptx_out_data[184]`` at x = 463 um), and the SRAM and pass-through misses of top_clock_2 are gone. The worst paths left after repair:

- ``rst_n`` to the core's registers (-183.6 ps at ``u_credit.acknowledge_pending``). The flow leaves ``test_mode`` free for hold repair of shift paths, and the reset bound ``set_max_delay 1111 -from rst_n`` then covers the test-mode path from the pin to every register, which the functional mode does not have. The bound should name the synchronizer's first stage only.
- Clock gate enable checks of the steer's successor gates (-117.6 ps on placement estimates in a separate timing session, ``u_reorder.group_count`` to ``u_steer.g_successor[124].u_gate``): a gate's clock pin comes about 175 ps before the registers that launch its enable, after 20 levels of logic.

Global routing of this stage did not converge: it was still removing overflow after eleven extra iterations (about five minutes each on the shared machine) and was stopped, as was a shorter diagnostic run, so there is no congestion map of the top yet. The placement picture shows the top's logic packed round the window SRAMs in the middle third of the band, with the west and east thirds nearly empty, which is where the overflow is expected.

.. image:: pictures/top_clock_3_place.png

Not checked: routing, GDS and every sign-off check of the top.
