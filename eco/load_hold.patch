# ECO 1 (release 1.1): the load path beyond the ingress register moves only on load beats.
# Applied by make to a copy of rtl/ in build/eco1/rtl; see the specification, section ECO 1.
--- rtl/bin_lane.sv
+++ rtl/bin_lane.sv
@@ -193,6 +193,7 @@
     .clk   (gated_clk),
     .srst  (srst),
     .we    (coarse_hit),
+    .wdata_en (load_valid),
     .addr  (coarse_address),
     .wdata (load_data),
     .rdata (coarse_rdata)
@@ -222,6 +223,7 @@
     .clk   (gated_clk),
     .srst  (srst),
     .we    (fine_hit),
+    .wdata_en (load_valid),
     .addr  (fine_address),
     .wdata (load_data),
     .rdata (fine_rdata)
--- rtl/load_stage.sv
+++ rtl/load_stage.sv
@@ -21,10 +21,14 @@
     end
   end
 
+  // The column register holds between load beats, so that the bus does not follow every
+  // document beat that the ingress samples.
   always_ff @(posedge clk) begin
-    out_table <= in_table;
-    out_row <= in_row;
-    out_data <= in_data;
+    if (in_valid) begin
+      out_table <= in_table;
+      out_row <= in_row;
+      out_data <= in_data;
+    end
   end
 
 endmodule
--- rtl/sram_256x128.sv
+++ rtl/sram_256x128.sv
@@ -7,6 +7,7 @@
   input  logic              clk,
   input  logic              srst,
   input  logic              we,
+  input  logic              wdata_en,
   input  logic [ADDR_W-1:0] addr,
   input  logic [127:0]      wdata,
   output logic [127:0]      rdata
@@ -14,8 +15,11 @@
 
   logic [127:0] wdata_q;
 
+  // The write data register takes its input only when wdata_en is high.
   always_ff @(posedge clk) begin
-    wdata_q <= wdata;
+    if (wdata_en) begin
+      wdata_q <= wdata;
+    end
   end
 
   if (DEPTH == 256) begin : gen_one_bank
--- rtl/sram_256x256.sv
+++ rtl/sram_256x256.sv
@@ -4,6 +4,7 @@
   input  logic         clk,
   input  logic         srst,
   input  logic         we,
+  input  logic         wdata_en,
   input  logic [7:0]   addr,
   input  logic [255:0] wdata,
   output logic [255:0] rdata
@@ -24,8 +25,11 @@
     end
   end
 
+  // The write data register takes its input only when wdata_en is high.
   always_ff @(posedge clk) begin
-    wdata_q <= wdata;
+    if (wdata_en) begin
+      wdata_q <= wdata;
+    end
   end
 
   fakeram7_256x256 u_macro (
--- rtl/sram_64x256.sv
+++ rtl/sram_64x256.sv
@@ -4,6 +4,7 @@
   input  logic         clk,
   input  logic         srst,
   input  logic         we,
+  input  logic         wdata_en,
   input  logic [5:0]   addr,
   input  logic [255:0] wdata,
   output logic [255:0] rdata
@@ -24,8 +25,11 @@
     end
   end
 
+  // The write data register takes its input only when wdata_en is high.
   always_ff @(posedge clk) begin
-    wdata_q <= wdata;
+    if (wdata_en) begin
+      wdata_q <= wdata;
+    end
   end
 
   fakeram7_64x256 u_macro (
--- rtl/tree_engine.sv
+++ rtl/tree_engine.sv
@@ -221,6 +221,7 @@
     .clk   (gated_clk),
     .srst  (srst),
     .we    (top_hit),
+    .wdata_en (load_valid),
     .addr  (top_address),
     .wdata (load_data),
     .rdata (top_rdata)
@@ -298,6 +299,7 @@
     .clk   (gated_clk),
     .srst  (srst),
     .we    (subtree_hit),
+    .wdata_en (load_valid),
     .addr  (subtree_address),
     .wdata (load_data[127:0]),
     .rdata (subtree_rdata)
