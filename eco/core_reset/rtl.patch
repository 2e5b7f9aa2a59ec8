--- a/rtl/zcull.sv
+++ b/rtl/zcull.sv
@@ -56,13 +56,15 @@
   // resets
   logic core_reset_n;
   logic axi_reset_n;
+  logic synced_reset_n;
   logic slice_reset_n;
+  logic slice_port_reset_n;
 
   zcull_reset_sync u_core_reset (
     .clk(clk),
     .reset_in_n(rst_n),
     .test_mode(test_mode),
-    .reset_n(core_reset_n)
+    .reset_n(synced_reset_n)
   );
 
   zcull_reset_sync u_axi_reset (
@@ -72,10 +74,15 @@
     .reset_n(axi_reset_n)
   );
 
+  // the top's reset lasts until the slices' port registers leave reset, so that no response sent
+  // before a slice's reset reaches the top after its own; test mode keeps the pin's direct control
   always_ff @(posedge clk) begin
-    slice_reset_n <= core_reset_n;
+    slice_reset_n <= synced_reset_n;
+    slice_port_reset_n <= slice_reset_n;
   end
 
+  assign core_reset_n = synced_reset_n && (test_mode || slice_reset_n && slice_port_reset_n);
+
   // slice connections
   logic [3:0]       slice_req_ready;
   logic [3:0]       slice_busy;
