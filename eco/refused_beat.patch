diff --git a/rtl/config_ring.sv b/rtl/config_ring.sv
index 84402c9..de4c760 100644
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -221,9 +221,12 @@ module config_ring
     status_req <= ~status_ack_sync;
   end
 
+  // While srst is high the counters are being cleared, and on the first such edge they may still
+  // hold a drop of a beat that the ingress took on an edge where s_axis_tready was already low,
+  // so the word takes the cleared counts then.
   always_ff @(posedge clk) begin
     if (!status_req && !status_ack_sync) begin
-      status_hold <= {doc_drops, load_drops};
+      status_hold <= srst ? '0 : {doc_drops, load_drops};
     end
   end
 
diff --git a/rtl/ingress.sv b/rtl/ingress.sv
index df81469..0b546a7 100644
--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -234,6 +234,9 @@ module ingress
   // asynchronous clear, so that no enable or data of a table write can change
   // at a time unrelated to clk. The two differ only from the fall of rst_n
   // until srst acts, where the logic may still take a beat that is offered.
+  // Nothing that such a beat does is seen afterwards: the table wrappers write
+  // no row while srst is high, the drop-count word takes the cleared counts
+  // while srst is high, and srst clears the rest.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       s_axis_tready <= 1'b0;
diff --git a/rtl/sram_256x128.sv b/rtl/sram_256x128.sv
index 73476a1..5376916 100644
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -37,10 +37,11 @@ module sram_256x128 #(
       end
     end
 
+    // No write lands on an edge where srst is high (as in sram_64x256).
     fakeram_256x128 u_macro (
       .clk     (clk),
       .ce_in   (1'b1),
-      .we_in   (we_q),
+      .we_in   (we_q & ~srst),
       .addr_in (addr_q),
       .wd_in   (wdata_q),
       .rd_out  (rdata)
@@ -69,10 +70,11 @@ module sram_256x128 #(
       bank_q <= addr_q[8];
     end
 
+    // No write lands on an edge where srst is high (as in sram_64x256).
     fakeram_256x128 u_macro_0 (
       .clk     (clk),
       .ce_in   (1'b1),
-      .we_in   (we_q[0]),
+      .we_in   (we_q[0] & ~srst),
       .addr_in (addr_q[7:0]),
       .wd_in   (wdata_q),
       .rd_out  (rdata_0)
@@ -81,7 +83,7 @@ module sram_256x128 #(
     fakeram_256x128 u_macro_1 (
       .clk     (clk),
       .ce_in   (1'b1),
-      .we_in   (we_q[1]),
+      .we_in   (we_q[1] & ~srst),
       .addr_in (addr_q[7:0]),
       .wd_in   (wdata_q),
       .rd_out  (rdata_1)
diff --git a/rtl/sram_256x256.sv b/rtl/sram_256x256.sv
index 8e8ffd6..d358733 100644
--- a/rtl/sram_256x256.sv
+++ b/rtl/sram_256x256.sv
@@ -32,10 +32,13 @@ module sram_256x256 (
     end
   end
 
+  // No write lands on an edge where srst is high. A load beat that the ingress takes on the two
+  // edges after rst_n falls, while s_axis_tready is already low, reaches the macro no earlier
+  // than the third, where srst has risen, so the beat that the port refused writes no row.
   fakeram7_256x256 u_macro (
     .clk     (clk),
     .ce_in   (1'b1),
-    .we_in   (we_q),
+    .we_in   (we_q & ~srst),
     .addr_in (addr_q),
     .wd_in   (wdata_q),
     .rd_out  (rdata)
diff --git a/rtl/sram_64x256.sv b/rtl/sram_64x256.sv
index 54bcf97..ba7aa6f 100644
--- a/rtl/sram_64x256.sv
+++ b/rtl/sram_64x256.sv
@@ -32,10 +32,13 @@ module sram_64x256 (
     end
   end
 
+  // No write lands on an edge where srst is high. A load beat that the ingress takes on the two
+  // edges after rst_n falls, while s_axis_tready is already low, reaches the macro no earlier
+  // than the third, where srst has risen, so the beat that the port refused writes no row.
   fakeram7_64x256 u_macro (
     .clk     (clk),
     .ce_in   (1'b1),
-    .we_in   (we_q),
+    .we_in   (we_q & ~srst),
     .addr_in (addr_q),
     .wd_in   (wdata_q),
     .rd_out  (rdata)
