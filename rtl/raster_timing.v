// ---------------------------------------------------------------------------
// raster_timing.v  Line time plan, output flags and raster status
// ---------------------------------------------------------------------------

module raster_timing #(
    parameter integer HORIZONTAL_LATENCY = 200
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        status_clear,
    input  wire        next_frame_start,
    input  wire        next_line_tick,
    input  wire        next_row_present,
    input  wire        next_frame_end,
    input  wire        next_frame_idle,
    input  wire        raster_abort,
    input  wire        raster_error,
    input  wire  [2:0] raster_error_code,
    input  wire [11:0] measured_width,
    input  wire  [8:0] measured_words,
    input  wire [12:0] column,
    output wire        line_tick,
    output wire [11:0] frame_width,
    output wire  [8:0] frame_words,
    output wire        l0_write_enable,
    output wire [11:0] l0_write_row,
    output wire        l0_reduce_enable,
    output wire [11:0] l0_reduce_row0,
    output wire [11:0] l0_reduce_row1,
    output wire [11:0] l0_reduce_row2,
    output wire [11:0] l0_reduce_row3,
    output wire        l0_reduce_live_absent,
    output wire        l0_output_enable,
    output wire [11:0] l0_output_row0,
    output wire [11:0] l0_output_row1,
    output wire [11:0] l0_output_row2,
    output wire        l0_output_row_odd,
    output wire        l1_g1_write_enable,
    output wire [10:0] l1_g1_write_row,
    output wire        l1_reduce_enable,
    output wire [10:0] l1_reduce_row0,
    output wire [10:0] l1_reduce_row1,
    output wire [10:0] l1_reduce_row2,
    output wire [10:0] l1_reduce_row3,
    output wire        l1_reduce_live_absent,
    output wire        l1_o1_enable,
    output wire [10:0] l1_o1_row0,
    output wire [10:0] l1_o1_row1,
    output wire [10:0] l1_o1_row2,
    output wire        l1_o1_row_odd,
    output wire        l1_o2_live_absent,
    output wire        l1_s1_read_enable,
    output wire        l1_s1_live_absent,
    output wire        l2_g2_write_enable,
    output wire  [9:0] l2_g2_write_row,
    output wire        l2_o2_enable,
    output wire  [9:0] l2_o2_row0,
    output wire  [9:0] l2_o2_row1,
    output wire        l2_o2_live_absent,
    output wire        l2_o2_read_enable,
    output wire        out_de,
    output wire        out_line_start,
    output wire        out_frame_start,
    output wire        frame_start_accepted,
    output wire        status_raster_error,
    output wire        status_frame_active,
    output wire  [2:0] status_error_code,
    output wire [11:0] frame_size_width,
    output wire [11:0] frame_size_height
);

  assign line_tick              = 1'b0;
  assign frame_width            = 0;
  assign frame_words            = 0;
  assign l0_write_enable        = 1'b0;
  assign l0_write_row           = 0;
  assign l0_reduce_enable       = 1'b0;
  assign l0_reduce_row0         = 0;
  assign l0_reduce_row1         = 0;
  assign l0_reduce_row2         = 0;
  assign l0_reduce_row3         = 0;
  assign l0_reduce_live_absent  = 1'b0;
  assign l0_output_enable       = 1'b0;
  assign l0_output_row0         = 0;
  assign l0_output_row1         = 0;
  assign l0_output_row2         = 0;
  assign l0_output_row_odd      = 1'b0;
  assign l1_g1_write_enable     = 1'b0;
  assign l1_g1_write_row        = 0;
  assign l1_reduce_enable       = 1'b0;
  assign l1_reduce_row0         = 0;
  assign l1_reduce_row1         = 0;
  assign l1_reduce_row2         = 0;
  assign l1_reduce_row3         = 0;
  assign l1_reduce_live_absent  = 1'b0;
  assign l1_o1_enable           = 1'b0;
  assign l1_o1_row0             = 0;
  assign l1_o1_row1             = 0;
  assign l1_o1_row2             = 0;
  assign l1_o1_row_odd          = 1'b0;
  assign l1_o2_live_absent      = 1'b0;
  assign l1_s1_read_enable      = 1'b0;
  assign l1_s1_live_absent      = 1'b0;
  assign l2_g2_write_enable     = 1'b0;
  assign l2_g2_write_row        = 0;
  assign l2_o2_enable           = 1'b0;
  assign l2_o2_row0             = 0;
  assign l2_o2_row1             = 0;
  assign l2_o2_live_absent      = 1'b0;
  assign l2_o2_read_enable      = 1'b0;
  assign out_de                 = 1'b0;
  assign out_line_start         = 1'b0;
  assign out_frame_start        = 1'b0;
  assign frame_start_accepted   = 1'b0;
  assign status_raster_error    = 1'b0;
  assign status_frame_active    = 1'b0;
  assign status_error_code      = 0;
  assign frame_size_width       = 0;
  assign frame_size_height      = 0;

endmodule
