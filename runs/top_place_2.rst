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

.. list-table:: Worst endpoint groups (4,000 worst endpoints read from the placed database)
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - from
     - to
   * - -1015
     - 87
     - ``u_credit.acknowledge_pending``
     - ``crd_data``, ``acknowledge_pointer``, ``acknowledge_pending``
   * - -1001
     - 130
     - ``u_reorder.free``
     - ``u_reorder.free``, ``candidate_slot``
   * - -977 to -106
     - 8
     - ``scan_in[8]`` to ``scan_in[15]``
     - scan inputs of lanes 2 and 3
   * - -938 to -523
     - about 200
     - read data entries of the steer (``u_steer.g_read[n].entry_valid``)
     - steer transfer state, window SRAM read enables and addresses, steer credits
   * - -809 to -363
     - about 2,700
     - ``beat_sender``, ``beat_user`` of the ingress
     - steer queues and page counts, credit pools and counts, slot table, tracker state and register file, ingress flow control
   * - -509
     - 11
     - ``u_credit.owed``
     - ``crd_data``

The scan path into lane 3 still misses by 977 ps, now for a plain reason. The scan inputs of lanes 2 and 3 are driven straight from their top ports over 300 to 600 um of wire without a buffer (144.7 fF and 4.3 ns of slew on ``scan_in[15]``), so the placement stage must buffer ports that feed a hardened block. The other causes are in the RTL:

- The round-robin choice over the 64 acknowledgement pending bits and the find-first over the 128-bit free map are written as loops that synthesize to serial priority chains of about 64 AO21 cells. Both need tree-structured selection.
- The steer's read scheduler returns a read-data entry's credit, grants the four lanes through a running mask in turn order and starts the next transfer, all in one cycle (1,994 ps on the worst path).
- The ingress header fields fan out to thousands of endpoints in the steer, credit unit and slot table in one cycle. The decision needs one more register stage, which the latency budget has room for (four spare cycles).

The top logic clusters around the window SRAMs at the centre, and most of the band's width is nearly empty, which also lengthens the wires to the outer lanes. The top is far from the trial goal of -55 ps. Not checked: the clock tree, global routing and its congestion at the band's busiest cut, flat timing across the lane boundary, and every sign-off check.
