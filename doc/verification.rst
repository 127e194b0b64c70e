Verification notes
==================

The self-checking testbench (``tb/srm_tb.sv``) was written from the interface note and the specification, against the reference model in ``model/``. Its runs are listed in ``design.json`` and run by the sign-off command's bench check (``make test``). Coverage and mutants are the command's own checks (``make coverage``, ``make mutants``). The trace comparison (``make trace``) holds every output port cycle-identical to the reference RTL on the workload and tie-heavy runs (runs, trace reference).

Bench runs
----------

Every run checks each record on ``egrN`` against the reference merge, each credit word against the senders' state and the pass-through bus as a two-cycle delay, in every cycle.

Every run also measures the longest run of cycles with ``ing_tready`` low after reset, and with ``feed_ready`` of the stand-alone lane (``lane_discard``) low after its clearing sweep. Each new maximum is printed as a ``BOUND`` line, and a run fails once either exceeds the interface note's figure (13 and 105 cycles). The four lanes inside ``srm_top`` are not measured, because the bench does not reach inside the design.

The sign-off command takes at most 12 runs, so the last five below run in the same simulation after another: ``stale_credits`` after ``errors``, ``run_reuse`` after ``credits``, ``lane_discard`` after ``aborts``, ``regwords`` after ``registers`` and ``regack`` after ``regreset``. The lane's list runs ``lane_discard`` on its own.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
   * - ``workload``
     - one full beat every cycle on runs longer than the measurement, over the four lanes
     - egress and ingress rates over at least 12,000 cycles with flat staging occupancy
   * - ``latency``
     - one in-order fragment at a time on each lane, without contention
     - eligible latency at the ports against its budget
   * - ``ties``
     - equal, few and all-ones keys, and one supplying way at full rate
     - merge order, and the single way's rate
   * - ``lengths``
     - streams of one-beat, three-beat and mixed fragments
     - accepted ingress rate of each stream
   * - ``errors``
     - reordering, duplicates, losses, bad beat counts and forged frames, then every lane's 32 credits spent on fragments held behind lost null fragments, so the window is full, while null fragments, duplicates, fragments beyond the window, bad counts and one fragment that its sender sends beyond its credits arrive. Last, fragments of lanes 0 and 2 held in the lower slots while lane 1's queues run above them
     - every drop counter, ``STATUS`` at 0 with the window full and unchanged by null fragments, the null fragments acknowledged, ``DROP_FULL`` only for the fragment beyond the credits, and every run complete
   * - ``backpressure``
     - each lane's ``egrN_tready`` held off or random
     - merge order and the other lanes' progress
   * - ``passes``
     - passes back to back and staged ahead, empty passes and run numbers used again
     - merge order, the gap between passes and the run descriptors
   * - ``registers``
     - every register, aborts with traffic, a run on two ways
     - reset values, read and write behaviour and each outcome where requests meet
   * - ``aborts``
     - aborts while a way waits, in mid-stream and with egress held off, then every pool lent out
     - ``egrN_tlast`` on the last record, the armed pass complete, ``POOL`` at 32 and lent out in full
   * - ``credits``
     - next-pass runs whose senders hold their credits, and grants beside a one-record stream
     - at most 32 credits of a lane held, the pool lent out in full, and the wait for a first grant
   * - ``resets``
     - each reset alone and together in mid-traffic, with register requests waiting through them
     - quiet ports, reset lengths and the access in the first cycle after each reset
   * - ``regreset``
     - a register port reset while a lane holds a ``WAY_NEXT`` write behind its sweep
     - the new access performed once with one ``reg_ack``, and the held run granted and merged
   * - ``stale_credits``
     - 48 senders that keep the credits of aborted runs, every lane's pool twice over, and spend them on null fragments, the first of each lost and resent after 2,000 cycles
     - every sender acknowledged through its lost fragment within 6,000 cycles, then a pass on every lane complete, ``STATUS`` at 128 and ``POOL`` at 32
   * - ``run_reuse``
     - one sender's run number in the running pass and in ``WAY_NEXT``, on another way of lane 0, then from way 1 to way 5 of lane 3 with the sender holding its credits (at most ``P`` held), then six times on the same way of lane 2, written 0 to 200 cycles after ``ARM`` beside a one-record stream on lane 3
     - each run merged in its own pass with every record, and ``POOL`` of the lane at 32 after each
   * - ``lane_discard``
     - a stand-alone ``srm_lane`` with its own link and register bus: pass A staged on five ways, pass B armed, ``ABORT``, one fragment of A's tag on way 0 in the 47th and in the 48th cycle with ``feed_ready`` high after ``cfg_ack``, then pass C with A's tag on way 0
     - no ``rel_pass`` before 48 such cycles, the late fragment answered by ``rel_page_valid`` and never emitted, and pass C emitting exactly its own records
   * - ``regack``
     - ``SCRATCH`` writes with ``reg_req`` held until ``reg_ack`` falls and a 16-cycle core reset 0 to 8 cycles after the host saw ``reg_ack``, the same with ``ARM`` of lane 3 (no run on a way), and writes whose ``reg_req`` falls as soon as ``reg_ack`` shows, with the reset starting in each cycle from the rise of ``reg_req`` until just after ``reg_ack``
     - on every ``reg_clk`` edge no rise of ``reg_ack`` while ``reg_req`` is low and no ``reg_ack`` while the host is idle. After the reset ``SCRATCH`` reads 0 if ``reg_ack`` rose before the core could have left reset and one ``reg_clk`` period more, and the written value if it rose later than 3 ``reg_clk`` cycles after the core entered reset. ``PASS_COUNT`` of lane 3 reads 0
   * - ``regwords``
     - accesses to ``SCRATCH`` and to ``WAY_NEXT`` of lanes 0 and 2 (valid bit clear) with ``reg_req`` rising 1 ps after the ``reg_clk`` edge and the words settling 4.0 ns or 5.0 ns after it, holding the previous access's words or a write of another of these registers until then, with the ``reg_clk`` edge at six positions in the ``clk`` period
     - every write lands at the presented address with the presented data and every read returns that address's value

Mutant survivors
----------------

The sign-off command's draw of mutants at the top (CI runs it on every revision) left these six survivors, the same six on the restructured RTL. With the port repairs the draw also leaves one in control logic, in the credit unit's new number match: ``rewrite_entry[1]`` inverted as the load condition of ``match_valid``. No bench case was written for it, and ``run_reuse`` passes with it. We found no input sequence within the specification that shows the first five at the ports, but no proof has settled them, so they stand as survivors.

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
- No run reaches either stall bound. The longest ``ing_tready`` low run is 5 cycles (``errors``), against 13, which needs three senders' missing fragments to arrive as one-beat fragments on consecutive cycles, releasing 1, 6 and 6 held slots. The stand-alone lane's longest ``feed_ready`` low run is 11 cycles (``lane_discard``), against 105. The lanes inside ``srm_top``, measured with the monitor bound into ``srm_lane`` (which the sign-off design check rejects, so it is not kept), reach 44 cycles (lane 3 in ``credits``) and 35 (``aborts``), from back-to-back refills. The stimulus that comes nearest to 105 stages ten one-record pages on each of a lane's six ways while ``egrN_tready`` is low, then releases egress with a fragment on the link, so that every record popped needs a refill of its own, and ends with an abort while the next pass's pages are staged. The figure is an upper bound, and no stimulus is known to reach it.
- The ``feed_ready`` bound of 105 cycles is derived for the base revision. Repeated abandons in the functional change revision clear head buffers more than once and are not covered by that derivation.
- ``run_reuse``: input A (the same run number on another way) fails before the credit repair, but the same-way series passed before it too, because the bench's sender drops late grants under the sender rule, which the old RTL already counted back into the pool. The run as a whole fails before the repair.
- The credit unit's path for a spend against an entry with no unused credit (a sender that broke its credits) is never driven by a bench run. A second such spend in a lane while the pool is empty is not recovered, and ``POOL`` can then read above 32, as the interface note says.
- ``regack`` takes either outcome for a write whose ``reg_ack`` rises between one ``reg_clk`` period after the core could have left reset and 3 ``reg_clk`` cycles after it entered reset. None fell there in its sweep.
- ``regwords`` models the 1 ns inside the block as a later change at the port, since the bench cannot delay signals inside the design.
- ``errors`` fills the window through the lending order that the specification gives. If lending changes, the run fails on its 128-held or ``STATUS`` check rather than passing unnoticed. Its null fragments that probe the full window are sent without credits, as the bench did before.
- The credit unit's number match keeps its way in a register that holds through a multiplexer from its own output, so a bit inverted at that output flips in every cycle between ``WAY_NEXT`` writes. The waiting run's entry is then live in every other cycle. It takes a credit from the pool and gives it back as a dead entry before any grant word leaves, so the sender never sees it and only ``POOL`` reads one low. ``run_reuse`` reads ``POOL`` while the sender holds its credits, on every lane, for this reason, and with such a bit POOL[1] read 21 against 22 there.
- The functional change's first three directed cases (R1, R3 and R5) were seen to fail on the base RTL with the field written, on the change's bench before it was rebased onto the base with ``regreset``; on the rebased bench that was not repeated.
