Lane trial placement 3
======================

The lane at ``WAYS`` = 6, the value that the trial synthesis chose, through synthesis, floorplan, power grid and global placement at 1.111 ns with 4 threads. The core is 167.72 x 122.58 um (die 169.88 x 124.74 um), sized from the netlist at 52% utilization, and the floorplan check passes. Placement took about 5.5 minutes.

::

    setup_wns_ps -18.6
    setup_tns_ps -3313.8
    hold_worst_slack_ps -5.7
    instance_area_um2 10980.4
    utilization_pct 53.41

.. image:: pictures/lane_trial_place_3.png

The worst paths (-11 to -19 ps, 547 endpoints) are now the merge loop: the one-hot winner and the head buffers' next-valid bits into the stored losers' keys and the head and next records. That is the loop that the plan gives the SLVT cells first, and the run used LVT only. ``egr_tready`` to ``egr_tdata`` is at -3 ps. The lane is within 2% of the period, inside the trial goal of about 5%.

Figures rest on the typical-only SRAM views and on ideal clocks. Not run: clock tree, routing and every sign-off check.
