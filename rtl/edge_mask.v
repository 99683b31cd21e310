// ---------------------------------------------------------------------------
// edge_mask.v  Sobel gradient magnitude against the edge threshold
// ---------------------------------------------------------------------------

module edge_mask (
    input  wire        clock,
    input  wire        in_first,
    input  wire [11:0] in_width,
    input  wire [23:0] in_above,
    input  wire [23:0] in_center,
    input  wire [23:0] in_below,
    input  wire [15:0] edge_threshold,
    output reg         out_edge_y,
    output reg         out_edge_c
);

  // ---------------------------------------------------------------------------
  // Vertical smoothing and difference per column
  // ---------------------------------------------------------------------------

  reg [13:0] smooth_y;
  reg [13:0] smooth_c;
  reg [12:0] rise_y;
  reg [12:0] rise_c;
  reg        first_delay;

  always @(posedge clock) begin
    first_delay <= in_first;
    smooth_y    <= {2'b00, in_above[11:0]} + {1'b0, in_center[11:0], 1'b0} + {2'b00, in_below[11:0]};
    smooth_c    <= {2'b00, in_above[23:12]} + {1'b0, in_center[23:12], 1'b0} + {2'b00, in_below[23:12]};
    rise_y      <= {1'b0, in_below[11:0]} - {1'b0, in_above[11:0]};
    rise_c      <= {1'b0, in_below[23:12]} - {1'b0, in_above[23:12]};
  end

  // ---------------------------------------------------------------------------
  // Window of three plane neighbours
  // ---------------------------------------------------------------------------

  // Some positions only pass samples on
  /* verilator lint_off UNUSEDSIGNAL */
  wire [107:0] window_y;
  wire [134:0] window_c;
  /* verilator lint_on UNUSEDSIGNAL */

  level_window #(
      .WIDTH  (27),
      .DEPTH_Y(4),
      .DEPTH_C(5)
  ) u_window (
      .clock   (clock),
      .in_first(first_delay),
      .in_width(in_width),
      .in_y    ({rise_y, smooth_y}),
      .in_c    ({rise_c, smooth_c}),
      .out_y   (window_y),
      .out_c   (window_c)
  );

  // Centre column m: Y at positions 1 to 3, C at 0, 2 and 4
  wire [13:0] right_smooth_y = window_y[27+:14];
  wire [13:0] left_smooth_y = window_y[81+:14];
  wire [12:0] right_rise_y = window_y[41+:13];
  wire [12:0] middle_rise_y = window_y[68+:13];
  wire [12:0] left_rise_y = window_y[95+:13];
  wire [13:0] right_smooth_c = window_c[0+:14];
  wire [13:0] left_smooth_c = window_c[108+:14];
  wire [12:0] right_rise_c = window_c[14+:13];
  wire [12:0] middle_rise_c = window_c[68+:13];
  wire [12:0] left_rise_c = window_c[122+:13];

  // ---------------------------------------------------------------------------
  // Gradients
  // ---------------------------------------------------------------------------

  reg [14:0] gradient_x_y;
  reg [14:0] gradient_x_c;
  reg [14:0] gradient_y_y;
  reg [14:0] gradient_y_c;

  function automatic [14:0] weighted_sum;
    input [12:0] left;
    input [12:0] middle;
    input [12:0] right;
    begin
      weighted_sum = {{2{left[12]}}, left} + {middle[12], middle, 1'b0} + {{2{right[12]}}, right};
    end
  endfunction

  always @(posedge clock) begin
    gradient_x_y <= {1'b0, right_smooth_y} - {1'b0, left_smooth_y};
    gradient_x_c <= {1'b0, right_smooth_c} - {1'b0, left_smooth_c};
    gradient_y_y <= weighted_sum(left_rise_y, middle_rise_y, right_rise_y);
    gradient_y_c <= weighted_sum(left_rise_c, middle_rise_c, right_rise_c);
  end

  // ---------------------------------------------------------------------------
  // Magnitude and threshold
  // ---------------------------------------------------------------------------

  // |a| + |b| as (a ^ sa) + (b ^ sb) + sa + sb, one carry-save sum
  function automatic [15:0] magnitude;
    input [14:0] first_gradient;
    input [14:0] second_gradient;
    reg [14:0] first_flipped;
    reg [14:0] second_flipped;
    begin
      first_flipped  = first_gradient ^ {15{first_gradient[14]}};
      second_flipped = second_gradient ^ {15{second_gradient[14]}};
      magnitude      = {1'b0, first_flipped} + {1'b0, second_flipped}
                     + {15'd0, first_gradient[14]} + {15'd0, second_gradient[14]};
    end
  endfunction

  reg [15:0] magnitude_y;
  reg [15:0] magnitude_c;

  // The mask of column m leaves 7 samples after column m enters
  always @(posedge clock) begin
    magnitude_y <= magnitude(gradient_x_y, gradient_y_y);
    magnitude_c <= magnitude(gradient_x_c, gradient_y_c);
    out_edge_y  <= magnitude_y > edge_threshold;
    out_edge_c  <= magnitude_c > edge_threshold;
  end

endmodule
