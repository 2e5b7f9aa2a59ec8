diff --git a/tb/zcull_memory.sv b/tb/zcull_memory.sv
index 3116409..e34a49d 100644
--- a/tb/zcull_memory.sv
+++ b/tb/zcull_memory.sv
@@ -40,6 +40,7 @@ module zcull_memory (
   longint reads_accepted;
   longint writes_accepted;
   int errors;
+  bit [1:0] reset_tail;
 
   function automatic bit [255:0] read_storage(bit [31:0] address);
     if (storage.exists(address[31:5]))
@@ -73,6 +74,7 @@ module zcull_memory (
     request_gaps = 0;
     response_gaps = 0;
     errors = 0;
+    reset_tail = 0;
   end
 
   always @(posedge clk) begin
@@ -83,8 +85,10 @@ module zcull_memory (
     cycle <= cycle + 1;
     reads_next = reads_in_flight;
 
-    // reset with the core
-    if (!rst_n) begin
+    // Reset with the core and held to the second edge after rst_n rises, as the unit's own reset
+    // is. Requests that the unit presents until its reset takes effect must not be taken.
+    reset_tail <= {reset_tail[0], rst_n};
+    if (!rst_n || reset_tail != 2'b11) begin
       beats.delete();
       beats_left.delete();
       reads_in_flight = 0;
diff --git a/tb/zcull_tb.sv b/tb/zcull_tb.sv
index 27bbbff..fbe957d 100644
--- a/tb/zcull_tb.sv
+++ b/tb/zcull_tb.sv
@@ -11,6 +11,8 @@ module zcull_tb;
   localparam bit [31:0] WINDOW_BYTES = 32'h0400_0000;
   localparam longint WATCHDOG_CYCLES = 250000;
   localparam int WINDOW_CYCLES = 8000;
+  localparam int SHORT_RESET_LIMIT = 4000;
+  localparam int SLICE_CLEAR_CYCLES = 128;
 
   // A slice samples a request three edges after its input transfer, and the output transfer
   // follows eight edges later with shd_ready high. The bench keeps to the top's ports, so it takes
@@ -173,11 +175,14 @@ module zcull_tb;
   longint cycle;
   int errors;
   int checks;
+  string first_failure;
 
   function automatic void fail(string text);
     errors++;
     if (errors <= 30)
       $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
+    if (first_failure == "")
+      first_failure = $sformatf("%0t cycle %0d: %s", $time, cycle, text);
   endfunction
 
   // stimulus state
@@ -287,11 +292,12 @@ module zcull_tb;
         fail("unknown write data while valid");
     end
 
-    // payload stability
-    if (shd_waiting && started && rst_n && core_low_edges == 0)
+    // Payload stability. A reset reaches the registers at the third edge after the pin falls, so
+    // a valid may drop until then even after a short pulse has ended.
+    if (shd_waiting && started && rst_n && core_high_edges >= 3)
       if (shd_valid !== 1'b1 || shd_data !== shd_waiting_data)
         fail("shd payload changed before its transfer");
-    if (mem_waiting && started && rst_n && core_low_edges == 0)
+    if (mem_waiting && started && rst_n && core_high_edges >= 3)
       if (mem_req_valid !== 1'b1 || {mem_req_write, mem_req_addr, mem_req_len, mem_req_data} !== mem_waiting_payload)
         fail("mem_req payload changed before its transfer");
     shd_waiting <= shd_valid === 1'b1 && shd_ready !== 1'b1;
@@ -1404,6 +1410,176 @@ module zcull_tb;
     spill_check(12'd3);
   endtask
 
+  // short core resets
+  task automatic test_short_resets();
+    power_up();
+    for (int state = 0; state < 3; state++)
+      for (int width = 3; width >= 1; width--)
+        short_reset_trial(width, state, 12'(100 + 12 * state + 4 * (3 - width)));
+  endtask
+
+  function automatic string short_state_name(int state);
+    case (state)
+      0: return "at rest";
+      1: return "in traffic";
+      default: return "in a switch";
+    endcase
+  endfunction
+
+  // one pulse in one state, then the cleared state and traffic
+  task automatic short_reset_trial(int width, int state, bit [11:0] first_bin);
+    int errors_before;
+    bit quiet;
+    string name;
+    name = $sformatf("%0d-cycle core reset %s", width, short_state_name(state));
+    errors_before = errors + u_memory.errors + u_axi.errors;
+    first_failure = "";
+
+    // state at the pulse
+    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
+    send_bin(first_bin, 0, 0);
+    wait_idle(SHORT_RESET_LIMIT);
+    case (state)
+      1: begin
+        send_stream(600, 0);
+        wait_full_rate(name);
+      end
+      2: begin
+        send_stream(200, 0);
+        send_bin(first_bin + 1, 1, 1);
+        send_stream(100, 0);
+        wait_memory_busy(name, 250);
+      end
+      default: ;
+    endcase
+
+    // pulse across rising edges
+    @(negedge clk);
+    rst_n = 0;
+    wait_cycles(width);
+    rst_n = 1;
+
+    // The registers clear at the edge after the synchronized reset falls, the third after the pin
+    // falls. Transfers up to that edge still belong to the state before the reset.
+    if (width < 3)
+      wait_cycles(3 - width);
+    model.core_reset();
+    model.image = u_memory.storage;
+    read_shown = 0;
+
+    // quiet and cleared until the slices have cleared their tiles
+    fork
+      quiet_after_reset(name);
+      begin
+        check_register(REG_STATUS, 32'h0, 32'h0000_001F);
+        check_register(REG_TILE_COUNT, 32'h0);
+        check_register(REG_CULL_COUNT, 32'h0);
+      end
+    join
+    wait_ready();
+    check_register_file();
+    check_status();
+
+    // traffic after the reset, culling off until the next commit
+    send_stream(100, 1);
+    wait_progress(name, quiet);
+    if (quiet) begin
+      check_counters();
+      configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
+      // fill back the bin whose spill the reset cut
+      if (state == 2)
+        send_bin(first_bin, 0, 1);
+      else
+        send_bin(first_bin + 1, 0, 0);
+      send_stream(200, 0);
+      send_bin(first_bin + 2, 1, 0);
+      wait_progress(name, quiet);
+      if (quiet) begin
+        check_status();
+        check_counters();
+      end
+    end
+
+    if (errors + u_memory.errors + u_axi.errors == errors_before) begin
+      $display("%s: pass", name);
+    end else begin
+      $display("%s: FAIL, %0d errors, first at %s", name, errors + u_memory.errors + u_axi.errors - errors_before,
+               (first_failure == "") ? "the memory or AXI side" : first_failure);
+      recover();
+    end
+  endtask
+
+  // a run of input and output transfers in every cycle
+  task automatic wait_full_rate(string name);
+    int run;
+    int waited;
+    run = 0;
+    waited = 0;
+    while (run < 16 && waited < 1000) begin
+      @(negedge clk);
+      waited++;
+      run = (ras_valid && ras_ready === 1'b1 && shd_valid === 1'b1) ? run + 1 : 0;
+    end
+    if (run < 16)
+      fail($sformatf("%s: traffic never reached full rate", name));
+  endtask
+
+  // spill writes and fill beats both moving
+  task automatic wait_memory_busy(string name, longint writes);
+    int waited;
+    waited = 0;
+    while (!(u_memory.writes_accepted >= writes && mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1
+             && mem_req_valid === 1'b1) && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 2000)
+      fail($sformatf("%s: spill and fill never ran together", name));
+  endtask
+
+  task automatic quiet_after_reset(string name);
+    int waited;
+    bit reported;
+    waited = 0;
+    reported = 0;
+    while (ras_ready !== 1'b1 && waited < 2000) begin
+      if (!reported && {shd_valid, mem_req_valid, mem_rsp_ready} !== 3'b000) begin
+        fail($sformatf("%s: shd_valid %b, mem_req_valid %b, mem_rsp_ready %b with nothing accepted since", name,
+                       shd_valid, mem_req_valid, mem_rsp_ready));
+        reported = 1;
+      end
+      @(negedge clk);
+      waited++;
+    end
+    if (ras_ready !== 1'b1)
+      fail($sformatf("%s: ras_ready not high after %0d cycles", name, waited));
+    else if (waited < SLICE_CLEAR_CYCLES)
+      fail($sformatf("%s: ras_ready high after %0d cycles, before the slices can have cleared their tiles", name,
+                     waited));
+  endtask
+
+  // idle within the limit, or a hang
+  task automatic wait_progress(string name, output bit quiet);
+    wait_idle(SHORT_RESET_LIMIT);
+    quiet = all_quiet();
+    if (!quiet)
+      fail($sformatf("%s: unit hung, no progress within %0d cycles", name, SHORT_RESET_LIMIT));
+  endtask
+
+  // a long reset, so that a failed trial leaves no stuck unit to the next
+  task automatic recover();
+    ras_queue.delete();
+    @(negedge clk);
+    rst_n = 0;
+    wait_cycles(8);
+    rst_n = 1;
+    model.core_reset();
+    model.image = u_memory.storage;
+    read_shown = 0;
+    wait_ready();
+    wait_idle(SHORT_RESET_LIMIT);
+  endtask
+
   // review cases
   task automatic test_review();
     bit [127:0] first;
@@ -1649,6 +1825,7 @@ module zcull_tb;
       "forward": test_forward();
       "backpressure": test_backpressure();
       "resets": test_resets();
+      "short_resets": test_short_resets();
       "review": test_review();
       "review2": test_review2();
       default: fail($sformatf("unknown test %s", test_name));
