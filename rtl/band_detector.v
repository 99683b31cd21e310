// ---------------------------------------------------------------------------
// band_detector.v  Band score from small same-sign code steps
// ---------------------------------------------------------------------------

module band_detector (
    input  wire        clock,
    input  wire        in_first,
    input  wire [11:0] in_width,
    input  wire [23:0] in_above,
    input  wire [23:0] in_center,
    input  wire [23:0] in_below,
    input  wire [11:0] step_threshold,
    output reg  [ 2:0] out_score_y,
    output reg  [ 2:0] out_score_c
);

  // Step classes
  localparam [1:0] FLAT = 2'b00;
  localparam [1:0] RISE = 2'b01;
  localparam [1:0] FALL = 2'b10;
  localparam [1:0] LARGE = 2'b11;

  function automatic [1:0] classify;
    input [12:0] step;
    input [11:0] threshold;
    begin
      if (step == 13'd0) begin
        classify = FLAT;
      end else if (!step[12] && step[11:0] <= threshold) begin
        classify = RISE;
      end else if (step[12] && ~step[11:0] < threshold) begin
        classify = FALL;
      end else begin
        classify = LARGE;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sample window and vertical steps
  // ---------------------------------------------------------------------------

  // The middle C position only passes the older sample on
  wire [23:0] sample_y;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] sample_c;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [ 2:0] first_delay;

  level_window #(
      .WIDTH  (12),
      .DEPTH_Y(2),
      .DEPTH_C(3)
  ) u_samples (
      .clock   (clock),
      .in_first(in_first),
      .in_width(in_width),
      .in_y    (in_center[11:0]),
      .in_c    (in_center[23:12]),
      .out_y   (sample_y),
      .out_c   (sample_c)
  );

  reg [12:0] upper_step_y;
  reg [12:0] upper_step_c;
  reg [12:0] lower_step_y;
  reg [12:0] lower_step_c;

  always @(posedge clock) begin
    first_delay  <= {first_delay[1:0], in_first};
    upper_step_y <= {1'b0, in_center[11:0]} - {1'b0, in_above[11:0]};
    upper_step_c <= {1'b0, in_center[23:12]} - {1'b0, in_above[23:12]};
    lower_step_y <= {1'b0, in_below[11:0]} - {1'b0, in_center[11:0]};
    lower_step_c <= {1'b0, in_below[23:12]} - {1'b0, in_center[23:12]};
  end

  // ---------------------------------------------------------------------------
  // Horizontal steps and classes
  // ---------------------------------------------------------------------------

  // Plane neighbours: Y one position back, C two positions back
  reg [12:0] step_y;
  reg [12:0] step_c;
  reg [ 7:0] vertical_class;

  always @(posedge clock) begin
    step_y         <= {1'b0, sample_y[11:0]} - {1'b0, sample_y[23:12]};
    step_c         <= {1'b0, sample_c[11:0]} - {1'b0, sample_c[35:24]};
    vertical_class <= {classify(upper_step_c, step_threshold), classify(lower_step_c, step_threshold),
                       classify(upper_step_y, step_threshold), classify(lower_step_y, step_threshold)};
  end

  reg [1:0] class_y;
  reg [1:0] class_c;

  always @(posedge clock) begin
    class_y <= classify(step_y, step_threshold);
    class_c <= classify(step_c, step_threshold);
  end

  // Steps outside the plane are flat, which the window gives on its own:
  // the first class of a plane is flat and fills the older positions.
  // Positions 0 to 3 of Y and the odd positions of C only pass classes on
  /* verilator lint_off UNUSEDSIGNAL */
  wire [23:0] class_window_y;
  wire [29:0] class_window_c;
  /* verilator lint_on UNUSEDSIGNAL */

  level_window #(
      .WIDTH        (2),
      .DEPTH_Y      (12),
      .DEPTH_C      (15),
      .REPLICATE_END(0)
  ) u_classes (
      .clock   (clock),
      .in_first(first_delay[2]),
      .in_width(in_width),
      .in_y    (class_y),
      .in_c    (class_c),
      .out_y   (class_window_y),
      .out_c   (class_window_c)
  );

  // Vertical classes of the centre column
  wire [7:0] centre_class;

  stream_delay #(
      .WIDTH(8),
      .DEPTH(10)
  ) u_vertical_delay (
      .clock   (clock),
      .in_data (vertical_class),
      .out_data(centre_class)
  );

  // ---------------------------------------------------------------------------
  // Step counts
  // ---------------------------------------------------------------------------

  // Centre column m: Y steps at positions 4 to 11, C steps at 0 to 14 even
  wire [19:0] steps_y = {class_window_y[23:8], centre_class[3:0]};
  wire [19:0] steps_c = {class_window_c[29:28], class_window_c[25:24], class_window_c[21:20],
                         class_window_c[17:16], class_window_c[13:12], class_window_c[9:8],
                         class_window_c[5:4], class_window_c[1:0], centre_class[7:4]};

  function automatic [3:0] count_class;
    input [19:0] steps;
    input [1:0] kind;
    integer index;
    begin
      count_class = 4'd0;
      for (index = 0; index < 10; index = index + 1) begin
        count_class = count_class + {3'b000, steps[2*index+:2] == kind};
      end
    end
  endfunction

  reg [3:0] large_y;
  reg [3:0] large_c;
  reg [3:0] rise_y;
  reg [3:0] rise_c;
  reg [3:0] fall_y;
  reg [3:0] fall_c;

  always @(posedge clock) begin
    large_y <= count_class(steps_y, LARGE);
    large_c <= count_class(steps_c, LARGE);
    rise_y  <= count_class(steps_y, RISE);
    rise_c  <= count_class(steps_c, RISE);
    fall_y  <= count_class(steps_y, FALL);
    fall_c  <= count_class(steps_c, FALL);
  end

  // ---------------------------------------------------------------------------
  // Score
  // ---------------------------------------------------------------------------

  function automatic [2:0] score;
    input [3:0] large_count;
    input [3:0] rise_count;
    input [3:0] fall_count;
    reg [3:0] pairs;
    reg [4:0] penalty;
    begin
      pairs   = (rise_count < fall_count) ? rise_count : fall_count;
      penalty = (large_count > 4'd1) ? 5'd8 : {2'b00, large_count[0], 2'b00} + {pairs, 1'b0};
      score   = (penalty >= 5'd7) ? 3'd0 : 3'd7 - penalty[2:0];
    end
  endfunction

  // The score of column m leaves 14 samples after column m enters
  always @(posedge clock) begin
    out_score_y <= score(large_y, rise_y, fall_y);
    out_score_c <= score(large_c, rise_c, fall_c);
  end

endmodule
