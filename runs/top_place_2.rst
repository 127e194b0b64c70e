Top trial placement 2
=====================

The top at ``WAYS`` = 6 through synthesis, floorplan, power grid and global placement, with the four lanes read from the abstract and timing models of trial_place_3. The die is 712.48 x 284.85 um (2.50:1), with a top band of 157.95 um, lanes 8.1 um apart and 4.32 um from the die edges. The pass-through corridor is 30 um high, since its 536 pins need about 26 um on M4 and 34 um on M6 at two-track pitch. The scan chains of the trial netlist are stitched (eight of 1,731 flops on ``clk`` and one of 37 on ``reg_clk``), and the floorplan check passes. Placement took about 16 minutes.

::

    setup_wns_ps -1015.2
    setup_tns_ps -1720723.2
    hold_worst_slack_ps -9.3
    instance_area_um2 106697.4
    utilization_pct 53.14

.. image:: pictures/top_place_2.png

.. list-table:: Worst endpoint groups
   :header-rows: 1

   * - slack (ps)
     - from
     - to
   * - -1015
     - ``u_credit.acknowledge_pending``
     - ``crd_data`` register
   * - -1001
     - ``u_reorder.free``
     - ``u_reorder.free``
   * - -470 to -800
     - ``beat_sender``, ``beat_user`` of the ingress
     - steer queues, credit pools, page counters, slot table

The scan path into the lanes that led top_place_1 is gone. The causes left are in the RTL:

- The round-robin choice over the 64 acknowledgement pending bits and the find-first over the 128-bit free map are written as loops that synthesize to serial priority chains of about 64 AO21 cells. Both need tree-structured selection.
- The ingress header fields fan out to thousands of endpoints in the steer, credit unit and slot table in one cycle. The decision needs one more register stage, which the latency budget has room for (four spare cycles).

The top logic clusters around the window SRAMs at the centre, and most of the band's width is nearly empty, which also lengthens the wires to the outer lanes. The top is far from the trial goal of -55 ps. Not checked: the clock tree, global routing and its congestion at the band's busiest cut, flat timing across the lane boundary, and every sign-off check.
