Trace reference
===============

The reference RTL for the trace comparison was commit ab90584 until the port repairs, and is commit c846072 since (below). ab90584 is the first RTL that passed the testbench with the pipeline stages of both levels settled: the tracker's action stage, the steer's grants from registered credits and the credit port's choice a cycle ahead, which together brought the top to within 50 ps of the period at global placement (run top_place_3). The RTL of earlier commits passed the testbench too, at 8a1b851 first, but its cycle timing at the ports differs, and the specification (late change provisions) takes the reference only once the stages that timing closure adds are in. Later restructuring of the merge loop must leave every output port identical to this RTL, cycle by cycle, on the sustained workload and the tie-heavy cases.

``make trace`` builds the testbench on the work tree's RTL and on the reference RTL and compares the port traces of runs ``test=workload`` and ``test=ties``. On commit ddff43a, whose steer and credit unit were rewritten for Icarus without a change of function:

::

    trace test=workload: PASS, 19697 cycles compared
    trace test=ties: PASS, 8950 cycles compared
    trace: PASS in 164 s

The check was seen to fail on a reference with the credit port's turns removed (workload cycle 2456, ``crd_data``) and on one with ``egr_tlast`` inverted (workload cycle 2315), as sim/trace/README.rst records.

Bench run ``test=regreset`` is not compared. The reference RTL fails that run's own checks, because a request that falls during a register port reset lets the next access start while a lane write still waits, and the write is then lost in the top. The fix, under which the next access waits for the held one (specification, register bridge and registers), is the one intended difference at the ports from the reference RTL. On commit 6382ed6, which has that fix, at four threads:

::

    trace test=workload: PASS, 19697 cycles compared
    trace test=ties: PASS, 8950 cycles compared
    trace: PASS in 341 s

With ``regreset`` traced on both RTLs, the first difference is that fix itself (cycle 248, where ``reg_ack`` of the new ``LANE_STATUS`` read rises in the reference RTL, which performed the read while the held write still waited), and the reference run ends with BENCH FAIL. The egress queue also differs from the reference's output register while ``egrN_tvalid`` is low, from a core reset to the lane's first record after it (specification, page release and egress). Bench run ``test=resets`` traced on both RTLs and compared with ``egrN_tdata`` left out while ``egrN_tvalid`` is low matches in every cycle after the first core reset takes effect (cycles 6 to 40,833, the first five holding the bench's random start state).

Reference since the port repairs
--------------------------------

Five defects at the ports were mended in the register bridge, the window, the credit unit and the lane's discard count (specification and interface note). Two of the mends change port traces of the compared runs, so no RTL with them can be cycle-identical to ab90584, and the merge loop was not touched by any of them. We traced each mend alone against commit e124bbd, the last RTL before them, whose traces equal ab90584's in both runs (run trace_handoff), at two threads (``make trace TRACE_REFERENCE=e124bbd``):

.. list-table::
   :header-rows: 1

   * - mend (commit)
     - workload
     - ties
     - why
   * - lane discard count (0bc6be1)
     - PASS, 19,697 cycles
     - PASS, 8,950 cycles
     - the workload and tie runs have no abort
   * - null fragments without a slot (551382d)
     - PASS
     - PASS
     - neither run holds a null fragment behind a lost one
   * - grant words of one run (bd6d0e3, against ab90584 on that branch)
     - PASS
     - FAIL at cycle 2239, ``crd_valid`` only, and again at 4165
     - the reference sends a repeat grant of 2 to a one-record run (``430b8002``, ``5be98002``) in the cycle after its only fragment, its end of run, is released and one cycle before that fragment's acknowledgement. The sender's fence now holds the word back and drops it. The credits go back to the pool in both, and every other port and cycle is the same
   * - register words on ``reg_clk`` and no repeated access (841f621)
     - FAIL at cycle 193, ``reg_ack``
     - FAIL at cycle 103, ``reg_ack``
     - each access is acknowledged one ``reg_clk`` cycle later, so every later port event moves

With all five (commit c846072), on the bench of this revision:

::

    trace: reference RTL from e124bbd (e124bbdf7841)
    trace: test=workload on the current RTL, 19148 cycles traced in 20.9 s
    trace: test=workload on the reference RTL, 19697 cycles traced in 16.9 s
    trace test=workload: FAIL, 193 cycles compared; cycle 193 (213312 ps): reg_ack is 0 in the current RTL and 1 in the reference
    trace: test=ties on the current RTL, 8230 cycles traced in 6.9 s
    trace: test=ties on the reference RTL, 8950 cycles traced in 7.2 s
    trace test=ties: FAIL, 103 cycles compared; cycle 103 (113322 ps): reg_ack is 0 in the current RTL and 1 in the reference

Both runs end sooner on the mended RTL, because ``reg_ack`` now falls on the first ``reg_clk`` edge with ``reg_req`` low instead of the third, so the bench's configuration accesses take fewer cycles. The reference for later changes is therefore commit c846072, the first RTL with every mend, and ``make trace`` compares against it. The merge loop's identity with ab90584 up to the mends stands on the comparisons recorded above and in run trace_handoff.
