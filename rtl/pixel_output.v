// ---------------------------------------------------------------------------
// pixel_output.v  Output register of pixels and flags
// ---------------------------------------------------------------------------

module pixel_output (
    input  wire        clock,
    input  wire        out_de,
    input  wire        out_line_start,
    input  wire        out_frame_start,
    input  wire [11:0] blend_y,
    input  wire [11:0] blend_c,
    output reg  [11:0] pix_out_y,
    output reg  [11:0] pix_out_c,
    output reg         pix_out_de,
    output reg         pix_out_line_start,
    output reg         pix_out_frame_start
);

  // No reset: the flags follow raster_timing, which is reset, and the data
  // loads zero whenever de is low.
  always @(posedge clock) begin
    pix_out_de          <= out_de;
    pix_out_line_start  <= out_line_start;
    pix_out_frame_start <= out_frame_start;
    pix_out_y           <= out_de ? blend_y : 12'd0;
    pix_out_c           <= out_de ? blend_c : 12'd0;
  end

endmodule
