Columba-SRM interface
=====================

The shuffle receive merger takes fragments of sorted runs from 64 remote senders on one 512-bit AXI4-Stream, puts each sender's fragments back in sequence, and merges the runs of each of four lanes into one sorted stream of 128-bit records to the host. This note gives what is seen at the ports and registers of ``srm_top``, and the boundary of the hardened lane ``srm_lane``. The specification gives the units behind them.

All times are in cycles of ``clk`` unless a port is on ``reg_clk``. A transfer on a valid/ready port happens at a rising edge of its clock where both are high.

Records and fragments
---------------------

A record is 128 bits. Bits 127:64 hold the key, an unsigned 64-bit number, and bits 63:0 the row pointer. Keys are compared as unsigned numbers.

A run is a sequence of records in ascending key order (equal keys allowed) from one sender. The sender cuts it into fragments of 1 to 16 records. A fragment is one to four beats of four records, ``ceil(count / 4)`` beats. Record ``4k + i`` of a fragment is in ``ing_tdata[128 i + 127 : 128 i]`` of beat ``k``. Record slots past the record count in the last beat are ignored.

The header rides on ``ing_tuser`` of the first beat. ``ing_tuser`` of later beats is ignored.

.. list-table:: Fragment header on ``ing_tuser``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - sender
     - sender number, 0 to 63
   * - 21:6
     - sequence
     - the sender's fragment sequence number, modulo 2\ :sup:`16`
   * - 23:22
     - lane
     - lane that merges the run
   * - 30:24
     - run
     - run number within the lane, 0 to 127
   * - 35:31
     - count
     - records in the fragment, 1 to 16
   * - 36
     - end of run
     - set on the last fragment of the run

Sender protocol
---------------

The senders are outside the block, behind the transport engine that drives the ingress port and takes the credit-return port. The block relies on these rules.

- Each sender numbers its fragments 0, 1, 2 and so on after reset, over all its runs and lanes, modulo 2\ :sup:`16`. A resent fragment keeps its number and its contents.
- A sender sends a fragment with a new sequence number only while it holds a credit for that fragment's run, and spends one credit doing so. A resend needs no credit.
- A sender keeps at most 7 sequence numbers sent and not yet acknowledged as released. With the last acknowledgement at sequence ``A`` (``A`` = -1 after reset), it may send sequences up to ``A + 7``.
- A run's fragments are sent in sequence order, the last one marked end of run. After sending the end-of-run fragment the sender drops any credits that it still holds for that run.
- A grant for (lane, run) that reaches the sender after it sent that run's end-of-run fragment, and before it received a release acknowledgement that covers that fragment's sequence number, is for the ended run. The sender drops it. A grant for (lane, run) that reaches the sender after that acknowledgement is for its next run of that number.
- The transport may reorder, duplicate and drop fragments, but never splits or joins them. A sender resends a fragment that was not acknowledged in time. Fragments with a bad beat count are dropped by the block and must be resent.

Credit return words
-------------------

The block sends 32-bit words on ``crd_data`` with ``crd_valid``, which stays high with the word unchanged until ``crd_ready`` is high.

.. list-table:: Credit return words
   :header-rows: 1

   * - bits 31:30
     - word
     - fields
   * - 01
     - credit grant
     - sender in 29:24, lane in 23:22, run in 21:15, count (1 to 15) in 3:0, other bits zero
   * - 10
     - release acknowledgement
     - sender in 29:24, sequence in 15:0, other bits zero

A grant gives the sender ``count`` credits for the run. An acknowledgement says that every sequence number of that sender up to and including the given one has been released, so acknowledgements of one sender only move forward. Acknowledgements of one sender may be merged, so not every sequence number is acknowledged on its own. The order of grants and acknowledgements between senders is free.

A grant word names only the sender, lane and run number, so the block sends each word so that it belongs to exactly one run under the sender rules above:

- No grant for a run leaves ``crd_data`` after the acknowledgement that covers the run's end-of-run fragment. A word already on the port (``crd_valid`` high) stays until ``crd_ready``, and its credits are counted as returned with the run's unused ones.
- A grant for the next run of the same sender and run number, on the same way or another way, leaves only after that acknowledgement.
- Once a run's end-of-run fragment has passed its beat check, the run gets no further credit.

Credits are per lane. Each lane has a pool of 32. A credit is granted only for a run that is on a way of that lane (see passes below). It goes back to the pool when the fragment that spent it has been moved out of the window into the lane, or when its run ends, is aborted or, in the functional change revision, is abandoned without using it. At most 32 credits of one lane are held by senders or spent on fragments still in the window, so the window never overflows while senders keep to their credits. After an abort the block returns the aborted runs' unused credits to the pool at once, while senders may still hold them and send null fragments with them. A null fragment takes no slot, so such fragments never fill the window or keep a credited fragment out. A fragment sent without a credit breaks the protocol. The block does not drop it for the missing credit, though like any fragment of a run on a way it is dropped (``DROP_FULL``) when no slot is free, and no count wraps. Its credit is taken from the lane's pool as soon as the pool has one, so ``POOL`` still reads 32 at rest. If a second such fragment of the lane arrives while the first waits for an empty pool, ``POOL`` can read above 32 until the next reset. Every run on a way is given one credit before any credit is lent, as soon as the pool has one. A run put on a way while the whole pool is lent out waits until senders spend lent credits. Grants beyond that go to runs whose ways have few fragments staged or in the window. Lending to a run stops once its unused and spent credits and its way's staged pages together reach the way's page share ``P``, so a sender never holds more than ``P`` credits for one run. With every run ended and the window empty, the ``POOL`` register of each lane reads 32.

Ingress and the reorder window
------------------------------

``ing_tready`` is high whenever the block can take a beat. It is low while the core is in reset (see resets), and it falls while the window releases fragments together with held ones, one slot per cycle. Outside reset it is never low for more than 13 cycles in a row. It never depends on ``ing_tvalid``.

Each fragment is judged at its header against its sender's state. With ``E`` the sender's next sequence number to release and ``d = (sequence - E) mod 2^16``:

.. list-table:: Header decisions, first match wins
   :header-rows: 1

   * - case
     - outcome
     - counter
   * - ``d`` is 0x8000 or more (already released), or the sequence is already held in the window
     - dropped, no slot, no credit returned
     - ``DROP_DUPLICATE``
   * - ``d`` is 7 to 0x7FFF (beyond the sender's seven)
     - dropped
     - ``DROP_WINDOW``
   * - count is 0 or more than 16
     - dropped
     - ``DROP_LENGTH``
   * - the run is on no way of its lane (neither the running pass nor the next)
     - accepted without data (null fragment), takes no slot
     - ``NULL_FRAGMENTS``
   * - the window has no free slot
     - dropped
     - ``DROP_FULL``
   * - otherwise
     - accepted into a slot
     - ``FRAGMENTS``

A dropped fragment's beats are taken and discarded, so ingress never stalls for it. An accepted fragment must also pass its beat count check: ``ing_tlast`` is high on beat ``ceil(count / 4) - 1`` and on no earlier beat. A fragment with ``ing_tlast`` early fails at that beat. A fragment without ``ing_tlast`` on its last counted beat fails there, and its further beats up to ``ing_tlast`` are discarded. A failed fragment counts in ``DROP_LENGTH`` instead of ``FRAGMENTS`` or ``NULL_FRAGMENTS``, leaves no trace in the sender's state, and frees its slot. The sender must resend it.

A fragment that passes is recorded at its last beat. It is released once every earlier sequence number of its sender has been released. A null fragment is released like any other but carries no records, so a run that was dropped from its way leaves no gap in its sender's sequence. Release moves a fragment to the queue of its lane and way, and the release acknowledgement follows.

Only fragments of runs on a way take slots. While senders keep to their credits these are at most 4 x 32 = 128, one for each credit, so null fragments sent on credits that an abort took back never keep a resent fragment out of the window. ``STATUS`` counts the free slots, and null fragments held in the window leave it unchanged.

Passes and merging
------------------

Each lane has ``WAYS`` ways (6 in this design, see the specification's sizing). A pass merges the runs on the ways of one lane into one sorted stream on ``egrN``, with ``egrN_tlast`` on its last record.

- The host writes ``WAY_NEXT`` of each way with the run (and its sender) for the next pass, or leaves it invalid, then writes ``LANE_CTRL.ARM``. If no pass is running, the armed pass starts. Otherwise it starts when the running pass ends.
- At the start of a pass, ``WAY_NEXT`` moves to ``WAY_CURRENT`` and reads zero. ``WAY_CURRENT`` keeps its runs, with bit 30 set, from the end of the pass until the next pass starts.
- A run in ``WAY_NEXT`` of a way gets credits once that way's current run has released its end-of-run fragment, or the way has no current run, or the running pass was aborted. Its fragments are staged ahead of the pass and merged once it starts.
- A way whose run has had its last record taken, or that has no run, is out. The pass ends when every way is out. A pass with no run on any way ends at once and emits nothing.
- While a pass runs, the lane emits the smallest key among the heads of the ways that are not out. Equal keys go to the lower way number. A way that is not out and has no record staged stalls the lane until its next record arrives. The base revision has no other way to leave the merge than the end-of-run fragment or an abort. The functional change revision adds the abandon of one run (see abandon).
- A run in ``WAY_NEXT`` that has received credits must not be replaced before the pass starts, because its staged pages would be merged as the new run's.
- ``LANE_CTRL.ABORT`` ends the running pass at once, or, while ``egrN_tready`` holds off the record that the tree took last, in the cycle that the lane can take that record into its egress. The record that was last taken from the tree is emitted with ``egrN_tlast`` high, and no record of the aborted runs follows. If no record had been taken in the pass, none is emitted. Fragments of the aborted runs in the window, in transit and staged are discarded, and their credits return to the pool. Fragments of these runs that still arrive are null fragments.

  - With ``egrN_tready`` low, whether the abort waits is free, since it depends on the egress's output queue. The records are the same either way.
  - Records taken before the abort, at most 5 (the record that the tree took last, the egress's pop and hold stages and its two-entry output queue), can still leave ``egrN`` after ``reg_ack`` rises.
  - No grant word for an aborted run starts on ``crd_data`` after ``reg_ack`` has risen for the write. A word already on the port stays until ``crd_ready``.
  - The aborted runs' discarded fragments are acknowledged as released and are not resent.
  - The host must not abort a pass while one of its runs, with the same sender and run number, stands in ``WAY_NEXT`` of the lane, since the sender's later fragments of the aborted run would be merged as that run's records.

The reference model (model/) gives the record order of a pass: repeatedly take the smallest (out, key, way) over the heads of the ways, where out is 1 for a way that is out.

``egrN_tvalid`` stays high with ``egrN_tdata`` and ``egrN_tlast`` unchanged until ``egrN_tready``. With ``egrN_tready`` low the lane stops taking records. The lane holds the record that it took last until it has taken the next one or knows that the pass has ended, so that ``egrN_tlast`` is exact.

Latency
-------

The first record of an in-order fragment is eligible for merge (in its way's head register with the tree waiting for it) at most 11 cycles after the fragment's last beat was registered at ingress, without contention. Eligible to ``egrN_tvalid`` takes exactly 4 cycles (``D`` = 4) when the lane takes the record at once and its successor in the next cycle. The bench measures at the ports: eligible latency = (cycle of ``egrN_tvalid`` for the first record) - (cycle of the last beat's transfer) - 1 - ``D``. Cycles count rising edges of ``clk``. The last beat's cycle is the edge at which it is transferred, and that of ``egrN_tvalid`` the first edge at which it is sampled high. The budget gives 7. The first record of a pass with several ways waits one more cycle for each way with a run above the last way to fill, because the tree starts by replaying the ways one per cycle, lowest way first.

Throughput
----------

Each lane emits one record every cycle while records are staged and ``egrN_tready`` is high, which is 3.6 G records/s over four lanes at 900 MHz. Ingress takes one beat every cycle while the window has room, which is 460.8 Gb/s. The sustained workload (four-beat fragments on every cycle, runs longer than the measurement, spread over the four lanes) must show at least 400 Gb/s accepted and 3.6 G records/s emitted, over at least 12,000 cycles with staging occupancy flat.

Pass-through bus
----------------

``ptx_out_data`` and ``ptx_out_side`` equal ``ptx_in_data`` and ``ptx_in_side`` of exactly two ``clk`` cycles earlier, every cycle, in and out of reset. There is no flow control.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, holds the three stable until it sees ``reg_ack``, drops ``reg_req``, and waits for ``reg_ack`` to fall before the next request. The block registers the request and the words on ``reg_clk`` before the core uses them, so the words may change on the edge that raises ``reg_req`` and need only meet the port's input budget. ``reg_rdata`` is valid while ``reg_ack`` is high. ``reg_addr`` is a register number (one number per 32-bit register). The core performs the access once for each rising edge of ``reg_req``, except after a core reset as the resets section gives. Unmapped registers read as zero and ignore writes, and so do reserved bits.

``reg_ack`` rises only while ``reg_req`` is high, and falls on the first ``reg_clk`` edge at which ``reg_req`` is low. With ``reg_req`` raised just after a ``reg_clk`` edge, ``reg_ack`` rises on the fourth edge after that one for a global register. A lane register can take one edge more, depending on the phase of ``clk``, and waits out the lane's run table sweep after a core reset. The block passes a request to the core only from the third edge after the one on which ``reg_ack`` fell for the previous request, once the core has finished that handshake, so a request raised sooner takes up to two edges more.

Registers
---------

.. list-table:: Global registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x53524D01
     - block identifier
   * - 0x001
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - 0x002
     - ``STATUS``
     - RO
     - 0x00000080
     - free window slots in 7:0 (0 to 128)
   * - 0x004
     - ``FRAGMENTS``
     - RC
     - 0
     - fragments accepted into a slot and passed
   * - 0x005
     - ``NULL_FRAGMENTS``
     - RC
     - 0
     - null fragments accepted and passed
   * - 0x006
     - ``DROP_DUPLICATE``
     - RC
     - 0
     - duplicates dropped
   * - 0x007
     - ``DROP_WINDOW``
     - RC
     - 0
     - fragments beyond the sender's window dropped
   * - 0x008
     - ``DROP_LENGTH``
     - RC
     - 0
     - bad counts and failed beat checks
   * - 0x009
     - ``DROP_FULL``
     - RC
     - 0
     - fragments of runs on a way that found no free slot
   * - 0x010 + n
     - ``POOL[n]``
     - RO
     - 32
     - credits of lane n in its pool, neither granted nor spent

RC counters are 32 bits, wrap, and clear on any write. A count and a clearing write in the same cycle give 1.

Lane n's registers are at 0x100 + 0x100 n + offset, n = 0 to 3.

.. list-table:: Lane registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``LANE_CTRL``
     - W
     - 0
     - bit 0 ``ARM``, bit 1 ``ABORT``; writing 1 acts once, and the bits read as zero. Bits 15:8 hold the abandon field of the functional change revision (see abandon). They read as zero in both revisions, and the base revision ignores them.
   * - 0x01
     - ``LANE_STATUS``
     - RO
     - ``WAYS`` << 8
     - bit 0 pass running, bit 1 next pass armed, bit 2 stalled on an empty way, bit 3 abort in progress, bit 4 abandon waiting (functional change revision, zero in the base revision), bits 15:8 ``WAYS``
   * - 0x02
     - ``PASS_COUNT``
     - RO
     - 0
     - passes ended, aborted ones included
   * - 0x03
     - ``RECORD_COUNT``
     - RO
     - 0
     - records emitted on ``egrN``
   * - 0x04
     - ``STAGED_PAGES``
     - RO
     - 0
     - staging pages in use, 0 to 64
   * - 0x10 + w
     - ``WAY_NEXT[w]``
     - RW
     - 0
     - bit 31 valid, bits 12:7 sender, bits 6:0 run, for the next pass
   * - 0x20 + w
     - ``WAY_CURRENT[w]``
     - RO
     - 0
     - bit 31 valid, bit 30 out, bits 12:7 sender, bits 6:0 run, for the running pass
   * - 0x40
     - ``RUN_SELECT``
     - RW
     - 0
     - run number in 6:0 for the two registers below
   * - 0x41
     - ``RUN_RECORDS``
     - RO
     - 0
     - records of the selected run staged since it was last put on a way (15:0), and records emitted (31:16) as written when the run ended or was aborted. A run number on a way of the running pass and in ``WAY_NEXT`` has one descriptor, so after the ``WAY_NEXT`` write bits 15:0 also count the running run's records staged from then on
   * - 0x42
     - ``RUN_STATE``
     - RO
     - 0
     - bit 0 on a way, bit 1 end of run staged, bit 2 running, bit 3 ended, bits 7:4 way. Once the run's last record has been taken, bits 0 and 2 read 0 and bit 3 reads 1 (bit 0 reads 1 again while the same run number stands in ``WAY_NEXT``).

The reset value of ``LANE_STATUS`` carries ``WAYS`` in bits 15:8, so it reads 0x00000600 at 6 ways. Way registers at or above ``WAYS`` read as zero and ignore writes.

Where requests meet
-------------------

- A write of ``WAY_NEXT`` while the next pass is armed is ignored.
- ``ARM`` while armed has no further effect. ``ABORT`` with no pass running has no effect. ``ABORT`` and ``ARM`` in one write abort the running pass first and then arm.
- ``ABORT`` while armed ends the running pass, and the armed pass starts once the discard is complete.
- The host must not put one run on two ways of a lane. If it does, the lower way takes the run's fragments, and the lane's credit counts are undefined until the next core reset.
- A run number that is on a way of the running pass and also in ``WAY_NEXT`` belongs to the running pass until that run has released its end-of-run fragment, and to the next pass after that. Until then the ``WAY_NEXT`` run gets no grant, and every fragment of that sender and run number is taken as the running pass's. The first grant for the ``WAY_NEXT`` run leaves after the acknowledgement that covers the end-of-run fragment.
- An abort ends the running pass's runs without their end-of-run fragments, so a ``WAY_NEXT`` run with the sender and run number of an aborted run gets credits at once, and the aborted run's later fragments are taken as its own. The host must not do this (see ``ABORT`` under passes).
- Two copies of one fragment: the first that passes its beat check is kept, and the later ones are duplicates.
- Grants and acknowledgements compete for the credit-return port in an order that is free, within the rules for grant words (see credit return words).

Abandon
-------

This section gives the functional change revision. The base revision reads bits 15:8 of ``LANE_CTRL`` and bit 4 of ``LANE_STATUS`` as zero and ignores writes to them, and a run that stops arriving stalls its lane until its end-of-run fragment or an abort. With bit 15 of every ``LANE_CTRL`` write zero, the change revision is the same as the base revision at every port, cycle by cycle.

An abandon takes the run of one way out of the running pass of a lane, and the pass goes on without it.

.. list-table:: Abandon field of ``LANE_CTRL`` (functional change revision)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - ``ABANDON``
     - writing 1 abandons the run on way ``ABANDON_WAY`` of the running pass, once
   * - 14:12
     - reserved
     - ignored
   * - 11:8
     - ``ABANDON_WAY``
     - way number, 0 to ``WAYS`` - 1

The field reads as zero, like the rest of ``LANE_CTRL``. The host may write it at any time, alone or in one write with ``ARM`` or ``ABORT``. Bits 11:8 have no meaning while bit 15 is zero.

An abandon acts on a way of the running pass that is not out, that is whose run has not had its last record taken and was not abandoned before. It takes effect before ``reg_ack`` rises for the write, unless a record that the tree has taken waits for ``egrN_tready`` (see the table below). Then:

- No further record of the run is taken. The run's records on ``egrN`` are its first m records, and the pass as a whole is the reference model's merge of its runs with the abandoned run cut to those m records. ``RUN_RECORDS`` bits 31:16 of the run read m.
- The lane rebuilds its merge from the heads of the k ways still in the pass. With a record staged on each of them and ``egrN_tready`` high, the stream on ``egrN`` has a gap of k + 1 cycles there. A way without a staged record stalls the rebuild as it stalls the merge, and ``LANE_STATUS`` bit 2 shows it.
- If the abandoned way was the last one not out, the pass ends. The record that the tree took last is emitted with ``egrN_tlast`` high, and ``PASS_COUNT`` counts the pass. If no record had been taken in the pass, none is emitted.
- The run's fragments in the window, in transit and staged are discarded, and none of their records reaches ``egrN``. Fragments of the run that arrive later are null fragments (``NULL_FRAGMENTS``), released in sequence like any other, so the sender's other runs go on. The sender is not told. Its discarded fragments are acknowledged as released and are not resent.
- The run gets no further credit. Its unused credits return to the pool within a few cycles of the write, before ``reg_ack`` rises, and its spent credits as its fragments leave the window. The exception that follows an abort, credits back in the pool while a sender still holds them, follows an abandon too.
- The run in ``WAY_NEXT`` of the way gets credits from then on, as for a way with no current run, and is staged ahead of the next pass.
- ``WAY_CURRENT`` of the way reads valid with bit 30 (out) set. ``RUN_STATE`` of the run reads bit 3 (ended) set and bits 0 and 2 clear. ``RUN_RECORDS`` bits 15:0 also count records of the run that reach the lane after the abandon and are discarded there, and ``RUN_STATE`` bit 1 is set if its end-of-run fragment was among them.
- An armed pass starts only once the discard is complete (see lane boundary), at the earliest 48 cycles after the abandon took effect.

The host must not put an abandoned run on a way again, because its discarded fragments are not resent. It must also not abandon a run while the same sender and run number stand in any ``WAY_NEXT`` of the lane: the top would pass the run's credit entry to that next-pass run, and the sender's later fragments of the abandoned run would be accepted under the next pass's tag and merged as its records.

.. list-table:: Where an abandon meets another event (functional change revision)
   :header-rows: 1

   * - event
     - outcome
   * - the tree takes the run's last record in the cycle that the abandon would take effect
     - The record is emitted and the run is complete (m is the whole run). The merge is rebuilt as after any abandon, so the gap of k + 1 cycles follows, and a pass that this ends waits for the discard before the next one starts.
   * - the run's end-of-run fragment reaches the window, the link or the lane about the time of the abandon
     - It is discarded like the run's other fragments, and its records are not emitted. ``RUN_STATE`` bit 1 is set if it was staged.
   * - a way that is already out (its run complete or abandoned), or has no run
     - No effect. The ports behave as without the write.
   * - the last way that is not out
     - The pass ends as above, with ``egrN_tlast`` on the record taken last. An armed pass starts after the discard.
   * - no pass running (ended or aborted), or a pass that ends or that the lane starts in the cycle in which it performs the write
     - No effect, on the ended pass and on the next one. In the cycle that a pass ends every way is out, and an abandon never carries over to a later pass.
   * - ``ABORT`` in the same write
     - The abort acts as it does alone, and the abandon adds nothing.
   * - an abort written earlier
     - If the abort still waits for the egress, the abandon waits with it and both take effect in one cycle as the abort alone. Otherwise no pass is running and the abandon has no effect.
   * - an abort written later
     - The abort ends the pass as usual. The abandoned run stays as the abandon left it (``RUN_RECORDS`` bits 31:16 read m).
   * - ``egrN_tready`` low while a record that the tree took waits for the egress
     - The abandon waits, with ``LANE_STATUS`` bit 4 set and bit 30 of the way's ``WAY_CURRENT`` still clear, and the tree takes no record meanwhile. The waiting record is emitted, and the abandon takes effect in the cycle that the lane takes that record into its egress, as an abort does. The discard of the run's fragments in the window, its credits and its null fragments do not wait.
   * - ``egrN_tready`` low with no such record waiting
     - The abandon takes effect at once, and the rebuild waits for the egress. Whether a held egress makes the abandon wait is free, since it depends on the egress's output queue. The records are the same either way, and records taken before the abandon, at most 5 (the record that the tree took last, the egress's pop and hold stages and its two-entry output queue), can still leave ``egrN`` after ``reg_ack`` rises.
   * - ``ABANDON_WAY`` at or above ``WAYS``
     - No effect, in the lane and in the top. ``ARM`` and ``ABORT`` in the same write act.
   * - two abandons one after the other
     - Each acts as it does alone, in write order. A second abandon of the same way has no effect. Abandons that wait for the egress take effect in one cycle. If together they leave no way that is not out, the pass ends.
   * - an abandon while the merge is rebuilt, after an earlier abandon or at the start of the pass
     - The rebuild starts again from the current heads without the newly abandoned way, and the gap counts from the later abandon.
   * - fragments of the run in the window, held or queued
     - Discarded in the window and never sent to the lane. Their slots become free (``STATUS``) and their credits return.
   * - fragments of the run on the link or already picked for it
     - Sent, staged on the abandoned way and discarded there.
   * - fragments of the run staged in the lane
     - Their pages are released in fill order, and the records that the way holds for the tree are dropped.
   * - credits of the run
     - Pool: returned as above, so with every run ended or abandoned and the window empty, ``POOL`` reads 32. Reserve: the run loses its reserve credit and its lending at once, and the run in ``WAY_NEXT`` of the way gets its reserve credit once the abandoned run's spent credits are back. Credit return port: no grant word for the abandoned run starts on ``crd_data`` after ``reg_ack`` has risen for the write, and a word already on the port stays until ``crd_ready``. A sender that still holds credits of the run may spend them on null fragments.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active low, asynchronous at the pins, and synchronized inside.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - ports quiet
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - everything on ``clk``: window, sender state, credits, lanes, counters and registers
     - ``ing_tready``, ``crd_valid`` and ``egrN_tvalid`` are low from at most 5 cycles after ``rst_n`` falls until the core leaves reset, 4 to 8 cycles after ``rst_n`` rises. ``reg_ack`` is low from at most 3 ``reg_clk`` cycles after the core enters reset until a request has been performed after it
   * - ``reg_rst_n`` alone
     - 8 ``reg_clk`` cycles
     - the register port's own state on ``reg_clk``
     - ``reg_ack`` is low from at most 3 ``reg_clk`` cycles after ``reg_rst_n`` falls until at least 2 after it rises. In those 3 cycles ``reg_ack`` can still rise for a request raised before the reset, while ``reg_req`` is high
   * - both
     - each its own
     - both
     - both

A register request made while the core is in reset waits, and is performed after the core leaves reset. A core reset alone acts on a request that is under way as follows:

- If ``reg_ack`` rose for the request before the core entered reset, or rises in the 3 ``reg_clk`` cycles after, the access was performed before the reset and the reset clears its effect. It is never performed again. ``reg_ack`` falls within those 3 cycles and stays low until ``reg_req`` has fallen and a new request has been performed.
- Otherwise the access is performed once after the reset, whether or not it was also performed before it, and ``reg_ack`` then rises for it while ``reg_req`` is still high.

The register port must see a core reset, so the core reset must last longer than one ``reg_clk`` cycle. The 16 ``clk`` cycles of its minimum length (17.8 ns) do.

A reset of the register port alone leaves the core running. An access is under way once the core has taken its request: the block registers ``reg_req`` on the first ``reg_clk`` edge at which it is high, and the core takes it two ``clk`` cycles later through its own synchronizer. A request raised during the reset is performed too. If ``reg_req`` is still high when the reset ends, the access that was under way completes once, without being repeated, and ``reg_ack`` rises for it. If the host drops ``reg_req`` during the reset, the access that was under way still completes and takes full effect, without an acknowledge, and a request made after the reset is performed once, after that access has completed. With both resets, each acts on the request as it does alone, and a request whose ``reg_ack`` the register port reset held low is performed again after the core reset. The pass-through bus is not reset.

Test
----

``scan_en`` shifts every chain and enables every clock gate. ``test_mode`` bypasses the reset synchronizers, so that ``rst_n`` and ``reg_rst_n`` drive the resets directly. Chain ``4n`` to ``4n + 3`` of ``scan_in`` and ``scan_out`` are lane n's, 16 to 23 the top's on ``clk`` and 24 the top's on ``reg_clk``. Chains invert, since the scan flops give only QN. In functional use ``scan_en`` and ``test_mode`` are low.

Ports
-----

.. list-table:: ``srm_top`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clk
     - north
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - north
   * - ``ing_tdata``
     - in
     - 512
     - clk
     - north
   * - ``ing_tuser``
     - in
     - 37
     - clk
     - north
   * - ``ing_tlast``, ``ing_tvalid``
     - in
     - 1
     - clk
     - north
   * - ``ing_tready``
     - out
     - 1
     - clk
     - north
   * - ``crd_data``
     - out
     - 32
     - clk
     - north
   * - ``crd_valid``
     - out
     - 1
     - clk
     - north
   * - ``crd_ready``
     - in
     - 1
     - clk
     - north
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - reg_clk
     - north
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - north
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - north
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - north
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - north
   * - ``egrN_tdata`` (N = 0 to 3)
     - out
     - 128
     - clk
     - south, under lane N
   * - ``egrN_tlast``, ``egrN_tvalid``
     - out
     - 1
     - clk
     - south
   * - ``egrN_tready``
     - in
     - 1
     - clk
     - south
   * - ``ptx_in_data``, ``ptx_in_side``
     - in
     - 512, 24
     - clk
     - west
   * - ``ptx_out_data``, ``ptx_out_side``
     - out
     - 512, 24
     - clk
     - east
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - both
     - north
   * - ``scan_in``
     - in
     - 25
     - both
     - north
   * - ``scan_out``
     - out
     - 25
     - both
     - north

Lane boundary
-------------

The lane is hardened once and placed four times. Its ports are registered on both sides, except ``egr_*``, which are the block's egress ports.

.. list-table:: ``srm_lane`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - content
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, retimed by two flops in the lane
   * - ``feed_valid``, ``feed_ready``
     - in, out
     - 1
     - link handshake
   * - ``feed_data``
     - in
     - 256
     - records ``2 j`` (bits 127:0) and ``2 j + 1`` (bits 255:128) of the fragment
   * - ``feed_word``
     - in
     - 3
     - word number ``j``
   * - ``feed_way``
     - in
     - 4
     - way of the fragment's run
   * - ``feed_run``
     - in
     - 7
     - run number
   * - ``feed_count``
     - in
     - 5
     - records in the fragment
   * - ``feed_eor``
     - in
     - 1
     - fragment ends its run
   * - ``feed_tag``
     - in
     - 1
     - pass tag of the run
   * - ``feed_last``
     - in
     - 1
     - last beat of this fragment on the link
   * - ``rel_page_valid``, ``rel_page_way``
     - out
     - 1, 4
     - one staging page of that way released
   * - ``rel_pass``
     - out
     - 1
     - a pass started (one cycle)
   * - ``cfg_valid``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - register access from the top
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - access done, read data
   * - ``egr_tdata``, ``egr_tlast``, ``egr_tvalid``, ``egr_tready``
     - out, out, out, in
     - 128, 1, 1, 1
     - egress stream
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the lane's four chains

Link rules:

- The top sends the words of one fragment to a lane before any word of the next, in any word order, one word per transfer, ``ceil(count / 2)`` words in all, ``feed_last`` on the final one. The other ``feed_*`` fields are the same on every word of a fragment. ``feed_valid`` stays high with its fields unchanged until ``feed_ready``.
- ``feed_ready`` is high whenever the lane has no reason to stall. In the base revision, outside the clearing sweep, it is never low for more than 105 cycles in a row. The figure does not cover repeated abandons in the functional change revision. The reasons are:

  - the run table clears its 128 entries after reset (128 cycles)
  - the link's skid register is full, because staging refills hold the write stage (one cycle for each refill granted back to back)
  - the next word opens a fragment while the run table is busy: in the cycle after a fragment opened, while run ends are written back after a pass end, an abort or an abandon (two cycles each), and while an assignment of a run in ``WAY_NEXT`` or a read of ``RUN_RECORDS`` or ``RUN_STATE`` waits for the table

- The top never sends a way more fragments than its page share ``P = floor(64 / WAYS)`` less the pages that the lane has not released.
- Every fragment sent over the link is answered by exactly one ``rel_page_valid`` of its way, when its page has been read into the head buffer or discarded. Pages of one way are released in the order they were filled.
- The pass tag of a lane starts at 0 and toggles at each pass start (``rel_pass``). A run in ``WAY_CURRENT`` has the current tag, and one in ``WAY_NEXT`` the other.
- After an abort the top finishes any fragment that it has begun on the link, and puts no word of the aborted tag on the link more than 48 cycles (counting only cycles with ``feed_ready`` high, from the cycle after ``cfg_ack``) after the lane acknowledged the abort write. The lane discards words of that tag for that long, and until none is left inside it.
- In the functional change revision, after the lane has acknowledged an abandon of way w, the top finishes any fragment of way w that it has begun on the link, and puts no word of way w with the running pass's tag on the link more than 48 cycles (counting only cycles with ``feed_ready`` high, from the cycle after ``cfg_ack``) later. The lane stages such words and discards them, and starts no pass until 48 such cycles have passed after the abandon took effect, the cycle of ``cfg_ack`` not counted, and until no word or page of the running pass's tag is left inside it.
- The lane raises ``cfg_ack`` for a write no later than any ``rel_pass`` that the write causes.
- ``cfg_valid`` is a one-cycle request. The lane answers with a one-cycle ``cfg_ack`` (and ``cfg_rdata`` for a read) at least one cycle later, and the top waits for it before the next request. ``cfg_addr`` is the lane register offset.
