diff -ruN a/rtl/config_shadow.v b/rtl/config_shadow.v
--- a/rtl/config_shadow.v
+++ b/rtl/config_shadow.v
@@ -22,6 +22,9 @@
     input  wire [11:0] register_level2_step_threshold,
     input  wire [15:0] register_level2_edge_threshold,
     input  wire [31:0] register_level2_curve,
+    input  wire [12:0] register_split_threshold,
+    input  wire        register_split_enable,
+    input  wire        register_split_side,
     output reg         control_enable,
     output reg   [2:0] level_enable,
     output reg   [4:0] level0_strength_y,
@@ -38,7 +41,10 @@
     output reg   [4:0] level2_strength_c,
     output reg  [11:0] level2_step_threshold,
     output reg  [15:0] level2_edge_threshold,
-    output reg  [31:0] level2_curve
+    output reg  [31:0] level2_curve,
+    output reg  [12:0] split_threshold,
+    output reg         split_enable,
+    output reg         split_side
 );
 
   // The copy is taken on the clk edge that ends the frame_start_accepted
@@ -64,6 +70,9 @@
       level2_step_threshold <= register_level2_step_threshold;
       level2_edge_threshold <= register_level2_edge_threshold;
       level2_curve          <= register_level2_curve;
+      split_threshold       <= register_split_threshold;
+      split_enable          <= register_split_enable;
+      split_side            <= register_split_side;
     end
   end
 
diff -ruN a/rtl/debander.v b/rtl/debander.v
--- a/rtl/debander.v
+++ b/rtl/debander.v
@@ -85,6 +85,10 @@
   localparam integer LEVEL0_ALIGN    = EXPAND1_FIRST + EXPAND_LATENCY - DETECT_LATENCY;
   localparam integer OUTPUT_PHASE    = LEVEL0_ALIGN + LEVEL_LATENCY;
 
+  // The split select is registered in the cycle before the level-0 blend
+  // takes column x, which is cycle x + SPLIT_OFFSET.
+  localparam integer SPLIT_OFFSET    = OUTPUT_PHASE - BLEND_LATENCY - 1;
+
   // Output pixel x is on the ports in cycle x + OUTPUT_PHASE + 1 of its line
   // time, and input pixel x was on the ports in cycle x - 1. raster_timing
   // takes this distance (144). Counted from the edge that samples the input
@@ -232,9 +236,13 @@
   wire [11:0] register_level2_step_threshold;
   wire [15:0] register_level2_edge_threshold;
   wire [31:0] register_level2_curve;
+  wire [12:0] register_split_threshold;
+  wire        register_split_enable;
+  wire        register_split_side;
 
   register_file #(
-      .PYRAMID_LEVELS(PYRAMID_LEVELS)
+      .PYRAMID_LEVELS(PYRAMID_LEVELS),
+      .SPLIT_OFFSET  (SPLIT_OFFSET)
   ) u_register_file (
       .reg_clock            (reg_clock),
       .reset                (axi_reset_hold),
@@ -266,7 +274,10 @@
       .level2_strength_c    (register_level2_strength_c),
       .level2_step_threshold(register_level2_step_threshold),
       .level2_edge_threshold(register_level2_edge_threshold),
-      .level2_curve         (register_level2_curve)
+      .level2_curve         (register_level2_curve),
+      .split_threshold      (register_split_threshold),
+      .split_enable         (register_split_enable),
+      .split_side           (register_split_side)
   );
 
   wire        frame_start_accepted;
@@ -287,6 +298,9 @@
   wire [11:0] level2_step_threshold;
   wire [15:0] level2_edge_threshold;
   wire [31:0] level2_curve;
+  wire [12:0] split_threshold;
+  wire        split_enable;
+  wire        split_side;
 
   config_shadow u_config_shadow (
       .clock                         (clk),
@@ -308,6 +322,9 @@
       .register_level2_step_threshold(register_level2_step_threshold),
       .register_level2_edge_threshold(register_level2_edge_threshold),
       .register_level2_curve         (register_level2_curve),
+      .register_split_threshold      (register_split_threshold),
+      .register_split_enable         (register_split_enable),
+      .register_split_side           (register_split_side),
       .control_enable                (control_enable),
       .level_enable                  (level_enable),
       .level0_strength_y             (level0_strength_y),
@@ -324,7 +341,10 @@
       .level2_strength_c             (level2_strength_c),
       .level2_step_threshold         (level2_step_threshold),
       .level2_edge_threshold         (level2_edge_threshold),
-      .level2_curve                  (level2_curve)
+      .level2_curve                  (level2_curve),
+      .split_threshold               (split_threshold),
+      .split_enable                  (split_enable),
+      .split_side                    (split_side)
   );
 
   // ===========================================================================
@@ -1265,6 +1285,17 @@
       .out_data(level0_edge)
   );
 
+  wire split_bypass;
+
+  split_screen u_split_screen (
+      .clock    (clk),
+      .column   (input_column),
+      .threshold(split_threshold),
+      .enable   (split_enable),
+      .side     (split_side),
+      .bypass   (split_bypass)
+  );
+
   wire [23:0] o0_sample;
 
   level_blend u_blend0 (
@@ -1275,7 +1306,7 @@
       .in_score_c  (score0_c),
       .in_edge_y   (level0_edge[0]),
       .in_edge_c   (level0_edge[1]),
-      .level_active(control_enable & level_enable[0]),
+      .level_active(control_enable & level_enable[0] & ~split_bypass),
       .curve       (level0_curve),
       .strength_y  (level0_strength_y),
       .strength_c  (level0_strength_c),
diff -ruN a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -3,7 +3,8 @@
 // ---------------------------------------------------------------------------
 
 module register_file #(
-    parameter integer PYRAMID_LEVELS = 3
+    parameter integer PYRAMID_LEVELS = 3,
+    parameter integer SPLIT_OFFSET   = 0
 ) (
     input  wire        reg_clock,
     input  wire        reset,
@@ -35,7 +36,10 @@
     output reg  [ 4:0] level2_strength_c,
     output reg  [11:0] level2_step_threshold,
     output reg  [15:0] level2_edge_threshold,
-    output reg  [31:0] level2_curve
+    output reg  [31:0] level2_curve,
+    output reg  [12:0] split_threshold,
+    output reg         split_enable,
+    output reg         split_side
 );
 
   // ---------------------------------------------------------------------------
@@ -46,6 +50,7 @@
   localparam [9:0] STATUS_WORD           = 10'h001;
   localparam [9:0] FRAME_SIZE_WORD       = 10'h002;
   localparam [9:0] CAPABILITY_WORD       = 10'h003;
+  localparam [9:0] SPLIT_WORD            = 10'h004;
   localparam [9:0] LEVEL0_STRENGTH_WORD  = 10'h040;
   localparam [9:0] LEVEL0_THRESHOLD_WORD = 10'h041;
   localparam [9:0] LEVEL0_CURVE_WORD     = 10'h042;
@@ -85,6 +90,9 @@
   reg [11:0] level2_step_threshold_value;
   reg [15:0] level2_edge_threshold_value;
   reg [31:0] level2_curve_value;
+  reg [11:0] split_column_value;
+  reg        split_enable_value;
+  reg        split_side_value;
 
   // ---------------------------------------------------------------------------
   // Register words as read
@@ -93,7 +101,8 @@
   wire [31:0] control_word    = {25'd0, level_enable_value, 3'd0, control_enable_value};
   wire [31:0] status_word     = {25'd0, status_error_code, 2'd0, status_frame_active, status_raster_error};
   wire [31:0] frame_size_word = {4'd0, frame_size_height, 4'd0, frame_size_width};
-  wire [31:0] capability_word = {28'd0, LEVEL_COUNT};
+  wire [31:0] capability_word = {23'd0, 1'b1, 4'd0, LEVEL_COUNT};
+  wire [31:0] split_word      = {14'd0, split_side_value, split_enable_value, 4'd0, split_column_value};
 
   wire [31:0] level0_strength_word  = {19'd0, level0_strength_c_value, 3'd0, level0_strength_y_value};
   wire [31:0] level0_threshold_word = {level0_edge_threshold_value, 4'd0, level0_step_threshold_value};
@@ -125,6 +134,7 @@
   // Reserved bits of the merged words are dropped.
   /* verilator lint_off UNUSEDSIGNAL */
   wire [31:0] control_merged = merge(control_word, write_data, strobe_mask);
+  wire [31:0] split_merged   = merge(split_word, write_data, strobe_mask);
 
   wire [31:0] level0_strength_merged  = merge(level0_strength_word, write_data, strobe_mask);
   wire [31:0] level0_threshold_merged = merge(level0_threshold_word, write_data, strobe_mask);
@@ -164,6 +174,9 @@
       level2_step_threshold_value <= THRESHOLD_RESET[11:0];
       level2_edge_threshold_value <= THRESHOLD_RESET[31:16];
       level2_curve_value          <= CURVE_RESET;
+      split_column_value          <= 12'd0;
+      split_enable_value          <= 1'b0;
+      split_side_value            <= 1'b0;
     end else begin
       status_clear <= write_enable && write_word == STATUS_WORD && write_strobe[0] && write_data[0];
 
@@ -172,6 +185,12 @@
         level_enable_value   <= control_merged[6:4];
       end
 
+      if (write_enable && write_word == SPLIT_WORD) begin
+        split_column_value <= split_merged[11:0];
+        split_enable_value <= split_merged[16];
+        split_side_value   <= split_merged[17];
+      end
+
       if (write_enable && write_word == LEVEL0_STRENGTH_WORD) begin
         level0_strength_y_value <= level0_strength_merged[4:0];
         level0_strength_c_value <= level0_strength_merged[12:8];
@@ -236,6 +255,14 @@
     level2_step_threshold <= level2_step_threshold_value;
     level2_edge_threshold <= level2_edge_threshold_value;
     level2_curve          <= level2_curve_value;
+    split_enable          <= split_enable_value;
+    split_side            <= split_side_value;
+  end
+
+  // The split compares against the line-time column counter, so the copy
+  // carries the column plus the pipeline offset of that counter.
+  always @(posedge reg_clock) begin
+    split_threshold <= {1'b0, split_column_value} + SPLIT_OFFSET[12:0];
   end
 
   // ---------------------------------------------------------------------------
@@ -253,6 +280,7 @@
       STATUS_WORD:            read_data = status_word;
       FRAME_SIZE_WORD:        read_data = frame_size_word;
       CAPABILITY_WORD:        read_data = capability_word;
+      SPLIT_WORD:             read_data = split_word;
       LEVEL0_STRENGTH_WORD:   read_data = level0_strength_word;
       LEVEL0_THRESHOLD_WORD:  read_data = level0_threshold_word;
       LEVEL0_CURVE_WORD:      read_data = level0_curve_value;
diff -ruN a/rtl/split_screen.v b/rtl/split_screen.v
--- a/rtl/split_screen.v
+++ b/rtl/split_screen.v
@@ -0,0 +1,20 @@
+// ---------------------------------------------------------------------------
+// split_screen.v  Column select of the split-screen bypass
+// ---------------------------------------------------------------------------
+
+module split_screen (
+    input  wire        clock,
+    input  wire [12:0] column,
+    input  wire [12:0] threshold,
+    input  wire        enable,
+    input  wire        side,
+    output reg         bypass
+);
+
+  // The threshold is one column ahead of the blend input, so the flop
+  // holds the select of the sample that the blend takes in this cycle.
+  always @(posedge clock) begin
+    bypass <= enable & (side ^ (column >= threshold));
+  end
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -25,6 +25,7 @@
     "rtl/sram_256x256.v",
     "rtl/sram_channel.v",
     "rtl/sram_group.v",
+    "rtl/split_screen.v",
     "rtl/store_read_tap.v",
     "rtl/store_schedule.v",
     "rtl/stream_delay.v"
