// ---------------------------------------------------------------------------
// pyramid_reduce.v  Binomial 5 x 5 low-pass with 2:1 decimation
// ---------------------------------------------------------------------------

module pyramid_reduce #(
    parameter integer IN_WIDTH = 10
) (
    input  wire                  clock,
    input  wire                  in_first,
    input  wire [          11:0] in_width,
    input  wire [2*IN_WIDTH-1:0] in_row0,
    input  wire [2*IN_WIDTH-1:0] in_row1,
    input  wire [2*IN_WIDTH-1:0] in_row2,
    input  wire [2*IN_WIDTH-1:0] in_row3,
    input  wire [2*IN_WIDTH-1:0] in_row4,
    output reg  [          23:0] out_sample
);

  localparam integer SUM_WIDTH  = IN_WIDTH + 4;
  localparam integer FULL_WIDTH = IN_WIDTH + 8;
  localparam integer SHIFT      = IN_WIDTH - 4;
  localparam [FULL_WIDTH-1:0] ROUND = 1 << (SHIFT - 1);

  // ---------------------------------------------------------------------------
  // Vertical pass, one fine column a clock
  // ---------------------------------------------------------------------------

  reg [IN_WIDTH:0]    outer_y;
  reg [IN_WIDTH:0]    outer_c;
  reg [IN_WIDTH:0]    inner_y;
  reg [IN_WIDTH:0]    inner_c;
  reg [IN_WIDTH+2:0]  center_y;
  reg [IN_WIDTH+2:0]  center_c;
  reg [SUM_WIDTH-1:0] vertical_y;
  reg [SUM_WIDTH-1:0] vertical_c;

  wire [IN_WIDTH-1:0] row0_y = in_row0[IN_WIDTH-1:0];
  wire [IN_WIDTH-1:0] row1_y = in_row1[IN_WIDTH-1:0];
  wire [IN_WIDTH-1:0] row2_y = in_row2[IN_WIDTH-1:0];
  wire [IN_WIDTH-1:0] row3_y = in_row3[IN_WIDTH-1:0];
  wire [IN_WIDTH-1:0] row4_y = in_row4[IN_WIDTH-1:0];
  wire [IN_WIDTH-1:0] row0_c = in_row0[2*IN_WIDTH-1:IN_WIDTH];
  wire [IN_WIDTH-1:0] row1_c = in_row1[2*IN_WIDTH-1:IN_WIDTH];
  wire [IN_WIDTH-1:0] row2_c = in_row2[2*IN_WIDTH-1:IN_WIDTH];
  wire [IN_WIDTH-1:0] row3_c = in_row3[2*IN_WIDTH-1:IN_WIDTH];
  wire [IN_WIDTH-1:0] row4_c = in_row4[2*IN_WIDTH-1:IN_WIDTH];

  always @(posedge clock) begin
    outer_y    <= {1'b0, row0_y} + {1'b0, row4_y};
    outer_c    <= {1'b0, row0_c} + {1'b0, row4_c};
    inner_y    <= {1'b0, row1_y} + {1'b0, row3_y};
    inner_c    <= {1'b0, row1_c} + {1'b0, row3_c};
    center_y   <= {1'b0, row2_y, 2'b00} + {2'b00, row2_y, 1'b0};
    center_c   <= {1'b0, row2_c, 2'b00} + {2'b00, row2_c, 1'b0};
    vertical_y <= {3'b000, outer_y} + {1'b0, inner_y, 2'b00} + {1'b0, center_y};
    vertical_c <= {3'b000, outer_c} + {1'b0, inner_c, 2'b00} + {1'b0, center_c};
  end

  // ---------------------------------------------------------------------------
  // Horizontal window of vertical sums
  // ---------------------------------------------------------------------------

  reg  [1:0] first_delay;
  reg  [1:0] phase;
  reg  [4:0] start_delay;

  always @(posedge clock) begin
    first_delay <= {first_delay[0], in_first};
    start_delay <= {start_delay[3:0], first_delay[1]};
  end

  wire [ 7*SUM_WIDTH-1:0] window_y;
  wire [10*SUM_WIDTH-1:0] window_c;

  level_window #(
      .WIDTH  (SUM_WIDTH),
      .DEPTH_Y(7),
      .DEPTH_C(10)
  ) u_window (
      .clock   (clock),
      .in_first(first_delay[1]),
      .in_width(in_width),
      .in_y    (vertical_y),
      .in_c    (vertical_c),
      .out_y   (window_y),
      .out_c   (window_c)
  );

  // Coarse column i is formed when fine column 2i + 4 sits at position 0.
  // phase[0] low marks those clocks and phase[1] gives the parity of i.
  always @(posedge clock) begin
    if (start_delay[4]) begin
      phase <= 2'd1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  function automatic [SUM_WIDTH-1:0] tap_y;
    input [7*SUM_WIDTH-1:0] window;
    input integer position;
    begin
      tap_y = window[position*SUM_WIDTH+:SUM_WIDTH];
    end
  endfunction

  function automatic [SUM_WIDTH-1:0] tap_c;
    input [10*SUM_WIDTH-1:0] window;
    input integer position;
    begin
      tap_c = window[position*SUM_WIDTH+:SUM_WIDTH];
    end
  endfunction

  // Y is centred on fine column 2i, Cb on 2i and Cr on 2i - 1
  wire                 chroma_red = phase[1] & ~start_delay[4];
  wire [SUM_WIDTH-1:0] tap_y0 = tap_y(window_y, 2);
  wire [SUM_WIDTH-1:0] tap_y1 = tap_y(window_y, 3);
  wire [SUM_WIDTH-1:0] tap_y2 = tap_y(window_y, 4);
  wire [SUM_WIDTH-1:0] tap_y3 = tap_y(window_y, 5);
  wire [SUM_WIDTH-1:0] tap_y4 = tap_y(window_y, 6);
  wire [SUM_WIDTH-1:0] tap_c0 = chroma_red ? tap_c(window_c, 1) : tap_c(window_c, 0);
  wire [SUM_WIDTH-1:0] tap_c1 = chroma_red ? tap_c(window_c, 3) : tap_c(window_c, 2);
  wire [SUM_WIDTH-1:0] tap_c2 = chroma_red ? tap_c(window_c, 5) : tap_c(window_c, 4);
  wire [SUM_WIDTH-1:0] tap_c3 = chroma_red ? tap_c(window_c, 7) : tap_c(window_c, 6);
  wire [SUM_WIDTH-1:0] tap_c4 = chroma_red ? tap_c(window_c, 9) : tap_c(window_c, 8);

  // ---------------------------------------------------------------------------
  // Horizontal pass and rounding
  // ---------------------------------------------------------------------------

  reg [SUM_WIDTH:0]    horizontal_outer_y;
  reg [SUM_WIDTH:0]    horizontal_outer_c;
  reg [SUM_WIDTH:0]    horizontal_inner_y;
  reg [SUM_WIDTH:0]    horizontal_inner_c;
  reg [SUM_WIDTH+2:0]  horizontal_center_y;
  reg [SUM_WIDTH+2:0]  horizontal_center_c;
  reg                  sample_ready;

  always @(posedge clock) begin
    horizontal_outer_y  <= {1'b0, tap_y0} + {1'b0, tap_y4};
    horizontal_outer_c  <= {1'b0, tap_c0} + {1'b0, tap_c4};
    horizontal_inner_y  <= {1'b0, tap_y1} + {1'b0, tap_y3};
    horizontal_inner_c  <= {1'b0, tap_c1} + {1'b0, tap_c3};
    horizontal_center_y <= {1'b0, tap_y2, 2'b00} + {2'b00, tap_y2, 1'b0};
    horizontal_center_c <= {1'b0, tap_c2, 2'b00} + {2'b00, tap_c2, 1'b0};
    sample_ready        <= start_delay[4] | ~phase[0];
  end

  // The bits below the rounding point are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  wire [FULL_WIDTH-1:0] total_y = {3'b000, horizontal_outer_y} + {1'b0, horizontal_inner_y, 2'b00}
                                + {1'b0, horizontal_center_y} + ROUND;
  wire [FULL_WIDTH-1:0] total_c = {3'b000, horizontal_outer_c} + {1'b0, horizontal_inner_c, 2'b00}
                                + {1'b0, horizontal_center_c} + ROUND;
  /* verilator lint_on UNUSEDSIGNAL */

  // Coarse column i leaves 9 + 2i fine samples after fine column 0 enters
  // Each coarse sample is held for two fine clocks
  always @(posedge clock) begin
    if (sample_ready) begin
      out_sample <= {total_c[FULL_WIDTH-1:SHIFT], total_y[FULL_WIDTH-1:SHIFT]};
    end
  end

endmodule
