diff -ruN a/tb/zcull_model.sv b/tb/zcull_model.sv
--- a/tb/zcull_model.sv
+++ b/tb/zcull_model.sv
@@ -571,6 +571,128 @@
 
   endclass
 
+  // Packets in the unit for the idle bit STATUS[6]. The idle register loads at each clk edge the state
+  // that the edge before left, so a read shows that state two edges before its data rises. A drop's
+  // own edge is seen at the ports only for a packet that enters an empty unit, so other drops are
+  // not known to have left until a later packet leaves on shd or the unit settles.
+  class zcull_idle_model;
+
+    localparam int HISTORY = 64;
+    localparam int DROP_EDGES = 9;
+    localparam int SETTLE_EDGES = 16;
+
+    zcull_model model;
+    longint resident[int];
+    bit unresolved[int];
+    int unresolved_count;
+    longint newest_unresolved;
+    longint drops[$];
+    bit drop_exact[$];
+    int empty_after[HISTORY];
+    bit reset_at[HISTORY];
+    bit [4:0] reset_low;
+    longint last_event;
+
+    function new(zcull_model reference);
+      model = reference;
+      reset_low = '1;
+      last_event = 0;
+      clear();
+      for (int k = 0; k < HISTORY; k++) begin
+        empty_after[k] = -1;
+        reset_at[k] = 1;
+      end
+    endfunction
+
+    function void clear();
+      resident.delete();
+      unresolved.delete();
+      unresolved_count = 0;
+      newest_unresolved = 0;
+      drops.delete();
+      drop_exact.delete();
+    endfunction
+
+    // events at one clk edge, as sampled just before it; drop is 1, 0, or -1 when not known
+    function void clock_edge(longint edge_index, bit pin_low, bit accepted, int accepted_tag, int accepted_drop,
+                             bit left, int left_tag);
+      longint left_accepted;
+      longint newest;
+      int state;
+
+      // the core is in reset from the second to the fourth edge after one with rst_n low, because
+      // the top holds its reset until the slices' copies have left it
+      reset_low = {reset_low[3:0], pin_low};
+      reset_at[edge_index % HISTORY] = |reset_low[4:2];
+      if (reset_at[edge_index % HISTORY])
+        clear();
+
+      // departures, and the drops that must have gone before them
+      if (left) begin
+        last_event = edge_index;
+        if (resident.exists(left_tag)) begin
+          left_accepted = resident[left_tag];
+          resident.delete(left_tag);
+          if (unresolved.exists(left_tag)) begin
+            unresolved.delete(left_tag);
+            unresolved_count--;
+          end
+          while (drops.size() > 0 && drops[0] < left_accepted) begin
+            void'(drops.pop_front());
+            void'(drop_exact.pop_front());
+          end
+        end
+      end
+      while (drops.size() > 0 && drop_exact[0] && edge_index >= drops[0] + DROP_EDGES) begin
+        void'(drops.pop_front());
+        void'(drop_exact.pop_front());
+      end
+
+      // drops left over once nothing else is expected
+      newest = (drops.size() > 0 && drops[$] > newest_unresolved) ? drops[$] : newest_unresolved;
+      if (resident.num() == unresolved_count && (unresolved_count > 0 || drops.size() > 0)
+          && edge_index >= newest + DROP_EDGES
+          && edge_index >= last_event + SETTLE_EDGES + drops.size() + unresolved_count
+          && model.inputs.size() == 0 && model.outstanding_outputs() == 0)
+        clear();
+
+      if (accepted) begin
+        last_event = edge_index;
+        if (accepted_drop == 1) begin
+          drop_exact.push_back(resident.num() == 0 && drops.size() == 0);
+          drops.push_back(edge_index);
+        end else begin
+          resident[accepted_tag] = edge_index;
+          if (accepted_drop < 0) begin
+            unresolved[accepted_tag] = 1;
+            unresolved_count++;
+            newest_unresolved = edge_index;
+          end
+        end
+      end
+
+      if (resident.num() > unresolved_count)
+        state = 0;
+      else if (unresolved_count > 0 && edge_index < newest_unresolved + DROP_EDGES)
+        state = 0;
+      else if (drops.size() > 0 && edge_index < drops[$] + DROP_EDGES)
+        state = 0;
+      else if (unresolved_count > 0 || drops.size() > 0)
+        state = -1;
+      else
+        state = 1;
+      empty_after[edge_index % HISTORY] = state;
+    endfunction
+
+    // the bit in a read whose data rises at edge n, with that read's commit pending bit
+    function int read_value(longint n, bit commit_pending);
+      if (reset_at[(n - 1) % HISTORY] || commit_pending)
+        return 0;
+      return empty_after[(n - 2) % HISTORY];
+    endfunction
+
+  endclass
+
   // hand-worked cases
   function automatic int self_check();
     int failures;
diff -ruN a/tb/zcull_tb.sv b/tb/zcull_tb.sv
--- a/tb/zcull_tb.sv
+++ b/tb/zcull_tb.sv
@@ -27,7 +27,7 @@
   localparam bit [11:0] REG_STATUS = 12'h014;
   localparam bit [11:0] REG_TILE_COUNT = 12'h018;
   localparam bit [11:0] REG_CULL_COUNT = 12'h01C;
-  localparam bit [31:0] ID_VALUE = 32'h5A43_0001;
+  localparam bit [31:0] ID_VALUE = 32'h5A43_0002;
   localparam bit [1:0] OKAY = 2'b00;
   localparam bit [1:0] SLVERR = 2'b10;
 
@@ -237,6 +237,24 @@
   bit [31:0] shadow_base;
   bit [31:0] shadow_clear;
 
+  // idle bit
+  typedef struct {
+    longint edge_index;
+    bit [31:0] data;
+    int expected;
+  } status_read_t;
+
+  zcull_idle_model idle_model;
+  status_read_t last_status_read;
+  longint last_write_response;
+  bit [11:0] read_address_taken;
+  bit read_data_seen;
+  bit write_response_seen;
+  bit core_pin_before;
+  longint core_fall_edge;
+  longint core_rise_edge;
+  int idle_reads[string];
+
   function automatic bit core_in_reset();
     return (!rst_n && core_low_edges >= 6) || (rst_n && core_high_edges < 2 && core_last_low >= 6);
   endfunction
@@ -244,8 +262,21 @@
   // core side driver and monitors
   always @(posedge clk) begin
     bit [17:0] tag;
+    bit accepted;
+    int accepted_tag;
+    int accepted_drop;
+    bit left;
+    int left_tag;
+    bit held;
+    longint tiles_before;
+    longint culls_before;
 
     cycle <= cycle + 1;
+    accepted = 0;
+    accepted_tag = 0;
+    accepted_drop = 0;
+    left = 0;
+    left_tag = 0;
     if (cycle > WATCHDOG_CYCLES) begin
       fail("watchdog: run did not finish");
       $display("BENCH FAIL");
@@ -320,7 +351,18 @@
         switch_input = cycle;
         switch_start = cycle + 2;
       end
+      held = model.hold || model.inputs.size() > 0;
+      tiles_before = model.tile_count;
+      culls_before = model.cull_count;
       model.accept(ras_data);
+      accepted = 1;
+      accepted_tag = int'(tag);
+      if (ras_data[1:0] == KIND_BIN)
+        accepted_drop = 0;
+      else if (held || model.tile_count == tiles_before)
+        accepted_drop = -1;
+      else
+        accepted_drop = int'(model.cull_count != culls_before);
     end
 
     // memory requests
@@ -351,6 +393,8 @@
     // outputs
     if (started && shd_valid === 1'b1 && shd_ready) begin
       tag = shd_data[111:94];
+      left = 1;
+      left_tag = int'(tag);
       if (!model.check_output(shd_data))
         fail(model.last_error);
       output_cycle[tag] = cycle;
@@ -385,6 +429,36 @@
       1: shd_ready <= 0;
       default: shd_ready <= $urandom_range(1);
     endcase
+
+    // idle model
+    if (rst_n === 1'b0 && core_pin_before)
+      core_fall_edge = cycle;
+    if (rst_n === 1'b1 && !core_pin_before)
+      core_rise_edge = cycle;
+    core_pin_before = rst_n === 1'b1;
+    if (idle_model != null)
+      idle_model.clock_edge(cycle, rst_n !== 1'b1, accepted, accepted_tag, accepted_drop, left, left_tag);
+  end
+
+  // STATUS reads against the idle model, and write responses, by the clk edge at which their valid rose
+  always @(posedge axi_clk) begin
+    status_read_t read;
+    if (axi_rvalid === 1'b1 && !read_data_seen && read_address_taken[11:2] == REG_STATUS[11:2]
+        && idle_model != null) begin
+      read.edge_index = cycle - 2;
+      read.data = axi_rdata;
+      read.expected = idle_model.read_value(read.edge_index, axi_rdata[0]);
+      last_status_read = read;
+      if (started && ($isunknown(axi_rdata[6]) || (read.expected >= 0 && axi_rdata[6] !== read.expected[0])))
+        fail($sformatf("idle bit reads %b at edge %0d, expected %0d (STATUS %h)", axi_rdata[6], read.edge_index,
+                       read.expected, axi_rdata));
+    end
+    read_data_seen = axi_rvalid === 1'b1;
+    if (axi_bvalid === 1'b1 && !write_response_seen)
+      last_write_response = cycle - 2;
+    write_response_seen = axi_bvalid === 1'b1;
+    if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
+      read_address_taken = axi_araddr;
   end
 
   // AXI side monitor
@@ -607,7 +681,7 @@
     check_register(REG_CONFIG, 32'h0);
     check_register(REG_BASE, 32'h0);
     check_register(REG_CLEAR, 32'hFFFF_FFFF);
-    check_register(REG_STATUS, 32'h4, 32'h1F);
+    check_register(REG_STATUS, 32'h44, 32'h5F);
   endtask
 
   task automatic wait_ready(int limit = 2000);
@@ -1753,6 +1827,7 @@
     spill_check(12'd14);
   endtask
 
+
   // the design's own assertions hold once the first reset has reached every register
   initial begin
     $assertoff(0, dut);
@@ -1807,6 +1882,10 @@
     u_memory.window_hi.push_back(BASE_B + WINDOW_BYTES - 1);
     model = new();
     stimulus = new();
+    idle_model = new(model);
+    read_data_seen = 0;
+    write_response_seen = 0;
+    core_pin_before = 0;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
