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

  // The copy is taken on the clk edge that ends the frame_start_accepted
  // pulse, the second edge after the one that sampled the frame start.  The
  // register file's outputs then still hold the contents from before that
  // sampling edge.  No reset, so that a core reset leaves the copy alone.
  always @(posedge clock) begin
    if (frame_start_accepted) begin
      control_enable        <= register_control_enable;
      level_enable          <= register_level_enable;
      level0_strength_y     <= register_level0_strength_y;
      level0_strength_c     <= register_level0_strength_c;
      level0_step_threshold <= register_level0_step_threshold;
      level0_edge_threshold <= register_level0_edge_threshold;
      level0_curve          <= register_level0_curve;
      level1_strength_y     <= register_level1_strength_y;
      level1_strength_c     <= register_level1_strength_c;
      level1_step_threshold <= register_level1_step_threshold;
      level1_edge_threshold <= register_level1_edge_threshold;
      level1_curve          <= register_level1_curve;
      level2_strength_y     <= register_level2_strength_y;
      level2_strength_c     <= register_level2_strength_c;
      level2_step_threshold <= register_level2_step_threshold;
      level2_edge_threshold <= register_level2_edge_threshold;
      level2_curve          <= register_level2_curve;
    end
  end

endmodule
