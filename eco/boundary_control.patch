diff --git a/rtl/top/tmc_top.sv b/rtl/top/tmc_top.sv
index 4849bbb..1539ba7 100644
--- a/rtl/top/tmc_top.sv
+++ b/rtl/top/tmc_top.sv
@@ -168,6 +168,7 @@ module tmc_top
   logic         cmd_done;
   logic [1:0]   cmd_status;
   logic [31:0]  cmd_rdata;
+  logic [2:0]   filter_across;
   logic         return2_valid;
   logic [47:0]  return2_data;
   logic         return1_valid;
@@ -592,6 +593,7 @@ module tmc_top
     .bs_boundary  (bs_boundary),
     .bs_done      (bs_done),
     .bs_data      (bs_data),
+    .filter_across (filter_across),
     .mrg_tvalid   (mrg_tvalid),
     .mrg_tready   (mrg_tready),
     .mrg_tlast    (mrg_tlast),
@@ -637,7 +639,8 @@ module tmc_top
     .chain_valid  (reg_in_valid[0]),
     .chain_data   (reg_in_data[0]),
     .return_valid (return1_valid),
-    .return_data  (return1_data)
+    .return_data  (return1_data),
+    .filter_across (filter_across)
   );
 
   // Register chain through the lanes and back west
diff --git a/rtl/top/top_merge.sv b/rtl/top/top_merge.sv
index eceeea2..de47cc0 100644
--- a/rtl/top/top_merge.sv
+++ b/rtl/top/top_merge.sv
@@ -16,6 +16,7 @@ module top_merge (
   output logic [1:0]   bs_boundary,
   input  logic         bs_done,
   input  logic [63:0]  bs_data,
+  input  logic [2:0]   filter_across,
   output logic         mrg_tvalid,
   input  logic         mrg_tready,
   output logic         mrg_tlast,
@@ -59,6 +60,8 @@ module top_merge (
   logic [3:0]   words_needed;
   logic         bs_ready;
   logic [63:0]  cross_bs;
+  logic [2:0]   filter_across_q;
+  logic         boundary_filtered;
   logic         previous_error;
   logic         issue;
   logic         slot_done;
@@ -232,9 +235,30 @@ module top_merge (
     end
   end
 
+  // Copy the boundary filter bits beside the merge
+  // The register file sits in the west block, so its bits get a cycle of their own to cross the
+  // die. A write reaches the merge two cycles after it executes.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      filter_across_q <= 3'b111;
+    end else begin
+      filter_across_q <= filter_across;
+    end
+  end
+
+  // Clear the strengths of a boundary that is not filtered
+  // The setting is taken with the strengths, so every bit of a record follows one setting.
+  always_comb begin
+    case (bs_boundary)
+      2'd0:    boundary_filtered = filter_across_q[0];
+      2'd1:    boundary_filtered = filter_across_q[1];
+      default: boundary_filtered = filter_across_q[2];
+    endcase
+  end
+
   always_ff @(posedge clk) begin
     if (bs_done) begin
-      cross_bs <= bs_data;
+      cross_bs <= boundary_filtered ? bs_data : 64'd0;
     end
   end
 
diff --git a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
index 9a74bb4..e6f2bc4 100644
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -16,12 +16,14 @@ module top_regs (
   output logic        chain_valid,
   output logic [47:0] chain_data,
   input  logic        return_valid,
-  input  logic [47:0] return_data
+  input  logic [47:0] return_data,
+  output logic [2:0]  filter_across
 );
 
   logic        chain_busy;
   logic        top_hit;
   logic        lane_hit;
+  logic        cfg_hit;
   logic [31:0] scratch;
   logic [31:0] records;
   logic [31:0] packets;
@@ -32,6 +34,7 @@ module top_regs (
   // Decode the address
   assign top_hit = (cmd_addr[15:2] == 14'h0040);
   assign lane_hit = (cmd_addr[15:6] == 10'h008) & (cmd_addr[3:0] <= 4'd4);
+  assign cfg_hit = (cmd_addr == 16'h0104);
 
   // Read the top registers
   always_comb begin
@@ -56,6 +59,7 @@ module top_regs (
       chain_valid <= 1'b0;
       chain_data <= 48'd0;
       scratch <= 32'd0;
+      filter_across <= 3'b111;
     end else begin
       cmd_done <= 1'b0;
       chain_valid <= 1'b0;
@@ -66,6 +70,13 @@ module top_regs (
         if (cmd_write & (cmd_addr[1:0] == 2'd0)) begin
           scratch <= cmd_wdata;
         end
+      end else if (cmd_valid & cfg_hit) begin
+        cmd_done <= 1'b1;
+        cmd_status <= 2'd0;
+        cmd_rdata <= cmd_write ? cmd_wdata : {29'd0, filter_across};
+        if (cmd_write) begin
+          filter_across <= cmd_wdata[2:0];
+        end
       end else if (cmd_valid & lane_hit) begin
         chain_busy <= 1'b1;
         chain_valid <= 1'b1;
