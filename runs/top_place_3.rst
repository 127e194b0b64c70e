Top trial placement 3
=====================

The top at ``WAYS`` = 6 after the RTL changes that top_place_2 called for, through synthesis, floorplan, power grid and global placement on the lane's abstract and timing models of trial_place_3. The floorplan and die are those of top_place_2 (712.48 x 284.85 um). RTL and flow are those of commit 8a5d60b.

::

    setup_wns_ps -49.9
    setup_tns_ps -50.2
    hold_worst_slack_ps -9.3
    instance_area_um2 108788.7
    utilization_pct 54.18

.. image:: pictures/top_place_3.png

Two endpoints are negative, ``u_lane3/scan_in[3]`` from ``scan_in[15]`` (-49.9 ps) and ``ptx_out_data[85]`` (-0.3 ps). Every register-to-register path of the top's own logic meets the period at placement.

What changed since top_place_2:

- The sequence tracker decides at the header beat and acts one cycle after the last beat's check, from registers. The register file read moved to the skid head, and the bypass selects are compared there and registered. The window check is made on each bypass source and the verdicts are selected. The window keeps two slot candidates and finds free slots with a grouped find-first.
- The round robin of the top is two find-first trees (the same result for every input, proved equal to the loop by SAT in the unit's own synthesis). The credit port's next word is chosen a cycle ahead. The steer grants window reads from registered credits, with two read-data entries per parity and lane, and shares out even and odd SRAMs separately.
- The steer sees the writer's pair as busy for every beat in the ingress register, so its SRAM grant starts from registers. Before that change the merged RTL placed at -63.7 ps, from ``beat_valid`` through the grant to a window SRAM's address pin.
- Placement buffers every port that reaches a block across the band and cuts wires at 200 um. The scan inputs of lanes 2 and 3 had kept the lane's own buffer only, which left up to 600 um of wire undriven (-977 ps, then -881 ps with a port buffer alone).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - top_place_2
     - top_place_3
   * - setup WNS (ps)
     - -1015.2
     - -49.9
   * - setup TNS (ns)
     - -1720.7
     - -0.05
   * - own cells in the flow's synthesis
     - 52,135
     - 62,062
   * - flops
     - 14,400
     - 16,566
   * - eligible latency (bench)
     - 8
     - 9

The top's own logic grew by about 9,900 cells, most of it the steer's second read-data entry per parity and lane (the steer went from 17,962 to 24,632 cells in its own synthesis) and the credit unit's registered choices. The top's cell bar was already missed and is missed by more now (signoff/pending). Not checked: the clock tree, global routing and its congestion (the top's logic sits in the middle third of the band, see the picture), flat timing across the lane boundary, and every sign-off check.
