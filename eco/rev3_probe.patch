diff -ru a/rtl/trm_replay.sv b/rtl/trm_replay.sv
--- a/rtl/trm_replay.sv	2026-12-23 04:03:33.275865658 +0000
+++ b/rtl/trm_replay.sv	2026-12-23 04:03:33.278851587 +0000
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
