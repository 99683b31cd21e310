# ----------------------------------------------------------------------------
# tb.patch  Testbench runs of revision 1.1
# ----------------------------------------------------------------------------
#
# The bench reads the vectors of the tree that holds it, so that the copy
# plays its own tests/cases, and one run may play several vector sets. The
# runs split_columns and split_events are added, and coarse_rows, levels and
# configs share one run, which keeps the bench at twelve runs.
#
diff -ruN a/tb/debander_tb.sv b/tb/debander_tb.sv
--- a/tb/debander_tb.sv
+++ b/tb/debander_tb.sv
@@ -183,10 +183,21 @@
       $fclose(handle);
   endtask
 
+  // The vectors are read from the tree that holds this file, so that a
+  // patched copy of the sources plays its own tests/cases.
+  function automatic string case_root();
+    string source;
+    source = `__FILE__;
+    for (int index = source.len() - 3; index >= 0; index--)
+      if (source.substr(index, index + 2) == "tb/")
+        return {source.substr(0, index - 1), "tests/cases/"};
+    return "tests/cases/";
+  endfunction
+
   task automatic load_vectors();
     string directory;
     bit found;
-    directory = {"tests/cases/", test_name, "/"};
+    directory = {case_root(), test_name, "/"};
     foreach (stimulus_memory[index]) stimulus_memory[index] = '1;
     foreach (expected_memory[index]) expected_memory[index] = '1;
     foreach (event_memory[index]) event_memory[index] = '1;
@@ -978,9 +989,11 @@
     measure_input(next_cycle, stimulus_value);
   endtask
 
+  bit run_finished;
+
   task automatic finish_run(input logic [31:0] cycle);
     close_output_line();
-    if (test_name == "workload" || test_name == "levels2") begin
+    if (test_name == "workload" || test_name == "levels2" || test_name == "split_columns") begin
       if (figure_clocks > 0)
         $display("FIGURE pixels_per_clock %0.6f", real'(figure_pixels) / real'(figure_clocks));
       if (first_output_cycle >= 0 && first_input_cycle >= 0 && input_lines_seen == 2)
@@ -993,8 +1006,7 @@
       fail_run($sformatf("%0d mismatches in run %s", mismatches, test_name));
     $display("run %s: %0d cycles, %0d AXI ops, %0d output pixels checked", test_name, cycle,
              op_count, figure_pixels);
-    $display("BENCH PASS");
-    $finish;
+    run_finished = 1'b1;
   endtask
 
   initial begin : watchdog
@@ -1002,15 +1014,41 @@
     fail_run($sformatf("watchdog expired after %0d clk cycles", WATCHDOG_CYCLES));
   end
 
+  // One run may play several vector sets, named as +test=first+second, each
+  // from a reset of both domains as at power-up.
   initial begin : main
-    logic [31:0] cycle;
-    logic        previous_phase;
+    string test_list;
+    string test_queue [$];
+    int    name_begin;
 
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
     axi_trace = $test$plusargs("axi_trace");
     if (!$value$plusargs("report_limit=%d", report_limit))
       report_limit = 8;
+
+    name_begin = 0;
+    for (int index = 0; index <= test_list.len(); index++)
+      if (index == test_list.len() || test_list[index] == "+") begin
+        if (index == name_begin)
+          fail_run({"empty vector set name in +test=", test_list});
+        test_queue.push_back(test_list.substr(name_begin, index - 1));
+        name_begin = index + 1;
+      end
+
+    foreach (test_queue[index]) begin
+      test_name = test_queue[index];
+      play_vectors();
+    end
+    $display("BENCH PASS");
+    $finish;
+  end
+
+  task automatic play_vectors();
+    logic [31:0] cycle;
+    logic        previous_phase;
+
+    run_finished          = 1'b0;
     mismatches            = 0;
     expected_frame        = -1;
     expected_row          = 0;
@@ -1115,6 +1153,8 @@
       reset_timing(cycle, previous_phase === 1'b1);
       if (cycle == end_cycle)
         finish_run(cycle);
+      if (run_finished)
+        break;
 
       // resets first, so that the master acts on the levels the coming edge samples
       apply_resets(cycle + 1);
@@ -1126,6 +1166,6 @@
       drive_pixels(cycle + 1);
       cycle++;
     end
-  end
+  endtask
 
 endmodule
--- a/design.json
+++ b/design.json
@@ -71,10 +71,10 @@
       "+test=raster_errors",
       "+test=frame_edges",
       "+test=tall_frame",
-      "+test=coarse_rows",
-      "+test=levels",
-      "+test=configs",
-      "+test=abort_restart"
+      "+test=coarse_rows+levels+configs",
+      "+test=abort_restart",
+      "+test=split_columns",
+      "+test=split_events"
     ]
   },
   "spec": "doc/specification.rst",
