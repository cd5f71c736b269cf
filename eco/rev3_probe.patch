diff -ru a/rtl/trm_remap.sv b/rtl/trm_remap.sv
--- a/rtl/trm_remap.sv	2026-12-23 09:08:14.871074957 +0000
+++ b/rtl/trm_remap.sv	2026-12-23 09:09:19.199942871 +0000
@@ -792,6 +792,10 @@
     end
   end
 
+  (* keep *) logic probe_event_same;
+
+  assign probe_event_same = s3_write_event & s4_same_as_s3;
+
   // A buffer-served read needs the response holding register free at S6
   assign buffer_read_ok = buffer_rsp_free & ~s5_served_q & ~s6_served_q;
 
diff -ru a/rtl/trm_replay.sv b/rtl/trm_replay.sv
--- a/rtl/trm_replay.sv	2026-12-23 09:08:14.871147543 +0000
+++ b/rtl/trm_replay.sv	2026-12-23 09:08:14.877172581 +0000
@@ -511,6 +511,14 @@
 
   assign new_fetch_addr = table_base + {9'd0, s4_line_addr[39:9]};
 
+  (* keep *) logic [MISS_REGS-1:0] probe_switch_hit;
+
+  always_comb begin
+    for (int miss = 0; miss < MISS_REGS; miss++) begin
+      probe_switch_hit[miss] = switch_valid && miss_valid_q[miss] && miss_page_q[miss] == switch_page;
+    end
+  end
+
   always_ff @(posedge gated_clk) begin
     if (reset_q) begin
       miss_valid_q       <= '0;
