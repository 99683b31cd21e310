diff --git a/rtl/config_shadow.v b/rtl/config_shadow.v
index 733efff..52f2123 100644
--- a/rtl/config_shadow.v
+++ b/rtl/config_shadow.v
@@ -25,6 +25,7 @@ module config_shadow (
     input  wire [12:0] register_split_threshold,
     input  wire        register_split_enable,
     input  wire        register_split_side,
+    input  wire        register_clamp,
     output reg         control_enable,
     output reg   [2:0] level_enable,
     output reg   [4:0] level0_strength_y,
@@ -44,7 +45,8 @@ module config_shadow (
     output reg  [31:0] level2_curve,
     output reg  [12:0] split_threshold,
     output reg         split_enable,
-    output reg         split_side
+    output reg         split_side,
+    output reg         clamp
 );
 
   // The copy is taken on the clk edge that ends the frame_start_accepted
@@ -73,6 +75,7 @@ module config_shadow (
       split_threshold       <= register_split_threshold;
       split_enable          <= register_split_enable;
       split_side            <= register_split_side;
+      clamp                 <= register_clamp;
     end
   end
 
diff --git a/rtl/debander.v b/rtl/debander.v
index 8109c2c..e7d8631 100644
--- a/rtl/debander.v
+++ b/rtl/debander.v
@@ -239,6 +239,7 @@ module debander #(
   wire [12:0] register_split_threshold;
   wire        register_split_enable;
   wire        register_split_side;
+  wire        register_clamp;
 
   register_file #(
       .PYRAMID_LEVELS(PYRAMID_LEVELS),
@@ -277,7 +278,8 @@ module debander #(
       .level2_curve         (register_level2_curve),
       .split_threshold      (register_split_threshold),
       .split_enable         (register_split_enable),
-      .split_side           (register_split_side)
+      .split_side           (register_split_side),
+      .clamp                (register_clamp)
   );
 
   wire        frame_start_accepted;
@@ -301,6 +303,7 @@ module debander #(
   wire [12:0] split_threshold;
   wire        split_enable;
   wire        split_side;
+  wire        clamp;
 
   config_shadow u_config_shadow (
       .clock                         (clk),
@@ -325,6 +328,7 @@ module debander #(
       .register_split_threshold      (register_split_threshold),
       .register_split_enable         (register_split_enable),
       .register_split_side           (register_split_side),
+      .register_clamp                (register_clamp),
       .control_enable                (control_enable),
       .level_enable                  (level_enable),
       .level0_strength_y             (level0_strength_y),
@@ -344,7 +348,8 @@ module debander #(
       .level2_curve                  (level2_curve),
       .split_threshold               (split_threshold),
       .split_enable                  (split_enable),
-      .split_side                    (split_side)
+      .split_side                    (split_side),
+      .clamp                         (clamp)
   );
 
   // ===========================================================================
@@ -1322,10 +1327,11 @@ module debander #(
       .out_de             (out_de),
       .out_line_start     (out_line_start),
       .out_frame_start    (out_frame_start),
+      .clamp              (clamp),
       .blend_y            (o0_sample[11:0]),
       .blend_c            (o0_sample[23:12]),
-      .pix_out_y          (pix_out_y),
-      .pix_out_c          (pix_out_c),
+      .limited_y          (pix_out_y),
+      .limited_c          (pix_out_c),
       .pix_out_de         (pix_out_de),
       .pix_out_line_start (pix_out_line_start),
       .pix_out_frame_start(pix_out_frame_start)
diff --git a/rtl/pixel_output.v b/rtl/pixel_output.v
index 3cdca3a..e5ee1d0 100644
--- a/rtl/pixel_output.v
+++ b/rtl/pixel_output.v
@@ -7,23 +7,77 @@ module pixel_output (
     input  wire        out_de,
     input  wire        out_line_start,
     input  wire        out_frame_start,
+    input  wire        clamp,
     input  wire [11:0] blend_y,
     input  wire [11:0] blend_c,
-    output reg  [11:0] pix_out_y,
-    output reg  [11:0] pix_out_c,
+    output wire [11:0] limited_y,
+    output wire [11:0] limited_c,
     output reg         pix_out_de,
     output reg         pix_out_line_start,
     output reg         pix_out_frame_start
 );
 
-  // No reset: the flags follow raster_timing, which is reset, and the data
-  // loads zero whenever de is low.
+  // ---------------------------------------------------------------------------
+  // Range compare
+  // ---------------------------------------------------------------------------
+
+  localparam [11:0] LOW_LIMIT = 12'd256;
+  localparam [11:0] Y_HIGH    = 12'd3760;
+  localparam [11:0] C_HIGH    = 12'd3840;
+
+  wire y_below = blend_y < LOW_LIMIT;
+  wire y_above = blend_y > Y_HIGH;
+  wire c_below = blend_c < LOW_LIMIT;
+  wire c_above = blend_c > C_HIGH;
+
+  wire limit = clamp & out_de;
+
+  // ---------------------------------------------------------------------------
+  // Output register
+  // ---------------------------------------------------------------------------
+
+  // The value and the clamp flags are registered side by side, and the
+  // limits are applied after the register, whose bits keep their names of
+  // revision 1.1.  No reset: the flags follow raster_timing, which is reset,
+  // and the value and the flags that set bits load zero whenever de is low.
+  // The flags that clear bits need no de, because a value of 0 stays 0 when
+  // bits are cleared.  The C clear flag has a copy for each half of the
+  // bits, and y_low a complement copy for the bits that it clears.
+  reg [11:0] pix_out_y;
+  reg [11:0] pix_out_c;
+  reg        y_low;
+  reg        y_low_n;
+  reg        y_high;
+  reg        y_keep;
+  reg        c_low;
+  reg [1:0]  c_keep;
+
   always @(posedge clock) begin
     pix_out_de          <= out_de;
     pix_out_line_start  <= out_line_start;
     pix_out_frame_start <= out_frame_start;
     pix_out_y           <= out_de ? blend_y : 12'd0;
     pix_out_c           <= out_de ? blend_c : 12'd0;
+    y_low               <= limit & y_below;
+    y_low_n             <= ~(limit & y_below);
+    y_high              <= limit & y_above;
+    y_keep              <= ~(clamp & (y_below | y_above));
+    c_low               <= limit & c_below;
+    c_keep              <= {2{~(clamp & (c_below | c_above))}};
   end
 
+  // ---------------------------------------------------------------------------
+  // Limits
+  // ---------------------------------------------------------------------------
+
+  // Bits 9 to 11 of a value that is clamped already equal those of its
+  // limit, so only bits 0 to 8 are cleared or set.
+  wire [11:0] y_cleared = ({12{~y_keep}} & 12'h04F) | ({12{~y_low_n}} & 12'h0B0) | ({12{y_high}} & 12'h100);
+  wire [11:0] y_set     = ({12{y_high}} & 12'h0B0) | ({12{y_low}} & 12'h100);
+  wire [11:0] c_cleared = ({12{~c_keep[0]}} & 12'h00F) | ({12{~c_keep[1]}} & 12'h0F0);
+  wire [11:0] c_set     = {12{c_low}} & 12'h100;
+
+  assign limited_y = (pix_out_y & ~y_cleared) | y_set;
+  assign limited_c = (pix_out_c & ~c_cleared) | c_set;
+
 endmodule
diff --git a/rtl/register_file.v b/rtl/register_file.v
index c5fac4e..5501a9c 100644
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -39,7 +39,8 @@ module register_file #(
     output reg  [31:0] level2_curve,
     output reg  [12:0] split_threshold,
     output reg         split_enable,
-    output reg         split_side
+    output reg         split_side,
+    output reg         clamp
 );
 
   // ---------------------------------------------------------------------------
@@ -93,15 +94,16 @@ module register_file #(
   reg [11:0] split_column_value;
   reg        split_enable_value;
   reg        split_side_value;
+  reg        clamp_value;
 
   // ---------------------------------------------------------------------------
   // Register words as read
   // ---------------------------------------------------------------------------
 
-  wire [31:0] control_word    = {25'd0, level_enable_value, 3'd0, control_enable_value};
+  wire [31:0] control_word    = {23'd0, clamp_value, 1'b0, level_enable_value, 3'd0, control_enable_value};
   wire [31:0] status_word     = {25'd0, status_error_code, 2'd0, status_frame_active, status_raster_error};
   wire [31:0] frame_size_word = {4'd0, frame_size_height, 4'd0, frame_size_width};
-  wire [31:0] capability_word = {23'd0, 1'b1, 4'd0, LEVEL_COUNT};
+  wire [31:0] capability_word = {22'd0, 1'b1, 1'b1, 4'd0, LEVEL_COUNT};
   wire [31:0] split_word      = {14'd0, split_side_value, split_enable_value, 4'd0, split_column_value};
 
   wire [31:0] level0_strength_word  = {19'd0, level0_strength_c_value, 3'd0, level0_strength_y_value};
@@ -177,12 +179,14 @@ module register_file #(
       split_column_value          <= 12'd0;
       split_enable_value          <= 1'b0;
       split_side_value            <= 1'b0;
+      clamp_value                 <= 1'b0;
     end else begin
       status_clear <= write_enable && write_word == STATUS_WORD && write_strobe[0] && write_data[0];
 
       if (write_enable && write_word == CONTROL_WORD) begin
         control_enable_value <= control_merged[0];
         level_enable_value   <= control_merged[6:4];
+        clamp_value          <= control_merged[8];
       end
 
       if (write_enable && write_word == SPLIT_WORD) begin
@@ -257,6 +261,7 @@ module register_file #(
     level2_curve          <= level2_curve_value;
     split_enable          <= split_enable_value;
     split_side            <= split_side_value;
+    clamp                 <= clamp_value;
   end
 
   // The split compares against the line-time column counter, so the copy
