# ----------------------------------------------------------------------------
# tb.patch  Testbench of rst_n alone during AXI transfers
# ----------------------------------------------------------------------------
#
# The AXI master is reset with rst_n, as the integration notes require. Like
# the block, it takes the pin through two flops, so its VALID and READY
# outputs are low from edge 3 of rst_n. A reset event may set an earlier
# edge, down to 0 at the pin. The master forgets every transfer past its
# address handshake and presents a request that was not taken again after
# the release. No BVALID or RVALID may then show before the master asks
# again, and BREADY and RREADY may rise only after the own address
# handshake, as for a master that waits for it.
#
# The vector sets core_reset_transfer and core_reset_write are played after
# core_reset in its run with +append, which reads them from the tree that
# holds the bench, so that every copy keeps its twelve runs.
#
--- a/tb/debander_tb.sv
+++ b/tb/debander_tb.sv
@@ -27,6 +27,8 @@
   localparam logic [7:0] FLAG_RREADY_DELAY = 8'h04;
   localparam logic [7:0] FLAG_FIRST        = 8'h08;
   localparam logic [7:0] FLAG_IN_RESET     = 8'h10;
+  localparam logic [7:0] FLAG_READY_LATE   = 8'h20;
+  localparam logic [7:0] FLAG_MASTER_EDGE  = 8'h40;
 
   // Reset timing at the ports, in clk edges from edge 0, the first clk edge
   // that samples a reset pin at its new level. A reg edge is a clk edge on
@@ -39,8 +41,9 @@
   localparam int HOLD_REG_EDGES   = 2;
   localparam int SLAVE_REG_EDGES  = 2;
   localparam int CORE_ACCESS_EDGE = 9;
+  localparam int MASTER_DROP_EDGE = 3;
   localparam int SETTLED_CLOCKS   = 16;
-  localparam int RELEASE_DEPTH    = 256;
+  localparam int RELEASE_DEPTH    = 1024;
 
   localparam int RELEASE_CORE     = 0;
   localparam int RELEASE_COMBINED = 1;
@@ -156,6 +159,7 @@
   logic [31:0] reset_cycle [0:EVENT_DEPTH-1];
   logic [7:0]  reset_kind  [0:EVENT_DEPTH-1];
   logic        reset_level [0:EVENT_DEPTH-1];
+  logic [11:0] reset_master [0:EVENT_DEPTH-1];
   logic [191:0] op_memory  [0:EVENT_DEPTH-1];
   int          reset_count;
   int          op_count;
@@ -204,6 +208,13 @@
     reset_count = 0;
     op_count = 0;
     offer_count = 0;
+    take_events(0);
+    if (stimulus_memory[0][63:32] != 32'd0 || expected_memory[0][63:32] != 32'd0)
+      fail_run("vector files do not start at cycle 0");
+    append_vectors();
+  endtask
+
+  task automatic take_events(input logic [31:0] offset);
     end_found = 1'b0;
     for (int index = 0; index < EVENT_DEPTH; index++) begin
       logic [31:0] cycle;
@@ -212,15 +223,21 @@
       kind  = event_memory[index][159:152];
       if (cycle == 32'hFFFF_FFFF)
         break;
+      if (reset_count >= EVENT_DEPTH || op_count >= EVENT_DEPTH || offer_count >= EVENT_DEPTH)
+        fail_run("too many events");
+      cycle += offset;
       case (kind)
         EVENT_CORE_RESET, EVENT_AXI_RESET: begin
-          reset_cycle[reset_count] = cycle;
-          reset_kind[reset_count]  = kind;
-          reset_level[reset_count] = event_memory[index][96];
+          reset_cycle[reset_count]  = cycle;
+          reset_kind[reset_count]   = kind;
+          reset_level[reset_count]  = event_memory[index][96];
+          reset_master[reset_count] = (event_memory[index][151:144] & FLAG_MASTER_EDGE) != 0
+                                      ? event_memory[index][139:128] : 12'(MASTER_DROP_EDGE);
           reset_count++;
         end
         EVENT_WRITE, EVENT_READ, EVENT_WRITE_READ: begin
           op_memory[op_count] = event_memory[index];
+          op_memory[op_count][191:160] = cycle;
           op_count++;
         end
         EVENT_OFFER: begin
@@ -236,8 +253,80 @@
     end
     if (!end_found)
       fail_run("events.mem has no end event");
-    if (stimulus_memory[0][63:32] != 32'd0 || expected_memory[0][63:32] != 32'd0)
-      fail_run("vector files do not start at cycle 0");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Appended vector sets
+  // --------------------------------------------------------------------------
+
+  // +append=first+second plays further vector sets after that of the run,
+  // each from the cycle after the one before ends, with no reset between
+  // them. They are read from the tree that holds this file.
+  logic [63:0] append_memory [0:EVENT_DEPTH-1];
+
+  function automatic string append_root();
+    string source;
+    source = `__FILE__;
+    for (int index = source.len() - 3; index >= 0; index--)
+      if (source.substr(index, index + 2) == "tb/")
+        return {source.substr(0, index - 1), "tests/cases/"};
+    return "tests/cases/";
+  endfunction
+
+  task automatic append_vectors();
+    string append_list;
+    int    name_begin;
+    if (!$value$plusargs("append=%s", append_list))
+      return;
+    name_begin = 0;
+    for (int index = 0; index <= append_list.len(); index++)
+      if (index == append_list.len() || append_list[index] == "+") begin
+        if (index == name_begin)
+          fail_run({"empty vector set name in +append=", append_list});
+        append_set(append_list.substr(name_begin, index - 1));
+        name_begin = index + 1;
+      end
+  endtask
+
+  task automatic append_set(input string name);
+    string       directory;
+    bit          found;
+    logic [31:0] offset;
+    int          stimulus_end;
+    int          expected_end;
+    directory = {append_root(), name, "/"};
+    offset    = end_cycle + 1;
+    foreach (stimulus_memory[index])
+      if (stimulus_memory[index][63:32] == 32'hFFFF_FFFF) begin
+        stimulus_end = index;
+        break;
+      end
+    foreach (expected_memory[index])
+      if (expected_memory[index][63:32] == 32'hFFFF_FFFF) begin
+        expected_end = index;
+        break;
+      end
+
+    foreach (append_memory[index]) append_memory[index] = '1;
+    load_file({directory, "stimulus.mem"}, found);
+    if (!found) fail_run({"missing ", directory, "stimulus.mem"});
+    $readmemh({directory, "stimulus.mem"}, append_memory);
+    for (int index = 0; append_memory[index][63:32] != 32'hFFFF_FFFF; index++)
+      stimulus_memory[stimulus_end + index] = {append_memory[index][63:32] + offset, append_memory[index][31:0]};
+
+    foreach (append_memory[index]) append_memory[index] = '1;
+    load_file({directory, "expected.mem"}, found);
+    if (!found) fail_run({"missing ", directory, "expected.mem"});
+    $readmemh({directory, "expected.mem"}, append_memory);
+    for (int index = 0; append_memory[index][63:32] != 32'hFFFF_FFFF; index++)
+      expected_memory[expected_end + index] = {append_memory[index][63:32] + offset, append_memory[index][31:0]};
+
+    foreach (event_memory[index]) event_memory[index] = '1;
+    load_file({directory, "events.mem"}, found);
+    if (!found) fail_run({"missing ", directory, "events.mem"});
+    $readmemh({directory, "events.mem"}, event_memory);
+    take_events(offset);
+    $display("run %s: %s appended from cycle %0d", test_name, name, offset);
   endtask
 
   // --------------------------------------------------------------------------
@@ -433,6 +522,7 @@
   longint      core_rise_cycle;
   longint      axi_fall_cycle;
   longint      axi_rise_cycle;
+  longint      master_reset_cycle;
   bit          core_settled;
   bit          core_long;
   int          core_last_reg_edge;
@@ -497,6 +587,21 @@
     drive_master();
   endtask
 
+  // A master reset with rst_n forgets every transfer past its address
+  // handshake, and presents a request that the slave has not taken again
+  // after the release.
+  task automatic master_core_reset();
+    if (op_busy && !op_aw_done && !op_ar_done) begin
+      $display("note: AXI op %0d withdrawn by rst_n, presented again after the release", op_index);
+      op_busy = 1'b0;
+    end else if (op_busy) begin
+      $display("note: AXI op %0d abandoned by rst_n", op_index);
+      op_busy = 1'b0;
+      op_index++;
+    end
+    master_reset();
+  endtask
+
   // one reg_clk edge, judged from the snapshot taken in the cycle before it
   task automatic axi_edge(input logic [31:0] cycle);
     bit aw_handshake, w_handshake, b_handshake, ar_handshake, r_handshake;
@@ -604,13 +709,17 @@
     end
 
     // delayed BREADY and RREADY
-    if (op_write && !op_b_done && !master_bready && snap_bvalid === 1'b1) begin
+    if ((flags & FLAG_READY_LATE) != 0 && op_write && aw_handshake)
+      master_bready = 1'b1;
+    if ((flags & FLAG_READY_LATE) != 0 && op_read && ar_handshake)
+      master_rready = 1'b1;
+    if (op_write && op_aw_done && !op_b_done && !master_bready && snap_bvalid === 1'b1) begin
       if (op_delay_edges > 0)
         op_delay_edges--;
       else
         master_bready = 1'b1;
     end
-    if (op_read && !op_r_done && !master_rready && snap_rvalid === 1'b1) begin
+    if (op_read && op_ar_done && !op_r_done && !master_rready && snap_rvalid === 1'b1) begin
       if (op_delay_edges > 0)
         op_delay_edges--;
       else
@@ -633,7 +742,7 @@
     start   = op_word[191:160];
     kind    = op_word[159:152];
     flags   = op_word[151:144];
-    if (cycle < start || (s_axi_aresetn !== 1'b1 && (flags & FLAG_IN_RESET) == 0))
+    if (cycle < start || rst_n !== 1'b1 || (s_axi_aresetn !== 1'b1 && (flags & FLAG_IN_RESET) == 0))
       return;
     if ((flags & FLAG_EXACT) != 0 && cycle != start)
       axi_error(cycle, $sformatf("op %0d meant for cycle %0d issued at cycle %0d", op_index, start, cycle));
@@ -657,12 +766,12 @@
       master_wdata   = op_word[127:96];
       master_wstrb   = op_word[67:64];
       master_wvalid  = 1'b1;
-      master_bready  = (flags & FLAG_BREADY_DELAY) == 0;
+      master_bready  = (flags & (FLAG_BREADY_DELAY | FLAG_READY_LATE)) == 0;
     end
     if (op_read) begin
       master_araddr  = op_word[139:128];
       master_arvalid = 1'b1;
-      master_rready  = (flags & FLAG_RREADY_DELAY) == 0;
+      master_rready  = (flags & (FLAG_RREADY_DELAY | FLAG_READY_LATE)) == 0;
     end
   endtask
 
@@ -753,8 +862,10 @@
     axi_rose  = 1'b0;
     while (reset_index < reset_count && reset_cycle[reset_index] <= next_cycle) begin
       if (reset_kind[reset_index] == EVENT_CORE_RESET) begin
-        if (reset_level[reset_index] == 1'b0 && rst_n === 1'b1)
+        if (reset_level[reset_index] == 1'b0 && rst_n === 1'b1) begin
           core_fall_cycle = longint'(next_cycle);
+          master_reset_cycle = longint'(next_cycle) + longint'(reset_master[reset_index]);
+        end
         if (reset_level[reset_index] == 1'b1 && rst_n === 1'b0) begin
           core_rise_cycle = longint'(next_cycle);
           core_rose = 1'b1;
@@ -776,6 +887,14 @@
       end
       reset_index++;
     end
+
+    // The master is reset with rst_n too. Like the block, it takes the pin
+    // through two flops on clk, so it still drives and takes handshakes on
+    // edge 2. A reset event may give another edge.
+    if (master_reset_cycle >= 0 && longint'(next_cycle) >= master_reset_cycle) begin
+      master_reset_cycle = -1;
+      master_core_reset();
+    end
     if ((core_rose || axi_rose) && rst_n === 1'b1 && s_axi_aresetn === 1'b1)
       add_release(longint'(next_cycle), core_rose);
   endtask
@@ -846,8 +965,8 @@
     if (core_low_edges >= MASK_EDGES || axi_low_edges >= MASK_EDGES)
       axi_quiet = 1'b1;
 
-    // rst_n: masked from edge 2 to the first reg edge of the release, which
-    // shows the slave state kept over the reset
+    // rst_n: masked from edge 2 to the first reg edge of the release. The
+    // master was reset too, so no response may follow until it asks again.
     if (core_low_edges > 0 && core_low_edges <= CORE_MASK_EDGE + 1 && reg_edge)
       core_last_reg_edge = core_low_edges - 1;
     if (core_low_edges == CORE_MASK_EDGE + 1 && core_settled)
@@ -857,16 +976,16 @@
       axi_error(cycle, $sformatf("AXI VALID or READY high on edge %0d of rst_n%s",
                                  core_low_edges > 0 ? core_low_edges - 1 : core_since_release - 1,
                                  core_low_edges > 0 ? "" : " release"));
-    if (core_low_edges == 0 && core_long && core_since_release == CORE_REG_EDGE + 1
+    if (core_low_edges == 0 && core_long && core_since_release > CORE_REG_EDGE && core_since_release <= 8
         && current >= 0 && release_type[current] == RELEASE_CORE && release_cycle[current] == core_rise_cycle) begin
       response_pending = op_busy && op_write && op_aw_done && !op_b_done;
       data_pending     = op_busy && op_read && op_ar_done && !op_r_done;
-      if (s_axi_bvalid !== response_pending)
-        axi_error(cycle, $sformatf("BVALID %b on edge %0d of the rst_n release, write response pending %b",
-                                   s_axi_bvalid, CORE_REG_EDGE, response_pending));
-      if (s_axi_rvalid !== data_pending)
-        axi_error(cycle, $sformatf("RVALID %b on edge %0d of the rst_n release, read data pending %b",
-                                   s_axi_rvalid, CORE_REG_EDGE, data_pending));
+      if (s_axi_bvalid !== 1'b0 && !response_pending)
+        axi_error(cycle, $sformatf("BVALID %b on edge %0d of the rst_n release without an outstanding write",
+                                   s_axi_bvalid, core_since_release - 1));
+      if (s_axi_rvalid !== 1'b0 && !data_pending)
+        axi_error(cycle, $sformatf("RVALID %b on edge %0d of the rst_n release without an outstanding read",
+                                   s_axi_rvalid, core_since_release - 1));
     end
 
     // hold of s_axi_aresetn alone
@@ -1039,6 +1158,7 @@
     core_rise_cycle       = -1;
     axi_fall_cycle        = -1;
     axi_rise_cycle        = -1;
+    master_reset_cycle    = -1;
     core_settled          = 1'b0;
     core_long             = 1'b0;
     core_last_reg_edge    = -1;
--- a/design.json
+++ b/design.json
@@ -66 +66 @@
-      "+test=core_reset",
+      "+test=core_reset +append=core_reset_transfer+core_reset_write",
