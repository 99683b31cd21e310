// ---------------------------------------------------------------------------
// config_shadow.v  Frame-start copy of the configuration registers
// ---------------------------------------------------------------------------

module config_shadow (
    input  wire        clock,
    input  wire        frame_start_accepted,
    input  wire        register_control_enable,
    input  wire  [2:0] register_level_enable,
    input  wire  [4:0] register_level0_strength_y,
    input  wire  [4:0] register_level0_strength_c,
    input  wire [11:0] register_level0_step_threshold,
    input  wire [15:0] register_level0_edge_threshold,
    input  wire [31:0] register_level0_curve,
    input  wire  [4:0] register_level1_strength_y,
    input  wire  [4:0] register_level1_strength_c,
    input  wire [11:0] register_level1_step_threshold,
    input  wire [15:0] register_level1_edge_threshold,
    input  wire [31:0] register_level1_curve,
    input  wire  [4:0] register_level2_strength_y,
    input  wire  [4:0] register_level2_strength_c,
    input  wire [11:0] register_level2_step_threshold,
    input  wire [15:0] register_level2_edge_threshold,
    input  wire [31:0] register_level2_curve,
    output wire        control_enable,
    output wire  [2:0] level_enable,
    output wire  [4:0] level0_strength_y,
    output wire  [4:0] level0_strength_c,
    output wire [11:0] level0_step_threshold,
    output wire [15:0] level0_edge_threshold,
    output wire [31:0] level0_curve,
    output wire  [4:0] level1_strength_y,
    output wire  [4:0] level1_strength_c,
    output wire [11:0] level1_step_threshold,
    output wire [15:0] level1_edge_threshold,
    output wire [31:0] level1_curve,
    output wire  [4:0] level2_strength_y,
    output wire  [4:0] level2_strength_c,
    output wire [11:0] level2_step_threshold,
    output wire [15:0] level2_edge_threshold,
    output wire [31:0] level2_curve
);

  assign control_enable         = 0;
  assign level_enable           = 0;
  assign level0_strength_y      = 0;
  assign level0_strength_c      = 0;
  assign level0_step_threshold  = 0;
  assign level0_edge_threshold  = 0;
  assign level0_curve           = 0;
  assign level1_strength_y      = 0;
  assign level1_strength_c      = 0;
  assign level1_step_threshold  = 0;
  assign level1_edge_threshold  = 0;
  assign level1_curve           = 0;
  assign level2_strength_y      = 0;
  assign level2_strength_c      = 0;
  assign level2_step_threshold  = 0;
  assign level2_edge_threshold  = 0;
  assign level2_curve           = 0;

endmodule
