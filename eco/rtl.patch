# rtl.patch : revision 2 of the RTL, STATUS bit 6 and ID
# Applied by make to a copy of rtl/ in the build folder (patch -p1 from the copy's root).
diff --git a/rtl/trm.sv b/rtl/trm.sv
index 2cf0aba..5cc67d0 100644
--- a/rtl/trm.sv
+++ b/rtl/trm.sv
@@ -225,6 +225,7 @@ module trm #(
   logic                          status_migration_active;
   logic                          status_promotion_held;
   logic                          status_promotion_failed;
+  logic                          status_failed_clear;
   logic                          count_migration_done;
   logic                          count_migration_cancelled;
   logic                          query_valid;
@@ -628,6 +629,7 @@ module trm #(
     .status_migration_active   (status_migration_active),
     .status_promotion_held     (status_promotion_held),
     .status_promotion_failed   (status_promotion_failed),
+    .status_failed_clear       (status_failed_clear),
     .count_migration_done      (count_migration_done),
     .count_migration_cancelled (count_migration_cancelled),
     .query_valid               (query_valid),
@@ -878,6 +880,7 @@ module trm #(
     .status_migration_active   (status_migration_active),
     .status_promotion_held     (status_promotion_held),
     .status_promotion_failed   (status_promotion_failed),
+    .status_failed_clear       (status_failed_clear),
     .status_cmp_abort          (cmp_abort),
     .count_hit                 (count_hit),
     .count_miss                (count_miss),
diff --git a/rtl/trm_migrate.sv b/rtl/trm_migrate.sv
index 743cf96..ce856a6 100644
--- a/rtl/trm_migrate.sv
+++ b/rtl/trm_migrate.sv
@@ -48,6 +48,7 @@ module trm_migrate
   output logic         status_migration_active,
   output logic         status_promotion_held,
   output logic         status_promotion_failed,
+  input  logic         status_failed_clear,
   output logic         count_migration_done,
   output logic         count_migration_cancelled,
 
@@ -136,9 +137,13 @@ module trm_migrate
   logic gated_clk;
   logic unit_enable_q;
   logic reset_q;
+  logic failed_clear_q;
 
+  // A clear of STATUS bit 6 from the register unit is registered on the
+  // ungated clock and opens the gate for the edge that applies it.
   always_ff @(posedge clk) begin
-    unit_enable_q <= reset_in | reset_q | block_active;
+    unit_enable_q  <= reset_in | reset_q | block_active | status_failed_clear;
+    failed_clear_q <= status_failed_clear;
   end
 
   trm_clock_gate u_unit_gate (
@@ -1151,7 +1156,7 @@ module trm_migrate
       promotion_failed_q <= 1'b0;
     end else if (!demote_q && state_q == ENGINE_RUN && rx_done_q && !promotion_good) begin
       promotion_failed_q <= 1'b1;
-    end else if (!demote_q && switch_valid) begin
+    end else if (failed_clear_q) begin
       promotion_failed_q <= 1'b0;
     end
   end
diff --git a/rtl/trm_regs.sv b/rtl/trm_regs.sv
index 8e73cc1..65b3271 100644
--- a/rtl/trm_regs.sv
+++ b/rtl/trm_regs.sv
@@ -46,6 +46,7 @@ module trm_regs (
   input  logic        status_promotion_held,
   input  logic        status_promotion_failed,
   input  logic        status_cmp_abort,
+  output logic        status_failed_clear,
 
   input  logic        count_hit,
   input  logic        count_miss,
@@ -77,7 +78,7 @@ module trm_regs (
   localparam logic [4:0] ADDR_MISS_COUNT      = 5'h12;
   localparam logic [4:0] ADDR_MIGRATION_COUNT = 5'h13;
 
-  localparam logic [31:0] ID_VALUE = 32'h54524D01;
+  localparam logic [31:0] ID_VALUE = 32'h54524D02;  // revision 2
 
   // Register port domain
   logic        reg_reset_q;
@@ -318,6 +319,12 @@ module trm_regs (
     end
   end
 
+  // STATUS bit 6 is cleared by a write with bit 6 at 1. The request is high
+  // for the one cycle that ends at the gated edge performing the write; the
+  // migration unit registers it on its ungated clock and applies it at the
+  // next edge.
+  assign status_failed_clear = write_access & enable_q & (word == ADDR_STATUS) & wdata_q[6];
+
   // A write returns zero on the read data
   always_ff @(posedge gated_clk) begin
     if (perform) begin
