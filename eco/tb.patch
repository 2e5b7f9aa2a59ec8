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
@@ -1753,6 +1827,554 @@
     spill_check(12'd14);
   endtask
 
+  // idle bit against events at the ports
+  task automatic idle_read(output status_read_t read);
+    bit [31:0] data;
+    axi_read(REG_STATUS, data);
+    read = last_status_read;
+    if (read.data !== data)
+      fail("STATUS read not seen by the idle monitor");
+  endtask
+
+  // start in the cycle after an axi_clk edge, then wait phase cycles
+  task automatic align(int phase);
+    @(posedge axi_clk);
+    @(negedge clk);
+    wait_cycles(phase);
+  endtask
+
+  function automatic void idle_check(string name, status_read_t read, longint event_edge, int expected);
+    longint distance;
+    distance = read.edge_index - event_edge;
+    checks++;
+    idle_reads[$sformatf("%s %0d", name, distance)] = 1;
+    if (read.data[6] !== expected[0])
+      fail($sformatf("idle bit reads %b %0d edges after %s, expected %0d (STATUS %h)", read.data[6], distance, name,
+                     expected, read.data));
+  endfunction
+
+  // reads at the edge before a change and at the change itself
+  function automatic void idle_require(string name, longint before_change, longint at_change);
+    checks++;
+    if (!idle_reads.exists($sformatf("%s %0d", name, before_change)))
+      fail($sformatf("idle bit never read %0d edges after %s", before_change, name));
+    if (!idle_reads.exists($sformatf("%s %0d", name, at_change)))
+      fail($sformatf("idle bit never read %0d edges after %s", at_change, name));
+  endfunction
+
+  task automatic idle_at_rest(string name);
+    status_read_t read;
+    idle_read(read);
+    checks++;
+    if (read.data[6] !== 1'b1 || read.data[0] !== 1'b0)
+      fail($sformatf("idle bit reads %b %s, expected 1 (STATUS %h)", read.data[6], name, read.data));
+  endtask
+
+  // lone packets into an idle unit, kept or dropped, with the read moved across their stay
+  task automatic idle_lone_packets();
+    bit [127:0] packet;
+    status_read_t read;
+    string name;
+    int tag;
+    int last_low;
+    longint distance;
+    for (int drop = 0; drop < 2; drop++)
+      for (int phase = 0; phase < 2; phase++)
+        for (int delay = -3; delay <= 13; delay++) begin
+          if (drop)
+            packet = tile_packet(KIND_TILE_WRITE, 9'(delay + 3 + 20 * phase), '1, 16'h2000, 16'h2000, FUNC_NEVER);
+          else
+            packet = tile_packet(KIND_TILE_NOWRITE, 9'(delay + 3 + 20 * phase), '1, 16'h0000, 16'hFFFF, FUNC_ALWAYS);
+          tag = int'(packet[127:110]);
+          wait_idle();
+          align(phase);
+          fork
+            begin
+              wait_cycles(delay < 0 ? -delay : 0);
+              send(packet);
+            end
+            begin
+              wait_cycles(delay > 0 ? delay : 0);
+              idle_read(read);
+            end
+          join
+          wait_idle();
+          name = drop ? "a lone dropped packet's acceptance" : "a lone kept packet's acceptance";
+          last_low = drop ? 10 : 13;
+          distance = read.edge_index - input_cycle[tag];
+          idle_check(name, read, input_cycle[tag], (distance <= 1 || distance > last_low) ? 1 : 0);
+        end
+    idle_require("a lone kept packet's acceptance", 1, 2);
+    idle_require("a lone kept packet's acceptance", 13, 14);
+    idle_require("a lone dropped packet's acceptance", 1, 2);
+    idle_require("a lone dropped packet's acceptance", 10, 11);
+  endtask
+
+  // a dropped packet that stays after the kept packet ahead of it has left
+  task automatic idle_drop_behind();
+    bit [127:0] kept;
+    bit [127:0] dropped;
+    status_read_t read;
+    int tag;
+    longint distance;
+    for (int phase = 0; phase < 2; phase++)
+      for (int delay = 4; delay <= 10; delay++) begin
+        kept = tile_packet(KIND_TILE_NOWRITE, 9'(4 * delay + 1), '1, 16'h0000, 16'hFFFF, FUNC_ALWAYS);
+        dropped = tile_packet(KIND_TILE_WRITE, 9'(4 * delay + 2), '1, 16'h2000, 16'h2000, FUNC_NEVER);
+        tag = int'(dropped[127:110]);
+        wait_idle();
+        align(phase);
+        send(kept);
+        wait_cycles(5);
+        fork
+          send(dropped);
+          begin
+            wait_cycles(delay);
+            idle_read(read);
+          end
+        join
+        wait_idle();
+        checks++;
+        if (output_cycle[int'(kept[127:110])] >= input_cycle[tag] + 9)
+          fail("the kept packet did not leave before the dropped one");
+        distance = read.edge_index - input_cycle[tag];
+        idle_check("the acceptance of a dropped packet that leaves last", read, input_cycle[tag], distance > 10 ? 1 : 0);
+      end
+    idle_require("the acceptance of a dropped packet that leaves last", 10, 11);
+  endtask
+
+  // packets held at shd, then released with the read moved across the last transfer
+  task automatic idle_release(int count, int first_delay, int last_delay);
+    bit [127:0] packet;
+    status_read_t read;
+    int tags[$];
+    longint last_out;
+    for (int phase = 0; phase < 2; phase++)
+      for (int delay = first_delay; delay <= last_delay; delay++) begin
+        wait_idle();
+        shd_mode = 1;
+        tags.delete();
+        for (int i = 0; i < count; i++) begin
+          packet = tile_packet(KIND_TILE_NOWRITE, 9'(7 * i + delay + 20), '1, 16'h0000, 16'hFFFF, FUNC_ALWAYS);
+          tags.push_back(int'(packet[127:110]));
+          send(packet);
+        end
+        wait_cycles(30);
+        align(phase);
+        fork
+          begin
+            wait_cycles(delay < 0 ? -delay : 0);
+            shd_mode = 0;
+          end
+          begin
+            wait_cycles(delay > 0 ? delay : 0);
+            idle_read(read);
+          end
+        join
+        wait_idle();
+        last_out = 0;
+        foreach (tags[i])
+          if (output_cycle[tags[i]] > last_out)
+            last_out = output_cycle[tags[i]];
+        idle_check($sformatf("the last of %0d held packets leaving on shd", count), read, last_out,
+                   (read.edge_index - last_out) >= 2 ? 1 : 0);
+      end
+    idle_require($sformatf("the last of %0d held packets leaving on shd", count), 1, 2);
+  endtask
+
+  // bin switches: acceptance, the marker leaving, and reads in a switch with memory traffic
+  task automatic idle_switches();
+    bit [127:0] packet;
+    status_read_t read;
+    status_read_t reads[$];
+    int tag;
+    int busy_reads;
+    bit [11:0] bin;
+    bin = 12'd20;
+
+    for (int phase = 0; phase < 2; phase++)
+      for (int delay = -3; delay <= 1; delay++) begin
+        packet = stimulus.bin(bin, 0, 0);
+        bin++;
+        tag = int'(packet[127:110]);
+        wait_idle();
+        align(phase);
+        fork
+          begin
+            wait_cycles(delay < 0 ? -delay : 0);
+            send(packet);
+          end
+          begin
+            wait_cycles(delay > 0 ? delay : 0);
+            idle_read(read);
+          end
+        join
+        wait_cycles(4);
+        idle_check("a bin packet's acceptance", read, input_cycle[tag], (read.edge_index - input_cycle[tag]) >= 2 ? 0 : 1);
+        wait_idle();
+      end
+    idle_require("a bin packet's acceptance", 1, 2);
+
+    for (int phase = 0; phase < 2; phase++)
+      for (int delay = -4; delay <= 1; delay++) begin
+        packet = stimulus.bin(bin, 0, 0);
+        bin++;
+        tag = int'(packet[127:110]);
+        wait_idle();
+        shd_mode = 1;
+        send(packet);
+        while (shd_valid !== 1'b1)
+          wait_cycles(1);
+        wait_cycles(4);
+        align(phase);
+        fork
+          begin
+            wait_cycles(delay < 0 ? -delay : 0);
+            shd_mode = 0;
+          end
+          begin
+            wait_cycles(delay > 0 ? delay : 0);
+            idle_read(read);
+          end
+        join
+        wait_idle();
+        idle_check("a bin marker leaving on shd", read, output_cycle[tag], (read.edge_index - output_cycle[tag]) >= 2 ? 1 : 0);
+      end
+    idle_require("a bin marker leaving on shd", 1, 2);
+
+    // reads through a switch that spills and fills
+    wait_idle();
+    packet = stimulus.bin(12'd2, 1, 1);
+    tag = int'(packet[127:110]);
+    send(packet);
+    send_stream(40, 0);
+    busy_reads = 0;
+    reads.delete();
+    while (!output_cycle.exists(tag)) begin
+      idle_read(read);
+      reads.push_back(read);
+      if (read.data[3])
+        busy_reads++;
+    end
+    foreach (reads[i])
+      if (reads[i].edge_index >= input_cycle[tag] + 2 && reads[i].edge_index <= output_cycle[tag] + 1)
+        idle_check("a bin packet's acceptance, in its switch", reads[i], input_cycle[tag], 0);
+    checks++;
+    if (busy_reads == 0)
+      fail("no STATUS read during the switch saw it busy");
+    wait_idle();
+    idle_at_rest("after a switch with spill and fill");
+  endtask
+
+  // commit writes at rest, with the read moved across the write's response
+  task automatic idle_commits();
+    status_read_t read;
+    longint distance;
+    for (int phase = 0; phase < 2; phase++)
+      for (int delay = -4; delay <= 8; delay++) begin
+        wait_idle();
+        align(phase);
+        fork
+          begin
+            wait_cycles(delay < 0 ? -delay : 0);
+            axi_write(REG_COMMIT, 32'd1);
+          end
+          begin
+            wait_cycles(delay > 0 ? delay : 0);
+            idle_read(read);
+          end
+        join
+        distance = read.edge_index - last_write_response;
+        idle_check("a COMMIT write's response", read, last_write_response, (distance == 2 || distance == 3) ? 0 : 1);
+        checks++;
+        if (read.data[0] !== ((distance == 2 || distance == 3) ? 1'b1 : 1'b0))
+          fail($sformatf("commit pending reads %b %0d edges after a COMMIT write's response", read.data[0], distance));
+        wait_cycles(12);
+      end
+    idle_require("a COMMIT write's response", 0, 2);
+    idle_require("a COMMIT write's response", 2, 4);
+
+    // a commit in traffic
+    send_stream(300, 0);
+    wait_cycles(100);
+    axi_write(REG_COMMIT, 32'd1);
+    idle_read(read);
+    checks++;
+    if (read.data[6] !== 1'b0)
+      fail($sformatf("idle bit reads 1 in traffic with a commit (STATUS %h)", read.data));
+    wait_commit();
+    wait_idle();
+    idle_at_rest("after a commit in traffic");
+  endtask
+
+  task automatic test_idle();
+    status_read_t read;
+    power_up();
+    idle_at_rest("after power-up");
+    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
+    send_bin(12'd1, 0, 0);
+    wait_idle();
+    for (int i = 0; i < 4; i++)
+      idle_at_rest("at rest");
+
+    // in traffic
+    send_stream(600, 0);
+    wait_cycles(40);
+    for (int i = 0; i < 8; i++) begin
+      idle_read(read);
+      checks++;
+      if (read.data[6] !== 1'b0)
+        fail($sformatf("idle bit reads 1 in traffic (STATUS %h)", read.data));
+    end
+    wait_idle();
+    idle_at_rest("after traffic");
+
+    idle_lone_packets();
+    idle_drop_behind();
+    idle_release(1, -4, 2);
+    idle_release(6, -2, 8);
+    idle_switches();
+    idle_commits();
+    spill_check(12'd3);
+  endtask
+
+  // core reset pulses at rest, with the read moved across both of its edges
+  task automatic revision_core_resets();
+    status_read_t read;
+    longint from_fall;
+    longint from_rise;
+    int expected;
+    for (int phase = 0; phase < 2; phase++)
+      for (int delay = -3; delay <= 10; delay++) begin
+        wait_idle();
+        align(phase);
+        fork
+          begin
+            wait_cycles(delay < 0 ? -delay : 0);
+            rst_n = 0;
+            wait_cycles(6);
+            rst_n = 1;
+            model.core_reset();
+            model.image = u_memory.storage;
+          end
+          begin
+            wait_cycles(delay > 0 ? delay : 0);
+            idle_read(read);
+          end
+        join
+        wait_ready();
+        from_fall = read.edge_index - core_fall_edge;
+        from_rise = read.edge_index - core_rise_edge;
+        expected = (from_fall <= 2 || from_rise >= 5) ? 1 : 0;
+        if (from_rise < 0)
+          idle_check("rst_n falling at rest", read, core_fall_edge, expected);
+        else
+          idle_check("rst_n rising at rest", read, core_rise_edge, expected);
+      end
+    idle_require("rst_n falling at rest", 2, 3);
+    idle_require("rst_n rising at rest", 4, 5);
+  endtask
+
+  // a read presented in the first cycle after each reset ends
+  task automatic revision_first_reads();
+    status_read_t read;
+    bit [31:0] data;
+    for (int phase = 0; phase < 2; phase++) begin
+      wait_idle();
+      align(phase);
+      rst_n = 0;
+      wait_cycles(8);
+      rst_n = 1;
+      model.core_reset();
+      model.image = u_memory.storage;
+      idle_read(read);
+      if (read.edge_index - core_rise_edge < 5)
+        $display("note: a read presented in the first cycle after rst_n rose has its data %0d edges after the rise",
+                 read.edge_index - core_rise_edge);
+      idle_check("rst_n rising, first read", read, core_rise_edge, (read.edge_index - core_rise_edge) >= 5 ? 1 : 0);
+      axi_read(REG_ID, data);
+      checks++;
+      if (data !== ID_VALUE)
+        fail($sformatf("ID reads %h after a core reset, expected %h", data, ID_VALUE));
+      wait_ready();
+    end
+    idle_require("rst_n rising, first read", 4, 5);
+    for (int phase = 0; phase < 2; phase++) begin
+      wait_idle();
+      align(phase);
+      axi_rst_n = 0;
+      wait_cycles(8);
+      axi_rst_n = 1;
+      shadow_config = 0;
+      shadow_base = 0;
+      shadow_clear = 32'hFFFF_FFFF;
+      idle_at_rest("in the first read after an AXI reset at rest");
+      axi_read(REG_ID, data);
+      checks++;
+      if (data !== ID_VALUE)
+        fail($sformatf("ID reads %h after an AXI reset, expected %h", data, ID_VALUE));
+    end
+  endtask
+
+  // each reset alone in mid-traffic
+  task automatic revision_traffic_resets();
+    status_read_t read;
+    status_read_t reads[$];
+    bit clearing_idle;
+    longint first_after;
+
+    // core reset, with reads throughout
+    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
+    send_bin(12'd5, 0, 0);
+    wait_idle();
+    send_stream(1500, 0);
+    wait_cycles(300);
+    fork
+      begin
+        wait_cycles(20);
+        @(negedge clk);
+        rst_n = 0;
+        wait_cycles(10);
+        rst_n = 1;
+        model.core_reset();
+        model.image = u_memory.storage;
+      end
+      for (int i = 0; i < 30; i++) begin
+        idle_read(read);
+        reads.push_back(read);
+      end
+    join
+    first_after = -1;
+    foreach (input_cycle[t])
+      if (input_cycle[t] > core_rise_edge && (first_after < 0 || input_cycle[t] < first_after))
+        first_after = input_cycle[t];
+    clearing_idle = 0;
+    foreach (reads[i]) begin
+      if (first_after >= 0 && reads[i].edge_index >= first_after + 2)
+        break;
+      if (reads[i].edge_index - core_rise_edge >= 5) begin
+        idle_check("rst_n rising in traffic", reads[i], core_rise_edge, 1);
+        if (!reads[i].data[2])
+          clearing_idle = 1;
+      end else begin
+        idle_check("rst_n rising in traffic", reads[i], core_rise_edge, 0);
+      end
+    end
+    checks++;
+    if (!clearing_idle)
+      fail("idle bit never read while the slices clear after a core reset in traffic");
+    wait_idle();
+    idle_at_rest("after a core reset in traffic");
+
+    // AXI reset, with packets held in the unit behind shd
+    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
+    send_bin(12'd6, 0, 0);
+    wait_idle();
+    send_stream(800, 0);
+    shd_mode = 2;
+    wait_cycles(200);
+    axi_rst_n = 0;
+    wait_cycles(8);
+    axi_rst_n = 1;
+    shadow_config = 0;
+    shadow_base = 0;
+    shadow_clear = 32'hFFFF_FFFF;
+    idle_read(read);
+    checks++;
+    if (read.expected != 0 || read.data[6] !== 1'b0 || read.data[0] !== 1'b0)
+      fail($sformatf("first read after an AXI reset in traffic: STATUS %h, idle expected %0d", read.data, read.expected));
+    shd_mode = 0;
+    wait_idle();
+    idle_at_rest("after an AXI reset in traffic");
+    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
+    spill_check(12'd7);
+  endtask
+
+  // Two commits written in a core reset, kept or cleared by an AXI reset. The second is remembered
+  // behind the first, so the read is moved across both handshakes after the reset.
+  task automatic revision_commit_resets();
+    status_read_t read;
+    int polls;
+    for (int cleared = 0; cleared < 2; cleared++)
+      for (int delay = 0; delay <= (cleared ? 1 : 9); delay++) begin
+        wait_idle();
+        @(negedge clk);
+        rst_n = 0;
+        wait_cycles(10);
+        axi_write(REG_COMMIT, 32'd1);
+        axi_write(REG_COMMIT, 32'd1);
+        idle_read(read);
+        checks++;
+        if (read.data[0] !== 1'b1 || read.data[6] !== 1'b0)
+          fail($sformatf("commit written in a core reset: STATUS %h", read.data));
+        if (cleared) begin
+          axi_rst_n = 0;
+          wait_cycles(8);
+          axi_rst_n = 1;
+          shadow_config = 0;
+          shadow_base = 0;
+          shadow_clear = 32'hFFFF_FFFF;
+          idle_read(read);
+          checks++;
+          if (read.data[0] !== 1'b0 || read.data[6] !== 1'b0)
+            fail($sformatf("commit written in a core reset, after an AXI reset: STATUS %h", read.data));
+        end
+        @(negedge clk);
+        rst_n = 1;
+        model.core_reset();
+        model.image = u_memory.storage;
+        wait_cycles(delay);
+        polls = 0;
+        do begin
+          idle_read(read);
+          polls++;
+          checks++;
+          if (read.data[0] === 1'b1 && read.data[6] !== 1'b0)
+            fail($sformatf("idle bit reads 1 with a commit pending (STATUS %h)", read.data));
+          if (cleared && read.edge_index - core_rise_edge >= 5 && read.data[6] !== 1'b1)
+            fail($sformatf("idle bit reads 0 %0d edges after rst_n rose with no commit pending (STATUS %h)",
+                           read.edge_index - core_rise_edge, read.data));
+        end while ((read.data[6] !== 1'b1 || read.data[0] !== 1'b0) && polls < 20);
+        checks++;
+        if (read.data[1] !== !cleared)
+          fail($sformatf("configuration valid reads %b after commits %s", read.data[1],
+                         cleared ? "cleared by an AXI reset" : "written in a core reset"));
+        if (!cleared)
+          model.commit(shadow_base, shadow_clear[15:0], shadow_clear[31:16], shadow_config[0]);
+        wait_ready();
+      end
+  endtask
+
+  task automatic test_revision();
+    bit [31:0] data;
+    power_up();
+
+    // identification
+    for (int offset = 0; offset < 4; offset++) begin
+      axi_read(REG_ID | 12'(offset), data);
+      checks++;
+      if (data !== ID_VALUE)
+        fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
+    end
+    fork
+      axi_write(REG_ID, ~ID_VALUE);
+      axi_read(REG_ID, data);
+    join
+    checks++;
+    if (data !== ID_VALUE)
+      fail($sformatf("ID reads %h beside a write to it, expected %h", data, ID_VALUE));
+    check_register(REG_ID, ID_VALUE);
+
+    revision_core_resets();
+    revision_first_reads();
+    revision_traffic_resets();
+    revision_commit_resets();
+    configure(BASE_A, 16'hFFFF, 16'hFFFF, 1);
+    send_bin(12'd8, 0, 0);
+    send_stream(200, 0);
+    spill_check(12'd9);
+  endtask
+
   // the design's own assertions hold once the first reset has reached every register
   initial begin
     $assertoff(0, dut);
@@ -1807,6 +2429,10 @@
     u_memory.window_hi.push_back(BASE_B + WINDOW_BYTES - 1);
     model = new();
     stimulus = new();
+    idle_model = new(model);
+    read_data_seen = 0;
+    write_response_seen = 0;
+    core_pin_before = 0;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1828,6 +2454,8 @@
       "short_resets": test_short_resets();
       "review": test_review();
       "review2": test_review2();
+      "idle": test_idle();
+      "revision": test_revision();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
