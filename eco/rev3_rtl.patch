diff -ru a/rtl/trm_regs.sv b/rtl/trm_regs.sv
--- a/rtl/trm_regs.sv	2026-12-23 09:07:06.220326887 +0000
+++ b/rtl/trm_regs.sv	2026-12-23 09:07:06.227751319 +0000
@@ -181,19 +181,20 @@
   always_ff @(posedge reg_clk) begin
     if (reg_reset_in | reg_reset_q) begin
       ack_q <= 1'b0;
-    end else if (access_finish) begin
-      ack_q <= 1'b1;
     end else if (~reg_req) begin
       ack_q <= 1'b0;
+    end else if (access_finish) begin
+      ack_q <= 1'b1;
     end
   end
 
+  // The request level stays high until reg_req falls, through a port reset
+  // too, so that a request held across the reset is not taken again as a
+  // new access. An access captured and held is acknowledged after the reset.
   always_ff @(posedge reg_clk) begin
-    if (reg_reset_q) begin
-      request_q <= 1'b0;
-    end else if (access_start) begin
+    if (access_start) begin
       request_q <= 1'b1;
-    end else if (access_finish) begin
+    end else if (~reg_req) begin
       request_q <= 1'b0;
     end
   end
diff -ru a/rtl/trm_remap.sv b/rtl/trm_remap.sv
--- a/rtl/trm_remap.sv	2026-12-23 09:07:06.220430301 +0000
+++ b/rtl/trm_remap.sv	2026-12-23 09:07:12.317892839 +0000
@@ -694,6 +694,7 @@
   logic        demand_now;
   logic [33:0] memory_frame;
   logic        cancel_now;
+  logic        sent_write;
 
   assign s4_request = (s4_op_q == OP_REQUEST);
   assign s4_hit     = |s4_hit_q;
@@ -721,6 +722,11 @@
   assign line_ready = s4_slot_promote_q ? ((s4_line_state_q == LINE_IN_B) | (s4_line_state_q == LINE_WRITTEN))
                                         : (s4_line_state_q == LINE_ARRIVED);
 
+  // A write to a sent line of the page in demotion cancels it, whether it
+  // hits, misses or waits behind an older request of its page. Only the
+  // switch of its page at S3 in the same cycle comes first.
+  assign sent_write = s4_slot & ~s4_slot_promote_q & s4_write_q & (s4_line_state_q == LINE_SENT);
+
   always_comb begin
     buffer_go    = 1'b0;
     memory_go    = 1'b0;
@@ -731,10 +737,12 @@
     memory_frame = s4_frame;
     if (s4_request) begin
       if (s4_forced) begin
-        to_replay = 1'b1;
+        to_replay  = 1'b1;
+        cancel_now = sent_write & ~(switch_now & s4_same_as_s3);
       end else if (!s4_hit) begin
         to_replay   = 1'b1;
         wait_reason = WAIT_FILL;
+        cancel_now  = sent_write;
       end else if (s4_slot && !s4_slot_promote_q) begin
         // Demotion: the old frame stays complete, page A mirrors it
         if (!s4_write_q) begin
@@ -805,7 +813,7 @@
   assign s4_memory_write = memory_go & s4_write_q;
 
   // A write to the page in demotion that waits keeps its line out of the stream
-  assign s4_hold_line    = to_replay & s4_slot & ~s4_slot_promote_q & s4_write_q;
+  assign s4_hold_line    = to_replay & s4_slot & ~s4_slot_promote_q & s4_write_q & ~cancel_now;
 
   assign s4_buffer_op      = buffer_go;
   assign s4_buffer_read    = ~s4_write_q;
diff -ru a/rtl/trm_replay.sv b/rtl/trm_replay.sv
--- a/rtl/trm_replay.sv	2026-12-23 09:07:06.220497717 +0000
+++ b/rtl/trm_replay.sv	2026-12-23 09:07:06.228335104 +0000
@@ -534,11 +534,14 @@
       if (fill_done) begin
         miss_valid_q[fill_done_index] <= 1'b0;
       end
-      // The switch replaces the entry that an outstanding fetch will return
+      // The switch replaces the entry that an outstanding fetch will return.
+      // A fetch not yet taken is withdrawn, so that the fill that the switch
+      // allows never frees the register while its fetch is at memory.
       for (int miss = 0; miss < MISS_REGS; miss++) begin
         if (switch_valid && miss_valid_q[miss] && miss_page_q[miss] == switch_page) begin
           miss_have_q[miss]  <= 1'b1;
           miss_fixed_q[miss] <= 1'b1;
+          miss_fetch_q[miss] <= 1'b0;
         end
       end
       if (miss_allocate) begin
