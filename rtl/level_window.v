// ---------------------------------------------------------------------------
// level_window.v  Horizontal Y and C window with edge replication
// ---------------------------------------------------------------------------

module level_window #(
    parameter integer WIDTH         = 12,
    parameter integer DEPTH_Y       = 4,
    parameter integer DEPTH_C       = 5,
    parameter integer REPLICATE_END = 1
) (
    input  wire                     clock,
    input  wire                     in_first,
    input  wire [             11:0] in_width,
    input  wire [        WIDTH-1:0] in_y,
    input  wire [        WIDTH-1:0] in_c,
    output wire [DEPTH_Y*WIDTH-1:0] out_y,
    output wire [DEPTH_C*WIDTH-1:0] out_c
);

  // Position 0 holds the newest column. A C plane neighbour sits two
  // positions away, because Cb and Cr alternate in the stream.
  reg     [WIDTH-1:0] y_tap      [0:DEPTH_Y-1];
  reg     [WIDTH-1:0] c_tap      [0:DEPTH_C-1];
  reg                 second;
  integer             index;

  // Right edge
  wire                beyond_end;

  generate
    if (REPLICATE_END != 0) begin : g_end
      reg [11:0] column;
      reg        past_end;

      always @(posedge clock) begin
        if (in_first) begin
          column   <= 12'd1;
          past_end <= 1'b0;
        end else begin
          column   <= column + 12'd1;
          past_end <= past_end | (column + 12'd1 == in_width);
        end
      end

      assign beyond_end = past_end & ~in_first;
    end else begin : g_no_end
      wire unused_width = ^in_width;
      assign beyond_end = 1'b0;
    end
  endgenerate

  // Columns past the end repeat the last sample of their plane
  wire [WIDTH-1:0] entry_y = beyond_end ? y_tap[0] : in_y;
  wire [WIDTH-1:0] entry_c = beyond_end ? c_tap[1] : in_c;

  // Left edge
  // The first sample of a plane is also written into every older position
  // of that plane, so that the taps left of the edge read it back.
  wire             chroma_start = in_first | second;

  always @(posedge clock) begin
    second   <= in_first;
    y_tap[0] <= entry_y;
    c_tap[0] <= entry_c;
    for (index = 1; index < DEPTH_Y; index = index + 1) begin
      y_tap[index] <= in_first ? entry_y : y_tap[index-1];
    end
    for (index = 1; index < DEPTH_C; index = index + 1) begin
      c_tap[index] <= (chroma_start && index % 2 == 0) ? entry_c : c_tap[index-1];
    end
  end

  genvar position;
  generate
    for (position = 0; position < DEPTH_Y; position = position + 1) begin : g_out_y
      assign out_y[position*WIDTH+:WIDTH] = y_tap[position];
    end
    for (position = 0; position < DEPTH_C; position = position + 1) begin : g_out_c
      assign out_c[position*WIDTH+:WIDTH] = c_tap[position];
    end
  endgenerate

endmodule
