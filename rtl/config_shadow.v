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
    output reg         control_enable,
    output reg   [2:0] level_enable,
    output reg   [4:0] level0_strength_y,
    output reg   [4:0] level0_strength_c,
    output reg  [11:0] level0_step_threshold,
    output reg  [15:0] level0_edge_threshold,
    output reg  [31:0] level0_curve,
    output reg   [4:0] level1_strength_y,
    output reg   [4:0] level1_strength_c,
    output reg  [11:0] level1_step_threshold,
    output reg  [15:0] level1_edge_threshold,
    output reg  [31:0] level1_curve,
    output reg   [4:0] level2_strength_y,
    output reg   [4:0] level2_strength_c,
    output reg  [11:0] level2_step_threshold,
    output reg  [15:0] level2_edge_threshold,
    output reg  [31:0] level2_curve
);

  // The staging copy holds the registers as they were before the edge that
  // sampled the accepted frame start, and the shadow takes it one clock later
  // on frame_start_accepted.  A write landing on the sampling edge is thus
  // left for the next frame, without a wide fan-out from the input pins.
  // Neither copy is reset, so that a core reset leaves the shadow alone.
  reg        staged_control_enable;
  reg  [2:0] staged_level_enable;
  reg  [4:0] staged_level0_strength_y;
  reg  [4:0] staged_level0_strength_c;
  reg [11:0] staged_level0_step_threshold;
  reg [15:0] staged_level0_edge_threshold;
  reg [31:0] staged_level0_curve;
  reg  [4:0] staged_level1_strength_y;
  reg  [4:0] staged_level1_strength_c;
  reg [11:0] staged_level1_step_threshold;
  reg [15:0] staged_level1_edge_threshold;
  reg [31:0] staged_level1_curve;
  reg  [4:0] staged_level2_strength_y;
  reg  [4:0] staged_level2_strength_c;
  reg [11:0] staged_level2_step_threshold;
  reg [15:0] staged_level2_edge_threshold;
  reg [31:0] staged_level2_curve;

  always @(posedge clock) begin
    staged_control_enable        <= register_control_enable;
    staged_level_enable          <= register_level_enable;
    staged_level0_strength_y     <= register_level0_strength_y;
    staged_level0_strength_c     <= register_level0_strength_c;
    staged_level0_step_threshold <= register_level0_step_threshold;
    staged_level0_edge_threshold <= register_level0_edge_threshold;
    staged_level0_curve          <= register_level0_curve;
    staged_level1_strength_y     <= register_level1_strength_y;
    staged_level1_strength_c     <= register_level1_strength_c;
    staged_level1_step_threshold <= register_level1_step_threshold;
    staged_level1_edge_threshold <= register_level1_edge_threshold;
    staged_level1_curve          <= register_level1_curve;
    staged_level2_strength_y     <= register_level2_strength_y;
    staged_level2_strength_c     <= register_level2_strength_c;
    staged_level2_step_threshold <= register_level2_step_threshold;
    staged_level2_edge_threshold <= register_level2_edge_threshold;
    staged_level2_curve          <= register_level2_curve;
  end

  always @(posedge clock) begin
    if (frame_start_accepted) begin
      control_enable        <= staged_control_enable;
      level_enable          <= staged_level_enable;
      level0_strength_y     <= staged_level0_strength_y;
      level0_strength_c     <= staged_level0_strength_c;
      level0_step_threshold <= staged_level0_step_threshold;
      level0_edge_threshold <= staged_level0_edge_threshold;
      level0_curve          <= staged_level0_curve;
      level1_strength_y     <= staged_level1_strength_y;
      level1_strength_c     <= staged_level1_strength_c;
      level1_step_threshold <= staged_level1_step_threshold;
      level1_edge_threshold <= staged_level1_edge_threshold;
      level1_curve          <= staged_level1_curve;
      level2_strength_y     <= staged_level2_strength_y;
      level2_strength_c     <= staged_level2_strength_c;
      level2_step_threshold <= staged_level2_step_threshold;
      level2_edge_threshold <= staged_level2_edge_threshold;
      level2_curve          <= staged_level2_curve;
    end
  end

endmodule
