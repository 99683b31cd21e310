// ---------------------------------------------------------------------------
// pixel_input.v  Input register, raster check and word packer
// ---------------------------------------------------------------------------

module pixel_input (
    input  wire         clock,
    input  wire         reset,
    input  wire         axi_reset_hold,
    input  wire [  9:0] pix_in_y,
    input  wire [  9:0] pix_in_c,
    input  wire         pix_in_de,
    input  wire         pix_in_line_start,
    input  wire         pix_in_frame_start,
    output wire         live_valid,
    output wire [  9:0] live_y,
    output wire [  9:0] live_c,
    output wire [239:0] packed_word,
    output wire         packed_valid,
    output wire [  8:0] packed_index,
    output wire [ 12:0] column,
    output wire         next_frame_start,
    output wire         next_line_tick,
    output wire         next_row_present,
    output wire         next_frame_end,
    output wire         next_frame_idle,
    output wire         raster_abort,
    output wire         raster_error,
    output wire [  2:0] raster_error_code,
    output wire [ 11:0] measured_width,
    output wire [  8:0] measured_words
);

  assign live_valid        = 1'b0;
  assign live_y            = 10'd0;
  assign live_c            = 10'd0;
  assign packed_word       = 240'd0;
  assign packed_valid      = 1'b0;
  assign packed_index      = 9'd0;
  assign column            = 13'd0;
  assign next_frame_start  = 1'b0;
  assign next_line_tick    = 1'b0;
  assign next_row_present  = 1'b0;
  assign next_frame_end    = 1'b0;
  assign next_frame_idle   = 1'b0;
  assign raster_abort      = 1'b0;
  assign raster_error      = 1'b0;
  assign raster_error_code = 3'd0;
  assign measured_width    = 12'd0;
  assign measured_words    = 9'd0;

endmodule
