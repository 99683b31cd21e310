// ---------------------------------------------------------------------------
// coarse_smooth.v  Binomial smoothing of a coarse level
// ---------------------------------------------------------------------------

module coarse_smooth #(
    parameter integer VERTICAL = 1
) (
    input  wire        clock,
    input  wire        in_first,
    input  wire [11:0] in_width,
    input  wire [23:0] in_above,
    input  wire [23:0] in_center,
    input  wire [23:0] in_below,
    output reg  [23:0] out_sample
);

  localparam integer SUM_WIDTH = VERTICAL != 0 ? 14 : 12;
  localparam integer SHIFT = VERTICAL != 0 ? 4 : 2;
  localparam [SUM_WIDTH+1:0] ROUND = 1 << (SHIFT - 1);

  // ---------------------------------------------------------------------------
  // Vertical pass
  // ---------------------------------------------------------------------------

  wire [SUM_WIDTH-1:0] column_y;
  wire [SUM_WIDTH-1:0] column_c;
  wire                 column_first;

  generate
    if (VERTICAL != 0) begin : g_vertical
      reg [13:0] sum_y;
      reg [13:0] sum_c;
      reg        first_delay;

      always @(posedge clock) begin
        first_delay <= in_first;
        sum_y       <= {2'b00, in_above[11:0]} + {1'b0, in_center[11:0], 1'b0} + {2'b00, in_below[11:0]};
        sum_c       <= {2'b00, in_above[23:12]} + {1'b0, in_center[23:12], 1'b0} + {2'b00, in_below[23:12]};
      end

      assign column_y     = sum_y;
      assign column_c     = sum_c;
      assign column_first = first_delay;
    end else begin : g_horizontal
      // The O1 smoothing is horizontal only
      wire unused_rows = ^{in_above, in_below};
      assign column_y     = in_center[11:0];
      assign column_c     = in_center[23:12];
      assign column_first = in_first;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Horizontal pass over three plane neighbours
  // ---------------------------------------------------------------------------

  // Some positions only pass samples on
  /* verilator lint_off UNUSEDSIGNAL */
  wire [4*SUM_WIDTH-1:0] window_y;
  wire [5*SUM_WIDTH-1:0] window_c;
  /* verilator lint_on UNUSEDSIGNAL */

  level_window #(
      .WIDTH  (SUM_WIDTH),
      .DEPTH_Y(4),
      .DEPTH_C(5)
  ) u_window (
      .clock   (clock),
      .in_first(column_first),
      .in_width(in_width),
      .in_y    (column_y),
      .in_c    (column_c),
      .out_y   (window_y),
      .out_c   (window_c)
  );

  // Centre column m: Y at positions 1 to 3, C at 0, 2 and 4
  wire [SUM_WIDTH-1:0] right_y = window_y[1*SUM_WIDTH+:SUM_WIDTH];
  wire [SUM_WIDTH-1:0] middle_y = window_y[2*SUM_WIDTH+:SUM_WIDTH];
  wire [SUM_WIDTH-1:0] left_y = window_y[3*SUM_WIDTH+:SUM_WIDTH];
  wire [SUM_WIDTH-1:0] right_c = window_c[0*SUM_WIDTH+:SUM_WIDTH];
  wire [SUM_WIDTH-1:0] middle_c = window_c[2*SUM_WIDTH+:SUM_WIDTH];
  wire [SUM_WIDTH-1:0] left_c = window_c[4*SUM_WIDTH+:SUM_WIDTH];

  // The bits below the rounding point are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  wire [SUM_WIDTH+1:0] total_y = {2'b00, left_y} + {1'b0, middle_y, 1'b0} + {2'b00, right_y} + ROUND;
  wire [SUM_WIDTH+1:0] total_c = {2'b00, left_c} + {1'b0, middle_c, 1'b0} + {2'b00, right_c} + ROUND;
  /* verilator lint_on UNUSEDSIGNAL */

  // Column m leaves 5 samples (3 x 3) or 4 samples (horizontal) after it enters
  always @(posedge clock) begin
    out_sample <= {total_c[SUM_WIDTH+1:SHIFT], total_y[SUM_WIDTH+1:SHIFT]};
  end

endmodule
