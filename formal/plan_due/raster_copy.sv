// ----------------------------------------------------------------------------
// raster_copy.sv  Raster timing, original or mutant, outputs as one bus
// ----------------------------------------------------------------------------

module raster_copy #(
    parameter integer MUTANT         = 0,
    parameter integer PYRAMID_LEVELS = 3
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         status_clear,
    input  wire         next_frame_start,
    input  wire         next_line_tick,
    input  wire         next_row_present,
    input  wire         next_frame_end,
    input  wire         next_frame_idle,
    input  wire         raster_abort,
    input  wire         raster_error,
    input  wire [  2:0] raster_error_code,
    input  wire [ 11:0] measured_width,
    input  wire [  8:0] measured_words,
    input  wire [ 12:0] column,
    output wire [285:0] outputs
);

  wire        line_tick;
  wire [11:0] frame_width;
  wire [ 8:0] frame_words;
  wire        l0_write_enable;
  wire [11:0] l0_write_row;
  wire        l0_reduce_enable;
  wire [11:0] l0_reduce_row0, l0_reduce_row1, l0_reduce_row2, l0_reduce_row3;
  wire        l0_reduce_live_absent;
  wire        l0_output_enable;
  wire [11:0] l0_output_row0, l0_output_row1, l0_output_row2;
  wire        l0_output_row_odd;
  wire        l1_g1_write_enable;
  wire [10:0] l1_g1_write_row;
  wire        l1_reduce_enable;
  wire [10:0] l1_reduce_row0, l1_reduce_row1, l1_reduce_row2, l1_reduce_row3;
  wire        l1_reduce_live_absent;
  wire        l1_o1_enable;
  wire [10:0] l1_o1_row0, l1_o1_row1, l1_o1_row2;
  wire        l1_o1_row_odd;
  wire        l1_o2_live_absent;
  wire        l1_s1_read_enable;
  wire        l1_s1_live_absent;
  wire        l2_g2_write_enable;
  wire [ 9:0] l2_g2_write_row;
  wire        l2_o2_enable;
  wire [ 9:0] l2_o2_row0, l2_o2_row1;
  wire        l2_o2_live_absent;
  wire        l2_o2_read_enable;
  wire        out_de, out_line_start, out_frame_start;
  wire        frame_start_accepted;
  wire        status_raster_error, status_frame_active;
  wire [ 2:0] status_error_code;
  wire [11:0] frame_size_width, frame_size_height;

  assign outputs = {
      line_tick, frame_width, frame_words,
      l0_write_enable, l0_write_row,
      l0_reduce_enable, l0_reduce_row0, l0_reduce_row1, l0_reduce_row2, l0_reduce_row3,
      l0_reduce_live_absent,
      l0_output_enable, l0_output_row0, l0_output_row1, l0_output_row2, l0_output_row_odd,
      l1_g1_write_enable, l1_g1_write_row,
      l1_reduce_enable, l1_reduce_row0, l1_reduce_row1, l1_reduce_row2, l1_reduce_row3,
      l1_reduce_live_absent,
      l1_o1_enable, l1_o1_row0, l1_o1_row1, l1_o1_row2, l1_o1_row_odd,
      l1_o2_live_absent, l1_s1_read_enable, l1_s1_live_absent,
      l2_g2_write_enable, l2_g2_write_row,
      l2_o2_enable, l2_o2_row0, l2_o2_row1, l2_o2_live_absent, l2_o2_read_enable,
      out_de, out_line_start, out_frame_start, frame_start_accepted,
      status_raster_error, status_frame_active, status_error_code,
      frame_size_width, frame_size_height
  };

  // Horizontal latency of the top
  generate
    if (MUTANT != 0) begin : g_copy
      raster_timing_mutant #(.HORIZONTAL_LATENCY(144), .PYRAMID_LEVELS(PYRAMID_LEVELS)) u_timing (.*);
    end else begin : g_copy
      raster_timing #(.HORIZONTAL_LATENCY(144), .PYRAMID_LEVELS(PYRAMID_LEVELS)) u_timing (.*);
    end
  endgenerate

  // Internal registers, for the induction
  wire [252:0] state = {
      g_copy.u_timing.line_time,
      g_copy.u_timing.height,
      g_copy.u_timing.abort_seen,
      g_copy.u_timing.timed,
      g_copy.u_timing.previous_column,
      g_copy.u_timing.due_column,
      g_copy.u_timing.plan_due,
      g_copy.u_timing.last_pixel,
      g_copy.u_timing.plan_line,
      g_copy.u_timing.last0,
      g_copy.u_timing.rows1,
      g_copy.u_timing.rows2,
      g_copy.u_timing.reduce0_base,
      g_copy.u_timing.output_base,
      g_copy.u_timing.g1_base,
      g_copy.u_timing.o1_base,
      g_copy.u_timing.o2_base,
      g_copy.u_timing.g1_row,
      g_copy.u_timing.g2_row,
      g_copy.u_timing.last1,
      g_copy.u_timing.last2,
      g_copy.u_timing.plan_reduce0,
      g_copy.u_timing.plan_output,
      g_copy.u_timing.plan_reduce1,
      g_copy.u_timing.plan_o1,
      g_copy.u_timing.plan_o2,
      g_copy.u_timing.plan_output_odd,
      g_copy.u_timing.plan_o1_odd,
      g_copy.u_timing.plan_g1_absent,
      g_copy.u_timing.plan_o2_absent,
      g_copy.u_timing.plan_s1_absent,
      g_copy.u_timing.plan_g2_absent,
      g_copy.u_timing.out_left,
      g_copy.u_timing.output_column,
      g_copy.u_timing.clear_seen
  };

endmodule
