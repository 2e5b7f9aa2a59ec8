diff -ruN a/rtl/zcull.sv b/rtl/zcull.sv
--- a/rtl/zcull.sv
+++ b/rtl/zcull.sv
@@ -117,6 +117,8 @@
   logic         in_valid;
   logic [127:0] in_data;
   logic         input_almost_full;
+  logic         input_empty;
+  logic         distributor_empty;
   logic         input_head_valid;
   logic [127:0] input_head_data;
   logic         input_pop;
@@ -181,7 +183,8 @@
     .head_valid(input_head_valid),
     .head_data(input_head_data),
     .head_pop(input_pop),
-    .almost_full(input_almost_full)
+    .almost_full(input_almost_full),
+    .empty(input_empty)
   );
 
   // distributor
@@ -211,7 +214,8 @@
     .switch_fill(switch_fill),
     .switch_tag(switch_tag),
     .switch_done(switch_done),
-    .busy_copy(busy_copy)
+    .busy_copy(busy_copy),
+    .empty(distributor_empty)
   );
 
   // slices
@@ -429,7 +433,8 @@
     .head_valid(output_head_valid),
     .head_data(output_head_data),
     .head_pop(output_pop),
-    .almost_full()
+    .almost_full(),
+    .empty()
   );
 
   // output register with a skid entry, so the queue never sees shd_ready
@@ -537,7 +542,8 @@
     .held_valid(held_valid),
     .held_bin(held_bin),
     .tile_accepted(in_valid && in_data[IN_KIND_LSB +: 2] != KIND_BIN),
-    .tiles_culled(dropped)
+    .tiles_culled(dropped),
+    .unit_empty(!in_valid && input_empty && distributor_empty && !shd_valid)
   );
 
 endmodule
diff -ruN a/rtl/zcull_distributor.sv b/rtl/zcull_distributor.sv
--- a/rtl/zcull_distributor.sv
+++ b/rtl/zcull_distributor.sv
@@ -32,7 +32,8 @@
   output logic         switch_fill,
   output logic [17:0]  switch_tag,
   input  logic         switch_done,
-  output logic [3:0]   busy_copy
+  output logic [3:0]   busy_copy,
+  output logic         empty
 );
 
   import zcull_pkg::*;
@@ -63,6 +64,9 @@
   assign hand_off = head_valid && head_is_bin && !switch_active && room && idle;
   assign head_pop = send || hand_off;
 
+  // every packet taken from the head has been dropped or has reached the output register
+  assign empty = outstanding == 8'd0;
+
   // slice status copies
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff -ruN a/rtl/zcull_pkg.sv b/rtl/zcull_pkg.sv
--- a/rtl/zcull_pkg.sv
+++ b/rtl/zcull_pkg.sv
@@ -91,6 +91,6 @@
   endfunction
 
   // register file
-  localparam logic [31:0] REGISTER_ID = 32'h5A43_0001;
+  localparam logic [31:0] REGISTER_ID = 32'h5A43_0002;
 
 endpackage
diff -ruN a/rtl/zcull_queue.sv b/rtl/zcull_queue.sv
--- a/rtl/zcull_queue.sv
+++ b/rtl/zcull_queue.sv
@@ -9,7 +9,8 @@
   output logic             head_valid,
   output logic [WIDTH-1:0] head_data,
   input  logic             head_pop,
-  output logic             almost_full
+  output logic             almost_full,
+  output logic             empty
 );
 
   import zcull_pkg::*;
@@ -71,6 +72,9 @@
     end
   end
 
+  // no entry stored, on its way from the macros or at the head
+  assign empty = !head_valid && !read_pending && stored_count == 8'd0;
+
   // head register
   always_ff @(posedge clk) begin
     if (take_read) begin
diff -ruN a/rtl/zcull_registers.sv b/rtl/zcull_registers.sv
--- a/rtl/zcull_registers.sv
+++ b/rtl/zcull_registers.sv
@@ -36,7 +36,8 @@
   input  logic        held_valid,
   input  logic [11:0] held_bin,
   input  logic        tile_accepted,
-  input  logic [2:0]  tiles_culled
+  input  logic [2:0]  tiles_culled,
+  input  logic        unit_empty
 );
 
   import zcull_pkg::*;
@@ -64,6 +65,7 @@
   // core counters
   logic [31:0] tile_count;
   logic [31:0] cull_count;
+  logic        idle;
 
   // write channel
   logic        address_held;
@@ -193,6 +195,7 @@
         read_value[2] = core_ready;
         read_value[3] = switch_busy;
         read_value[4] = held_valid;
+        read_value[6] = idle;
         read_value[27:16] = held_bin;
       end
       ADDRESS_TILE_COUNT: read_value = tile_count;
@@ -249,6 +252,15 @@
     end
   end
 
+  // idle: no packet in the unit and no commit pending, as it stood at the previous clk edge
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      idle <= 1'b0;
+    end else begin
+      idle <= unit_empty && !commit_req && !commit_again;
+    end
+  end
+
   // counters
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
