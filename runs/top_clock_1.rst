Top clock tree 1
================

The top of top_place_3's RTL, placed again with the flow of this revision (scan chains ordered by clock gate) on the placed lane's views, then through the clock tree and the repair after it on the views of the lane's clock stage (run clock_3 of lane_clock_1). The lane's model gives 251 to 378 ps of insertion from its clock pin at the slow corner.

::

    setup_wns_ps -347.5
    setup_tns_ps -396874.0
    hold_worst_slack_ps -18.4
    cells 90873 (69,827 after placement)
    slvt_share_pct 1.64

    latency  461.97 beat_user[32]$_DFF_P_/CLK
            1081.74 u_reorder.g_sram[0].u_sram.u_macro/clk
    skew     619.76

The lanes were balanced as planned (FLW-0043: their registers lie within 13.3 ps of the top's mean arrival, with one to five delay buffers in front of each lane's clock pin), but the top's own tree was not. The tree builder put the lanes and the clock gates on one macro tree and then delayed the register tree by 17 buffers in a row (``delaybuf_232`` to ``delaybuf_248``, about 420 ps) to meet it. The 375 clock gates of the top (the slot table, the acknowledgement store, the steer's successor table and read-data entries) then clock their registers several hundred picoseconds before the ungated registers. Repair after the tree found 2,007 failing endpoints at -719.9 ps, mostly into gated registers of the steer's read-data entries and the credit unit's acknowledgement state, and took them only to -339.7 ps. Hold repair then inserted 16,052 buffers, most of them on the window SRAMs' data pins, whose clock is on the late register tree.

The stage is not usable for routing, and global routing of it was stopped. The clock gates must sit on the register tree, balanced with the registers they feed, the way the SRAM clock pins already are, and the top's register tree must not be delayed to meet the lanes' pins, since the delay buffers in front of each lane's pin do that. Not checked: global and detailed routing of the top, every sign-off check of the top.
