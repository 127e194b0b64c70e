Top trial placement 1
=====================

First run of the top through synthesis, floorplan, power grid and global placement at 1.111 ns, with the four lanes as hardened blocks read from the lane's abstract and timing models of trial_place_2. The die follows the specification's floorplan: lanes as a row along the south edge, the top band above them with the four window SRAMs and the register file.

::

    setup_wns_ps -1097.1
    setup_tns_ps -2022040.9
    hold_worst_slack_ps -9.1
    instance_area_um2 116145.9
    utilization_pct 52.60

.. image:: pictures/top_trial_floorplan.png

.. list-table:: Worst endpoint groups
   :header-rows: 1

   * - slack (ps)
     - from
     - to
   * - -1097.1
     - ``scan_in``
     - ``u_lane3``
   * - -1086.4
     - ``u_credit.acknowledge_pending``
     - ``crd_data``
   * - -1031.6
     - ``u_credit.acknowledge_pending``
     - ``u_credit.acknowledge_pending``

Two causes:

- The round-robin choice among 64 pending release acknowledgements synthesizes as a chain of about 45 AO21 cells (the loop in the shared round-robin function becomes a serial priority chain). It needs a tree-structured arbiter, which is the next RTL change in the top.
- ``scan_in`` reaches the lanes' scan inputs through their timing models in the functional mode. The functional constraints must hold the scan paths out of that mode with a written reason.

The top is therefore far from the trial goal of -55 ps. Not checked: the clock tree, routing and every sign-off check, and timing across the lane boundary flat.
