Lane trial placement 2
======================

Same flow and floorplan as trial_place_1, with the lane counters moved behind a registered pulse. The lane is within 2% of the period at global placement, so it meets the trial goal of about 5% (-55 ps).

::

    setup_wns_ps -17.6
    setup_tns_ps -1131.2
    hold_worst_slack_ps -7.6
    instance_area_um2 12192.4
    utilization_pct 53.57
    Startpoint: egr_tready (input port clocked by clk)
    Endpoint: egr_tdata (output port clocked by clk)

.. image:: pictures/lane_trial_place_2.png

The worst path now runs from ``egr_tready`` to ``egr_tdata`` through the egress stage. The egress output data must come straight from a register, so this is the next RTL change in the lane. The merge loop itself had positive slack here.

Not checked in this run: the clock tree, routing and every sign-off check. The run was at 8 ways, before ``WAYS`` was set to 6. Hold at the fast corner is -7.6 ps before any hold repair.
