Lane change 3: the lane patch brought to the base netlist after the discard count change
========================================================================================

The base lane's RTL changed in its discard count after an abort (the guard loads 48 and counts only cycles with ``feed_ready`` high outside the acknowledge cycle, and the feed's ``link_held`` output is gone). Its synthesis (28,836 cells) is a new netlist, and ``eco/srm_lane.eco`` of run lane_change_2 no longer applied to it:

::

    eco/srm_lane.eco:74: no base net carries u_regs.clear[3]

The patch names base signals by function, so only the places where ABC built the logic differently had to change. ``make lane-change-patch`` on the new base showed them one at a time:

.. list-table::
   :header-rows: 1

   * - what the new base does
     - what the patch now does
   * - keeps the clear of ways 3 to 5 and way 5's out flag only as complements
     - builds those clears as one AOI21 of abort, out flag and effect each, and way 5's start flag from the complements
   * - builds the refill load of ways 3 and 5, like 0, 2 and 4, from the abort and the out flag
     - gives those loads the effect too
   * - builds the head and next clock enables of way 3 and the head enable of way 5 from the abort and the out flag (780, then 4 points differed)
     - ANDs each with the clear's new complement
   * - ORs the pass start into the step term of ``winner_onehot[2]`` alone, where the tree start substitution does not reach
     - rebuilds that term with the tree start, which is exact since step and pass start are never high together
   * - has one net for a discard under way (guard or ``tag_busy``)
     - reads that net, so the ``expect`` line on two anonymous factors is gone

::

    netlist_patch: 8225 points compared, 0 differ on 32768 weighted random patterns
    netlist_patch: cec: Networks are equivalent.  Time =    22.81 sec
    netlist_patch: 99 cells added (9 registers), 180 pins reconnected, 14 base cells left without a load, 0 points differ, proved equal

``make lane-change-patch-demo`` still finds the dropped connection (``out[0]`` differs on 864 patterns and is not proved), and ``make lane-change-equiv`` passes sign-off's equiv (6 of 6) and rtl (7 of 7) checks on the patched netlist, with the same note as before that 5 of 22,970 compare points rest on 20,000 random cycles.

Before and after:

::

                          lane_change_2         this run
    base lane cells       28,858                28,836
    cells added           99 (9 registers)      99 (9 registers)
    pins reconnected      177                   180
    base cells unloaded   11                    14

Not done: the patch's application to the routed lane database, as in lane_change_2.
