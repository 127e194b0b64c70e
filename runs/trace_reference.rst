Trace reference
===============

The reference RTL for the trace comparison is commit ab90584. It is the first RTL that passed the testbench with the pipeline stages of both levels settled: the tracker's action stage, the steer's grants from registered credits and the credit port's choice a cycle ahead, which together brought the top to within 50 ps of the period at global placement (run top_place_3). The RTL of earlier commits passed the testbench too, at 8a1b851 first, but its cycle timing at the ports differs, and the specification (late change provisions) takes the reference only once the stages that timing closure adds are in. Later restructuring of the merge loop must leave every output port identical to this RTL, cycle by cycle, on the sustained workload and the tie-heavy cases.

``make trace`` builds the testbench on the work tree's RTL and on the reference RTL and compares the port traces of runs ``test=workload``, ``test=ties`` and ``test=regreset``. On commit ddff43a, whose steer and credit unit were rewritten for Icarus without a change of function:

::

    trace test=workload: PASS, 19697 cycles compared
    trace test=ties: PASS, 8950 cycles compared
    trace: PASS in 164 s

The check was seen to fail on a reference with the credit port's turns removed (workload cycle 2456, ``crd_data``) and on one with ``egr_tlast`` inverted (workload cycle 2315), as sim/trace/README.rst records.

With ``test=regreset`` added, on this revision at two threads:

::

    trace test=workload: PASS, 19697 cycles compared
    trace test=ties: PASS, 8950 cycles compared
    trace test=regreset: FAIL, 45883 cycles compared; cycle 45883 (50974902 ps): egr0_tdata is f8d9ad579f2c3907a500004c0000003d in the current RTL and ffa40c53776bf1d3a500004c0000003e in the reference; current run: no BENCH PASS; reference run: no BENCH PASS
    trace: FAIL in 394 s

The bench run fails on both RTLs, because the held lane write is lost in the same phases. The traces part in the core reset that follows a pass of lane 0: ``egr0_tvalid`` is low, the reference's output register keeps the pass's last record, and the current RTL's egress queue shows its other entry, the record before it, from the reset on. The interface gives no value for ``egrN_tdata`` while ``egrN_tvalid`` is low, but the comparison takes every port in every cycle.
