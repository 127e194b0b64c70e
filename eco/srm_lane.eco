# REQUEST BIT 15
cell valid_n INVx1_ASAP7_75t_L A=<cfg_valid>
cell request_abandon_next AO22x1_ASAP7_75t_L A1=<cfg_valid> A2=<cfg_wdata[15]> B1=valid_n B2=request_abandon
flop u_regs.request_abandon CLK=<clk> D=request_abandon_next QN=request_abandon_n
cell request_abandon INVx1_ASAP7_75t_L A=request_abandon_n

# WAY DECODE
# Bits 10 and 9 are decoded with the write, and bit 8 with each way's pending bit.
cell abandon_write AND5x1_ASAP7_75t_L A=<~u_regs.request_addr[7]&~u_regs.request_addr[6]&~u_regs.request_addr[5]&~u_regs.request_addr[4]> B=<~u_regs.request_addr[3]&~u_regs.request_addr[2]&~u_regs.request_addr[1]&~u_regs.request_addr[0]> C=<u_regs.write> D=request_abandon E=<~u_regs.request_wdata[11]>
cell way_bit8 INVx1_ASAP7_75t_L A=<~u_regs.request_wdata[8]>
cell way_bit9 INVx1_ASAP7_75t_L A=<~u_regs.request_wdata[9]>
cell way_bit10 INVx1_ASAP7_75t_L A=<~u_regs.request_wdata[10]>
cell ways01_n NAND3x1_ASAP7_75t_L A=abandon_write B=<~u_regs.request_wdata[10]> C=<~u_regs.request_wdata[9]>
cell ways23_n NAND3x1_ASAP7_75t_L A=abandon_write B=<~u_regs.request_wdata[10]> C=way_bit9
cell ways45_n NAND3x1_ASAP7_75t_L A=abandon_write B=way_bit10 C=<~u_regs.request_wdata[9]>

# HIT OR PENDING
cell request0 OAI21x1_ASAP7_75t_L A1=ways01_n A2=way_bit8 B=pending0_n
cell request1 OAI21x1_ASAP7_75t_L A1=ways01_n A2=<~u_regs.request_wdata[8]> B=pending1_n
cell request2 OAI21x1_ASAP7_75t_L A1=ways23_n A2=way_bit8 B=pending2_n
cell request3 OAI21x1_ASAP7_75t_L A1=ways23_n A2=<~u_regs.request_wdata[8]> B=pending3_n
cell request4 OAI21x1_ASAP7_75t_L A1=ways45_n A2=way_bit8 B=pending4_n
cell request5 OAI21x1_ASAP7_75t_L A1=ways45_n A2=<~u_regs.request_wdata[8]> B=pending5_n
cell pending0_next AND3x1_ASAP7_75t_L A=request0 B=<u_regs.pop_held> C=<u_regs.rst_n>
cell pending1_next AND3x1_ASAP7_75t_L A=request1 B=<u_regs.pop_held> C=<u_regs.rst_n>
cell pending2_next AND3x1_ASAP7_75t_L A=request2 B=<u_regs.pop_held> C=<u_regs.rst_n>
cell pending3_next AND3x1_ASAP7_75t_L A=request3 B=<u_regs.pop_held> C=<u_regs.rst_n>
cell pending4_next AND3x1_ASAP7_75t_L A=request4 B=<u_regs.pop_held> C=<u_regs.rst_n>
cell pending5_next AND3x1_ASAP7_75t_L A=request5 B=<u_regs.pop_held> C=<u_regs.rst_n>
flop u_regs.pending[0] CLK=<clk> D=pending0_next QN=pending0_n
flop u_regs.pending[1] CLK=<clk> D=pending1_next QN=pending1_n
flop u_regs.pending[2] CLK=<clk> D=pending2_next QN=pending2_n
flop u_regs.pending[3] CLK=<clk> D=pending3_next QN=pending3_n
flop u_regs.pending[4] CLK=<clk> D=pending4_next QN=pending4_n
flop u_regs.pending[5] CLK=<clk> D=pending5_next QN=pending5_n

# EFFECT
# A way is ready when an abandon would take effect on it but for an abort. The abort arrives last,
# and it clears every way that is not out too, so the out flags, the clear, the refill loads and
# the step read the ready ways, and the abort joins them in one gate. Only the new registers read
# the effect.
cell ready0 AND4x1_ASAP7_75t_L A=<~u_regs.pop_held> B=<u_regs.running> C=<~u_regs.out[0]> D=request0
cell ready1 AND4x1_ASAP7_75t_L A=<~u_regs.pop_held> B=<u_regs.running> C=<~u_regs.out[1]> D=request1
cell ready2 AND4x1_ASAP7_75t_L A=<~u_regs.pop_held> B=<u_regs.running> C=<~u_regs.out[2]> D=request2
cell ready3 AND4x1_ASAP7_75t_L A=<~u_regs.pop_held> B=<u_regs.running> C=<~u_regs.out[3]> D=request3
cell ready4 AND4x1_ASAP7_75t_L A=<~u_regs.pop_held> B=<u_regs.running> C=<~u_regs.out[4]> D=request4
cell ready5 AND4x1_ASAP7_75t_L A=<~u_regs.pop_held> B=<u_regs.running> C=<~u_regs.out[5]> D=request5
cell ready_low OR5x1_ASAP7_75t_L A=ready0 B=ready1 C=ready2 D=ready3 E=ready4
cell ready_none NOR2x1_ASAP7_75t_L A=ready_low B=ready5
cell effect_none OR2x2_ASAP7_75t_L A=ready_none B=<u_regs.abort>

# OUT FLAGS
cell out0_next OR2x2_ASAP7_75t_L A=<D:u_regs.out_reg[0]> B=ready0
cell out1_next OR2x2_ASAP7_75t_L A=<D:u_regs.out_reg[1]> B=ready1
cell out2_next OR2x2_ASAP7_75t_L A=<D:u_regs.out_reg[2]> B=ready2
cell out3_next OR2x2_ASAP7_75t_L A=<D:u_regs.out_reg[3]> B=ready3
cell out4_next OR2x2_ASAP7_75t_L A=<D:u_regs.out_reg[4]> B=ready4
cell out5_next OR2x2_ASAP7_75t_L A=<D:u_regs.out_reg[5]> B=ready5
connect u_regs.out_reg[0] D out0_next
connect u_regs.out_reg[1] D out1_next
connect u_regs.out_reg[2] D out2_next
connect u_regs.out_reg[3] D out3_next
connect u_regs.out_reg[4] D out4_next
connect u_regs.out_reg[5] D out5_next

# HEAD BUFFER CLEAR
cell clear0 OA21x2_ASAP7_75t_L A1=<u_regs.abort> A2=ready0 B=<~u_regs.out[0]>
cell clear1 OA21x2_ASAP7_75t_L A1=<u_regs.abort> A2=ready1 B=<~u_regs.out[1]>
cell clear2 OA21x2_ASAP7_75t_L A1=<u_regs.abort> A2=ready2 B=<~u_regs.out[2]>
cell clear0_n OAI21x1_ASAP7_75t_L A1=<u_regs.abort> A2=ready0 B=<~u_regs.out[0]>
cell clear1_n OAI21x1_ASAP7_75t_L A1=<u_regs.abort> A2=ready1 B=<~u_regs.out[1]>
cell clear2_n OAI21x1_ASAP7_75t_L A1=<u_regs.abort> A2=ready2 B=<~u_regs.out[2]>
cell clear3_n OAI21x1_ASAP7_75t_L A1=<u_regs.abort> A2=ready3 B=<~u_regs.out[3]>
cell clear4_n OAI21x1_ASAP7_75t_L A1=<u_regs.abort> A2=ready4 B=<~u_regs.out[4]>
cell clear5_n OAI21x1_ASAP7_75t_L A1=<u_regs.abort> A2=ready5 B=<~u_regs.out[5]>
substitute <u_regs.clear[0]> clear0 clear0_n
substitute <u_regs.clear[1]> clear1 clear1_n
substitute <u_regs.clear[2]> clear2 clear2_n
substitute <~u_regs.clear[3]> clear3_n
substitute <~u_regs.clear[4]> clear4_n
substitute <~u_regs.clear[5]> clear5_n

# The refill loads of ways 0 and 3 to 5 read the clear as the abort and the out flag, not from the
# clear's own net, so they take the ready way themselves. Way 2's load reads the clear's net.
cell load0 NOR2x1_ASAP7_75t_L A=<~u_heads.g_way[0].load> B=ready0
cell load3 NOR2x1_ASAP7_75t_L A=<~u_heads.g_way[3].load> B=ready3
cell load4 NOR2x1_ASAP7_75t_L A=<~u_heads.g_way[4].load> B=ready4
cell load5 NOR2x1_ASAP7_75t_L A=<~u_heads.g_way[5].load> B=ready5
cell load0_n OR2x2_ASAP7_75t_L A=<~u_heads.g_way[0].load> B=ready0
cell load3_n OR2x2_ASAP7_75t_L A=<~u_heads.g_way[3].load> B=ready3
cell load4_n OR2x2_ASAP7_75t_L A=<~u_heads.g_way[4].load> B=ready4
cell load5_n OR2x2_ASAP7_75t_L A=<~u_heads.g_way[5].load> B=ready5
substitute <u_heads.g_way[0].load> load0 load0_n
substitute <u_heads.g_way[3].load> load3 load3_n
substitute <u_heads.g_way[4].load> load4 load4_n
substitute <u_heads.g_way[5].load> load5 load5_n

# The head and next clock enables of way 3 and the head enable of way 5 read the abort and the out
# flag instead of the clear's net, so the clear's new complement gates them.
cell head_load3 AND2x2_ASAP7_75t_L A=<u_heads.g_way[3].head_load> B=clear3_n
cell next_load3 AND2x2_ASAP7_75t_L A=<u_heads.g_way[3].next_load> B=clear3_n
cell head_load5 AND2x2_ASAP7_75t_L A=<u_heads.g_way[5].head_load> B=clear5_n
substitute <u_heads.g_way[3].head_load> head_load3
substitute <u_heads.g_way[3].next_load> next_load3
substitute <u_heads.g_way[5].head_load> head_load5

# DISCARD COUNT
cell guard_load NAND2x1_ASAP7_75t_L A=<~u_regs.abort> B=effect_none
cell guard_load_n AND2x2_ASAP7_75t_L A=<~u_regs.abort> B=effect_none
substitute <u_regs.abort> guard_load guard_load_n within u_regs.guard_reg

# TREE HOLD
cell rebuild_next NOR2x1_ASAP7_75t_L A=effect_none B=<~u_regs.rst_n>
flop u_regs.rebuild CLK=<clk> D=rebuild_next QN=rebuild_n
cell rebuild INVx1_ASAP7_75t_L A=rebuild_n
cell step AND3x1_ASAP7_75t_L A=<u_tree.step> B=ready_none C=rebuild_n
substitute <u_tree.step> step

# PASS START AFTER THE DISCARD
# The base has one net for a discard under way (guard or tag_busy), which reads the feed inputs,
# so only the new register reads it and the pass start waits on the register.
cell abandon_discard INVx1_ASAP7_75t_L A=abandon_discard_n
cell pass_start NOR2x1_ASAP7_75t_L A=<~u_regs.pass_start> B=abandon_discard
cell pass_start_n OR2x2_ASAP7_75t_L A=<~u_regs.pass_start> B=abandon_discard
substitute <u_regs.pass_start> pass_start pass_start_n
cell discard_kept_n NAND2x1_ASAP7_75t_L A=abandon_discard B=<u_regs.guard[0]|u_regs.guard[1]|u_regs.guard[2]|u_regs.guard[3]|u_regs.guard[4]|u_regs.guard[5]|u_regs.tag_busy>
cell abandon_discard_next AOI21x1_ASAP7_75t_L A1=effect_none A2=discard_kept_n B=<~u_regs.rst_n>
flop u_regs.abandon_discard CLK=<clk> D=abandon_discard_next QN=abandon_discard_n

# TREE START AND REBUILD
# Only the tree's loads of the pass start and of its start flags take the rebuild.
cell tree_start NAND2x1_ASAP7_75t_L A=pass_start_n B=rebuild_n
cell tree_start_n AND2x2_ASAP7_75t_L A=pass_start_n B=rebuild_n
substitute <u_regs.pass_start> tree_start tree_start_n within u_tree.
cell start_out0 AO22x1_ASAP7_75t_L A1=rebuild A2=<u_regs.out[0]> B1=rebuild_n B2=<u_tree.start_out[0]>
cell start_out1 AO22x1_ASAP7_75t_L A1=rebuild A2=<u_regs.out[1]> B1=rebuild_n B2=<u_tree.start_out[1]>
cell start_out2 AO22x1_ASAP7_75t_L A1=rebuild A2=<u_regs.out[2]> B1=rebuild_n B2=<u_tree.start_out[2]>
cell start_out3 AO22x1_ASAP7_75t_L A1=rebuild A2=<u_regs.out[3]> B1=rebuild_n B2=<u_tree.start_out[3]>
cell start_out4 AO22x1_ASAP7_75t_L A1=rebuild A2=<u_regs.out[4]> B1=rebuild_n B2=<u_tree.start_out[4]>
# The base keeps way 5's out flag only as its complement, so way 5 is built inverted.
cell start_out5 AOI22x1_ASAP7_75t_L A1=rebuild A2=<~u_regs.out[5]> B1=rebuild_n B2=<~u_tree.start_out[5]>
cell start_out1_n AOI22x1_ASAP7_75t_L A1=rebuild A2=<u_regs.out[1]> B1=rebuild_n B2=<u_tree.start_out[1]>
cell start_out3_n AOI22x1_ASAP7_75t_L A1=rebuild A2=<u_regs.out[3]> B1=rebuild_n B2=<u_tree.start_out[3]>
cell start_out4_n AOI22x1_ASAP7_75t_L A1=rebuild A2=<u_regs.out[4]> B1=rebuild_n B2=<u_tree.start_out[4]>
cell start_out5_n AO22x1_ASAP7_75t_L A1=rebuild A2=<~u_regs.out[5]> B1=rebuild_n B2=<~u_tree.start_out[5]>
substitute <u_tree.start_out[0]> start_out0 within u_tree.
substitute <u_tree.start_out[1]> start_out1 start_out1_n within u_tree.
substitute <u_tree.start_out[2]> start_out2 within u_tree.
substitute <u_tree.start_out[3]> start_out3 start_out3_n within u_tree.
substitute <u_tree.start_out[4]> start_out4 start_out4_n within u_tree.
substitute <u_tree.start_out[5]> start_out5 start_out5_n within u_tree.

# The winner_onehot[2] register reads the pass start ORed into its step term, and only there.
# Step and pass start are never high together, so that term ANDed with the pass start's complement
# is the step term alone.
cell winner2_term AO21x1_ASAP7_75t_L A1=<u_tree.step&~u_tree.win_onehot[2]|u_regs.pass_start> A2=<~u_regs.pass_start> B=tree_start
substitute <u_tree.step&~u_tree.win_onehot[2]|u_regs.pass_start> winner2_term

# LANE_STATUS BIT 4
cell pending_low_none AND5x1_ASAP7_75t_L A=pending0_n B=pending1_n C=pending2_n D=pending3_n E=pending4_n
cell status_pending AOI211x1_ASAP7_75t_L A1=pending_low_none A2=pending5_n B=<~(u_regs.request&~u_regs.request_we&~(u_regs.op_done&u_regs.op_read))> C=<~(~u_regs.request_addr[7]&~u_regs.request_addr[6]&~u_regs.request_addr[5]&~u_regs.request_addr[4]&~u_regs.request_addr[3]&~u_regs.request_addr[2]&~u_regs.request_addr[1]&u_regs.request_addr[0])>
cell status4_next OR2x2_ASAP7_75t_L A=status_pending B=<D:u_regs.cfg_rdata_reg[4]>
connect u_regs.cfg_rdata_reg[4] D status4_next
