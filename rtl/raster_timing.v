// ---------------------------------------------------------------------------
// raster_timing.v  Line time plan, output flags and raster status
// ---------------------------------------------------------------------------

module raster_timing #(
    parameter integer HORIZONTAL_LATENCY = 200,
    parameter integer PYRAMID_LEVELS     = 3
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
    input  wire [ 2:0] raster_error_code,
    input  wire [11:0] measured_width,
    input  wire [ 8:0] measured_words,
    input  wire [12:0] column,
    output reg         line_tick,
    output reg  [11:0] frame_width,
    output reg  [ 8:0] frame_words,
    output reg         l0_write_enable,
    output wire [11:0] l0_write_row,
    output reg         l0_reduce_enable,
    output reg  [11:0] l0_reduce_row0,
    output reg  [11:0] l0_reduce_row1,
    output reg  [11:0] l0_reduce_row2,
    output reg  [11:0] l0_reduce_row3,
    output reg         l0_reduce_live_absent,
    output reg         l0_output_enable,
    output reg  [11:0] l0_output_row0,
    output reg  [11:0] l0_output_row1,
    output reg  [11:0] l0_output_row2,
    output reg         l0_output_row_odd,
    output reg         l1_g1_write_enable,
    output reg  [10:0] l1_g1_write_row,
    output reg         l1_reduce_enable,
    output reg  [10:0] l1_reduce_row0,
    output reg  [10:0] l1_reduce_row1,
    output reg  [10:0] l1_reduce_row2,
    output reg  [10:0] l1_reduce_row3,
    output reg         l1_reduce_live_absent,
    output reg         l1_o1_enable,
    output reg  [10:0] l1_o1_row0,
    output reg  [10:0] l1_o1_row1,
    output reg  [10:0] l1_o1_row2,
    output reg         l1_o1_row_odd,
    output reg         l1_o2_live_absent,
    output reg         l1_s1_read_enable,
    output reg         l1_s1_live_absent,
    output reg         l2_g2_write_enable,
    output reg  [ 9:0] l2_g2_write_row,
    output reg         l2_o2_enable,
    output reg  [ 9:0] l2_o2_row0,
    output reg  [ 9:0] l2_o2_row1,
    output reg         l2_o2_live_absent,
    output reg         l2_o2_read_enable,
    output reg         out_de,
    output reg         out_line_start,
    output reg         out_frame_start,
    output reg         frame_start_accepted,
    output reg         status_raster_error,
    output reg         status_frame_active,
    output reg  [ 2:0] status_error_code,
    output reg  [11:0] frame_size_width,
    output reg  [11:0] frame_size_height
);

  localparam [11:0]  UNKNOWN_HEIGHT = 12'hFFF;
  localparam integer OUTPUT_OFFSET  = HORIZONTAL_LATENCY - 3;
  localparam [12:0]  OUTPUT_COLUMN  = OUTPUT_OFFSET[12:0];
  localparam integer LINE_DELAY     = PYRAMID_LEVELS > 2 ? 13 : 5;
  localparam [11:0]  FIRST_OUTPUT   = LINE_DELAY[11:0];
  localparam [11:0]  FIRST_O1       = FIRST_OUTPUT - 12'd1;
  localparam [13:0]  ABOVE_LAG      = LINE_DELAY[13:0] + 14'd1;
  localparam         LEVEL2_BUILT   = PYRAMID_LEVELS > 2;

  // ---------------------------------------------------------------------------
  // Line time and frame height
  // ---------------------------------------------------------------------------

  // The height reads as 4095 until the frame ends, so that no row is clamped
  // and every coarse row exists while input lines still arrive.
  reg [11:0] line_time;
  reg [11:0] height;

  always @(posedge clock) begin
    if (reset) begin
      line_tick            <= 1'b0;
      frame_start_accepted <= 1'b0;
      line_time            <= 12'd0;
      height               <= UNKNOWN_HEIGHT;
    end else begin
      line_tick            <= next_line_tick;
      frame_start_accepted <= next_frame_start;
      if (next_frame_start) begin
        line_time <= 12'd0;
        height    <= UNKNOWN_HEIGHT;
      end else if (next_line_tick) begin
        line_time <= line_time + 12'd1;
        if (next_frame_end) begin
          height <= line_time + 12'd1;
        end
      end
    end
  end

  // Line 1 starts from the input flags, and every later line time starts L
  // clocks after the previous one.  plan_due is high in the cycle before such
  // a line tick, with column = L - 2, as line_due in pixel_input.  L - 2 is
  // taken in the line_tick cycle of line time 1 from the column of the cycle
  // before.  An abort acts here one clock late, through abort_seen.
  wire line1_tick = next_line_tick && !next_frame_start && line_time == 12'd0;

  reg        abort_seen;
  reg        timed;
  reg [12:0] previous_column;
  reg [12:0] due_column;
  reg        plan_due;

  always @(posedge clock) begin
    previous_column <= column - 13'd1;
    if (reset) begin
      abort_seen <= 1'b0;
    end else begin
      abort_seen <= raster_abort;
    end
  end

  always @(posedge clock) begin
    if (reset || next_frame_start || abort_seen || next_frame_idle) begin
      timed    <= 1'b0;
      plan_due <= 1'b0;
    end else begin
      if (line_tick && line_time == 12'd1) begin
        timed      <= 1'b1;
        due_column <= previous_column;
      end
      plan_due <= timed && !next_line_tick && column == due_column;
    end
  end

  // W is known from line time 1 on.
  reg [11:0] last_pixel;

  always @(posedge clock) begin
    if (reset) begin
      frame_width <= 12'd0;
      frame_words <= 9'd0;
      last_pixel  <= 12'd0;
    end else if (line1_tick) begin
      frame_width <= measured_width;
      frame_words <= measured_words;
      last_pixel  <= measured_width - 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Plan of the next line time
  // ---------------------------------------------------------------------------

  // Two register stages compute the plan of line time t + 1 from the current
  // t and height: first the line time and the level heights, then the first
  // row of every window and the existence of every row.  Both hold for a
  // whole line time, so the plan has settled long before plan_due loads it.
  // With n = t + 1: y = n - 13, k = (n - 6) / 4, j = (n - 12) / 2 and
  // k2 = (n - 10) / 4, as the line schedule defines them. At 2 levels
  // y = n - 5, j = (n - 4) / 2, and nothing of level 2 is planned.
  reg [11:0] plan_line;
  reg [11:0] last0;
  reg [11:0] rows1;
  reg [11:0] rows2;

  always @(posedge clock) begin
    plan_line <= line_time + 12'd1;
    last0     <= height - 12'd1;
    rows1     <= {1'b0, height[11:1]} + {11'd0, height[0]};
    rows2     <= {2'b00, height[11:2]} + {11'd0, height[1:0] != 2'd0};
  end

  wire signed [13:0] plan_signed  = $signed({2'b00, plan_line});
  wire signed [13:0] minus10      = plan_signed - 14'sd10;
  wire signed [13:0] above_row    = plan_signed - $signed(ABOVE_LAG);
  /* verilator lint_off UNUSEDSIGNAL */
  wire        [11:0] minus2       = plan_line - 12'd2;
  wire        [11:0] minus6       = plan_line - 12'd6;
  wire        [11:0] twice_o1_row = plan_line - FIRST_O1;
  wire        [11:0] minus10_row  = plan_line - 12'd10;
  /* verilator lint_on UNUSEDSIGNAL */

  reg signed [13:0] reduce0_base;
  reg signed [13:0] output_base;
  reg signed [13:0] g1_base;
  reg signed [13:0] o1_base;
  reg signed [13:0] o2_base;
  reg        [10:0] g1_row;
  reg        [ 9:0] g2_row;
  reg        [11:0] last1;
  reg        [11:0] last2;
  reg               plan_reduce0;
  reg               plan_output;
  reg               plan_reduce1;
  reg               plan_o1;
  reg               plan_o2;
  reg               plan_output_odd;
  reg               plan_o1_odd;
  reg               plan_g1_absent;
  reg               plan_o2_absent;
  reg               plan_s1_absent;
  reg               plan_g2_absent;

  always @(posedge clock) begin
    reduce0_base    <= plan_signed - 14'sd4;
    output_base     <= above_row;
    g1_base         <= minus10 >>> 1;
    o1_base         <= above_row >>> 1;
    o2_base         <= above_row >>> 2;
    g1_row          <= minus2[11:1];
    g2_row          <= minus6[11:2];
    last1           <= rows1 - 12'd1;
    last2           <= rows2 - 12'd1;
    plan_reduce0    <= !plan_line[0] && plan_line >= 12'd2 && {1'b0, minus2[11:1]} < rows1;
    plan_output     <= plan_line >= FIRST_OUTPUT && plan_line - FIRST_OUTPUT <= last0;
    plan_reduce1    <= LEVEL2_BUILT && plan_line[1:0] == 2'd2 && plan_line >= 12'd6 && {2'b00, minus6[11:2]} < rows2;
    plan_o1         <= !plan_line[0] && plan_line >= FIRST_O1 && {1'b0, twice_o1_row[11:1]} < rows1;
    plan_o2         <= LEVEL2_BUILT && plan_line[1:0] == 2'd2 && plan_line >= 12'd10 && {2'b00, minus10_row[11:2]} < rows2;
    plan_output_odd <= !plan_line[0];
    plan_o1_odd     <= twice_o1_row[1];
    plan_g1_absent  <= {1'b0, minus2[11:1]} >= rows1;
    plan_o2_absent  <= twice_o1_row[1] && {2'b00, minus10_row[11:2]} >= rows2;
    plan_s1_absent  <= !plan_line[0] && {1'b0, twice_o1_row[11:1]} >= rows1;
    plan_g2_absent  <= {2'b00, minus10_row[11:2]} + 12'd1 >= rows2;
  end

  // Rows are clamped to the plane, which replicates the first and last row.
  function [11:0] clamp_row;
    input signed [13:0] row;
    input [11:0] last;
    begin
      if (row < 0) begin
        clamp_row = 12'd0;
      end else if (row > $signed({2'b00, last})) begin
        clamp_row = last;
      end else begin
        clamp_row = row[11:0];
      end
    end
  endfunction

  wire [11:0] plan_reduce_row0 = clamp_row(reduce0_base, last0);
  wire [11:0] plan_reduce_row1 = clamp_row(reduce0_base + 14'sd1, last0);
  wire [11:0] plan_reduce_row2 = clamp_row(reduce0_base + 14'sd2, last0);
  wire [11:0] plan_reduce_row3 = clamp_row(reduce0_base + 14'sd3, last0);
  wire [11:0] plan_output_row0 = clamp_row(output_base, last0);
  wire [11:0] plan_output_row1 = clamp_row(output_base + 14'sd1, last0);
  wire [11:0] plan_output_row2 = clamp_row(output_base + 14'sd2, last0);
  // The clamped coarse rows fit their narrower fields.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0] plan_g1_row0     = clamp_row(g1_base, last1);
  wire [11:0] plan_g1_row1     = clamp_row(g1_base + 14'sd1, last1);
  wire [11:0] plan_g1_row2     = clamp_row(g1_base + 14'sd2, last1);
  wire [11:0] plan_g1_row3     = clamp_row(g1_base + 14'sd3, last1);
  wire [11:0] plan_o1_row0     = clamp_row(o1_base, last1);
  wire [11:0] plan_o1_row1     = clamp_row(o1_base + 14'sd1, last1);
  wire [11:0] plan_o1_row2     = clamp_row(o1_base + 14'sd2, last1);
  wire [11:0] plan_o2_row0     = clamp_row(o2_base, last2);
  wire [11:0] plan_o2_row1     = clamp_row(o2_base + 14'sd1, last2);
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Plan fields
  // ---------------------------------------------------------------------------

  // Lines 0 and 1 start from the input flags, every later line on plan_due.
  // Rows are loaded on plan_due alone, and only the enables and the live tap
  // of level 0 follow the flags of the line start.
  assign l0_write_row = line_time;

  always @(posedge clock) begin
    if (reset) begin
      l0_write_enable    <= 1'b0;
      l0_reduce_enable   <= 1'b0;
      l0_output_enable   <= 1'b0;
      l1_g1_write_enable <= 1'b0;
      l1_reduce_enable   <= 1'b0;
      l1_o1_enable       <= 1'b0;
      l1_s1_read_enable  <= 1'b0;
      l2_g2_write_enable <= 1'b0;
      l2_o2_enable       <= 1'b0;
      l2_o2_read_enable  <= 1'b0;
    end else if (next_frame_start) begin
      l0_write_enable       <= 1'b1;
      l0_reduce_live_absent <= 1'b0;
      l0_reduce_enable      <= 1'b0;
      l0_output_enable      <= 1'b0;
      l1_g1_write_enable    <= 1'b0;
      l1_reduce_enable      <= 1'b0;
      l1_o1_enable          <= 1'b0;
      l1_s1_read_enable     <= 1'b0;
      l2_g2_write_enable    <= 1'b0;
      l2_o2_enable          <= 1'b0;
      l2_o2_read_enable     <= 1'b0;
    end else if (abort_seen || next_frame_idle) begin
      l0_write_enable    <= 1'b0;
      l0_reduce_enable   <= 1'b0;
      l0_output_enable   <= 1'b0;
      l1_g1_write_enable <= 1'b0;
      l1_reduce_enable   <= 1'b0;
      l1_o1_enable       <= 1'b0;
      l1_s1_read_enable  <= 1'b0;
      l2_g2_write_enable <= 1'b0;
      l2_o2_enable       <= 1'b0;
      l2_o2_read_enable  <= 1'b0;
    end else if (plan_due) begin
      l0_write_enable       <= next_row_present;
      l0_reduce_live_absent <= !next_row_present;
      l0_reduce_enable      <= plan_reduce0;
      l0_output_enable      <= plan_output;
      l1_g1_write_enable    <= plan_reduce0;
      l1_reduce_enable      <= plan_reduce1;
      l1_o1_enable          <= plan_o1;
      l1_s1_read_enable     <= plan_output;
      l2_g2_write_enable    <= plan_reduce1;
      l2_o2_enable          <= plan_o2;
      l2_o2_read_enable     <= plan_o1 && LEVEL2_BUILT;
    end
  end

  always @(posedge clock) begin
    if (plan_due) begin
      l0_reduce_row0        <= plan_reduce_row0;
      l0_reduce_row1        <= plan_reduce_row1;
      l0_reduce_row2        <= plan_reduce_row2;
      l0_reduce_row3        <= plan_reduce_row3;
      l0_output_row0        <= plan_output_row0;
      l0_output_row1        <= plan_output_row1;
      l0_output_row2        <= plan_output_row2;
      l0_output_row_odd     <= plan_output_odd;
      l1_g1_write_row       <= g1_row;
      l1_reduce_row0        <= plan_g1_row0[10:0];
      l1_reduce_row1        <= plan_g1_row1[10:0];
      l1_reduce_row2        <= plan_g1_row2[10:0];
      l1_reduce_row3        <= plan_g1_row3[10:0];
      l1_reduce_live_absent <= plan_g1_absent;
      l1_o1_row0            <= plan_o1_row0[10:0];
      l1_o1_row1            <= plan_o1_row1[10:0];
      l1_o1_row2            <= plan_o1_row2[10:0];
      l1_o1_row_odd         <= plan_o1_odd;
      l1_o2_live_absent     <= plan_o2_absent;
      l1_s1_live_absent     <= plan_s1_absent;
      l2_g2_write_row       <= g2_row;
      l2_o2_row0            <= plan_o2_row0[9:0];
      l2_o2_row1            <= plan_o2_row1[9:0];
      l2_o2_live_absent     <= plan_g2_absent;
    end
  end

  // ---------------------------------------------------------------------------
  // Output flags
  // ---------------------------------------------------------------------------

  // out_de is high in column x + P - 2 for output pixel x, and pixel_output
  // loads the pixel on the edge that ends that column.  Input pixel x is
  // sampled at the pins on the edge that ends column x - 2 of its line time,
  // so D = 13 L + P clock edges, or 5 L + P at 2 levels.  An abort clears
  // the flags one edge after the edge that samples the offending input, and
  // the ports are 0 from the second edge after it.
  reg [11:0] out_left;
  reg        output_column;

  always @(posedge clock) begin
    output_column <= column == OUTPUT_COLUMN - 13'd1;
  end

  wire out_begin = l0_output_enable && output_column;

  always @(posedge clock) begin
    if (reset || raster_abort || abort_seen) begin
      out_de          <= 1'b0;
      out_line_start  <= 1'b0;
      out_frame_start <= 1'b0;
    end else if (out_begin) begin
      out_de          <= 1'b1;
      out_line_start  <= 1'b1;
      out_frame_start <= line_time == FIRST_OUTPUT;
    end else begin
      out_de          <= out_left != 12'd0;
      out_line_start  <= 1'b0;
      out_frame_start <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (reset || abort_seen) begin
      out_left <= 12'd0;
    end else if (out_begin) begin
      out_left <= last_pixel;
    end else if (out_left != 12'd0) begin
      out_left <= out_left - 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // The clear is a level of one reg_clk period, two clock cycles.  Only its
  // first cycle clears, so that an error in the second cycle is kept.
  reg clear_seen;

  wire clear_pulse = status_clear && !clear_seen;

  always @(posedge clock) begin
    if (reset) begin
      clear_seen          <= 1'b0;
      status_raster_error <= 1'b0;
      status_error_code   <= 3'd0;
      status_frame_active <= 1'b0;
      frame_size_width    <= 12'd0;
      frame_size_height   <= 12'd0;
    end else begin
      clear_seen <= status_clear;
      if (raster_error) begin
        status_raster_error <= 1'b1;
        status_error_code   <= raster_error_code;
      end else if (clear_pulse) begin
        status_raster_error <= 1'b0;
      end
      if (next_frame_start) begin
        status_frame_active <= 1'b1;
      end else if (abort_seen || next_frame_idle) begin
        status_frame_active <= 1'b0;
      end
      if (next_frame_end) begin
        frame_size_width  <= frame_width;
        frame_size_height <= line_time + 12'd1;
      end
    end
  end

endmodule
