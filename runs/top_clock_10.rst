Top clock tree 10: late clock gates moved up the tree (variant, stopped)
=========================================================================

A work tree with the floorplan of top_clock_9's second variant (140 um between the window pairs, ingress pins every third M5 track, credit pins over the east pair's column) and a step after the tree that moves a late clock gate's clock input, or an SRAM clock buffer's input, to the net above its driver while its sinks come more than 27.8 ps (half of 5% of the period) after the registers' mean arrival, for all of them at once, one level at a time, taking back a move that brings its sinks no nearer the mean: ``make top-clock THREADS=3`` on that work tree's placement and the lane's clock-stage views.

::

    late gates and SRAM buffers   242, mean lateness 50.8 ps
    inputs moved up               94 buffers
    after the moves               mean offset 44.1 ps; 201 still later than 27.8 ps (up to 121.7 ps)
    setup before repair           -171.7 ps (u_steer.g_successor[79].u_gate.u_icg/ENA);
                                  -147.4 ps in the same variant without the step

The step was stopped during the setup repair that follows it, so there is no hold figure. Most reorder slot gates came to the mean (from 47 to 68 ps late to -0.3 ps), but the credit unit's acknowledgement gates stayed about 100 ps late and came 4 ps later still, and lane 0's link gate went from 217.7 to 121.7 ps late. In top_clock_9's tree the acknowledgement gate ``u_credit.g_acknowledge[10]`` hangs from a leaf under ``clkbuf_3_7_0_clk``, which the tree builder's latency balancing put behind seven delay buffers (``delaybuf_35`` to ``delaybuf_41``, 84 in the tree of ``clk``), so one level up is still behind them. The step is not in the flow; turning the builder's latency balancing off and aligning the gates afterwards is the next thing to try.
