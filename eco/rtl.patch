--- a/rtl/harq_ahb.sv
+++ b/rtl/harq_ahb.sv
@@ -83,6 +83,8 @@
   logic [ERR_BITS-1:0] err_set;
   logic [ERR_BITS-1:0] err_clear;
   logic        ingress_en_q;
+  logic        force_q;
+  logic        force_commit_q;
   logic [SLOTS-1:0] busy_sync;
   logic [31:0] read_data;
 
@@ -152,7 +154,7 @@
   assign stage1 = {1'b0, x2_q};
   assign stage2 = {1'b0, word2_q};
   assign stage3 = {3'b000, filler_start_q, 3'b000, ncb_m1_q};
-  assign stage4 = {11'd0, word4_q};
+  assign stage4 = {11'd0, word4_q[20] | force_commit_q, word4_q[19:0]};
   assign stage_slot = slot_q;
 
   // Count the quiet time after a fabric reset
@@ -212,6 +214,24 @@
 
   assign ingress_en = ingress_en_q;
 
+  // Force overwrite, reset like the ingress enable
+  always_ff @(posedge fab_clk) begin
+    if (write & (addr_q == ADDR_CTRL)) begin
+      force_q <= ahb_hwdata[1];
+    end else if (fab_rst) begin
+      force_q <= 1'b0;
+    end
+  end
+
+  // Take the force bit with each accepted command. The flop is held for the whole
+  // handshake and crosses with the staging words, so the core never samples the
+  // bit that software can change.
+  always_ff @(posedge fab_clk) begin
+    if (commit_start) begin
+      force_commit_q <= force_q;
+    end
+  end
+
   // Synchronize slot busy bits
   for (genvar i = 0; i < SLOTS; i++) begin : g_busy
     harq_sync2 u_sync (
@@ -238,12 +258,12 @@
       ADDR_STAGE1: read_data = stage1;
       ADDR_STAGE2: read_data = stage2;
       ADDR_STAGE3: read_data = stage3;
-      ADDR_STAGE4: read_data = stage4;
+      ADDR_STAGE4: read_data = {11'd0, word4_q};
       ADDR_CMD: read_data[4:0] = slot_q;
       ADDR_STATUS: read_data[0] = pending;
       ADDR_ERR: read_data[ERR_BITS-1:0] = err_q;
       ADDR_BUSY: read_data = busy_sync;
-      ADDR_CTRL: read_data[0] = ingress_en_q;
+      ADDR_CTRL: read_data[1:0] = {force_q, ingress_en_q};
       ADDR_WAITING: read_data = waiting_sync;
       default: read_data = '0;
     endcase
--- a/rtl/harq_pkg.sv
+++ b/rtl/harq_pkg.sv
@@ -14,7 +14,7 @@
   localparam int QDEPTH = 6;
 
   // Ingress ready drops when a bank queue has fewer free entries than this
-  localparam int READY_FREE = 3;
+  localparam int READY_FREE = 2;
 
   // Slot states
   localparam logic [2:0] SLOT_IDLE = 3'd0;
