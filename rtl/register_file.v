// ---------------------------------------------------------------------------
// register_file.v  Control, status and per-level registers
// ---------------------------------------------------------------------------

module register_file #(
    parameter integer PYRAMID_LEVELS = 3
) (
    input  wire        reg_clock,
    input  wire        reset,
    input  wire        write_enable,
    input  wire [11:0] write_address,
    input  wire [31:0] write_data,
    input  wire  [3:0] write_strobe,
    input  wire [11:0] read_address,
    output wire [31:0] read_data,
    input  wire        status_raster_error,
    input  wire        status_frame_active,
    input  wire  [2:0] status_error_code,
    input  wire [11:0] frame_size_width,
    input  wire [11:0] frame_size_height,
    output wire        status_clear,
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

  assign read_data              = 0;
  assign status_clear           = 0;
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
