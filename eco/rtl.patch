diff --git a/rtl/srm_lane.sv b/rtl/srm_lane.sv
index ffc007e..4626ca4 100644
--- a/rtl/srm_lane.sv
+++ b/rtl/srm_lane.sv
@@ -99,7 +99,9 @@ module srm_lane #(
   logic                           pop_pending;
   logic                           end_pending;
   logic                           pass_start;
+  logic                           tree_start;
   logic [WAYS-1:0]                start_out;
+  logic                           tree_hold;
   logic                           pass_end;
   logic                           running;
   logic                           abort;
@@ -255,10 +257,11 @@ module srm_lane #(
   ) u_tree (
     .clk         (clk),
     .rst_n       (lane_rst_n),
-    .start       (pass_start),
+    .start       (tree_start),
     .start_out   (start_out),
     .active      (running),
     .abort       (abort),
+    .hold        (tree_hold),
     .run         (run),
     .cand_valid  (cand_valid),
     .cand_out    (cand_out),
@@ -313,7 +316,9 @@ module srm_lane #(
     .tag_busy     (tag_busy),
     .feed_ready   (feed_ready),
     .pass_start   (pass_start),
+    .tree_start   (tree_start),
     .start_out    (start_out),
+    .tree_hold    (tree_hold),
     .running      (running),
     .abort        (abort),
     .tag          (tag),
diff --git a/rtl/srm_lane_regs.sv b/rtl/srm_lane_regs.sv
index c320227..1a0a713 100644
--- a/rtl/srm_lane_regs.sv
+++ b/rtl/srm_lane_regs.sv
@@ -30,7 +30,9 @@ module srm_lane_regs #(
   input  logic                 tag_busy,
   input  logic                 feed_ready,
   output logic                 pass_start,
-  output logic [WAYS-1:0]      start_out,      // out flags that the next pass starts with
+  output logic                 tree_start,     // pass start or rebuild of the tree
+  output logic [WAYS-1:0]      start_out,      // out flags that the tree starts with
+  output logic                 tree_hold,      // no step while an abandon takes effect or rebuilds
   output logic                 running,
   output logic                 abort,
   output logic                 tag,
@@ -48,6 +50,7 @@ module srm_lane_regs #(
   logic        request_we;
   logic [7:0]  request_addr;
   logic        request_msb;   // bit 31 of the write data
+  logic        request_abandon;
   logic [12:0] request_wdata;
 
   always_ff @(posedge clk) begin
@@ -62,6 +65,7 @@ module srm_lane_regs #(
       request_we <= cfg_we;
       request_addr <= cfg_addr;
       request_msb <= cfg_wdata[31];
+      request_abandon <= cfg_wdata[15];
       request_wdata <= cfg_wdata[12:0];
     end
   end
@@ -98,17 +102,47 @@ module srm_lane_regs #(
     assign next_write[way] = way_write && request_addr[3:0] == 4'(way);
   end
 
+  // ABANDON
+  // An abandon waits with the abort for a held pop. It reads only registers: the pop of this
+  // cycle comes from the tree's winner, whose fanout leaves no time to reach every head buffer.
+  logic [WAYS-1:0] hit;
+  logic [WAYS-1:0] pending;
+  logic [WAYS-1:0] effect;
+  logic            rebuild;
+  logic            abandon_discard;
+
+  for (genvar way = 0; way < WAYS; way++) begin : g_abandon
+    assign hit[way] = ctrl_write && request_abandon && request_wdata[11:8] == 4'(way);
+  end
+
+  assign effect = (hit | pending) & ~out & {WAYS{!pop_held && running && !abort}};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pending <= '0;
+      rebuild <= 1'b0;
+    end else begin
+      pending <= (hit | pending) & {WAYS{pop_held}};
+      rebuild <= |effect;
+    end
+  end
+
   // PASS CONTROL
   logic [WAYS-1:0] next_valid;
   logic [WAYS-1:0] current_valid;
 
   // A pass starts once the last one has left the tree, its run ends are
-  // written back and an abort has finished its discard.
-  assign pass_start = armed && !running && !aborting && !tree_busy && !end_busy;
-  assign start_out = ~next_valid;
-  assign clear = {WAYS{abort}} & ~out;
+  // written back and an abort or abandon has finished its discard.
+  assign pass_start = armed && !running && !aborting && !abandon_discard && !tree_busy && !end_busy;
+  assign clear = ({WAYS{abort}} & ~out) | effect;
   assign run_end = run_done | clear;
 
+  // The tree is rebuilt from the heads left in the pass, one cycle after the abandon, when no pop
+  // is pending.
+  assign tree_start = pass_start || rebuild;
+  assign start_out = rebuild ? out : ~next_valid;
+  assign tree_hold = |effect || rebuild;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       armed <= 1'b0;
@@ -122,11 +156,11 @@ module srm_lane_regs #(
       tag <= tag ^ pass_start;
       rel_pass <= pass_start;
       if (pass_start)
-        out <= start_out;
+        out <= ~next_valid;
       else if (abort)
         out <= '1;
       else
-        out <= out | run_done;
+        out <= out | run_done | effect;
     end
   end
 
@@ -138,14 +172,17 @@ module srm_lane_regs #(
     if (!rst_n) begin
       aborting <= 1'b0;
       abort_wait <= 1'b0;
+      abandon_discard <= 1'b0;
     end else begin
       aborting <= abort || (aborting && (guard != 6'd0 || tag_busy));
       abort_wait <= abort_request && pop_held;
+      abandon_discard <= |effect || (abandon_discard && (guard != 6'd0 || tag_busy));
     end
   end
 
+  // An abandon takes the abort's discard count, for words of its run already picked by the top.
   always_ff @(posedge clk) begin
-    if (abort)
+    if (abort || |effect)
       guard <= 6'd48;
     else
       guard <= guard - 6'(guard != 6'd0 && feed_ready && !cfg_ack);
@@ -272,7 +309,7 @@ module srm_lane_regs #(
   always_comb begin
     read_word = '0;
     case (request_addr)
-      8'h01: read_word = {16'd0, 8'(WAYS), 4'd0, aborting || abort_wait, stalled, armed, running};
+      8'h01: read_word = {16'd0, 8'(WAYS), 3'd0, |pending, aborting || abort_wait, stalled, armed, running};
       8'h02: read_word = pass_count;
       8'h03: read_word = record_count;
       8'h04: read_word = {25'd0, staged_pages};
diff --git a/rtl/srm_loser_tree.sv b/rtl/srm_loser_tree.sv
index 52580d0..c68e5f8 100644
--- a/rtl/srm_loser_tree.sv
+++ b/rtl/srm_loser_tree.sv
@@ -5,10 +5,11 @@ module srm_loser_tree #(
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
-  input  logic                   start,         // load placeholders for a new pass
-  input  logic [WAYS-1:0]        start_out,     // ways without a run in the new pass
+  input  logic                   start,         // load placeholders for a new pass or a rebuild
+  input  logic [WAYS-1:0]        start_out,     // ways without a run in the new pass or out
   input  logic                   active,        // pass running
   input  logic                   abort,
+  input  logic                   hold,          // no step, without ending the pass
   input  logic                   run,           // egress can take a record
   input  logic [WAYS-1:0]        cand_valid,
   input  logic [WAYS-1:0]        cand_out,
@@ -190,7 +191,7 @@ module srm_loser_tree #(
 
   // LOOP CONTROL
   assign cand_ok = |(cand_valid & winner_onehot);
-  assign step = active && !abort && run && cand_ok;
+  assign step = active && !(abort || hold) && run && cand_ok;
   assign pass_end = step && win_out;
   assign stalled = active && !cand_ok;
 
diff --git a/rtl/srm_regs.sv b/rtl/srm_regs.sv
index 432112c..d595976 100644
--- a/rtl/srm_regs.sv
+++ b/rtl/srm_regs.sv
@@ -42,6 +42,9 @@ module srm_regs
   output logic [LANES-1:0]      abort_table_hit,       // abort_valid by lane, for the discard marks
   output logic                  abort_table_tag,
   output logic [1:0]            abort_tag_hit [LANES], // abort_valid by lane and the lane's tag
+  output logic                  abandon_valid,         // abandon of a way below WAYS, on abort_lane
+  output logic [WAY_BITS-1:0]   abandon_way,
+  output logic [LANES-1:0]      abandon_table_hit,     // abandon_valid by lane, for the discard marks
   output logic [WAYS-1:0]       rewrite_entry [LANES]  // WAY_NEXT write while the lane is not armed
 );
 
@@ -176,9 +179,11 @@ module srm_regs
   logic                control_write;
   logic                write_done;
   logic                abort_next;
+  logic                abandon_next;
 
   assign write_done = lane_done & cfg_we;
   assign abort_next = write_done & cfg_addr == 8'h00 & cfg_wdata[1];
+  assign abandon_next = write_done & cfg_addr == 8'h00 & cfg_wdata[15] & cfg_wdata[11:8] < 4'(WAYS);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -187,6 +192,8 @@ module srm_regs
       abort_valid <= 1'b0;
       abort_table_hit <= '0;
       abort_table_tag <= 1'b0;
+      abandon_valid <= 1'b0;
+      abandon_table_hit <= '0;
       for (int n = 0; n < LANES; n++)
         abort_tag_hit[n] <= '0;
       for (int n = 0; n < LANES; n++)
@@ -197,6 +204,9 @@ module srm_regs
       abort_valid <= abort_next;
       for (int n = 0; n < LANES; n++)
         abort_table_hit[n] <= abort_next & waiting_lane == 2'(n);
+      abandon_valid <= abandon_next;
+      for (int n = 0; n < LANES; n++)
+        abandon_table_hit[n] <= abandon_next & waiting_lane == 2'(n);
       abort_table_tag <= lane_tag[waiting_lane] ^ pass_delayed[waiting_lane];
       for (int n = 0; n < LANES; n++)
         for (int tag = 0; tag < 2; tag++)
@@ -207,6 +217,10 @@ module srm_regs
     end
   end
 
+  always_ff @(posedge clk) begin
+    abandon_way <= cfg_wdata[8 +: WAY_BITS];
+  end
+
   assign control_write = snoop & cfg_addr == 8'h00;
   assign abort_lane = waiting_lane;
   assign abort_tag = lane_tag[waiting_lane];
@@ -239,10 +253,12 @@ module srm_regs
       logic ended_here;
       logic ended_current;
       logic ended_next;
+      logic abandoned;
 
       assign ended_here = ended_valid & ended_select[n][w];
       assign ended_current = ended_here & ended_tag == lane_tag[n];
       assign ended_next = ended_here & ended_tag != lane_tag[n];
+      assign abandoned = abandon_valid & abandon_way == WAY_BITS'(w);
 
       // Too narrow for a clock gate of its own
       logic [12:0] next_stored;
@@ -263,7 +279,7 @@ module srm_regs
         end else begin
           if (pass)
             current_valid[n][w] <= next_valid[n][w];
-          else if (abort_valid && on_lane)
+          else if ((abort_valid || abandoned) && on_lane)
             current_valid[n][w] <= 1'b0;
           if (pass)
             current_ended[n][w] <= next_ended[n][w] | ended_next;
diff --git a/rtl/srm_reorder.sv b/rtl/srm_reorder.sv
index c3de2cc..7258eb0 100644
--- a/rtl/srm_reorder.sv
+++ b/rtl/srm_reorder.sv
@@ -42,6 +42,10 @@ module srm_reorder
   input  logic [LANES-1:0] abort_table_hit,     // one-hot copy of the abort for the discard marks
   input  logic             abort_table_tag,
 
+  input  logic                abandon_valid,
+  input  logic [WAY_BITS-1:0] abandon_way,
+  input  logic [LANES-1:0]    abandon_table_hit,   // one-hot copy of the abandon for the discard marks
+
   // released fragments for the steer
   output logic                queue_valid,
   output logic [6:0]          queue_slot,
@@ -126,8 +130,9 @@ module srm_reorder
   logic [SLOTS-1:0]      slot_discard;
 
   for (genvar s = 0; s < SLOTS; s++) begin : g_slot
-    logic [1:0] lane;
-    logic       tag;
+    logic [1:0]          lane;
+    logic [WAY_BITS-1:0] way;
+    logic                tag;
 
     srm_clock_gate u_gate (
       .clk     (clk),
@@ -145,13 +150,16 @@ module srm_reorder
     assign entry[s] = stored;
 
     assign lane = entry[s][ENTRY_BITS-1 -: 2];
+    assign way = entry[s][ENTRY_BITS-3 -: WAY_BITS];
     assign tag = entry[s][1];
 
-    // An abort marks every slot of the lane's running pass, held or queued.
+    // An abort marks every slot of the lane's running pass, held or queued, and an abandon those
+    // of its way.
     always_ff @(posedge clk) begin
       if (allocate && fragment_slot == 7'(s))
         slot_discard[s] <= fragment_discard;
-      else if (abort_table_hit[lane] && tag == abort_table_tag)
+      else if ((abort_table_hit[lane] || (abandon_table_hit[lane] && way == abandon_way))
+               && tag == abort_table_tag)
         slot_discard[s] <= 1'b1;
       if (passed && fragment_slot == 7'(s))
         slot_null[s] <= fragment_discard;
@@ -198,13 +206,17 @@ module srm_reorder
   logic                abort_seen;      // abort of the previous cycle, during the lookup
   logic [1:0]          abort_seen_lane;
   logic                abort_seen_tag;
+  logic                abandon_seen;
+  logic [WAY_BITS-1:0] abandon_seen_way;
   logic                drain_valid;
   logic                drain_null;
   logic                drain_discard;
   logic                drain_free;
 
-  assign group_hit = (abort_valid & abort_lane == group_lane & abort_tag == group_tag)
-                     | (abort_seen & abort_seen_lane == group_lane & abort_seen_tag == group_tag);
+  assign group_hit = ((abort_valid | (abandon_valid & abandon_way == group_way)) & abort_lane == group_lane
+                      & abort_tag == group_tag)
+                     | ((abort_seen | (abandon_seen & abandon_seen_way == group_way)) & abort_seen_lane == group_lane
+                        & abort_seen_tag == group_tag);
   assign drain_valid = group_busy | release_valid;
   assign drain_null = group_busy ? group_null : fragment_null | fragment_discard;
   assign drain_discard = group_busy ? group_discard | group_hit : fragment_discard;
@@ -322,12 +334,16 @@ module srm_reorder
   // An abort in the lookup cycle is not yet in the table's discard bit, so it is checked again
   // at the drain.
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       abort_seen <= 1'b0;
-    else
+      abandon_seen <= 1'b0;
+    end else begin
       abort_seen <= abort_valid;
+      abandon_seen <= abandon_valid;
+    end
     abort_seen_lane <= abort_lane;
     abort_seen_tag <= abort_tag;
+    abandon_seen_way <= abandon_way;
   end
 
   // The beat that enters the ingress register may release in the cycle after next, and the
diff --git a/rtl/srm_seq_tracker.sv b/rtl/srm_seq_tracker.sv
index edc411b..41ec46a 100644
--- a/rtl/srm_seq_tracker.sv
+++ b/rtl/srm_seq_tracker.sv
@@ -26,6 +26,8 @@ module srm_seq_tracker
   input  logic                  abort_valid,
   input  logic [1:0]            abort_lane,
   input  logic [1:0]            abort_tag_hit [LANES],   // abort_valid by lane and the lane's tag
+  input  logic                  abandon_valid,
+  input  logic [WAY_BITS-1:0]   abandon_way,
 
   // window write of the beat in the ingress register
   output logic       write_valid,
@@ -259,8 +261,10 @@ module srm_seq_tracker
   assign header_tag = lane_tag[header_lane] ^ !on_current;
   assign header_null = !(on_current | |next_hit);
 
-  // An abort of the lane's running pass also reaches a fragment that is still arriving.
-  assign header_hit = abort_valid & abort_lane == header_lane & on_current;
+  // An abort of the lane's running pass, or an abandon of its way, also reaches a fragment that is
+  // still arriving.
+  assign header_hit = (abort_valid | (abandon_valid & abandon_way == header_way)) & abort_lane == header_lane
+                      & on_current;
 
   // A null fragment needs no slot, so only fragments of runs on a way can find the window full.
   assign accept = fits & !bad_count & (candidate_valid | header_null);
@@ -471,9 +475,11 @@ module srm_seq_tracker
   end
 
   // The abort hit of the fragment in progress is an AND-OR of registers by lane and tag, because
-  // it reaches the drain's queue writes and the free map in the action stage.
+  // it reaches the drain's queue writes and the free map in the action stage. An abandon hits it
+  // by lane, way and tag.
   always_comb begin
-    stored_hit = 1'b0;
+    stored_hit = abandon_valid & abandon_way == stored_way & abort_lane == stored_lane
+                 & lane_tag[stored_lane] == stored_tag;
     for (int n = 0; n < LANES; n++)
       stored_hit = stored_hit | |(stored_tag_select[n] & abort_tag_hit[n]);
   end
diff --git a/rtl/srm_top.sv b/rtl/srm_top.sv
index 1a91699..b8dd24b 100644
--- a/rtl/srm_top.sv
+++ b/rtl/srm_top.sv
@@ -139,6 +139,9 @@ module srm_top
   logic [LANES-1:0]      abort_table_hit;
   logic                  abort_table_tag;
   logic [1:0]            abort_tag_hit [LANES];
+  logic                  abandon_valid;
+  logic [WAY_BITS-1:0]   abandon_way;
+  logic [LANES-1:0]      abandon_table_hit;
   logic [6:0]            fragment_slot;
   logic [1:0]            fragment_lane;
   logic [WAY_BITS-1:0]   fragment_way;
@@ -185,6 +188,8 @@ module srm_top
     .abort_valid          (abort_valid),
     .abort_lane           (abort_lane),
     .abort_tag_hit        (abort_tag_hit),
+    .abandon_valid        (abandon_valid),
+    .abandon_way          (abandon_way),
     .write_valid          (write_valid),
     .write_slot           (write_slot),
     .write_row            (write_row),
@@ -277,6 +282,9 @@ module srm_top
     .abort_tag        (abort_tag),
     .abort_table_hit  (abort_table_hit),
     .abort_table_tag  (abort_table_tag),
+    .abandon_valid    (abandon_valid),
+    .abandon_way      (abandon_way),
+    .abandon_table_hit (abandon_table_hit),
     .queue_valid      (queue_valid),
     .queue_slot       (queue_slot),
     .queue_select     (queue_select),
@@ -474,6 +482,9 @@ module srm_top
     .abort_table_hit (abort_table_hit),
     .abort_table_tag (abort_table_tag),
     .abort_tag_hit   (abort_tag_hit),
+    .abandon_valid   (abandon_valid),
+    .abandon_way     (abandon_way),
+    .abandon_table_hit (abandon_table_hit),
     .rewrite_entry   (rewrite_entry)
   );
 
