Protocol models
===============

The ordering and replay rules of the fragment protocol are checked in two Murphi models, written from the interface note alongside the first RTL rather than ahead of it, so their findings went into the RTL as it was written. The message model follows fragments, credits and acknowledgements between the senders, the window, the steer and one lane. The tracker model follows the sequence tracker pipeline cycle by cycle. Both are run by Rumur at the smallest size at which requests collide, and every run finishes in under five minutes.

Message model
-------------

``model/murphi/srm_messages.m`` holds two senders, one lane with two ways, and four runs:

.. list-table:: Runs of the message model
   :header-rows: 1

   * - run
     - sender
     - pass
     - way
     - fragments
   * - A
     - 0
     - 1
     - 0
     - 2
   * - B
     - 0
     - 1
     - 1
     - 2
   * - C
     - 1
     - 2
     - 0
     - 1
   * - D
     - 0
     - 2
     - 1
     - 1

The lane has a pool of four credits and the window four slots, as the pool of every lane equals the slots in the design. A way's page share is one page, and a sender may have two sequences unacknowledged. Pass 1 is running and pass 2 is armed at the start. Sender 0 has runs on both ways of one pass, which is the shape of design review finding D1, and the next pass puts another sender's run on way 0 behind run A. In the start state that never aborts, run D has run A's sender and run number, so grant words for the two differ only in when they reach the sender. The sender takes a grant for the first run of that number whose end-of-run acknowledgement it has not seen, and drops it if it has already sent that run's end of run, and the model fails if a sender applies a grant to another run than the one the block counted it for. The host does not abort such a pass, so the start state that aborts keeps the numbers apart.

The model contains:

- senders that number their fragments over all their runs, send a new fragment only with a credit of its run and within their window, drop a run's credits after its end-of-run fragment, and resend any unacknowledged fragment at any time
- a transport that holds up to two copies, and reorders, duplicates and drops them
- the header decisions of the interface note (duplicate, beyond the window, window full, null fragment, accepted), the tracker entry with its held slots, and release in sequence
- the slot table with tag, null and discard bits, the per-way queues of the steer and the page count per way
- the credit pool with the reserve credit first and lending up to the page share, the unused and spent counts per run, and the return of unused credits at the end-of-run release and at an abort
- cumulative release acknowledgements, delivered at once or held and merged (``ACK_DELAY``)
- the lane's staged pages per way with their tags, a merge that takes the head page of any way while no way that is not out is empty, per-way page release, pass end, pass start with the tag toggle, and one host abort

The merge may take ways in any order, which stands for every pattern of keys. One start state never aborts, so that the abort cannot rescue a deadlock of normal operation.

A message that a state does not expect stops the run. Examples are a page for a way or tag that has no such run, an acknowledgement of a sequence never sent, an accepted fragment whose run holds no credit, and a fragment beyond its sender's window (a sender that keeps to its window never sends one).

The model checks:

- ownership, with every busy slot held by exactly one tracker entry or queue position
- data, with every page merged belonging to the run on its way in the running pass and carrying the next index of that run, so records arrive once and unchanged
- order, with release in sequence per sender, pages merged in sequence per run and pages released in fill order per way
- credit conservation, with pool + unused + spent equal to the pool size in every state, and no credit held by a run that leaves its way
- a window that is never full before an abort, so it cannot fill while senders keep to their credits
- deadlock, since from every state the model can still reach the end of pass 2 with the window empty, the pool full and every fragment acknowledged (a Rumur liveness property), and no state is stuck

The lending configuration sets the page share to 2, one copy on the transport, and held acknowledgements. It checks the same properties, and its coverage shows a run holding a full page share of credits, which a fixed split of the pool never reaches.

Tracker pipeline model
----------------------

``model/murphi/srm_tracker.m`` is clocked. Every rule is one ``clk`` cycle with one ingress input: an idle cycle, a header beat, or a later beat. It has two senders with sequences 0 to 2, a window of 3 (two held offsets), four slots, four credits and fragments of one or two beats. Fragments of runs on no way (null fragments) are sent on credits that an abort took back, so they need no credit and any number may come. Three start states set which sequences are null fragments: none, all, or every other one with the two senders out of step, which holds null fragments between a sender's credited ones and releases a null fragment with held slots behind it. A null fragment takes no slot. It is held in the entry without one, and its release has a drain entry only for its own place, which frees nothing. The input of a rule is the beat that enters the ingress register at the end of that cycle, so the register file read and the bypass selects of a header are made in the cycle before it is decided, as in the RTL.

.. list-table:: Pipeline timing in the model and the RTL
   :header-rows: 1

   * - cycle
     - stage
     - step
   * - h - 1
     - skid head
     - register file read issued for the header's sender, bypass selects compared and registered
   * - h
     - decision
     - header in the ingress register: entry selected, window check, slot taken, new entry into the pending register, beat count check of this beat
   * - L
     - decision
     - beat count check of the last beat (a one-beat fragment has L = h)
   * - L + 1
     - action
     - a passed fragment writes its entry and releases, a failed one frees its slot
   * - every cycle
     - action
     - the release drain frees one slot

A read in the cycle of a write to the same entry returns the old entry. A header decision takes the entry that the action stage writes in the same cycle first, then the entry written in the previous cycle (the write in flight), then the register file data, which is all zero for a sender never written. The only stall is the ingress advance: a beat enters the ingress register only if, after the cycle and counting the release of the action stage, the spare group register is empty and at most one slot is left in the group register. A release that finds the group empty drains its own slot at once and leaves its held slots in the group. One that finds one slot left joins the group behind it, and one that finds more waits whole in the spare. A fragment that fails its check writes nothing and frees its slot in the action stage. Beats after a missing ``ing_tlast`` are discarded. Slots freed by the action stage are offered to headers from the next cycle. Senders number fragments in order and send a new one only with a free credit, and the credits of every lane together equal the slots.

The model checks every decision against the same senders' fragments applied one at a time, the register file against that reference whenever no entry of the sender is pending, slot ownership, release in sequence with each drain entry matching its sequence, that a fragment of a run on a way never finds the window full, that the drain never overflows, and that every sequence is eventually released. It leaves out the two prefetched slot candidates of the window, which only delay when a freed slot can be taken, and the skid buffer in front of the ingress register.

Running the models
------------------

``make model`` runs the message model in both configurations, the tracker model, and one broken variant of each, and fails on any error, deadlock, time-out or missing tool. ``make model-variants`` runs every broken variant below and expects each to fail with its own error. Outputs and logs go to ``build/model/``. The tools are Rumur 2025.02.02 from the Debian package ``rumur`` and gcc with ``-O2 -mcx16``. Correct models run on two threads. Broken variants run on one, so that their search and counterexample are the same on every run. A run is cut off after 300 s.

.. list-table:: Results
   :header-rows: 1

   * - run
     - sizes
     - states
     - time (s)
     - result
   * - ``messages``
     - share 1, two copies, acknowledgements at once
     - 657,403
     - 37
     - no error, all coverage hit
   * - ``messages_lending``
     - share 2, one copy, acknowledgements held
     - 1,823,912
     - 111
     - no error, all coverage hit
   * - ``tracker``
     - window 3, four slots, four credits, three null patterns
     - 333,355
     - 57
     - no error, all coverage hit

Times are wall-clock on two threads of this machine and include the liveness proof.

Broken variants and counterexamples
-----------------------------------

Each broken variant turns on one switch in the model file, which puts back the rule that a review found faulty or the rule as first written. The fixes that the review cases describe are what the correct models run.

.. list-table:: Broken variants
   :header-rows: 1

   * - variant
     - case
     - what fails
     - states
     - time (s)
   * - ``ACK_WHEN_MOVED``
     - design review D1
     - liveness, every run completes
     - 528,482
     - 52
   * - ``LANE_WIDE_RELEASE``
     - design review D5
     - deadlock (stuck state)
     - 269,061
     - 13
   * - ``FIXED_SPLIT``
     - design review D6
     - coverage, no run holds a full page share of credits
     - 621,302
     - 37
   * - ``DROP_OFF_WAY``
     - second design review, case 2
     - liveness, every run completes
     - 519,761
     - 59
   * - ``NO_DISCARD``
     - second design review, case 3
     - page of the next pass for a way with no next run
     - 133
     - 0
   * - ``FAILED_COPY_REFUNDS``
     - second design review, case 4
     - fragment of a run that holds no credit
     - 119
     - 0
   * - ``GRANT_AFTER_END``
     - credit return as first specified
     - grant word for a run that its sender has closed
     - 413
     - 0
   * - ``NO_NUMBER_MATCH``
     - run number on a way and in ``WAY_NEXT``
     - grant word taken for another run
     - 878
     - 0
   * - ``NO_FENCE``
     - grant word for an ended run sent after its acknowledgement (lending configuration)
     - grant word taken for another run
     - 59,173
     - 2
   * - ``WRITE_AT_DECISION``
     - design review D9
     - fragment released before its beat check
     - 329
     - 0
   * - ``NO_FLIGHT_BYPASS``
     - tracker bypass
     - tracker decision differs from one fragment at a time
     - 1,325
     - 0
   * - ``NO_PENDING_BYPASS``
     - tracker bypass
     - tracker decision differs from one fragment at a time
     - 235
     - 0
   * - ``NO_SPARE``
     - release drain without the spare register
     - release drain overflow
     - 92,221
     - 5
   * - ``NULL_TAKES_SLOT``
     - design review M3
     - liveness, every sequence is released
     - 651,573
     - 162
   * - ``CREDITS`` 5
     - a sender beyond its credits
     - a fragment of a run on a way finds the window full
     - 197,667
     - 13

Each counterexample is a bench case to add. The traces are in the logs of ``make model-variants``. In the model's terms they run as follows, and the bench case gives the same order at full size.

- D1, acknowledgement at release. Sender 0 sends A0, then A1 (end of run A) and B0. A0 and B0 are staged, and A1 waits in the window behind way 0's page share. The tree drains way 1 first. With acknowledgements only when a fragment leaves the window, the sender may not send B1, because A1 is still unacknowledged, and the tree stalls on way 1 for good. Bench case: one sender with runs on two ways of a lane, way 0's share full and seven more of its fragments released in the window, keys that drain way 1 first. The sender must send way 1's next fragment and the pass must end.
- D5, per-way page release. A0 is staged on way 0 and then B0 on way 1. The tree reads B0 first. Released in lane-wide fill order, B0's page waits behind A0, way 1's page count stays at its share, B1 cannot be moved, and the tree stalls with A0 unread. Bench case: way 0 fills one page, way 1 then fills its share, keys drain way 1 first, and way 1 must get its next fragments.
- D6, credit pool. With credits split per run, no run ever holds more than its fixed part, so the one supplying way of the tie-heavy case is capped. Bench case: tie-heavy pass with one supplying way at the chosen ``WAYS``, where that run must hold up to ``P`` credits in flight while the other ways hold one each.
- Case 2, null fragments. Sender 0 sends B1 and the host aborts pass 1 while it is in transit. Pass 2 starts with run D of the same sender. Dropped as a fragment on no way, B1 leaves a gap in sender 0's sequence, so D0 is held and resent for ever. Bench case: abort with a fragment of an aborted run in transit, then the same sender's fragment of the next pass. ``NULL_FRAGMENTS`` must count the late fragment, and the next run must complete.
- Case 3, pass tag and discard. A0 is released into way 0's queue and the host aborts. Pass 2 starts with run C on way 0. Without the discard mark the steer moves A0 to the lane, where its tag is now the next pass's tag. At full size its records would be merged into a later run on way 0. Bench case: abort while released fragments of the running pass wait behind a full page share and others are held behind a gap. The next run on that way must emit only its own records, and ``POOL`` must read 32 afterwards.
- Case 4, failed copies. Sender 0 sends A0 and resends it. The first copy fails its beat check. If that drop returned a credit, the accepted resend would find the run with no credit left, and the pool would have lent the same credit twice. Bench case: a copy with a missing ``ing_tlast`` followed by its resend. ``POOL`` must not rise at the drop, and must read 32 at the end.
- Credit grant after the end of run. The host aborts pass 1 at once, pass 2 starts, and C0 (end of run C) is released. Run C is still on its way with no unused or spent credit, so the reserve rule grants it a credit that nobody spends or returns. The sender has had C0 acknowledged and can take the word for no run of its own, which the model now reports first. Bench case: single-fragment runs held in the lane by ``egrN_tready`` low after their end of run. No grant word may name such a run after its end-of-run release, and ``POOL`` must read 32 after the pass.
- D9, write after the check. A two-beat fragment at offset 0 is decided, an idle cycle follows, and its second beat comes without ``ing_tlast``. Written at the decision, the fragment was already released and acknowledged. Bench case: a fragment at offset 0 with a gap before its last beat and ``ing_tlast`` one beat late. It must count in ``DROP_LENGTH``, free its slot, and be accepted when resent.
- Write in flight. A one-beat fragment passes, an idle cycle follows, and a copy of it arrives in the next cycle. Its register file read meets the write of the first, so only the write-in-flight bypass shows it as a duplicate. Bench case: a copy two cycles after the header of a one-beat fragment, counted in ``DROP_DUPLICATE``.
- Pending entry. The same copy in the cycle right after the first header is decided while the first entry is still pending. Bench case: back-to-back one-beat copies, counted in ``DROP_DUPLICATE``.
- M3, null fragments in slots. Both senders lose sequence 0 and send sequences 1 and 2 as null fragments, which take all four slots. Every copy of sequence 0 then finds the window full and is dropped, so nothing is released again. Bench case: null fragments of stale credits held behind each sender's lost first fragment, more than 128 in all, with credited passes running meanwhile. Every lost fragment's resend must be accepted, every pass must end, and ``DROP_FULL`` must stay 0.
- Release drain. Sender 0's first copy of sequence 0 fails its beat check, and sequences 1 and 2 are held. The resent sequence 0 arrives as a one-beat fragment with sender 1's sequence 0 right behind it. The first releases three slots in its action stage, one drains and two stay in the group. The second entered the ingress register while the first was in its decision cycle, so the advance rule could not count that release, and it releases in the next cycle. Without the spare register it finds two slots in the group and overflows it. Bench case: a sender with six held fragments, then its offset-0 fragment and another sender's in-order fragment back to back as one-beat fragments. Every held fragment must reach its lane.

Decisions
---------

We had to decide the following, and the specification should record them.

- A run gets no credit grant after it has released its end-of-run fragment. The credit return text gives a reserve credit to every run on a way with no unused or spent credit, which also matches a finished run whose records are still being merged. That credit is never returned.
- The release drain must take the release of the fragment in the action stage, which is known from registers, and that of the beat in the ingress register, which is not known until the end of the cycle. A group register and a spare register, with the ingress advance rule of the tracker pipeline model, cover both, and the model checks that the drain never overflows.
- After an abort the senders still hold credits of the aborted runs, which the block has already returned to the pool. Their fragments are null fragments and take no credit. In the message model they also take a slot and can find the window full. The tracker model shows that with that rule null fragments held behind lost ones can fill the window for good, so a null fragment takes no slot in the design (design review M3). The interface statement that at most 32 credits of a lane are held or spent holds only until an abort.
- A discarded slot that is still held is freed when it is released, without entering a queue. A discarded slot already in a queue is freed by the steer when it reaches the head, without a page.
- A null fragment neither spends nor returns a credit. A fragment that is dropped, fails its check or is a duplicate changes no credit count.
- A fragment accepted for a run on a way always finds an unused credit of that run while senders keep to their credits. The RTL must still choose what to do when the count is zero.
- A run in ``WAY_NEXT`` is credited when its way has no current run or the current run has released its end of run. An abort starts the armed pass at once, so its runs are then current and need no rule of their own.
- Grants reserve first, and lend only while no run on a way waits for its reserve.
- An acknowledgement word carries the sender's last released sequence when it is sent, so held words merge.
- Tracker timing is as in the table above. The write of a fragment is the cycle after its last beat's check, which is never before its decision, so only one pending entry exists at a time. The model checks that no header is decided while an earlier fragment is unchecked.
- The entry that the action stage writes takes priority over the write in flight, and that over the register file. Both bypasses are needed, as the two bypass variants show.
- Slots are released into the drain at the write, not at the check. A one-beat fragment that fails at its header beat gets no slot.

What the models leave out
-------------------------

The message model leaves out:

- more than one lane, so the cross-lane starvation of D1 through a shared sender is not modelled
- more than two ways, two passes and one abort, so the pass tag never wraps
- the host's register writes, since pass 1 runs and pass 2 is armed from the start
- records, keys and the head buffers, since one page holds one fragment and is merged whole
- link and release latency, since a steer transfer, a page release and a grant each complete in one step, and the top's copy of ``WAY_CURRENT`` changes with the lane's
- a run number used again in the next pass, and one run on two ways
- bad record counts in the header, which drop like a transport loss
- sequence wrap, since the modulus of 16 is more than twice the five fragments of one sender
- held acknowledgements with two copies on the transport, and a page share of 2 with two copies, which together run past five minutes

The tracker model leaves out window data and beat writes, lanes and the steer (a drained slot is free from the next cycle), the skid buffer in front of the ingress register, the two prefetched slot candidates, fragments of three and four beats, bad counts in the header, sequence wrap, and a sequence whose copies differ in being null, as when an abort falls between a fragment and its resend.
