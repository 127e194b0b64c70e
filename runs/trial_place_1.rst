Lane trial placement 1
======================

First run of the lane through synthesis, floorplan, power grid and global placement at 1.111 ns, 8 ways, on the floorplan of the specification (staging SRAMs as two face-to-face pairs on the north edge, descriptor SRAM in the south-west corner, 165 x 121 um, 53.4% utilization).

::

    setup_wns_ps -514.1
    setup_tns_ps -497873.5
    hold_worst_slack_ps -4.5
    Startpoint: u_heads.g_way[7].row_index[0]
    Endpoint: u_regs.pass_count[29]

Every failing endpoint was a bit of ``PASS_COUNT`` or ``RECORD_COUNT``. The end-of-pass condition, which comes from the head buffers and the tree, and ``egr_tready`` fed the enables of the 32-bit counters directly, so their carry chains sat behind the merge loop.

The counters now count a registered pulse of the event, one cycle late, which the interface allows since the registers are read through the register port. Run trial_place_2 followed.

.. list-table::
   :header-rows: 1

   * - figure
     - trial_place_1
     - trial_place_2
   * - WNS (ps)
     - -514.1
     - -17.6
   * - TNS (ns)
     - -497.9
     - -1.1
   * - hold (ps)
     - -4.5
     - -7.6
