// ----------------------------------------------------------------------------
// plan_due_miter.sv  Raster timing against its plan_due mutant
// ----------------------------------------------------------------------------

module plan_due_miter #(
    parameter integer PYRAMID_LEVELS = 3
) (
    input wire       clock,
    input wire       reset,
    input wire       axi_reset_hold,
    input wire       status_clear,
    input wire [9:0] pix_in_y,
    input wire [9:0] pix_in_c,
    input wire       pix_in_de,
    input wire       pix_in_line_start,
    input wire       pix_in_frame_start
);

  // ==========================================================================
  // Pixel input common to both copies
  // ==========================================================================

  wire [ 12:0] column;
  wire         next_frame_start;
  wire         next_line_tick;
  wire         next_row_present;
  wire         next_frame_end;
  wire         next_frame_idle;
  wire         raster_abort;
  wire         raster_error;
  wire [  2:0] raster_error_code;
  wire [ 11:0] measured_width;
  wire [  8:0] measured_words;

  /* verilator lint_off PINCONNECTEMPTY */
  pixel_input #(.PYRAMID_LEVELS(PYRAMID_LEVELS)) u_input (
      .clock             (clock),
      .reset             (reset),
      .axi_reset_hold    (axi_reset_hold),
      .pix_in_y          (pix_in_y),
      .pix_in_c          (pix_in_c),
      .pix_in_de         (pix_in_de),
      .pix_in_line_start (pix_in_line_start),
      .pix_in_frame_start(pix_in_frame_start),
      .live_valid        (),
      .live_y            (),
      .live_c            (),
      .packed_word       (),
      .packed_valid      (),
      .packed_index      (),
      .column            (column),
      .next_frame_start  (next_frame_start),
      .next_line_tick    (next_line_tick),
      .next_row_present  (next_row_present),
      .next_frame_end    (next_frame_end),
      .next_frame_idle   (next_frame_idle),
      .raster_abort      (raster_abort),
      .raster_error      (raster_error),
      .raster_error_code (raster_error_code),
      .measured_width    (measured_width),
      .measured_words    (measured_words)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  wire [285:0] original_outputs;
  wire [285:0] mutant_outputs;

  raster_copy #(.MUTANT(0), .PYRAMID_LEVELS(PYRAMID_LEVELS)) u_original (.*, .outputs(original_outputs));
  raster_copy #(.MUTANT(1), .PYRAMID_LEVELS(PYRAMID_LEVELS)) u_mutant   (.*, .outputs(mutant_outputs));

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Both copies start from a core reset, as the block does.
  reg started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) assume (reset);
  end

  localparam [1:0] LINE0 = 2'd1;
  localparam [1:0] FRAME = 2'd2;
  localparam [1:0] FLUSH = 2'd3;

  wire        timed      = u_original.g_copy.u_timing.timed;
  wire        abort_seen = u_original.g_copy.u_timing.abort_seen;
  wire [12:0] due        = u_original.g_copy.u_timing.due_column;
  wire [11:0] line_time  = u_original.g_copy.u_timing.line_time;
  wire        running    = u_input.mode == FRAME || u_input.mode == FLUSH;
  wire        cleared    = reset || next_frame_start || abort_seen || next_frame_idle;

  always @(*) begin
    if (started) begin
      // goal
      assert (original_outputs == mutant_outputs);
      assert (u_original.state == u_mutant.state);

      // The removed term never decides plan_due. Where plan_due is cleared
      // anyway, next_line_tick may meet the due column.
      assert (cleared || !(timed && next_line_tick && column == due));

      // timed lines follow the due column of the pixel input
      if (!reset) begin
        assert (!timed || running || abort_seen);
        assert (!timed || due == u_input.due_column);
        assert (!(u_input.line_due && !abort_seen) || column == u_input.due_column + 13'd1);
        assert (u_input.mode != LINE0 || (line_time == 12'd0 && !timed));
      end
    end
  end

endmodule
