// ---------------------------------------------------------------------------
// pixel_input.v  Input register, raster check and word packer
// ---------------------------------------------------------------------------

module pixel_input #(
    parameter integer PYRAMID_LEVELS = 3
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         axi_reset_hold,
    input  wire [  9:0] pix_in_y,
    input  wire [  9:0] pix_in_c,
    input  wire         pix_in_de,
    input  wire         pix_in_line_start,
    input  wire         pix_in_frame_start,
    output reg          live_valid,
    output reg  [  9:0] live_y,
    output reg  [  9:0] live_c,
    output reg  [239:0] packed_word,
    output reg          packed_valid,
    output reg  [  8:0] packed_index,
    output reg  [ 12:0] column,
    output wire         next_frame_start,
    output wire         next_line_tick,
    output wire         next_row_present,
    output wire         next_frame_end,
    output wire         next_frame_idle,
    output wire         raster_abort,
    output wire         raster_error,
    output reg  [  2:0] raster_error_code,
    output reg  [ 11:0] measured_width,
    output reg  [  8:0] measured_words
);

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] LINE0 = 2'd1;
  localparam [1:0] FRAME = 2'd2;
  localparam [1:0] FLUSH = 2'd3;

  localparam [2:0] NO_ERROR      = 3'd0;
  localparam [2:0] FLAG_ERROR    = 3'd1;
  localparam [2:0] TIMING_ERROR  = 3'd2;
  localparam [2:0] GAP_ERROR     = 3'd3;
  localparam [2:0] LONG_ERROR    = 3'd4;
  localparam [2:0] SIZE_ERROR    = 3'd5;
  localparam [2:0] MISSING_ERROR = 3'd6;

  localparam [11:0] MAX_WIDTH       = 12'd3840;
  localparam [11:0] MAX_LINES       = 12'd2160;
  localparam [12:0] LINE1_TIMEOUT   = 13'd8190;
  localparam [12:0] BLANKING_MARGIN = 13'd318;
  localparam [ 3:0] FLUSH_LINES     = PYRAMID_LEVELS > 2 ? 4'd13 : 4'd5;

  // ---------------------------------------------------------------------------
  // Input and live registers
  // ---------------------------------------------------------------------------

  // The pins go straight into flops, and the raster is checked from these.
  reg [9:0] input_y;
  reg [9:0] input_c;
  reg       frame_flag;
  reg       line_flag;
  reg       de_flag;

  always @(posedge clock) begin
    input_y    <= pix_in_y;
    input_c    <= pix_in_c;
    frame_flag <= pix_in_frame_start;
    line_flag  <= pix_in_line_start;
    de_flag    <= pix_in_de;
    live_y     <= input_y;
    live_c     <= input_c;
  end

  // ---------------------------------------------------------------------------
  // Raster state
  // ---------------------------------------------------------------------------

  // column counts the cycles of the current line time, 0 with line_tick.  The
  // flags in the input register in the cycle with column = k belong to column
  // k + 1, so the next line is due there when column = L - 1.
  reg [ 1:0] mode;
  reg        line_due;
  reg [12:0] due_column;
  reg [12:0] window_column;
  reg        window_open;
  reg        line1_late;
  reg [11:0] row_count;
  reg        lines_full;
  reg [ 3:0] flush_count;

  // Run of the current line: run_active while de must stay high (line 0 until
  // it falls), run_tail for the one cycle after pixel W - 1.  run_last marks
  // pixel W - 1 and run_full pixel 3840 of line 0.
  reg        run_active;
  reg        run_tail;
  reg        run_line_zero;
  reg        run_last;
  reg        run_full;
  reg [11:0] run_count;
  reg [ 6:0] run_modulo;
  reg [ 5:0] run_blocks;
  reg        run_legal;
  reg [11:0] last_count;

  // ---------------------------------------------------------------------------
  // Flag decode
  // ---------------------------------------------------------------------------

  // The counter compares that the decode needs are registers of their own,
  // so that it is a few gates deep.  A flush that ends in this cycle counts
  // as idle, so that a frame_start after exactly 13 blank lines (5 at 2
  // levels) is taken.
  wire flush_over = mode == FLUSH && line_due && flush_count == FLUSH_LINES;
  wire waiting    = mode == IDLE || flush_over;
  wire busy       = !waiting;
  wire ignore     = waiting && axi_reset_hold;
  wire start_pair = line_flag && de_flag;
  wire line0_open = mode == LINE0 && window_open;
  wire frame_due  = mode == FRAME && line_due;
  wire flush_due  = mode == FLUSH && line_due;
  wire expected   = line0_open || frame_due;
  wire line0_run  = run_active && run_line_zero;

  // A frame_start while busy, or a line_start off the expected clock, is a
  // timing fault even without de or line_start, because code 2 takes
  // precedence over the others of the same clock.
  wire timing_fault = busy && (frame_flag || (line_flag && !expected));
  wire flag_fault   = (frame_flag && !line_flag) || (line_flag && !de_flag) || (de_flag && !line_flag && !run_active && !run_tail);
  wire gap_fault    = busy && run_active && !run_line_zero && !de_flag;
  wire long_fault   = busy && ((run_tail && de_flag) || (line0_run && de_flag && run_full) || (frame_due && start_pair && lines_full));
  wire size_fault   = busy && ((line0_run && !de_flag && !run_legal) || (mode == LINE0 && line1_late && !line_flag));
  wire missing      = waiting && start_pair && !frame_flag;
  wire any_fault    = timing_fault || flag_fault || gap_fault || long_fault || size_fault || missing;

  always @(*) begin
    raster_error_code = NO_ERROR;
    if (timing_fault) begin
      raster_error_code = TIMING_ERROR;
    end else if (flag_fault) begin
      raster_error_code = FLAG_ERROR;
    end else if (gap_fault) begin
      raster_error_code = GAP_ERROR;
    end else if (long_fault) begin
      raster_error_code = LONG_ERROR;
    end else if (size_fault) begin
      raster_error_code = SIZE_ERROR;
    end else if (missing) begin
      raster_error_code = MISSING_ERROR;
    end
  end

  assign raster_error = any_fault && !ignore && !reset;
  assign raster_abort = any_fault && busy && !reset;

  // ---------------------------------------------------------------------------
  // Events of the next cycle
  // ---------------------------------------------------------------------------

  // Each event names the flags under which no fault of the same cycle can
  // hold, instead of waiting for the fault decode.
  wire line_taken  = expected && start_pair && !frame_flag && !(frame_due && lines_full);
  wire frame_end   = frame_due && !line_flag && !frame_flag && !de_flag;
  wire flush_tick  = flush_due && !flush_over && !line_flag && !frame_flag && !de_flag;
  wire run_pixel   = run_active && de_flag && !line_flag && !frame_flag && !(run_line_zero && run_full);
  wire line0_ended = line0_run && !de_flag && !line_flag && !frame_flag && run_legal;

  assign next_frame_start = waiting && !ignore && !reset && frame_flag && start_pair;
  assign next_row_present = next_frame_start || line_taken;
  assign next_line_tick   = next_row_present || frame_end || flush_tick;
  assign next_frame_end   = frame_due && !line_flag && !frame_flag;
  assign next_frame_idle  = flush_over;

  // ---------------------------------------------------------------------------
  // Frame sequence
  // ---------------------------------------------------------------------------

  always @(posedge clock) begin
    if (reset || raster_abort) begin
      mode        <= IDLE;
      window_open <= 1'b0;
    end else if (next_frame_start) begin
      mode        <= LINE0;
      window_open <= 1'b0;
      row_count   <= 12'd1;
      lines_full  <= 1'b0;
    end else begin
      case (mode)
        LINE0: begin
          if (!run_active && column == window_column) begin
            window_open <= 1'b1;
          end
          if (line_taken) begin
            mode       <= FRAME;
            due_column <= column - 13'd1;
            row_count  <= row_count + 12'd1;
          end
        end
        FRAME: begin
          if (line_taken) begin
            row_count  <= row_count + 12'd1;
            lines_full <= row_count == MAX_LINES - 12'd1;
          end
          if (next_frame_end) begin
            mode        <= FLUSH;
            flush_count <= 4'd1;
          end
        end
        FLUSH: begin
          if (flush_over) begin
            mode <= IDLE;
          end else if (line_due) begin
            flush_count <= flush_count + 4'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // line_due is high in the cycle with column = L - 1, once L is known, and
  // line1_late in the cycle with column = 8190 of line 0.
  always @(posedge clock) begin
    if (reset) begin
      column     <= 13'd0;
      line_due   <= 1'b0;
      line1_late <= 1'b0;
    end else begin
      if (next_line_tick) begin
        column <= 13'd0;
      end else if (mode == IDLE) begin
        column <= 13'd0;
      end else begin
        column <= column + 13'd1;
      end
      line_due   <= (mode == FRAME || mode == FLUSH) && !next_line_tick && !raster_abort && column == due_column;
      line1_late <= mode == LINE0 && !next_line_tick && column == LINE1_TIMEOUT - 13'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Line run and width
  // ---------------------------------------------------------------------------

  always @(posedge clock) begin
    if (reset || raster_abort) begin
      run_active <= 1'b0;
      run_tail   <= 1'b0;
    end else if (next_row_present) begin
      run_active    <= 1'b1;
      run_tail      <= 1'b0;
      run_line_zero <= next_frame_start;
      run_last      <= 1'b0;
      run_full      <= 1'b0;
      run_count     <= 12'd1;
      run_modulo    <= 7'd1;
      run_blocks    <= 6'd0;
      run_legal     <= 1'b0;
    end else begin
      run_tail <= 1'b0;
      if (run_pixel) begin
        run_count  <= run_count + 12'd1;
        run_modulo <= run_modulo == 7'd119 ? 7'd0 : run_modulo + 7'd1;
        run_blocks <= run_modulo == 7'd119 ? run_blocks + 6'd1 : run_blocks;
        run_legal  <= run_modulo == 7'd119 && run_count >= 12'd239;
        run_last   <= run_count == last_count;
        run_full   <= run_count == MAX_WIDTH - 12'd1;
        if (!run_line_zero && run_last) begin
          run_active <= 1'b0;
          run_tail   <= 1'b1;
        end
      end else if (line0_ended) begin
        run_active <= 1'b0;
      end
    end
  end

  // W is taken when line 0 ends, W / 12 = 10 * (W / 120).  last_count is the
  // count one pixel before the last, W - 2.
  always @(posedge clock) begin
    if (reset) begin
      measured_width <= 12'd0;
      measured_words <= 9'd0;
    end else if (line0_ended) begin
      measured_width <= run_count;
      measured_words <= {run_blocks, 3'd0} + {2'd0, run_blocks, 1'b0};
      last_count     <= run_count - 12'd2;
      window_column  <= {1'b0, run_count} + BLANKING_MARGIN;
    end
  end

  // ---------------------------------------------------------------------------
  // Live pixel and word packer
  // ---------------------------------------------------------------------------

  reg [3:0] live_slot;
  reg [8:0] live_index;

  always @(posedge clock) begin
    if (reset) begin
      live_valid <= 1'b0;
      live_slot  <= 4'd0;
      live_index <= 9'd0;
    end else begin
      live_valid <= next_row_present || run_pixel;
      if (next_row_present) begin
        live_slot  <= 4'd0;
        live_index <= 9'd0;
      end else if (live_valid && live_slot == 4'd11) begin
        live_slot  <= 4'd0;
        live_index <= live_index + 9'd1;
      end else if (live_valid) begin
        live_slot <= live_slot + 4'd1;
      end
    end
  end

  // Slot i of the word takes pixel 12 w + i, so the word is whole, and valid,
  // in the one cycle after its last pixel.
  integer slot;

  always @(posedge clock) begin
    for (slot = 0; slot < 12; slot = slot + 1) begin
      if (live_valid && live_slot == slot[3:0]) begin
        packed_word[20*slot+:20] <= {live_c, live_y};
      end
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      packed_valid <= 1'b0;
      packed_index <= 9'd0;
    end else begin
      packed_valid <= live_valid && live_slot == 4'd11;
      packed_index <= live_index;
    end
  end

endmodule
