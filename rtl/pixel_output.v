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
    output wire [11:0] pix_out_y,
    output wire [11:0] pix_out_c,
    output wire        pix_out_de,
    output wire        pix_out_line_start,
    output wire        pix_out_frame_start
);

  assign pix_out_y           = 12'd0;
  assign pix_out_c           = 12'd0;
  assign pix_out_de          = 1'b0;
  assign pix_out_line_start  = 1'b0;
  assign pix_out_frame_start = 1'b0;

endmodule
