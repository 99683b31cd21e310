# ----------------------------------------------------------------------------
# tb.patch  Testbench runs of revision 1.5
# ----------------------------------------------------------------------------
#
# The clamp vector sets share runs with those of revision 1.1, which keeps
# the bench at twelve runs: clamp_workload follows workload with CLAMP set
# and prints the same figures, clamp_codes follows split_columns and
# clamp_events follows split_events.
#
diff -ruN a/tb/debander_tb.sv b/tb/debander_tb.sv
--- a/tb/debander_tb.sv
+++ b/tb/debander_tb.sv
@@ -993,7 +993,8 @@
 
   task automatic finish_run(input logic [31:0] cycle);
     close_output_line();
-    if (test_name == "workload" || test_name == "levels2" || test_name == "split_columns") begin
+    if (test_name == "workload" || test_name == "levels2" || test_name == "split_columns"
+        || test_name == "clamp_workload") begin
       if (figure_clocks > 0)
         $display("FIGURE pixels_per_clock %0.6f", real'(figure_pixels) / real'(figure_clocks));
       if (first_output_cycle >= 0 && first_input_cycle >= 0 && input_lines_seen == 2)
--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
+      "+test=workload+clamp_workload",
       "+test=core_reset",
       "+test=axi_reset",
       "+test=reset_release",
@@ -73,8 +73,8 @@
       "+test=tall_frame",
       "+test=coarse_rows+levels+configs",
       "+test=abort_restart",
-      "+test=split_columns",
-      "+test=split_events"
+      "+test=split_columns+clamp_codes",
+      "+test=split_events+clamp_events"
     ]
   },
   "spec": "doc/specification.rst",
