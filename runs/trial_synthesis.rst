Trial synthesis
===============

The first synthesis of each level set the sizing parameter. The lane was synthesized with Yosys, ``dfflibmap`` and ``abc`` on the ASAP7 LVT libraries at SS, for every legal ``WAYS``. Counts include the five SRAM macros and are before the clock tree and hold buffers.

.. list-table::
   :header-rows: 1

   * - ``WAYS``
     - cells
     - flops
     - clock gates
     - cell area (um2)
   * - 6
     - 25,415
     - 7,359
     - 25
     - 4,442
   * - 7
     - 28,580
     - 8,292
     - 28
     - 4,995
   * - 8
     - 31,551
     - 9,179
     - 31
     - 5,521
   * - 10
     - 38,295
     - 10,993
     - 37
     - 6,688
   * - 12
     - 44,470
     - 12,817
     - 43
     - 7,772

A way costs about 3,200 cells, 2,600 of them in its head buffer of six 129-bit records and their multiplexers. At 8 ways the lane is 21% over the 26,000 planned, and at 6 ways 2% under it, so ``WAYS`` is set to 6. The bench's sustained workload gives the same 3.6 G records/s at 6 ways, as the credit pool does not depend on ``WAYS``.

The top's own logic, with the lanes as black boxes, came to 54,819 cells and 14,381 flops in the same kind of synthesis, against 16,000 planned. The breakdown (steer 20,136, reorder window 12,586, credit unit 11,190, tracker 3,570, ingress 3,369, registers 3,126, four link registers 1,164, pass-through 1,072 flops) is in the specification's sizing section, which corrects the planned size. The locked cell bar of the top (1.5 times 32,000) is therefore missed, and the miss is listed as open.

The project flow's own synthesis (``flow/synth.tcl``, which maps for delay) gives more cells: 35,789 for the lane at 8 ways and 72,429 for the top's own logic, in runs trial_place_2 and top_place_1.
