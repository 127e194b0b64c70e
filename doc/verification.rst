Verification notes
==================

The self-checking testbench (``tb/srm_tb.sv``) was written from the interface note and the specification, against the reference model in ``model/``. Its runs are listed in ``design.json`` and run by the sign-off command's bench check (``make test``). Coverage and mutants are the command's own checks (``make coverage``, ``make mutants``). The trace comparison (``make trace``) holds every output port cycle-identical to the reference RTL on the workload and tie-heavy runs (runs, trace reference).

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
   * - ``workload``
     - four-beat fragments in every cycle over the four lanes, every ``egrN_tready`` high
     - egress and accepted ingress rates over at least 12,000 cycles with flat staging occupancy
   * - ``latency``
     - on each lane in turn, one full fragment for a way that the tree waits on
     - eligible latency measured at the ports, at most 11 cycles
   * - ``ties``
     - equal, few and all-ones keys, ways that end early, one sender with three runs on a lane
     - merge order against the reference model, one supplying way at full rate
   * - ``lengths``
     - streams of 1-beat, 3-beat and mixed fragments on all four lanes
     - accepted ingress rate of each stream
   * - ``errors``
     - reordering, duplicates, losses, bad beat counts and a full window
     - header decisions and counters, every run complete
   * - ``backpressure``
     - ``egr0_tready`` held low while the other lanes run, then random ready on every lane and on the credit port
     - one record per cycle on the other lanes, nothing on lane 0 while it is held, every run complete
   * - ``passes``
     - several passes per lane, armed while the one before runs, run numbers reused
     - pass order, ``egrN_tlast``, pages released in fill order within each way
   * - ``registers``
     - every register, reserved bits, unmapped addresses and the control writes that meet
     - reset values, read and write, the outcomes of the table of requests that meet
   * - ``aborts``
     - aborts of stalled and running passes, also with the egress held off
     - the record emitted last, discarded runs, credits back in ``POOL``
   * - ``credits``
     - next-pass runs whose senders hold their credits, grants and acknowledgements on a busy port
     - ``POOL`` and credit conservation, the wait for a first grant (printed)
   * - ``resets``
     - each reset alone and both together in mid-traffic, the core reset swept over one register write
     - quiet ports during reset, the first access after it, writes caught by a core reset
   * - ``regreset``
     - a register port reset while a lane write waits behind the lane's sweep after a core reset
     - the held write takes effect once, the next access gets exactly one ``reg_ack``
   * - ``regack``
     - ``SCRATCH`` writes with ``reg_req`` held until ``reg_ack`` falls and a 16-cycle core reset 0 to 8 cycles after the host saw ``reg_ack``, the same with ``ARM`` of lane 3 (no run on a way), and writes whose ``reg_req`` falls as soon as ``reg_ack`` shows, with the reset starting in each cycle from the rise of ``reg_req`` until just after ``reg_ack``
     - on every ``reg_clk`` edge no rise of ``reg_ack`` while ``reg_req`` is low and no ``reg_ack`` while the host is idle. After the reset ``SCRATCH`` reads 0 if ``reg_ack`` rose before the core could have left reset and one ``reg_clk`` period more, and the written value if it rose later than 3 ``reg_clk`` cycles after the core entered reset. ``PASS_COUNT`` of lane 3 reads 0
   * - ``regwords``
     - accesses to ``SCRATCH`` and to ``WAY_NEXT`` of lanes 0 and 2 (valid bit clear) with ``reg_req`` rising 1 ps after the ``reg_clk`` edge and the words settling 4.0 ns or 5.0 ns after it, holding the previous access's words or a write of another of these registers until then, with the ``reg_clk`` edge at six positions in the ``clk`` period
     - every write lands at the presented address with the presented data and every read returns that address's value

Mutant survivors
----------------

The sign-off command's draw of mutants at the top (CI runs it on every revision) leaves these six survivors, the same six on the restructured RTL. We found no input sequence within the specification that shows the first five at the ports, but no proof has settled them, so they stand as survivors.

- The window's find-first with ``free[127]`` stuck at 1 differs only when no slot from 0 to 126 is free. The candidate then reads 127 instead of 0 but stays invalid, because its valid bit comes from the whole map, and a header without a valid candidate is dropped as window full.
- Window SRAM 0's write enable stuck at 1 also writes ingress data into the row that a read cycle reads. The macro returns the stored word, and that word is its slot's last read, since each word of a fragment is read once and the slot's next fragment writes every word it later reads.
- The tracker register file's write clock inverted lands each write half a cycle early with the same address and data. A read of that entry at the next edge then returns the new entry, but the bypasses always take precedence over that read.
- The lane head buffer's bypass slot compare stuck at 1 is redundant. A bypass also needs an empty head buffer and a staging write, and a word of a newer page is written only after the fetch page is complete, when the empty way's refill request blocks the write.
- The tracker's ``stored_sender`` loaded in every cycle holds the same value as when it is loaded on a header, because its source changes exactly in those cycles, and its users are gated off before the first header.
- The acknowledgement round robin with ``i >= pointer`` inverted always serves the lowest pending sender. The interface leaves the order of acknowledgements between senders free, so no bench check can tell, and the bench saw no loss of throughput.

The lane's own draw (its second sign-off run on lane_route_2) left six survivors. Bench parts added since, all on lane 0 in the passes and registers runs, catch four of them with the same draw (29 of 30 and 19 of 20 in control logic, against 26 and 18): the run table RAM's address bit 4 stuck at 0, the register unit's ``end_busy`` stuck at 0 in the pass start, the way constant in way 3's held-below compare, and way 5's page tag compare stuck at 1. The check for the held-below compare reads the interface note's "staged since it was last put on a way" as restarting when the same run is written again to the same ``WAY_NEXT``, which the note does not say in so many words, and the check for ``end_busy`` depends on run ends still being written back when the armed pass could start. Two remain, which we judge equivalent at the ports but no proof has settled:

- Way 4's output bit stuck at 0 in the head buffer's candidate valid. The term is read only when way 4 wins the tree, is not popped and the pass is running, and in each such case way 4 is not yet out (a first winner has a run, an out way wins only at the pass end).
- Way 4's ``row_valid`` stuck at 1 in its row take. It matters only while the row is empty, where it shifts the row and counts down ``row_left``, which the next refill overwrites before anything reads them.

Weaknesses
----------

- The register bridge's acknowledge rule for a request that arrives while a lane access is held (specification, register bridge and registers) is not exercised by any bench run. The run ``regreset`` passes with the rule removed, because the two ``reg_clk`` synchronizer stages take about 18 core cycles, longer than any lane access outside a run-table sweep, and every lane ends its sweep together. A mutant of that rule would likely survive.
- The functional change's first three directed cases (R1, R3 and R5) were seen to fail on the base RTL with the field written, on the change's bench before it was rebased onto the base with ``regreset``; on the rebased bench that was not repeated.
