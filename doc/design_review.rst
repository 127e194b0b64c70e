Design review
=============

The plan was reviewed before any design work by readers who had no part in it and worked only from the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. A second reading of the plan and requirements followed, with the cases R1 to R6. Each fault below changed the plan as given, or is open with its reason. The last column names the bench run, model or implementation run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Three runs of one sender on one lane with equal keys: way 0 always wins, ways 1 and 2 fill their shares, their fragments wait in the window holding credits, the sender reaches its outstanding limit, and way 0 starves for ever. One lane held off at egress starves another lane through a shared sender the same way.
     - high
     - Release acknowledgements per sender, apart from run credits. The sender's limit of seven counts only fragments not yet released.
     - message model; bench runs ``ties`` and ``backpressure``
   * - D2
     - With word ``j`` always in SRAM ``j mod 4``, every first beat writes SRAMs 0 and 1, which caps 1-beat fragments at 230 Gb/s and 3-beat ones at 346 Gb/s.
     - high
     - A start pair bit per slot, word ``j`` in SRAM ``(j + 2p) mod 4``, first beat on the pair that the previous beat did not use.
     - bench run ``lengths``
   * - D3
     - Beside a window SRAM only M6 runs across, and the pass-through, write data, far-lane read data and lane control need about 2,200 tracks, more than a 120 um band gives. A 20 um corridor has fewer tracks than the 536-bit bus.
     - high
     - Band height set from that cut, about 150 um, so a die of about 720 x 288 um and lanes of about 165 x 121 um.
     - top global route with no overflow
   * - D4
     - An abandon that only flushed pages left a starving way stalling the tree, and an abandoned way stored as a loser could still win. A per-way bitmap of 8 bits cannot name ways 8 to 11.
     - high
     - An out flag per way as the most significant compare bit in the base revision, a stall only when a way is empty and not out, and an abandon field of a request bit and a 4-bit way.
     - abandon bench runs of the functional change
   * - D5
     - Pages released in lane-wide fill order: way 1 fills its share behind a page of way 0 and is drained, its pages wait behind way 0's, and its head empties.
     - medium
     - Release in fill order within each way, with a release pointer per way.
     - message model; bench run ``passes``
   * - D6
     - With a fixed share of credits per run, one way supplying every record sustains one record per cycle at 8 ways but half that at 12, so throughput depends on ``WAYS``.
     - medium
     - A pool of 32 credits per lane, one reserved for each run on a way, the rest lent to runs with little staged.
     - message model; bench run ``ties`` (one supplying way)
   * - D7
     - A 4,000-cycle measurement passes while egress drains staged records.
     - medium
     - One full beat every cycle on runs longer than a window of at least 12,000 cycles, with flat staging occupancy, and a read scheduler that uses every free SRAM cycle.
     - bench run ``workload``
   * - D8
     - With the window full, a retransmitted duplicate still took a slot, overwriting a live one or stalling ingress behind a lost fragment.
     - medium
     - A slot only for a fragment that the tracker accepts at its header, and a drop when the free list is empty.
     - bench run ``errors``
   * - D9
     - The tracker entry was written before the beat count was known, so a bad fragment either lost its sequence number or wrote past its slot.
     - medium
     - The new entry is pending until the last beat passes its check, with a bypass for the next header, and nothing is written past beat 3.
     - tracker model; bench run ``errors``
   * - D10
     - The lanes left reset two cycles after the top, so a register write held through reset went to a lane still in reset, was acknowledged and lost.
     - medium
     - The top's own logic takes the same two retiming stages as the lanes.
     - bench run ``resets``
   * - D11
     - An ended way held the all-ones key, tied with a real all-ones key, and the lower way won the tie.
     - medium
     - The out flag above the key.
     - bench run ``ties``
   * - D12
     - Pass-through stages gated by the sideband valid repeated the last beat after valid fell.
     - medium
     - The pass-through stages are not clock-gated.
     - every bench run checks the bus as a two-cycle delay
   * - D13
     - Ways were reassigned only after a whole pass, so each pass boundary idled a lane for about 116 cycles.
     - low
     - Next-pass runs are queued per way and credited once the current run has released its end-of-run fragment.
     - bench run ``passes``
   * - D14
     - The top as planned holds about 7,000 flops and likely 6,000 hold buffers, above its 16,000-cell estimate.
     - low
     - Planned sizes corrected after the first synthesis if the function as planned exceeds them.
     - first synthesis and placement counts in the run records
   * - R1
     - Setting an abandoned way's out flag leaves a stale loser tree: with heads 20, 10, 30, 40, 5, 50, 60, 70, way 4 wins, the root holds way 1, way 1 is abandoned, and 45 is emitted before 20, 30 and 40.
     - high
     - Open for the functional change. The base tree can rebuild itself from the current heads in mid-pass with its pass-start sequence, and the change is to use it after setting the out flag.
     - abandon bench runs of the functional change
   * - R2
     - A fragment of a run that has no way is discarded, which leaves a gap in its sender's sequence, so the sender's later fragments for other lanes are never released.
     - high
     - Such a fragment is accepted without data as a null fragment and released in sequence order.
     - message model; bench run ``errors``
   * - R3
     - Window fragments of an aborted run are released into the queue of its way and merged into the next run there.
     - high
     - Slots carry a pass tag. An abort marks every slot of the lane with the running tag for discard, and the lane discards link words of that tag.
     - message model; bench run ``registers`` (abort)
   * - R4
     - A dropped fragment's credit went back to the pool and was lent elsewhere, so the sender could not resend it, and its later fragments held every remaining credit.
     - medium
     - Failed and duplicate copies return no credit, and a resend needs none, so each credit stays with one sequence number until its fragment leaves the window.
     - message model; bench run ``errors``
   * - R5
     - Abandoning the last active run leaves no record to carry ``egrN_tlast``, since the previous record left with it low.
     - medium
     - The egress holds the last record taken until its successor is taken or the pass is known to have ended, so an abort or abandon can still set ``egrN_tlast``.
     - bench run ``registers`` (abort)
   * - R6
     - A trace reference tagged at the first passing RTL is changed by later ``WAYS`` settings and added pipeline stages, so a cycle-identical comparison fails for a correct change.
     - medium
     - ``WAYS`` and every pipeline stage are settled by trial synthesis and placement of both levels before the reference is tagged.
     - run records of the trial netlist
   * - M1
     - A run that has released its end-of-run fragment but is still merging matches the reserve rule and is granted a credit that nobody spends or returns, so the lane's pool shrinks by one at every run end.
     - high
     - No grant to a run after its end-of-run release.
     - message model (variant that grants after the end fails)
   * - M2
     - Two back-to-back one-beat fragments, each releasing held ones, overflow a release queue sized for one fragment's seven slots.
     - medium
     - A release group register for one fragment, and no beat enters the ingress register while more than one queued slot would remain.
     - message model with a queue per slot; bench runs ``errors`` and ``lengths``. The group register itself is not in the model.
   * - M3
     - After an abort the block returns the aborted runs' unused credits at once, while senders still hold them and send null fragments with them. A null fragment took a slot and held it until released, so null fragments held behind each sender's lost fragment filled all 128 slots, every resend of a lost fragment was dropped as window full, and the block stopped until a core reset.
     - high
     - A null fragment takes no slot. The tracker entry holds it as a held null fragment and releases it in sequence without a drain entry. The full check follows the null case, so only fragments of runs on a way take slots, at most 4 x 32 = 128 while senders keep to their credits.
     - tracker model (variant ``NULL_TAKES_SLOT`` loses liveness, variant with a fifth credit finds the window full); a bench run with null fragments held behind lost ones past 128
   * - M4
     - Fragments that the top had picked before an abort arrived at the lane after its discard ended and the next pass had started, and were staged as the next pass's pages.
     - high
     - The lane discards the aborted tag for 48 link cycles, which covers the fragment in transfer, the two picked behind it and the snoop delay. The interface states the bound.
     - bench run ``registers`` (abort with traffic)
   * - M5
     - A ``WAY_NEXT`` write that puts a run already on a lower way onto a second way cleared that run's descriptor, so its staged records and end of run were lost from ``RUN_RECORDS`` and ``RUN_STATE``.
     - low
     - The write no longer clears a descriptor that a lower way holds.
     - bench run ``registers``
   * - M6
     - A run in ``WAY_NEXT`` that has received credits and is then replaced before the pass starts leaves its staged pages to be merged as the new run's.
     - medium
     - Open. The interface forbids the replacement. A guard in the lane would need the run number on each page.
     - not covered
   * - M7
     - A fragment hit by an abort in the cycle it passed drained its own slot at once and returned a credit that it had never spent, so the lane's pool grew by one.
     - medium
     - A discarded fragment returns a credit only if it spent one, whether its slot drains at once or later.
     - bench run ``aborts`` (aborts in mid-stream, then the pool of every lane lent out in full)
   * - M8
     - Each scan output kept its port buffer driving a net of the port's name after the chain end took the port, so the written netlist had two drivers on every scan output.
     - medium
     - The chain end takes the tie's place at the port buffer's input, so the port keeps its buffer and its net one driver.
     - ``make scan-sim`` (every chain of the lane passes on a placement with the fix)
   * - M9
     - The top's clock gates joined the lanes on the tree builder's macro tree, and the register tree was delayed by about 420 ps to meet it, so gated registers were clocked far early (620 ps of skew).
     - high
     - Open. The clock gates must join the register tree, and the lanes' pins are trimmed by their own delay buffers.
     - run top_clock_1
   * - M10
     - With every lane's egress held off, all six ways at their full page share and the next pass armed, an abort ends the aborted pass on a record of the next pass. At cycle 5752 egr0 sends four records of the aborted pass without ``egr0_tlast`` and then record 0 of next-pass run 24 with ``egr0_tlast``, and the next pass then lacks that record (all four lanes alike). The tree had popped a record that the stalled egress had not yet taken, the abort cleared the way's head buffer, and the next pass's page was fetched into the head register before the egress took the record.
     - high
     - Fixed. An abort request now waits in the lane's register unit while a popped record is held off by the egress (``pop_held``), and takes effect in the cycle that the egress takes the record; the tree makes no step meanwhile. The aborted pass then ends on its own record with ``egrN_tlast``. The status register shows the wait as an abort in progress.
     - bench case ``test=abort_held``, now the last part of the design's run ``test=aborts``, passes on every lane; every other run passes with unchanged figures

The restructuring of the top for its routed period (specification, steer, register bridge and registers, and test and clock gating) had the same review, an independent reading of the change against the specification. It worked cases through the change cycle by cycle and recomputed its counts. Each fault below changed the plan as given, and the last column names the bench run, trace comparison or implementation run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The host drops ``reg_req`` during a register port reset while a lane access waits, so the core clears ``seen`` and takes the next request as a new access. A write of lane 0's ``WAY_NEXT[0]`` (0x110, 0x8000_0289) waits behind the lane's run table sweep, and a read of lane 2's ``LANE_STATUS`` with ``reg_wdata`` = 0x8000_0289 starts in the cycle of the write's ``lane_done``. Events decoded in that cycle from the held ``cfg_*`` loaded lane 0's way 0 copy with the read's data and granted that run a reserve credit on ``crd_data``, which the reference RTL does not. With a write of 0x2 to lane 1's ``LANE_CTRL`` instead, the reference RTL aborts lane 1 and the plan did not.
     - high
     - The events are decoded from the values that ``cfg_addr``, ``cfg_wdata[1]`` and ``waiting_lane`` hold in the next cycle, the new access's when one starts in the acknowledge cycle, so they equal the reference RTL's events in every cycle. The argument that no access starts in an acknowledge cycle is withdrawn.
     - bench run ``regreset`` (a register port reset in the middle of a lane access). The decode of the next values was taken out again with the fix of X9, under which no access starts in an acknowledge cycle.
   * - X2
     - A copy of ``abort_valid`` for the discard marks, kept apart by a keep attribute, is merged back into ``abort_valid`` by synthesis, since the two flops have the same input and reset, and the 128 marks return to the drain, tracker and credit paths. A copy of ``waiting_lane`` loaded every cycle would merge with the drain's ``abort_seen_lane`` the same way.
     - medium
     - The copy is one-hot by lane (``abort_table_hit``, four flops), a function of its own, which also takes the lane compare off the marks.
     - the flow's synthesis of this revision (the four flops stand apart from ``abort_valid``)
   * - X3
     - The free map's release decode still took the drain's ``queue_slot`` multiplexer and its free term, with the abort lane and tag compares, to the 128 free bits. The drain's lookup read kept its encoded 3:1 select. Setting a free bit a cycle later would move the candidate reloads, and with them ``DROP_FULL`` and ``STATUS``.
     - medium
     - The drain's free is decoded from ``group_slots[0]`` and ``fragment_slot`` separately, each qualified by a 1-bit term of registers. The lookup read stays as a stated exception, because reading its three candidates from registers would add about 2,400 cells. Its slack is still to be measured.
     - trace comparison (``workload``, ``ties``), bench runs ``errors`` and ``aborts``, and the next placement of the top for the lookup read
   * - X4
     - The region for the slot tables was too small. Its 3,840 flops take 1,400 um2, 88% of the stated 1,600 um2 of cells, and with the hold multiplexers, gates and AND-OR reads its cells come to about 2,000 um2, 68 to 72% of the 3,000 um2 region.
     - low
     - A region of about 3,800 um2, for about 2,100 um2 of cells at 55%.
     - floorplan of the next build of the top
   * - X5
     - The pick read was counted as 21 bits, each select bit driving 28, but lane and way are not read. It is 16 bits, and 23 with the successor.
     - low
     - Text and cell estimate corrected.
     - the flow's synthesis of this revision (specification, sizing)
   * - X6
     - The discard marks still compared each slot's tag with ``abort_tag``, a 4:1 select of ``lane_tag`` by ``waiting_lane``.
     - low
     - ``abort_table_tag`` is registered in the acknowledge cycle from ``lane_tag ^ pass_delayed`` of the next ``waiting_lane``.
     - trace comparison, bench runs ``aborts`` and ``registers`` (abort)
   * - X7
     - The ingress register's gate was kept under the clock gating rule, but its enable ``advance`` came from the drain's next counts, which hold the adders ``release_held + 1`` and ``group_count - 1``.
     - low
     - ``advance`` is written as the equal decode of ``release_valid``, ``release_held``, ``group_count`` and ``spare_count``.
     - trace comparison (``workload``, ``ties``, with ``ing_tready``), bench run ``lengths``
   * - X8
     - The snooped event registers had no reset value in the plan.
     - low
     - ``abort_valid``, ``abort_table_hit``, ``abort_table_tag`` and ``rewrite_entry`` reset to 0.
     - ``make four-state``, bench run ``resets``
   * - X9
     - Found by bench run ``regreset``, on the restructured RTL and the reference RTL alike. A write of lane 0's ``WAY_NEXT`` waits behind the lane's run table sweep after a core reset, the register port is reset meanwhile and the host drops ``reg_req``, then reads lane 2's ``LANE_STATUS`` or writes ``ABORT`` and ``ARM`` to its ``LANE_CTRL``. When the new access reaches the core before the held write's acknowledge or in its cycle, ``srm_regs`` starts it while still waiting on lane 0, lane 0's acknowledge is never taken, the top's copy of ``WAY_NEXT`` is never written, the run gets no reserve credit on ``crd_data``, and lane 0's pass waits for ever on its empty way (25 of 45 phases of the read and 16 of 27 of the write).
     - high
     - The bridge starts no access while a lane access is under way (``access_busy``), sets ``seen`` only when an access starts, and acknowledges only an access done while its own request has started. The new access starts at the earliest in the cycle after the held write's acknowledge, when its snooped effects are applied, and is performed once. The held access completes without an acknowledge. The snooped events decode ``cfg_addr``, ``cfg_wdata`` and ``waiting_lane`` directly.
     - bench run ``regreset`` (all 72 phases give the held run its grant and lane 0's pass ends)
   * - X10
     - Found at global route (run top_grt_4). The worst setup paths, -258.7 ps, run from ``fragment_lane[1]`` and ``group_lane`` through the drain's lane and way multiplexer into a decode in each of the 24 queues, a 24:1 select of ``way_open`` for the direct transfer and the append enable's fanout, to ``queue_head[2][40]``: about 1,120 ps of data path against 1,054. With that select one-hot, the fragment's abort hit (``abort_lane`` against ``stored_lane``, ``lane_tag[stored_lane]`` against ``stored_tag``) into ``queue_valid`` is as deep, 745.5 ps against 741.2 ps in the flow's synthesis with its drivers repaired.
     - high
     - One-hot lane and way registers beside the binary ones, ``fragment_select`` in the tracker and ``group_select`` in the drain, decoded behind the lookup read, which has the depth for it. ``queue_select`` is ``group_busy ? group_select : fragment_select`` with ``group_busy`` a register. Each queue forms its own direct, append and take terms, the target's busy bit and tail are AND-OR selects, and the page counts, credit counts and ``WAY_CURRENT`` snoop take one-hot forms. The fragment's abort hit is an AND-OR of ``stored_tag_select`` with a registered ``abort_tag_hit`` by lane and tag. 65 flops, and 461 cells fewer in the flow's synthesis.
     - trace comparison (``workload``, ``ties``), every bench run traced against the RTL before the change, ``make four-state``, coverage and mutants, the change revision's bench (``make eco-test``), the flow's synthesis timed without wires (run top_synth_1, worst path into the queue heads 636.6 ps against 1,039.9), and the top's global route, which read worse than before the change (run top_grt_5: -616.3 ps and 11,545 overflow against -258.7 ps and 145), so the row's timing gain at global route is not shown

The functional change (the abandon field, specification and interface note, functional change revision) had the same review before its RTL. The reading worked the abandon of a starving way, of a way held as a loser, of the last active run with the egress held, with the run's fragments in the window, on the link and staged, at a run end, a pass end and a pass start, against an abort in the same write and around it, back to back, during the rebuild and at a way number out of range, with credits, reset and scan. Each fault below changed the plan as given.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Lane 0, way 2 runs (sender 3, run 5) and ``WAY_NEXT[2]`` holds the same run. Way 2 is abandoned while the sender holds 2 unused credits. The top passes the credit entry to the next-pass run, whose reserve grant names the same sender and run, and the sender's next fragments of the old run hit the next-pass match in the tracker. They are accepted under the other tag, their spends wrap the entry's unused count, and the next pass merges them as that run's records.
     - high
     - A host rule in the interface note: a run is never abandoned while its sender and run number stand in a ``WAY_NEXT`` of the lane, nor put in one afterwards.
     - interface note, abandon (no cells)
   * - E2
     - One run on way 0 and the egress ready. The tree takes the run's last record in step S and replays way 0 as out at S + 1, where the pass ends, but the out flag is set only at the end of S + 1. An abandon of way 0 that acts at S + 1 finds the way not out, holds the step, rebuilds, and ends the pass two cycles late, with ``egr0_tlast`` two cycles late and the next pass held for 48 cycles.
     - low
     - The abandon took effect only on a way that is neither out nor finishing its run in that cycle (``run_done``), about 6 cells, and the interface row read no effect and no gap. The term is withdrawn (row E4), so the case ends as described here, with the run complete, and the interface row says so.
     - bench run ``abandon_end`` of the change revision, which accepts the complete run
   * - E3
     - A synthesis of a 128-slot model of the discard marks with and without the abandon's way compare reads 3,665 and 4,891 cells, so the marks add about 1,250 cells and not 770, and the top's part is about 1,400.
     - low
     - The estimate is corrected in the specification, and the slot region's fill checked (about 100 um2 more in 3,800 um2).
     - the change revision's synthesis of the top
   * - E4
     - Found in the layout of the change on the routed lane (run lane_change_4). The pass start waited on ``guard`` and ``tag_busy`` in its own cycle, and ``tag_busy`` reads ``feed_valid`` and ``feed_tag`` at the lane's pins, whose budget leaves 555 ps of the period, so the path reached every load of the pass start up to 177 ps late. The effect read ``run_done`` (row E2), which comes from the tree's winner register through its fanout, and its path into every head buffer's clear and refill load missed by up to 115 ps.
     - high
     - ``abandon_discard`` holds while ``guard`` or ``tag_busy`` is set, as ``aborting`` does, and the pass start reads the register, so a pass starts one cycle after the discard ends. The effect reads registers only. The lane patch joins the abort, which arrives last, to the clears in one gate.
     - the change revision's lane bench (14 of 14), the patch's proof against the change's synthesis, and the placed change's timing (run lane_change_4); the change's sign-off slack has not run

