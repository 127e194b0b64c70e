Columba-SRM specification
=========================

Columba-SRM is the shuffle receive merger of a 400G distributed-query SmartNIC. Remote senders send fragments of sorted runs. The merger puts each sender's fragments back in sequence, stages them in four merge lanes, and each lane merges up to ``WAYS`` runs into one sorted stream of 128-bit records to the host DMA engine, one record per cycle. The block is built in ASAP7 for 900 MHz at the slow corner. What is seen at the ports and registers is in the interface note. This note gives the units behind them, the floorplan and the clocking.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``srm_top``
     - shared logic, the 64x64 register file and four 256x256 window SRAMs, four lanes ``u_lane0`` to ``u_lane3``
   * - lane
     - ``srm_lane``
     - one merge lane with four 256x128 staging SRAMs and one 128x64 descriptor SRAM, hardened once and placed four times

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - everything but the register port bridge
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the ``reg_clk`` side of ``srm_reg_bridge``

Timing is signed off in the modes ``func`` and ``shift`` at SS (0.63 V, 100 C) with maximum RC and at FF with minimum RC, with 5% OCV on cells and nets and 10% on the SRAMs, which have a typical view only. Setup uncertainty is 33 ps and hold 8 ps.

Resets
~~~~~~

``rst_n`` enters the core through a two-flop synchronizer of plain flops (``srm_sync``), because the scan flops have no asynchronous reset. The top passes the synchronized reset to each lane's ``rst_n`` and retimes it through two more flops for its own logic. Each lane retimes it through two local flops of its own, so every core flop leaves reset on the same edge, four edges after the synchronizer. ``reg_rst_n`` enters the ``reg_clk`` domain through its own synchronizer. In ``test_mode`` the reset pins drive the resets directly.

Every flop that holds control state has a synchronous reset. Data registers that are qualified by a valid bit have none, and neither has the pass-through bus.

Top level
---------

Ingress
~~~~~~~

``srm_ingress`` takes the stream behind a two-entry skid buffer, so ``ing_tready`` is a register. The header is decoded on the first beat, and a beat counter checks the record count against ``ing_tlast``. The 512-bit beat is registered once more (cycle 0 of the latency budget) and goes to the window writer.

Sequence tracker
~~~~~~~~~~~~~~~~

``srm_seq_tracker`` keeps each sender's state in the 64x64 register file.

.. list-table:: Tracker entry
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``E``, the next sequence number to release
   * - 23:16 + 8 (k - 1)
     - fragment at offset k (k = 1 to 6): bit 7 set for a fragment held in slot bits 6:0, bit 7 clear with bit 0 set for a held null fragment, all zero for none

A sender whose entry was never written since reset reads as all zero, by a valid bit per sender in flops, so the register file needs no clearing sweep. The tracker works in two stages:

.. list-table:: Tracker pipeline
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - h - 1
     - header at the skid head
     - register file read issued, and the bypass selects compared on the sender and registered
   * - h
     - decision (header in the ingress register)
     - entry selected, window check, way match, candidate slot taken, beat 0 written into the window, new entry into the pending register, count check of this beat
   * - L
     - decision (last beat)
     - count check (L = h for a one-beat fragment)
   * - L + 1
     - action
     - register file write, release, credit spend, acknowledgement, slot table write, failed slot freed

The action stage works only from registers, so the units that act on a fragment (window drain, steer, credit return) see it one cycle after its last beat. The new entry is held as pending and written only when the last beat has passed its count check, so only one entry is ever pending. A read in the same cycle as a write returns the old entry. A header of the same sender takes the entry through a bypass without a stall, in this order: the entry that the action stage writes in the same cycle, the entry written in the cycle before, the register file, and zero for a sender never written. The window check is made on each of these sources and the verdicts are selected, which keeps the 64-bit entry multiplexer off the path to the accept. Only the low three bits of the distance to ``E`` are subtracted, and the high bits are compared for equality with the sequence or the sequence less one. A fragment that fails the check writes no entry and frees its slot. Only the ingress pipeline writes the register file.

A null fragment takes no slot. Its header is accepted without a candidate slot, it allocates none, and the window sees neither its pass nor its failure. At offset k it is held in the entry with bit 7 clear and bit 0 set, which keeps a field that holds nothing at zero, because every field is either written from a fragment or shifted in as zero. The window check and the run length read bit 7 or bit 0 as held.

A fragment at offset 0 is released when its entry is written, and so are the held fragments at offsets 1, 2 and on that follow it without a gap. ``E`` then moves past all of them and the entry shifts down. The run length of held fragments, ``E`` plus the run length (the acknowledged sequence, ``stored_acknowledge``) and ``E`` plus the run length plus one (the new ``E`` in ``pending_state[15:0]``) are computed on each source entry, like the verdicts, and selected by the same registered selects. The zero source gives constants. The selects are exclusive and one of them is always set, so the selected result equals the result on the selected entry in every cycle, and the 64-bit entry multiplexer leaves the path to these 32 bits (about 150 cells for the two added copies). Held null fragments are released with the others but have no slot, so the slots of the run are packed to the front of ``stored_release_slots`` at the header, and ``stored_held`` counts only them (the packing adds about 340 cells in a synthesis of the tracker alone). A slot's place is the number of slots held at lower offsets, so slots past the run land at or above the count, which the drain never reads. Up to seven slots can be released by one fragment. The window drains them at one slot per cycle from a release group register, with the fragment's own slot in the same cycle when the group is empty, and a spare register takes one whole release that arrives behind a longer group. The skid head moves into the ingress register only if, after the cycle and counting the release of the fragment in the action stage, the spare is empty and at most one slot of the group is left. ``ing_tready`` therefore falls only after a fragment that releases held ones.

``ing_tready`` is low exactly while both skid entries are full, which lasts as long as ``advance`` stays low. The longest such run comes from three fragments whose last beats are taken on consecutive cycles, each releasing held slots of its own sender. The first releases one held slot into an empty group, which ``advance`` allows. The second releases six behind the group's last slot, so the group holds seven and ``advance`` falls. The third, already in the ingress register, releases six into the spare, which then holds seven. ``advance`` rises only when the group has drained its seven slots, taken the seven of the spare and is down to two, 13 cycles after it fell. ``ing_tready`` falls one cycle after ``advance`` and rises one cycle after it, so it is low for at most 13 cycles in a row outside reset.

A header matches a way on sender and run together. A current run counts only until its end-of-run release, current runs are checked before next-pass runs, and the lower way wins a tie. The header's lane and way are registered twice, as ``stored_lane`` and ``stored_way`` and one-hot as ``fragment_select``, and its lane and pass tag once more one-hot as ``stored_tag_select``, so that the steer's queue writes and the fragment's abort hit start from registers (see steer, queue selects).

Beat 0 is always written into the candidate slot, so no SRAM pin depends on the register file read. Dropped and null headers write it too, into a slot that stays free. A fragment that fails its count at the header beat takes no slot. A header needs a valid candidate only for a run on a way, so ``DROP_FULL`` counts only such fragments, and the 4 x 32 credits bound the slots in use. A null fragment's own drain entry has no slot either. The drain frees nothing for it, and when it waits in the group or the spare behind a longer release, ``group_void`` and ``spare_void`` mark the entry, so its lookup in the slot table is not used.

Reorder window
~~~~~~~~~~~~~~

``srm_reorder`` holds 128 slots of 256 bytes in four 256x256 SRAMs. Each slot keeps a start pair bit ``p``, and word ``j`` (256 bits, ``j`` = 0 to 7) of slot ``s`` is in SRAM ``(j + 2p) mod 4`` at row ``2s + j / 4``. A beat writes one SRAM pair, and the writer chooses ``p`` so that a fragment's first beat uses the pair that the previous beat did not. Every pair then takes every other beat for any mix of fragment lengths, and the other pair is free for reads.

The slot table is in flops and is written by the tracker's action stage. An entry holds lane, way, run, record count, end of run, start pair, pass tag, a null bit and a discard bit. The null bit is set for a fragment that an abort reached before it passed, which spent no credit. The free list is a 128-bit map. Two candidate slots are kept off the map, so that a header finds a slot in the cycle right after the previous header took one. A header takes the second candidate when the action stage shows that the previous header took the first, or when the first is invalid, and a candidate is reloaded by a find-first whenever one was taken or is missing. The find-first is built from groups of eight slots and quarters of four groups, so it stays a shallow tree. On an abort of lane n, every slot of lane n with the lane's current pass tag is marked discard, whether it is held or queued. The marks read the registered one-hot copy of the abort and the lane's tag (see register bridge and registers), so each compares only registers and its own slot's bits.

The steer's pick read takes a slot's count, pair, run, end of run, tag and discard bit (16 bits) as an AND-OR over the 128 slots with the steer's one-hot ``pick_select`` (see steer), not as a multiplexer on ``pick_slot``, so each select bit drives only its own slot's 23 table bits, its successor included.

The free map's release decode starts from registers as well. The failed, dropped and finished slots are registers already. The drain's free is decoded from the group's first slot (``group_slots[0]``) and from the action stage's slot (``fragment_slot``) separately, not from the drain's ``queue_slot`` multiplexer, and each decode is qualified by a 1-bit term of registers: ``group_busy`` and the group's null, discard or abort hit for the first, and ``!group_busy``, ``release_valid`` and the fragment's null or discard bit for the second. The free bit cannot instead be set a cycle later, because that moves the candidate reloads and with them the drops counted in ``DROP_FULL`` and the free count in ``STATUS``.

The drain's lookup read (``entry[lookup_slot]`` and the slot's null and discard bits, nine bits) is the one 128-way read that keeps an encoded select, a 3:1 choice of ``release_slots[0]``, ``spare_slots[0]`` and ``group_slots[1]`` by a decode of the registered counts. We keep it as an exception to the rule that every 128-way read starts from registers. Its select is one multiplexer level behind registers, it ends at the nine group field registers beside the table, and reading each of the three candidates from its register would add two more 9-bit 128:1 reads, about 2,400 cells. The read's lane and way are also decoded into the group's one-hot ``group_select`` (see steer, queue selects). In the flow's synthesis timed without wires the read reaches the group fields with 398 ps of slack and ``group_select`` with 394 ps (run top_synth_1), so the decode fits, where a one-hot copy of lane and way in every slot would cost 128 x 24 flops. Its slack in a placement of this revision is still to be measured. If it misses, the three candidates are read from their registers and selected after the read.

The slot table, its discard and null bits, the steer's next-slot table and ``pick_select`` are placed as one group (see floorplan).

Steer
~~~~~

``srm_steer`` keeps one queue per (lane, way) as linked lists through a 128-entry next-slot table, in release order. Because a run in ``WAY_NEXT`` gets credits only after the current run of its way has released its end-of-run fragment, a way's queue never holds a later run's fragment ahead of an earlier run's.

A pick takes three cycles: it is chosen (cycle C, ``pick_slot`` loaded), reads the slot table and the next-slot table (cycle R, ``taken_*`` loaded), and takes effect (cycle T, the queue head moves to the successor). Every 128-way read and write starts from registers that stand with the tables:

.. list-table:: Pick and next-slot registers
   :header-rows: 1

   * - register
     - bits
     - loaded
     - read
   * - ``pick_select``
     - 128
     - cycle C, in every cycle, as the one-hot form of ``pick_slot``'s next value (slot 0 when no lane is chosen)
     - cycle R, AND-OR read of both tables
   * - ``successor_write_valid``
     - 1, reset to 0
     - in the cycle of an append behind a busy tail (``queue_valid`` and the target way busy)
     - one cycle later: write select and bypasses
   * - ``successor_write_tail``
     - 7
     - same cycle, the target way's tail
     - one cycle later
   * - ``successor_write_slot``
     - 7
     - same cycle, ``queue_slot``
     - one cycle later
   * - ``successor[s]``
     - 128 x 7, not gated
     - one cycle after the append, when ``successor_write_valid`` and ``successor_write_tail`` = s, from ``successor_write_slot``
     - cycle R

``pick_slot`` stays as the encoded slot for ``taken_slot``, the bypass compares and the free list, and no longer drives a table. Because ``pick_select`` is exactly the one-hot form of ``pick_slot`` in every cycle, the AND-OR reads return ``entry[pick_slot]``, ``slot_discard[pick_slot]`` and ``successor[pick_slot]`` as before. ``pick_select`` is decoded in cycle C from the lane's chosen head after the lane choice (predecoders of bits 6:4 and 3:0 and an AND per slot). This lengthens cycle C, whose end at ``pick_slot`` is not critical, by the decode and the predecoded lines, which stay short because the 128 registers stand with the tables.

The next-slot table is written one cycle after the append that the reference RTL wrote in the same cycle. Its registers are clocked without a gate and hold through a multiplexer whose select is decoded from ``successor_write_valid`` and ``successor_write_tail``, so neither the drain's ``queue_slot`` multiplexer nor its abort match and tail select reaches the 896 table registers or their clock. Two bypasses give every read the value that the reference RTL reads:

- Cycle R. When ``successor_write_valid`` is set and ``successor_write_tail`` equals ``pick_slot``, ``taken_successor`` loads ``successor_write_slot`` instead of the table. This is the append of the cycle before, which the reference table already held.
- Cycle T. When ``successor_write_valid`` is set and ``successor_write_tail`` equals ``taken_slot``, the queue head loads ``successor_write_slot`` instead of ``taken_successor`` (unless ``single`` gives ``queue_slot`` as today). This is the append in cycle R, which the reference RTL took through its bypass in cycle R. That bypass, with its 24:1 tail select and lane and way compares, is removed. A slot is in at most one queue, and the tail of a busy queue is in that queue, so the tail compare alone finds the same appends as the reference's lane, way and tail compare.

A tail gets one successor in its life in a queue, and a slot freed in cycle T is allocated again at the earliest three cycles later, so the delayed write never meets another write of the same slot or a new life of it. The queue heads, tails and busy bits, and with them every pick, transfer and credit event, are therefore the same in every cycle as in the reference RTL. The AND-OR reads are about the size of the multiplexers that they replace. The change adds 143 flops, 1,024 hold multiplexer cells (an AO22 a bit and an inverter a slot) and about 340 decode and bypass cells, and takes away 128 clock gates, about 1,380 cells in all.

Queue selects
^^^^^^^^^^^^^

The drain hands the steer at most one released fragment a cycle, from the group register while it is busy and otherwise from the tracker's action stage. Its lane and way reach the 24 queues one-hot from registers:

.. list-table:: Queue select registers
   :header-rows: 1

   * - register
     - module
     - bits
     - loaded
   * - ``fragment_select`` (``stored_select``)
     - ``srm_seq_tracker``
     - 4 x 6
     - at the header, with ``stored_lane`` and ``stored_way``, from the header's lane and the way match's lowest hit (way 0 without a hit)
   * - ``stored_tag_select``
     - ``srm_seq_tracker``
     - 4 x 2
     - at the header, from the header's lane and ``header_tag``
   * - ``group_select``
     - ``srm_reorder``
     - 4 x 6
     - with ``group_lane`` and ``group_way``, from ``fragment_select`` when the group takes the released fragment (``lookup_own``), otherwise decoded from the lookup read
   * - ``group_busy``
     - ``srm_reorder``
     - 1, reset to 0
     - in every cycle, as ``group_count_next`` != 0
   * - ``abort_tag_hit``
     - ``srm_regs``
     - 4 x 2, reset to 0
     - in the acknowledge cycle (see register bridge and registers)

``queue_select`` is ``group_busy ? group_select : fragment_select``, one AND-OR level behind registers. Each queue forms its own terms from its bit: the direct transfer (``queue_valid``, ``queue_own``, no take in flight, its bit and its ``way_open``), the append (``queue_valid``, its bit and no direct transfer of its own) and the take (``taken_valid``, ``taken_lane`` and ``taken_way``). The target's busy bit and tail for the next-slot write are AND-OR selects by ``queue_select``. Before, every queue decoded the drain's multiplexer of the binary registers, and the direct transfer took a 24:1 select of ``way_open`` ahead of every append, which made the worst paths at global route, from ``fragment_lane[1]`` and ``group_lane`` to ``queue_head[2][40]`` at -258.7 ps (run top_grt_4).

The other readers of the released fragment take one-hot forms too. The page counts and the credit unit's spent counts take ``moved_select``, the direct transfer's or the take's bit, the credit spend takes ``fragment_select``, and the discard return and the end-of-run snoop of the ``WAY_CURRENT`` copy take ``queue_select``. Only ``queue_way`` stays binary, for the direct transfer's fields.

The abort hit of the fragment in the action stage (``stored_hit``) reaches ``queue_valid``, the free map and the credit spend. It is the AND-OR of ``stored_tag_select`` and ``abort_tag_hit``, where the compare of ``abort_lane`` with ``stored_lane`` and of ``lane_tag[stored_lane]`` with ``stored_tag`` was the next worst path into the queues once the select was one-hot (745.5 ps against 741.2 ps before, in the flow's synthesis with its drivers repaired, run top_synth_1). ``group_busy`` is a register of its own because it selects every output of the drain.

Every select equals the one-hot form of the binary registers beside it in every cycle. The way match gives way 0 without a hit, as ``header_way`` does, and no way number reaches ``WAYS``. ``abort_tag_hit[n][b]`` equals ``abort_valid``, ``abort_lane`` = n and ``lane_tag[n]`` = b in every cycle, because ``waiting_lane`` is never loaded in an acknowledge cycle and ``lane_tag`` takes ``pass_delayed`` at the same edge. Each queue's terms, the page counts and every credit event are therefore the same in every cycle as before, and ``make trace`` holds the ports to the reference RTL. The change adds 65 flops. In the flow's synthesis the top has 461 cells fewer and meets the period without wires, and the worst path into the queue heads has 636.6 ps of data path against 1,039.9 ps before, 741.2 ps with the drivers repaired (run top_synth_1).

For each lane the steer picks the next fragment round robin among the ways whose queue is not empty and whose pages in the lane are fewer than ``P``. The top counts pages per (lane, way), up when a fragment is picked and down on each ``rel_page_valid``. A discarded slot is freed without a transfer: a held one when it is released, and a queued one at the head of its queue. A slot marked discard after it was picked is still sent, and the lane drops it by its tag. Each lane has up to two picked fragments waiting behind the one in transfer, and a fragment that passes with nothing queued ahead of it goes straight to its lane's link register when the lane and its way's queue are idle, which keeps the latency budget. Each cycle the SRAMs that the writer leaves free are given to lanes that have a word of their current fragment in them. The pair of a beat in the ingress register counts as busy whether or not the beat is written, so the grant starts from registers. The even and the odd SRAMs are shared out separately. In each parity the first lane in turn that asks takes the SRAM of its own pair, and the other SRAM of that parity goes to the next lane in turn that asks for it, so a lane can get its even and odd words from different pairs in one cycle. Reads are granted from registered read-data credits only. Each lane has two read-data entries per parity, and words leave for the link register in arrival order, even before odd within a cycle. One entry per parity was not enough once the credit return took a cycle (lane 0 staging fell from 53 to 31 pages on the workload). When a transfer runs out of words, the next waiting fragment's words are loaded and read in the next cycle. Read data is registered, and then held in the link register above the lane (cycles 2 to 4 of the latency budget). At the line rate the four SRAMs are 87% busy, and at one beat every cycle 100% busy, so the scheduler never leaves a free SRAM idle while a lane with room has a word in it.

The read-data entries (4,432 flops, two of 277 bits per parity and lane) are the steer's largest structure, and they stay as they are. A third entry per lane shared by both parities would save 1,108 flops and their multiplexers, but a parity's credit would then also depend on the other parity's entries, so the grants differ whenever both parities hold two words, which a link register held for two cycles allows. The grants set the order of reads, the cycle of ``finish_valid`` and with it the credit pool and ``crd_data``. The path from the window SRAMs' read data to the entries keeps its cycle too, since a register stage on it would move every link word by a cycle. Its only change is the clock gating rule below, which keeps the entries' gates at their registers.

Credit return
~~~~~~~~~~~~~

``srm_credit`` holds a pool counter per lane and one credit entry per (lane, way), which serves the way's current run and then its next-pass run once the current run's unused credits are back in the pool. A grant adds to the run's unused count and takes from the pool. A fragment that passes its check moves one credit from unused to spent. The pool gets a credit back when a spent fragment's slot is freed (sent to the lane or discarded), and the whole unused count of a run when it releases its end-of-run fragment or is aborted. A null fragment's slot returns nothing. The grant arbiter first gives each run on a way with no unused or spent credit one credit, then lends one credit at a time round robin to runs whose unused and spent credits plus their way's pages in the lane are fewer than ``P``. It lends only while no run waits for its reserve. Null, failed and duplicate fragments neither spend nor return a credit. The port sends runs that are owed two or more credits first, so a word carries several. A ``WAY_NEXT`` write that replaces a run returns that run's unused credits. Returned credits reach the pool one cycle after their event, so the pool can lag low by a cycle but never runs high, and a grant takes from it at once.

A sender tells its runs apart on the credit-return port only by lane and run number, so every grant word must belong to exactly one run (interface note, sender protocol). The entry keeps three rules for that:

- A run gets no further credit once its end-of-run fragment has passed its beat check (``closed``), because its sender drops every later grant for it. The message model found that a grant after the release is never spent. Stopping at the arrival instead also keeps every grant for the run ahead of the acknowledgement that covers the end-of-run fragment. That acknowledgement is made at the release, in the arrival's action stage at the earliest, and is loaded on the port at the earliest in the next cycle, in which a grant choice held for the run is the last grant of the run that can be loaded. The run's unused credits still return only when it ends, because earlier fragments of the run can pass after its end-of-run fragment.
- A ``WAY_NEXT`` run whose sender and run number stand on a way of the running pass gets no credit while that run is live. The match is made once, on the ``WAY_NEXT`` write, against the valid current runs of the lane (``match_valid``, ``match_way``), since the current runs change only at a pass start, which also empties ``WAY_NEXT``. An abort clears the current runs, so it also frees the ``WAY_NEXT`` run. A run number that stood on two current ways is matched to the lower one, as the tracker does.
- No grant word of a sender leaves while a run of that sender has ended and its acknowledgement has not left (``fence``). A run ends in the cycle that its end-of-run fragment is queued, at or after the acknowledgement that covers it, so the fence is set only while that acknowledgement waits, and it clears when an acknowledgement of the sender is loaded on the port. A grant of the next run of the same number therefore leaves after that acknowledgement, on the same way, on another way, or in a later pass. The fence holds back any grant of the sender, not only one for the same number, which costs a few cycles of the sender's other grants at a run end and no compare of run numbers at the port.

The message model gives run D of its second pass run A's sender and number, on the other way, and fails when a sender takes a grant for another run than the one it was counted for. Without the number match it finds a grant for run D taken for the live run A. Without the fence, with acknowledgements held on the port, it finds a grant for run D that reaches the sender after run A's end-of-run fragment was released and before its acknowledgement, so the sender drops it as run A's. The model also shows why the host must not abort a pass while one of its runs shares sender and number with a ``WAY_NEXT`` run: the ``WAY_NEXT`` run is then credited at once, and the aborted run's sender, which was not told, takes its grants.

A fragment spent against an entry with no unused credit breaks the sender protocol. The entry's unused count then stays at zero, the fragment still counts as spent, since it holds a slot and returns a credit when it leaves, and the credit is taken from the pool as soon as the pool has one (``debt``). In that cycle the lane makes no grant. A second such fragment of the lane while the first waits for the pool is not taken, and ``POOL`` then reads one above 32 at rest. No count wraps.

Release acknowledgements are kept per sender as a pending bit and the last released sequence number, and merged while the port is busy. A word carries the last released sequence at the time it is sent. The port arbiter alternates between grants and acknowledgements when both can go, and a grant held back by its sender's fence lets acknowledgements go. The sender or run of the next word is chosen one cycle ahead from registered state and held until the word is sent, so a new acknowledgement or a newly owed run is eligible one cycle after it arrives. A held grant choice is dropped when its run's owed credits are dropped, which happens when the run's end-of-run fragment has passed. A held choice can still be sent in that cycle. Its word then leaves before the acknowledgement of the end-of-run fragment, and its credits are counted as unused and return to the pool with the rest.

Pass-through
~~~~~~~~~~~~

Two instances of ``srm_ptx_stage`` register the 536-bit bus, at one third and two thirds of the die width. They are not clock-gated and not reset, because the bus has no valid and must be a pure two-cycle delay.

Register bridge and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``srm_reg_bridge`` registers ``reg_req`` on ``reg_clk`` into a request flag and takes ``reg_we``, ``reg_addr`` and ``reg_wdata`` into ``reg_clk`` registers on the edge that raises the flag, so words that settle anywhere within their input budget are taken whole. The core synchronizes the flag, not the pin, and uses the held words, which cannot change until the core's acknowledge has fallen. The acknowledge and a running flag of the core cross back through synchronizers of their own. ``reg_ack`` is the AND of ``reg_req``, the flag, the running flag and the acknowledge, so it never rises while ``reg_req`` is low. A core reset sets ``seen``, so a flag still high from before the reset is not taken again. The ``reg_clk`` side withdraws the flag while it sees the core in reset and posts it again afterwards only if ``reg_ack`` did not rise for the request (``answered``), so an acknowledged access is never repeated and one whose acknowledge was lost is performed once after the reset. The register port reset holds only ``reg_ack`` low. ``srm_regs`` decodes the global registers and forwards lane accesses on the lane's ``cfg_*`` bus. It also keeps the top's copy of each lane's ``WAY_NEXT`` and ``WAY_CURRENT`` (snooping the writes and ``rel_pass``), which the tracker matches against headers.

The core performs one access at a time. A lane access is under way from its ``access_start`` until ``srm_regs`` takes the lane's acknowledge (``waiting``), and the bridge starts no access while one is under way (``access_busy``). In normal use the four-phase handshake keeps accesses apart, since ``reg_ack`` rises only after the access is done. A register port reset can break that: the host may drop ``reg_req`` during the reset while a lane access still waits, for example a ``WAY_NEXT`` write held behind the lane's run table sweep after a core reset, and then raise it for a new access. The new request then waits in the bridge and starts at the earliest in the cycle after the held access's acknowledge, which is the cycle in which the held write's snooped effects are applied. It is then performed once. Outside a core reset the bridge sets ``seen`` only when an access starts, and raises its acknowledge only for an access done while its own request is high and has started (``seen`` or ``access_start``), so the held access completes without an acknowledge. The reference RTL has no such wait. There the new access could start before the held one was acknowledged or in its acknowledge cycle, the held lane's acknowledge was then never taken, and the top's copy of ``WAY_NEXT`` was never written, so the run got no credit. This is the one intended difference at the ports from the reference RTL.

A snooped lane write acts one cycle after the lane's acknowledge. The decode of that write is made in the acknowledge cycle and registered, so the events leave ``srm_regs`` as flops:

.. list-table:: Snooped write events
   :header-rows: 1

   * - register
     - bits
     - loaded in the acknowledge cycle from
     - read by
   * - ``abort_valid``
     - 1, reset to 0
     - ``lane_done``, ``cfg_we``, ``cfg_addr`` = 0 and ``cfg_wdata[1]``
     - tracker, drain abort match, ``WAY_CURRENT`` copy
   * - ``abort_table_hit``
     - 4 (one a lane), reset to 0
     - the same as ``abort_valid``, and ``waiting_lane`` = n
     - the 128 discard marks of the slot table
   * - ``abort_table_tag``
     - 1, reset to 0
     - ``lane_tag ^ pass_delayed`` of ``waiting_lane``, which is that lane's tag in the next cycle
     - the 128 discard marks of the slot table
   * - ``abort_tag_hit``
     - 8 (one a lane and tag), reset to 0
     - the same as ``abort_valid``, ``waiting_lane`` = n and lane n's ``lane_tag ^ pass_delayed`` = b
     - the tracker's abort hit of the fragment in the action stage
   * - ``rewrite_entry``
     - 24 (one a lane and way), reset to 0
     - ``lane_done``, ``cfg_we``, ``cfg_addr`` = 16 + w and ``waiting_lane`` = n, and the next value of ``armed[n]``
     - the credit unit's ``rewritten`` (with ``!owner_current``), the ``WAY_NEXT`` copy's write

Because no access starts while a lane access waits, ``cfg_addr``, ``cfg_wdata`` and ``waiting_lane`` are never loaded in an acknowledge cycle and hold the acknowledged access in the cycle after it. The events decoded from them in the acknowledge cycle therefore equal the combinational events of the next cycle, which the reference RTL decodes from the same registers. The ``WAY_NEXT`` copy loads ``cfg_wdata`` itself in the cycle after the acknowledge, as before. ``abort_lane`` (``waiting_lane``) and ``abort_tag`` stay as they are.

A slot of lane n is marked discard when ``abort_table_hit[n]`` is set and the slot's tag equals ``abort_table_tag``, so the marks compare registers with their own bits, and their fanout of 128 stays off the drain, tracker and credit paths. A second copy of ``abort_valid`` would not do this, since synthesis merges flops with the same input and reset whatever keep attribute they carry, and the one-hot copy also takes the lane compare off the marks. ``abort_tag_hit`` is a function of its own, since it holds the tag as well, so it stays apart from ``abort_table_hit`` and keeps the marks' fanout off the tracker. The events take the address compare off every abort and rewrite path into the credit counts, the page counts and the queues, for 30 flops and about 35 cells, and the credit unit's 24 rewrite compares become ANDs.

Lane
----

Feed and staging
~~~~~~~~~~~~~~~~

``srm_lane_feed`` registers the link (cycle 5), takes a free page at the first word of a fragment, and writes each word into two staging SRAMs (cycle 6). Record ``i`` of page ``q`` is in staging SRAM ``i mod 4`` at row ``4 q + i / 4``, so word ``j`` writes SRAMs ``2 (j mod 2)`` and ``2 (j mod 2) + 1`` at row ``4 q + j / 2``. A word for an empty head buffer is also written straight into it (cycle 7 in the head register). Each way has a page share ``P = floor(64 / WAYS)`` and keeps its pages in a list in fill order, with the record count, end of run and pass tag of each.

``srm_stage_mem`` arbitrates each cycle between the feed write, which uses two SRAMs, and a head buffer refill, which reads one row of all four. A refill wins. Because ``feed_ready`` is a register, a word that arrives in a refill cycle goes into a third 256-bit skid register, and ``feed_ready`` falls only while that register is full. The link brings at most one word (two records) per cycle and the tree takes one record per cycle, so at the full rate the SRAMs are busy about three cycles in four.

Outside the clearing sweep, ``feed_ready`` is low for at most 105 cycles in a row in the base revision, in two phases:

- Skid full. Each cycle with the skid register full follows a refill cycle, so this phase lasts at most as long as refills are granted back to back. A way's head buffer holds at most six records, refill in flight included, so 36 in a lane at ``WAYS`` = 6. Records leave it by a pop, at most one per cycle, or by the clear of an abort, at most 36 once, because after an abort no pass starts before 48 cycles with ``feed_ready`` high. A row gives four records unless it is the last row of a page or follows a word written straight into the head buffer, so ``R`` refills in a row with ``k`` short rows bring at least ``4 (R - k) + k`` records, at most ``R + 72``, and ``R`` is at most ``24 + k``. No page is written during the run, at most 60 pages are staged (``P`` = 10 per way) and at most one page per way was begun by a bypass, so ``k`` is at most 66 and ``R`` at most 90.
- Run table busy. A word that opens a fragment waits while ``table_block`` is set. The worst case is a fragment opened in the cycle before (one cycle for the fragment start, one for its update), then a run end of each of the six ways (after a pass end, an abort or an abandon) written back one every other cycle, since ``go_next`` skips the cycle after each issue, then a waiting register access to the table. That is ``2 WAYS + 3`` = 15 cycles.

No word is taken once the table phase has begun, so the skid cannot fill again behind it, and a run of ``feed_ready`` low is at most one skid phase followed by one table phase (90 + 15). The bound is not tight, because it takes the buffer capacity, the abort and the short rows at their worst at once.

Run table
~~~~~~~~~

``srm_run_table`` keeps a 64-bit descriptor of each of the 128 runs in the 128x64 SRAM: records staged, records emitted, way, and the state bits of ``RUN_STATE``. It is updated by read-modify-write at each fragment's first word, at way assignment, and at the run's end, and it is cleared by a 128-cycle sweep after reset, during which the link and register accesses wait. The way and the on-a-way and running bits of ``RUN_STATE`` are derived from ``WAY_NEXT`` and ``WAY_CURRENT`` when read.

Head buffers
~~~~~~~~~~~~

``srm_head_buf`` keeps for each way a head register, the next record behind it, and a row of four refilled records. The tree reads the head of every way and, for the way that it has just popped, the next record. A refill is requested when a way has room for a row.

Loser tree
~~~~~~~~~~

``srm_loser_tree`` holds, at each inner node of a tree over ``WAYS`` leaves (padded to a power of two with ways that are always out), the loser of the last match there as a way number with its out flag and key. Each way has an out flag, which is the most significant bit of every compare, above the 64-bit key, so an out way loses to every real key, the all-ones key included. Ties go to the lower way number.

The popped way's next head is replayed against the stored losers on its path in one cycle. We compare the new head with every loser on the path in parallel, and the losers with each other, rather than level by level, so the loop holds one compare of out flag and key, a 4-way minimum and the loser write-back. The winner way register is duplicated where its fan-out to the head buffer multiplexers needs it. At the start of a pass every way with a run enters as a placeholder that goes before every record, and the placeholders are replayed one per cycle, lowest way first, which builds the tree in one cycle per way with a run. The same sequence can rebuild it in mid-pass.

A way whose head is empty while its out flag is clear stalls the tree. This is the base revision's behaviour for a run that stops arriving.

Page release and egress
~~~~~~~~~~~~~~~~~~~~~~~

Each way owns a fixed range of ``P`` pages. ``srm_page_release`` keeps one release pointer per way and releases a way's pages in fill order, as soon as the head buffer has read the last record of a page, and on a flush. It reports each release on ``rel_page_valid``. The flush of a way, which an abort applies to every way, releases all its staged pages of the current tag and discards link words of that tag that still arrive.

``srm_egress`` holds the record that the tree took last until the next one is taken or the pass has ended, and then moves it to a two-entry output queue with ``egr_tlast`` set when it ends the pass. This makes ``egr_tlast`` exact even when a pass ends by abort. Eligible to ``egr_tvalid`` is 4 cycles: tree decision, pop, hold, output queue. The port shows the queue's head entry through a 2:1 multiplexer, so ``egr_tready`` reaches only the queue's valid, full and pointer registers and never the 128 data registers, and ``egr_tdata`` holds the last record while the queue is empty. The queue behaves at the ports exactly like the output register and skid register that it replaced whenever ``egr_tvalid`` is high, and while it is low everywhere but from a core reset to the lane's first record after it. A core reset clears ``read_select``, so the empty queue then shows entry 1, which need not hold the last record, where the replaced output register, which has no reset, kept the last record. The interface gives ``egr_tdata`` no value while ``egr_tvalid`` is low, and the runs of the trace comparison have no core reset after their first record.

Lane registers
~~~~~~~~~~~~~~

``srm_lane_regs`` decodes the lane registers of the interface note on the ``cfg_*`` bus and holds ``WAY_NEXT``, ``WAY_CURRENT``, the pass control and the counters.

Latency budget
--------------

Cycle 0 is the last beat in the ingress register.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - last words written, in-order release (the tracker decided at the header beat)
   * - 2
     - steer issues the read of word 0
   * - 3
     - read data registered
   * - 4
     - link register above the lane
   * - 5
     - lane feed register
   * - 6
     - staging write, and a bypass into an empty head buffer
   * - 7
     - record in the way's head register, eligible

That leaves four cycles of the 11 allowed for stages that timing closure may add. They must be added before the reference RTL is tagged, because later restructuring of the merge loop is compared cycle by cycle with that RTL. The testbench measures from the last beat's transfer at the port, so its figure includes the skid buffer's cycle. It measured 8 before the tracker was split into decision and action stages and measures 9 since (bench run latency), so the action stage took one of the four spare cycles.

Sizing
------

``WAYS`` is 6 to 12 and was planned at 8. It is set after the first synthesis to bring the lane nearest 26,000 cells (before the clock tree, hold and repair buffers, which add about 15%). The credit pool is 32 per lane at any ``WAYS``, so throughput does not depend on it.

.. list-table:: Lane cells at the first synthesis (Yosys, ASAP7 LVT at SS, macros included)
   :header-rows: 1

   * - ``WAYS``
     - cells
     - flops
   * - 6
     - 25,415
     - 7,359
   * - 7
     - 28,580
     - 8,292
   * - 8
     - 31,551
     - 9,179
   * - 10
     - 38,295
     - 10,993
   * - 12
     - 44,470
     - 12,817

Each way costs about 3,200 cells, 2,600 of them in its head buffer (six records of 129 bits and their multiplexers). We set ``WAYS`` to 6, which gives a page share ``P`` of 10 and leaves four pages of the 64 unused. The project flow's synthesis, which maps for delay, gives about 13% more cells than this table (35,789 at 8 ways in run trial-place-2).

The top's own logic synthesizes to about 54,800 cells with 14,400 flops, against the 16,000 cells first planned. The function as planned needs them: the steer (20,100 cells with 4,300 flops, most of it the read data path from every window SRAM to every lane, since ASAP7 has no 2:1 multiplexer cell), the reorder window (12,600 with 3,000 flops for the slot table and its read ports), the credit unit (11,200 with the acknowledgement store for 64 senders), the ingress with its skid buffer (3,400), the registers (3,100), the tracker (3,600), the four link registers (1,200) and the pass-through (1,072 flops). We correct the planned size of the top to about 55,000 cells, so the whole block is about 55,000 + 4 x 26,000, or 160,000 cells, before the clock tree and hold buffers.

The RTL changes that brought the top to the period at placement (run top_place_3) raised its own logic to 62,062 cells with 16,566 flops in the project flow's synthesis, 57,795 of them logic cells by the sign-off count. Most of the growth is the steer's second read-data entry per parity and lane (the steer went from 17,962 to 24,632 cells), which the SRAM bandwidth needs once the read-data credit returns a cycle later, then the credit unit's registered port choice and the tracker's action stage. A third entry per lane shared by both parities would save about 1,000 flops and has not been tried. The top therefore misses its cell bar of 48,000 (1.5 times the 32,000 planned), and the whole block is about 62,000 + 4 x 26,000, or 166,000 cells, before the clock tree and hold buffers.

The restructuring for the routed period (pick select, next-slot write, snooped write events, the free map's release decode, tracker release arithmetic and the clock gating rule) was estimated to add to that count:

.. list-table:: Estimated change of the top's own logic
   :header-rows: 1

   * - change
     - flops
     - cells
   * - ``pick_select`` and its decode
     - +128
     - +260 (each select bit drives 23 table bits)
   * - next-slot table written a cycle later, not gated
     - +15
     - +1,100 (1,024 hold multiplexer cells, write decode, bypasses, 128 gates fewer)
   * - snooped write events registered
     - +30
     - +35
   * - free map's release decode by source
     - 0
     - +150
   * - tracker release arithmetic by source
     - 0
     - +150
   * - ``WAY_NEXT`` copy not gated
     - 0
     - +310 (24 gates fewer)
   * - total
     - +173
     - about +2,000

The flow's synthesis of this revision gives the top's own logic 63,315 cells with 16,739 flops and 223 clock gates, against 61,923 cells, 16,566 flops and 375 clock gates in the synthesis of run top_route_6. That is 1,392 cells and 173 flops more, about 600 cells fewer than the estimate. The hold buffers of the clock tree are not part of these figures. With the register bridge's wait for a held lane access the same synthesis gives 63,004 cells (run top_grt_4), and with the one-hot queue selects (see steer) 62,543 cells with 16,804 flops, 65 flops more (run top_synth_1).

Test and clock gating
---------------------

Full scan uses SDFHx1, whose only output is QN, so chains invert. Chains stay in one clock domain, so no lockup latches are needed. Registers are ordered by clock gate first and by location within a gate's group, so that consecutive registers of a chain share a leaf of the tree and shift paths need little hold repair (about 2,400 buffers in the lane, against more than 8,000 when chains were stitched by location alone). Each lane has four chains, the top eight on ``clk`` and one on ``reg_clk``. A synchronizer's first stage never ends a chain. Clock gates are ICGx1 cells behind ``srm_clock_gate``, with the test enable on ``scan_en``. SLVT is at most 25% of cells at each level, used first on the merge loop, and the rest is LVT.

In the lane the head buffers are gated by way, as signed off. At the top a register group is gated only when all of these hold:

- It has at least 16 register bits loaded by one enable. Below that the hold multiplexers that replace the gate cost at most 16 cells, and the group does not pay for a clock subtree of its own, which the tree builder balances against the ungated leaves only coarsely.
- Its enable is a register, a decode of registers, or a port's valid with registers, with no arbitration, adder or 128-way structure in front of it, because the gate samples its enable earlier than its registers sample their data.
- Its registers stand together, and its gate is placed among them after placement and drives them directly or through a subtree of its own.

Every other group is clocked from the ungated tree and holds through a multiplexer whose select is a register or a decode of registers. The queue select registers (see steer) are such groups beside the binary registers that they copy: ``fragment_select`` and ``stored_tag_select`` hold like ``stored_lane`` through a multiplexer selected by the header beat, and ``group_select``, ``group_busy`` and ``abort_tag_hit`` load in every cycle. Like every register of the top they are scan flops on its chains on ``clk``. The top's gate groups under this rule:

.. list-table:: Clock gate groups of the top
   :header-rows: 1

   * - module
     - group
     - gates
     - bits a gate
     - enable
     - under the rule
   * - ``srm_ingress``
     - skid entries
     - 2
     - 550
     - ``ing_tvalid``, ``ing_tready`` and the write pointer
     - kept
   * - ``srm_ingress``
     - ingress register
     - 1
     - 545
     - ``move``, with ``advance`` decoded from registers (below)
     - kept
   * - ``srm_reorder``
     - slot table entries
     - 128
     - 20
     - ``allocate`` and the action stage's slot
     - kept
   * - ``srm_steer``
     - next-slot table
     - 128
     - 7
     - append behind a busy tail, through the drain
     - removed (width, enable)
   * - ``srm_steer``
     - read-data entries
     - 16
     - 277
     - ``arriving`` and the write entry
     - kept
   * - ``srm_credit``
     - acknowledgement store
     - 64
     - 16
     - action stage release and sender
     - kept
   * - ``srm_link``
     - link register
     - 4
     - 277
     - ``in_valid``
     - kept
   * - ``srm_regs``
     - lane request
     - 1
     - 43
     - ``access_start`` and the held address
     - kept
   * - ``srm_regs``
     - scratch
     - 1
     - 32
     - write decode, reset
     - kept
   * - ``srm_regs``
     - read data
     - 1
     - 32
     - ``access_done``
     - kept
   * - ``srm_regs``
     - ``WAY_CURRENT`` copy
     - 4
     - 78
     - ``pass_delayed``
     - kept
   * - ``srm_regs``
     - ``WAY_NEXT`` copy
     - 24
     - 13
     - ``rewrite_entry``
     - removed (width)
   * - ``srm_reg_bridge``
     - read capture (``reg_clk``)
     - 1
     - 32
     - acknowledge seen
     - kept
   * - ``srm_reg_bridge``
     - request words (``reg_clk``)
     - 1
     - 45
     - request flag posted
     - added

That leaves 223 of the 375 gates, and the request words' gate on ``reg_clk`` makes 224. The ``WAY_NEXT`` copy holds through 312 multiplexer cells selected by ``rewrite_entry`` (about 310 cells more, 24 gates fewer). It loads in exactly the cycles in which its gate was enabled, so its values are unchanged in every cycle. The next-slot table is written one cycle later than before, as the steer describes.

The ingress register's enable ``move`` is ``head_valid`` and the window's ``advance``, which was written as the drain's next counts (``spare_count_next`` = 0 and ``group_count_next`` at most 1), and those hold the adders ``release_held + 1`` and ``group_count - 1``. It is now written as the equal decode of the registers ``release_valid``, ``release_held``, ``group_count`` and ``spare_count``:

- With a release: ``spare_count`` = 0, and ``release_held`` at most 1 with an empty group or ``release_held`` = 0 with one slot in the group.
- Without a release: ``spare_count`` = 0 with an empty group, ``spare_count`` at most 1 with one slot in the group, and ``spare_count`` = 0 with two.

``release_held`` is at most 6, so ``release_held + 1`` never wraps to 0.

Floorplan
---------

The lane core is sized from its netlist at 52% utilization of cells and macros, with the plan's aspect of about 165 to 121. At 6 ways that gives a core of 167.72 x 122.58 um and a die of 169.88 x 124.74 um.

- The four staging SRAMs stand along the north edge as two face-to-face pairs (SRAM 0 MY, SRAM 1 R0 in the west pair, SRAMs 2 and 3 likewise in the east), each pair around a 27 um logic column that its pins face. SRAMs 0 and 1 take the even words of a fragment and 2 and 3 the odd ones, as one link word writes one pair.
- The descriptor SRAM stands at the west edge under SRAM 0, MY, with its pins east towards the run table.
- The feed, register and release pins are centred on the north edge above the gap between the pairs, and the egress pins on the south edge. Pins sit on every other M5 track.
- Every macro has a halo of 2.16 um in which no row is placed.

The top is four lanes wide with channels of 8.1 um and margins of 4.32 um, so 712.48 um, and 2.5 times as wide as tall, so 284.85 um, which leaves a band of 157.95 um above the lanes (at least the 150 um that the busiest vertical cut needs).

- The four window SRAMs stand in the band as two face-to-face pairs either side of the centre, with a 64 um logic column inside each pair and 110 um between the pairs, where the register file stands R0 under the ingress pins. The column and the gap were 40 and 80 um until the global route of run top_clock_4 overflowed horizontally over and between the pairs.
- The pass-through corridor above the lanes is 30 um high, not the 20 um first planned, because its 536 pins need about 26 um of M4 and 34 um of M6 at two-track pitch. Its two register stages are held by placement regions of 40 x 28 um at one third and two thirds of the width.
- Each lane's link register is held by a region of 60 x 20 um above that lane's feed pins, so the four links have the same latency.
- The steer's read entries and the slot tables stay in the middle with the read scheduler and the steer, placed freely. With each lane's entries held over its lane, the four SRAMs' read buses ran the width of the band and the global route overflowed by 33,466 under the inner SRAMs (run top_grt_2), and with the slot tables held by one region under the ingress logic by 17,441 (run top_grt_3), against 145 without either (run top_grt_4).
- Each clock gate is moved to the median point of its registers after global placement, so that its subtree starts among them.
- The regions find their members by connectivity, not by instance name. Port buffers are moved to their pins after global placement, and so is each clock gate of the top, to the middle of its registers, before the clock tree.

Power grid
----------

The lane has M2 rails and M5 and M6 straps at the platform's 5.4 um pitch, and its supply pins are its M6 straps. M5 straps cross each SRAM to reach its M4 supply pins. The top has M2 rails and M5 and M6 straps in its band, and M7 straps at 5.4 um over the whole die that join the lanes' M6 pins and are the block's supply pins. The M7 straps' offset is chosen so that no strap edge lands on a lane pin's end, where the grid generator leaves slivers without vias. Vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um to keep the deck's via spacing. Each SRAM and the register file have a macro grid of M5 straps to their M4 pins, whose halo ends in the middle of a row. Over the window SRAMs, where M6 is the only horizontal layer for the band's crossings, their grid carries M6 at 10.8 um, twice the core's pitch (run top_grt_11). With the halo edge on the middle of a rail, the core's straps stopped one rail short, and the row under each window SRAM took its ground over 21.6 um of M2 rail. The 2% static drop per rail is shared as 1.0% inside a lane and 1.0% at the top, since the drops add. The top's drop on top_route_6's placement with this grid is estimated at 0.89% on VDD and 0.91% on VSS, against 0.90% and 2.21% with the halo on a rail (run top_grid_1). That estimate is of the grid before the M6 change over the window SRAMs, which has none of its own.

Clock structure
---------------

The clock tree is built per level from BUFx12 buffers, sized with the wire parasitics of M5, where the tree is routed. The SRAM clock pins are taken off the net before the tree and joined to the nearest ungated leaf after it, because the tree builder otherwise puts them on a macro tree that arrives far earlier than the flops. Tree buffers that the builder leaves on the far side of an SRAM from their loads are moved back beside them, since only M5 and M6 cross an SRAM. The constraints are read again after the tree with the port budgets counted from the mean clock arrival, and setup and hold are repaired at both corners with 10 ps margins. At the top setup is repaired to 60 ps, since its worst paths read about 140 ps worse on the global route's wires than on placement estimates (runs top_grt_10 and top_grt_12). SLVT comes in at this stage, where repair may swap the critical cells.

The egress registers stay on the balanced tree. The plan gave them an early branch for the 550 ps egress budget, but the sign-off limits count port budgets from the mean clock arrival and hold port registers within 5% of the period of that mean. The early branch clocked the egress registers about 225 ps early, which broke the ``egr_tready`` path by 31.9 ps and would break the port register limit.

The top's tree drives the four lane clock pins, its own flops, its clock gates and its SRAMs. The tree builder would put the lane pins on a macro tree with the clock gates and delay the whole register tree by the lanes' insertion, which clocked the gated registers about 400 ps early (run top_clock_1). So the lane pins, like the SRAM pins, are taken off the net before the tree, and the builder balances only the clock gates against the registers. It does so coarsely, so each gate whose registers come more than half of 5% of the period before the late mean arrival of the top's registers at the slow corner then gets delay cells in front of its clock pin (43 gates in run top_grt_10). After the tree the lane pins get a branch of their own from a buffer under the clock port: down to the corridor above the lanes, split to the middle of each pair and on to each pin, with a BUFx12 every 60 um, so that all four pins see the same length. A lane's registers are clocked at its pin's arrival plus the middle of its earliest and latest register in its timing model. Where that lies more than a quarter of 5% of the period after the top's mean arrival, the top's own tree is delayed at its root by delay cells; where it lies that far before, delay cells in front of the lane's pin trim it. Each SRAM gets a clock buffer of its own beside its pin, driven from the net that feeds the nearest leaf buffer, since a window SRAM's clock pin loads as much as 25 registers and on a leaf net came about 410 ps after the registers.

Late change provisions
----------------------

The first RTL that passes the testbench with ``WAYS`` and every pipeline stage settled by the trial placements of both levels is the reference for later restructuring of the merge loop, which must leave every output port's trace identical to it, cycle by cycle, on the sustained workload and the tie-heavy cases. That reference was commit ab90584, the first RTL that met the period at placement at both levels. The repairs of five defects at the ports (register bridge, window, credit unit and the lane's discard count) changed ``reg_ack`` and two grant words on those runs without touching the merge loop, so the reference is now commit c846072, the first RTL with them, and ``make trace`` compares against it (runs, trace reference).

Abandon
~~~~~~~

The functional change held out of the base revision lets the host abandon the run of one way in a running pass (interface note, abandon). It is built as RTL and bench patches in eco/, which make applies to a copy of the base revision, and as a script on each level's routed database. In the base revision the lane captures none of bits 15:8 of ``LANE_CTRL`` (``cfg_wdata[15]`` is an unread input), while the top already forwards all 32 bits of ``cfg_wdata``, so the field reaches every lane's pins today. The plan's estimate of about 40 cells counted only the out flag and the flush. The change below also rebuilds the tree, waits for a held pop and holds back the next pass, and it needs a change at the top.

Lane
^^^^

``srm_lane_regs`` takes ``cfg_wdata[15]``, whose pin has no load in the base netlist, through a new port buffer into one new flop of the request register, beside ``request_wdata``, which holds bits 12:0 already. A ``LANE_CTRL`` write with bit 15 set hits way w when bits 11:8 equal w, so a way number at or above ``WAYS`` hits no way and bits 14:12 are not read.

An abandon of way w takes effect in a cycle A in which no popped record waits for the egress (``pop_held`` clear), the rule that finding M10 gave the abort, while the pass runs, way w is not out and no abort takes effect:

``effect[w] = (hit[w] | pending[w]) & !pop_held & running & !out[w] & !abort``

The effect reads only registers. The pop of the same cycle (``run_done``) comes from the tree's winner register through its fanout, and in the layout a term on it reached the clear and refill load of every head buffer up to 115 ps late (run lane_change_4). An abandon in the cycle that pops the run's last record therefore takes effect beside the pop. The record is emitted, so the run is complete, and the tree is rebuilt as after any abandon.

A hit that meets ``pop_held`` sets the way's ``pending`` bit, one per way, so abandons written while the egress holds a record off wait together. The pending bits clear in the first cycle without ``pop_held``, whether they take effect or not. ``LANE_STATUS`` bit 4 is the OR of the pending bits. While ``pop_held`` is set the tree makes no step, so no pass can end and no run can finish in the meantime, and an abort waits for the same cycle and wins.

In cycle A:

- The out flag of way w is set at the end of the cycle, ORed with ``run_done``. The way then loses every compare, no longer stalls the tree (the head buffer shows an out way as a valid candidate), and fetches only pages of the other tag, as after a run end.
- ``clear[w]`` is raised, ORed with the abort's ``abort & ~out``. The head buffer of way w drops its head, next and row records, a refill that lands in cycle A is dropped, and no refill is requested. A way that is not out holds only records of the running tag, so nothing of the next pass is lost. ``clear`` also raises ``run_end``, so the run table writes the run's end (ended bit and records emitted) as for an abort.
- The tree makes no step. The hold joins the abort term of the step enable and leaves the pass-end flag alone. A record that the tree popped in cycle A is taken by the egress in that cycle, since ``pop_held`` is clear, so ``pop_pending`` is 0 in cycle A + 1.

The out flag alone is not enough (finding R1). At 6 ways with heads 20, 10, 30, 40, 5 and 50 on ways 0 to 5, way 4 wins with 5, and the root holds way 1 with 10, which stands for ways 0 to 3. If way 1 is abandoned and way 4's next key is 45, the replay of way 4 meets way 1's stored entry at the root. Taken as stored, it wins and a record of the abandoned run is emitted. Read as out, 45 wins and is emitted before 20, 30 and 40. So the tree is rebuilt from the current heads with the pass-start sequence, which then emits 20, 30, 40, 45 and 50.

A register ``rebuild``, set in cycle A by any effect, drives the tree's ``start`` in cycle A + 1, ORed with ``pass_start``, and the tree's ``start_out`` then comes from the out flags instead of ``~next_valid``. The two starts never fall in one cycle, because ``rebuild`` follows a cycle in which the pass ran and no step could end it. The start loads a placeholder into every node whose two halves both hold a way that is not out, and the lowest such way into the winner register. The placeholders are then replayed one per cycle, so the tree is built again in k steps for k ways. The rebuild starts in cycle A + 1 rather than A because only then is no pop pending, and ``start_out`` then comes from the out register. The tree makes no step in cycle A + 1 either. The last step before the abandon is at A - 1 or earlier and the k-th step of the sequence, at A + 1 + k, takes the next record, which gives the gap of k + 1 cycles that the interface note states. An abandon in the middle of the sequence starts it again, which is safe because the start loads every node and the winner register. The rebuild leaves ``running``, the tag, ``rel_pass``, the way registers and the run table's emitted counts alone, since those belong to ``pass_start``.

If no way is left, the start finds no way to replay and loads way 0, which is out, and the first step of the sequence ends the pass, as a pass with no run ends. ``end_pending`` reaches the egress, whose hold stage then emits the record taken last with ``egr_tlast`` (finding R5). If the hold stage is empty, because the pass took no record, nothing is emitted.

The flush and the page release are unchanged. ``srm_page_release`` discards the staged pages of the running tag of every out way (its ``flush`` is ``out``), one per cycle as each page is complete, in fill order, and reports each on ``rel_page_valid``. This is the path that the abort uses for every way. Words of the abandoned run that still arrive, which the top picked before its discard marks, are staged with the running tag on the out way and discarded the same way, and the run table counts their records in the run's staged count. After the discard the way's head buffer fetches the pages of its next-pass run, as after a run end.

A register ``abandon_discard`` is set by any effect and stays set while ``guard`` is not zero or ``tag_busy`` is set, as ``aborting`` does for an abort, and an effect loads the abort's discard counter ``guard`` with 48. ``pass_start`` also waits while ``abandon_discard`` is set. It reads the register rather than ``guard`` and ``tag_busy``, because ``tag_busy`` reads ``feed_valid`` and ``feed_tag`` at the lane's pins, and from their 555 ps input budget that path reached every load of the pass start up to 177 ps late in the layout (run lane_change_4). A pass therefore starts one cycle after the discard ends, as after an abort. Words of the abandoned run that the top picked before its marks can reach the link for 48 link cycles, and a pass start in that time would toggle the tag and stage them as pages of the next run on that way (finding R3). At a pass end after an abandon, only words and pages of the abandoned run can hold ``tag_busy``, because every other way has emptied. ``LANE_STATUS`` bit 3 stays the abort's.

With bit 15 never written, ``hit``, ``pending``, ``effect``, ``rebuild`` and ``abandon_discard`` stay 0, and every changed term reduces to the base revision's.

Top
^^^

The abandon cannot stay within the lane, for three reasons:

- Credits. ``srm_credit`` keeps one entry per lane and way, which serves the way's current run and then its next-pass run once the current run's unused credits are back. The top's ``WAY_CURRENT`` copy keeps the current run live until its end-of-run fragment is released, which an abandoned run may never do. Left live, it keeps its reserve credit until the pass ends and is lent credits that nobody spends on a merge, and the way's ``WAY_NEXT`` run gets none. At the pass start its unused and spent counts pass to the new run on that way. If the abandoned run holds P = 10 unused credits of a sender that has stopped, the new run starts with 10 charged credits, so it gets no reserve (charged is not zero) and no loan (10 plus its pages is not below P). The stopped sender never spends them, because its later fragments are null, and the way stalls the next pass for good.
- Window. Fragments of the run held in the window, waiting for an earlier sequence of their sender, or queued, are released into the queue of their lane and way with the running pass's tag at any later time. After the pass start that tag is the next pass's, so the lane stages them as pages of the next run on that way. The way then stalls on a page that it cannot fetch, or, once its run is out, fetches them as records of the following pass (finding R3). The lane cannot tell them from the next run's fragments by way and tag.
- Header match. The tracker keeps matching the run's later fragments to the way, so they take slots and credits and cross the link only to be discarded.

The lane has no way to report the abandon, since its only outputs to the top are page releases and pass starts and its pins are frozen. The top already snoops every lane write and applies ``ABORT`` from it (register bridge and registers), so it applies the abandon there too, as an abort restricted to one way:

- ``srm_regs`` decodes the abandon in the acknowledge cycle from ``cfg_addr``, ``cfg_wdata[15]``, ``cfg_wdata[11:8]`` and ``waiting_lane``, which still hold the acknowledged write, as it decodes the abort (finding X9), with bits 11:8 compared in full against ``WAYS``. It registers ``abandon_valid``, ``abandon_way`` and a one-hot copy by lane for the discard marks. The tag is the abort's ``abort_table_tag``, which is loaded in every cycle for the same lane.
- The ``WAY_CURRENT`` copy clears the valid bit of that lane and way, with the pass start taking priority as for the abort. The credit unit then finds no live current run on the way. The unused credits return at once, the spent ones as their slots are freed, and the entry passes to the ``WAY_NEXT`` run. The tracker no longer matches the run, so its later fragments are null fragments.
- The slot table marks every slot of that lane, way and tag for discard, which is the abort's mark with a way compare. The drain's check of the lookup cycle (``abort_seen``) and the tracker's hits on the header and on the fragment in progress take the same way compare. A held slot is then freed when it is released and a queued one at the head of its queue, and their credits return, as after an abort.

These events have the abort's timing, so they keep the lane's order against pass starts. A write that the lane performs in cycle R acts at the top at the end of cycle R + 3, and a pass start of the lane in cycle P at the end of cycle P + 3. An abandon that the lane ignores because it starts an armed pass in the cycle of the write meets that pass start in one cycle at the top, where the pass start wins in the ``WAY_CURRENT`` copy, and its marks name the tag of the pass that has ended, of which no slot of that way is left unmarked. An abandon of a way that is out, or has no run, changes nothing at the top either. Its run has released its end-of-run fragment, was abandoned already or does not exist, so the ``WAY_CURRENT`` copy no longer counts it and no slot of that way with the running tag is left unmarked. While the lane waits for the egress, the top does not wait. This is harmless, because the tree takes no record meanwhile, and the next run's fragments are staged behind the run's pages with the other tag.

No port of the top and no pin of the lane changes.

Size and registers
^^^^^^^^^^^^^^^^^^

.. list-table:: Estimated size of the change at 6 ways
   :header-rows: 1

   * - level
     - part
     - flops
     - other cells
   * - lane
     - bit 15 port buffer and capture
     - 1
     - 2
   * - lane
     - way decode and hit
     - 0
     - 16
   * - lane
     - pending bits and effect
     - 6
     - 26
   * - lane
     - out flag and ``clear``
     - 0
     - 12
   * - lane
     - ``rebuild``, start, ``start_out`` select and step hold
     - 1
     - 11
   * - lane
     - pass start wait and ``guard`` load
     - 1
     - 6
   * - lane
     - ``LANE_STATUS`` bit 4
     - 0
     - 3
   * - lane
     - fanout and hold repair
     - 0
     - about 25
   * - lane
     - total
     - 9
     - about 100, so about 110 cells with the flops
   * - top
     - snoop decode and events
     - 8
     - 20
   * - top
     - ``WAY_CURRENT`` copy
     - 0
     - 40
   * - top
     - discard marks, a way compare for each of 128 slots
     - 0
     - 1,250
   * - top
     - drain and tracker way compares
     - 4
     - 30
   * - top
     - buffers for the new broadcast nets
     - 0
     - 40
   * - top
     - total
     - 12
     - about 1,400

The flow's synthesis of the change revision (``flow/synth.tcl`` on the tree with the RTL patch, against the base revision synthesized the same way) gives these counts at 6 ways:

.. list-table:: Size of the change in the flow's synthesis of the change revision
   :header-rows: 1

   * - netlist
     - base cells
     - change cells
     - cells added
     - flops added
   * - ``srm_lane``
     - 28,858
     - 28,921
     - 63
     - 9
   * - ``srm_lane_regs`` alone
     - 1,718
     - 1,794
     - 76
     - 9
   * - ``srm_top``, lanes as blocks
     - 63,004
     - 64,617
     - 1,613
     - 12

The flops match the estimate. ABC maps the whole lane afresh, and the loser tree synthesized alone, whose only change is one more term of the step enable, comes out 289 cells smaller (4,071 against 4,360), so the lane's 63 are within that spread. The register unit's 76 cells, 9 of them flops, and the tree's one gate are the better measure of the change's own logic, about 80 cells before fanout and hold repair, against the estimate of about 110 with repair. The top's 1,613 cells are about 15% over its estimate of about 1,400. Synthesized alone, ``srm_regs`` adds 69 cells and 8 flops, and ``srm_seq_tracker`` 164 cells, while ``srm_reorder`` adds 3,012 cells and 4 flops, so the module counts do not settle the share of the discard marks, which is left to the change's placement of the top.

The lane's share is about 110 of its 200 cells. It grows by about 10 cells a way, to about 170 at 12 ways. The added cells sit in ``srm_lane_regs``, at the tree's start logic and at the head buffers' clear, and the moved instances stay well within 1% of the lane's 36,033 (run lane_route_7). The change's layout stage removes the wires of only the nets whose pins it changed, but the detailed router then works the whole lane, at about the cost of the lane's own detailed route (run lane_change_4). The top's part is about 1,400 cells by the estimate and 1,613 in the flow's synthesis of the change revision, most of them in the discard marks inside the slot table's region (about 9.6 cells a slot in a synthesis of a 128-slot model of the marks with and without the way compare, about 100 um2 more in the region's 3,800 um2), which is the most congested part of the top. The requirements set no cell limit for it, and they assumed a change within the lanes.

The lane's patch is written by hand on the base lane netlist, since a copy of the change netlist's register cones takes 8,306 cells (run lane_change_1). ``eco/srm_lane.eco`` names the base signals that it reads or replaces by their RTL names, which ``flow/names.tcl`` and ``scripts/netlist_patch.py`` find in the netlist by simulation. A ready term per way, the effect without the abort, reaches the out flags at their D inputs, the clear nets, the refill loads of ways 0 and 3 to 5 and the head and next clock enables of ways 3 and 5, which the base builds from the abort and the out flag. Because an abort clears every way that is not out too, the abort joins the ready term in the clear's one gate, so the clears add no gate behind the abort, which arrives last. The refill loads and those clock enables still add one. The step enable takes the hold, and only the tree's own loads of the pass start and of ``start_out`` take the rebuild, including the one term of ``winner_onehot[2]`` in which the base merges the pass start into the step. Only ``abandon_discard`` reads the base net for a discard under way (guard or ``tag_busy``). The patch adds 92 cells, 9 of them registers, and reconnects 175 base pins. It is proved equal to the flow's synthesis of the change revision, register by register, by ABC (runs lane_change_2 and lane_change_4) and by the equiv and rtl checks of sign-off. ``flow/lib/functional_eco.tcl`` applies it to the routed lane. It finds each reconnected pin by the base net that it leaves, traced back through buffers, gives ``cfg_wdata[15]`` its port buffer, puts each new register on the clock leaf of the nearest ungated register and ahead of that register in its scan chain, and routes the changed nets again (run lane_change_4).

.. list-table:: New registers
   :header-rows: 1

   * - register
     - module
     - bits
     - reset
     - clock leaf and scan chain
   * - ``request_abandon``
     - ``srm_lane_regs``
     - 1
     - none, qualified by ``request``
     - the ungated leaf of ``request_addr``, ahead of it in its chain
   * - ``pending``
     - ``srm_lane_regs``
     - ``WAYS``
     - 0
     - the ungated leaf of the run table's ``emitted`` counts, ahead of two of them in their chain
   * - ``rebuild``
     - ``srm_lane_regs``
     - 1
     - 0
     - the ungated leaf of the run table's ``end_pending``, ahead of it in its chain
   * - ``abandon_discard``
     - ``srm_lane_regs``
     - 1
     - 0
     - the ungated leaf of the refill address, ahead of it in its chain
   * - ``abandon_valid``, ``abandon_table_hit``
     - ``srm_regs``
     - 1, 4
     - 0
     - the ungated leaf of ``abort_valid``, on its chain
   * - ``abandon_way``
     - ``srm_regs``
     - 3
     - none, qualified by ``abandon_valid``
     - the ungated leaf of ``abort_table_tag``, on its chain
   * - ``abandon_seen``, ``abandon_seen_way``
     - ``srm_reorder``
     - 1, 3
     - 0, none
     - the ungated leaf of ``abort_seen``, on its chain

Every new flop of the lane is a scan flop on the clock leaf of the nearest ungated register to the logic that it works with, and is stitched into the chain just ahead of that register, so no chain changes its clock domain and the scan shift simulation must pass on the change's netlists. The change's sign-off configuration removes ``cfg_wdata[15]`` from the lane's unread inputs and keeps the base revision's limits with a ``[frozen]`` table. Before its RTL is written, the message model takes an abandon event (a run leaves its way in the running pass, its slots are marked and its credits return) with the same checks, and the reference model cuts an abandoned run at the records taken before the abandon.

Bench cases
^^^^^^^^^^^

The change's bench adds these directed runs. The first three fail on the base RTL with the field written, where the abandoned run still stalls or still merges, and pass with the change. ``abandon_loser``, ``abandon_window`` and ``abandon_credits`` also fail on the partial change named in their rows.

.. list-table:: Bench runs of the abandon
   :header-rows: 1

   * - run
     - case
     - passes when
   * - ``abandon_loser`` (R1)
     - Lane 0 with heads 20, 10, 30, 40, 5 and 50 on ways 0 to 5, and way 4's next fragment (keys from 45) held back, so the tree stalls on way 4 with way 1 at the root. Way 1 is abandoned, then way 4's fragment is sent. Fails with the out flag alone.
     - After 5 come 20, 30, 40, 45 and 50 and the rest in merge order, with no record of way 1's run, and ``RUN_RECORDS`` bits 31:16 of that run read 0.
   * - ``abandon_window`` (R3)
     - Way 2's run of sender 3 with fragment 3 withheld, so fragments 4 to 6 wait in the window. Way 2 is abandoned, the next pass is armed with another run on way 2, and pass 1 ends. Fragment 3 is then sent, and a third pass puts a third run on way 2. Fails without the top's discard marks.
     - Passes 2 and 3 hold exactly their own runs' records in merge order and end with ``egr0_tlast``. Fragment 3 counts as a null fragment. ``POOL[0]`` reads 32 and ``STATUS`` 128 at the end.
   * - ``abandon_last`` (R5)
     - Two runs on lane 0. Way 0's run completes, and way 1's last fragments are withheld, so the tree stalls with the record taken last held in the egress. Way 1 is abandoned, once with ``egr0_tready`` high and once low, and a next pass is armed.
     - That record leaves with ``egr0_tlast`` high and nothing of the pass follows it. ``PASS_COUNT`` rises by one, ``LANE_STATUS`` bit 0 clears, and the armed pass then runs complete.
   * - ``abandon_end``
     - The write swept over the cycles around the tree taking the run's last record, and around its end-of-run fragment reaching the window and the lane.
     - Each outcome is the complete run or the run cut at m with the rest discarded, the pass matches the reference merge with that cut, and ``RUN_STATE`` reads ended.
   * - ``abandon_out``
     - An abandon of a way whose run has completed, of a way abandoned before and of a way with no run.
     - The port traces equal those of the same stimulus without the write.
   * - ``abandon_idle``
     - An abandon with no pass running, after an end and after an abort, with ``ARM`` in the same write, and swept over the cycle in which an armed pass starts.
     - No run of the next pass is abandoned, and every pass runs complete.
   * - ``abandon_abort``
     - ``ABORT`` and ``ABANDON`` in one write, an abandon while an abort waits for the egress, and an abort after an abandon.
     - The first two match the same abort alone, port by port. After the third the abandoned run's ``RUN_RECORDS`` bits 31:16 still read m.
   * - ``abandon_held``
     - ``egr0_tready`` low while a popped record waits for the egress, then high, and low with no record waiting.
     - While it waits, ``LANE_STATUS`` bit 4 reads 1 and the way's ``WAY_CURRENT`` bit 30 reads 0. The waiting record is emitted, and no later record of the run is.
   * - ``abandon_range``
     - ``ABANDON_WAY`` of 6 to 15 with bit 15, alone and with ``ARM``, and bits 14:12 set with a valid way.
     - The traces equal those without the abandon bits, and bits 14:12 change nothing.
   * - ``abandon_twice``
     - Two abandons of different ways one after the other, two of one way, two while the egress holds a record off, and two that leave no way.
     - Each outcome as the interface note gives it, with the merge order checked against the reference.
   * - ``abandon_rebuild``
     - An abandon while the rebuild stalls on an empty way, of that way too, and one during the pass-start sequence.
     - The merge order is right, and with every head staged the gap on ``egr0`` is k + 1 cycles.
   * - ``abandon_fragments``
     - An abandoned run with fragments held and queued in the window, one on the link, staged pages, and a sender that goes on sending after the abandon.
     - None of their records is emitted, the later ones count in ``NULL_FRAGMENTS``, and ``STAGED_PAGES``, ``STATUS`` and ``POOL`` return to 0, 128 and 32.
   * - ``abandon_credits``
     - An abandoned run that holds its full share P of unused credits from a sender that has stopped, with a ``WAY_NEXT`` run on its way. Fails without the top's change to the ``WAY_CURRENT`` copy.
     - ``POOL`` takes the credits back before ``reg_ack`` rises, the ``WAY_NEXT`` run is granted credits while the pass runs, no grant word for the abandoned run starts after ``reg_ack``, and the next pass on that way runs complete.
   * - ``abandon_none``
     - Every base bench run on the change's RTL, and ``make trace`` of the change against the base revision on the workload and tie-heavy runs, with no abandon written.
     - Every run passes and every output port's trace equals the base revision's.
