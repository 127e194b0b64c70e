Trace reference
===============

The reference RTL for the trace comparison is commit ab90584. It is the first RTL that passed the testbench with the pipeline stages of both levels settled: the tracker's action stage, the steer's grants from registered credits and the credit port's choice a cycle ahead, which together brought the top to within 50 ps of the period at global placement (run top_place_3). The RTL of earlier commits passed the testbench too, at 8a1b851 first, but its cycle timing at the ports differs, and the specification (late change provisions) takes the reference only once the stages that timing closure adds are in. Later restructuring of the merge loop must leave every output port identical to this RTL, cycle by cycle, on the sustained workload and the tie-heavy cases.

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
