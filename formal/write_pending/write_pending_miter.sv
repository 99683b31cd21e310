// ----------------------------------------------------------------------------
// write_pending_miter.sv  Level-0 store against its write_pending mutant
// ----------------------------------------------------------------------------

module write_pending_miter #(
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
  // Pixel input and raster timing common to both copies
  // ==========================================================================

  wire [239:0] packed_word;
  wire         packed_valid;
  wire [  8:0] packed_index;
  wire [12:0] column;
  wire        next_frame_start;
  wire        next_line_tick;
  wire        next_row_present;
  wire        next_frame_end;
  wire        next_frame_idle;
  wire        raster_abort;
  wire        raster_error;
  wire [ 2:0] raster_error_code;
  wire [11:0] measured_width;
  wire [ 8:0] measured_words;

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
      .packed_word       (packed_word),
      .packed_valid      (packed_valid),
      .packed_index      (packed_index),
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

  wire        line_tick;
  wire [11:0] frame_width;
  wire        frame_start;
  wire        l0_write_enable;
  wire [11:0] l0_write_row;
  wire        l0_reduce_enable;
  wire [11:0] l0_reduce_row0;
  wire [11:0] l0_reduce_row1;
  wire [11:0] l0_reduce_row2;
  wire [11:0] l0_reduce_row3;
  wire        l0_output_enable;
  wire [11:0] l0_output_row0;
  wire [11:0] l0_output_row1;
  wire [11:0] l0_output_row2;

  raster_timing #(.HORIZONTAL_LATENCY(144), .PYRAMID_LEVELS(PYRAMID_LEVELS)) u_timing (
      .clock                (clock),
      .reset                (reset),
      .status_clear         (status_clear),
      .next_frame_start     (next_frame_start),
      .next_line_tick       (next_line_tick),
      .next_row_present     (next_row_present),
      .next_frame_end       (next_frame_end),
      .next_frame_idle      (next_frame_idle),
      .raster_abort         (raster_abort),
      .raster_error         (raster_error),
      .raster_error_code    (raster_error_code),
      .measured_width       (measured_width),
      .measured_words       (measured_words),
      .column               (column),
      .line_tick            (line_tick),
      .frame_width          (frame_width),
      .frame_words          (),
      .l0_write_enable      (l0_write_enable),
      .l0_write_row         (l0_write_row),
      .l0_reduce_enable     (l0_reduce_enable),
      .l0_reduce_row0       (l0_reduce_row0),
      .l0_reduce_row1       (l0_reduce_row1),
      .l0_reduce_row2       (l0_reduce_row2),
      .l0_reduce_row3       (l0_reduce_row3),
      .l0_reduce_live_absent(),
      .l0_output_enable     (l0_output_enable),
      .l0_output_row0       (l0_output_row0),
      .l0_output_row1       (l0_output_row1),
      .l0_output_row2       (l0_output_row2),
      .l0_output_row_odd    (),
      .l1_g1_write_enable   (),
      .l1_g1_write_row      (),
      .l1_reduce_enable     (),
      .l1_reduce_row0       (),
      .l1_reduce_row1       (),
      .l1_reduce_row2       (),
      .l1_reduce_row3       (),
      .l1_reduce_live_absent(),
      .l1_o1_enable         (),
      .l1_o1_row0           (),
      .l1_o1_row1           (),
      .l1_o1_row2           (),
      .l1_o1_row_odd        (),
      .l1_o2_live_absent    (),
      .l1_s1_read_enable    (),
      .l1_s1_live_absent    (),
      .l2_g2_write_enable   (),
      .l2_g2_write_row      (),
      .l2_o2_enable         (),
      .l2_o2_row0           (),
      .l2_o2_row1           (),
      .l2_o2_live_absent    (),
      .l2_o2_read_enable    (),
      .out_de               (),
      .out_line_start       (),
      .out_frame_start      (),
      .frame_start_accepted (frame_start),
      .status_raster_error  (),
      .status_frame_active  (),
      .status_error_code    (),
      .frame_size_width     (),
      .frame_size_height    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  wire        clk = clock;
  wire [19:0] original_chip_enable;
  wire [19:0] mutant_chip_enable;
  wire        original_write_enable;
  wire        mutant_write_enable;
  wire [ 7:0] original_address;
  wire [ 7:0] mutant_address;
  wire        original_pending;
  wire        mutant_pending;

  store_copy #(.MUTANT(0), .PYRAMID_LEVELS(PYRAMID_LEVELS)) u_original (
      .*, .chip_enable(original_chip_enable), .write_enable(original_write_enable),
      .address(original_address), .pending(original_pending));
  store_copy #(.MUTANT(1), .PYRAMID_LEVELS(PYRAMID_LEVELS)) u_mutant (
      .*, .chip_enable(mutant_chip_enable), .write_enable(mutant_write_enable),
      .address(mutant_address), .pending(mutant_pending));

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

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] LINE0 = 2'd1;
  localparam [1:0] FRAME = 2'd2;
  localparam [1:0] FLUSH = 2'd3;

  wire        running      = u_input.mode == FRAME || u_input.mode == FLUSH;
  wire        line0        = u_input.mode == LINE0;
  wire        idle         = u_input.mode == IDLE;
  wire        live_valid   = u_input.live_valid;
  wire [ 3:0] live_slot    = u_input.live_slot;
  wire        write_made   = u_original.g_copy.u_store.request_write_enable;
  wire        write_lane   = u_original.g_copy.u_store.u_schedule.line_enable[0];
  wire [ 5:0] target_slot  = u_original.g_copy.u_store.u_schedule.target_slot;
  wire [13:0] target       = u_original.g_copy.u_store.u_schedule.target_column;

  // The mutant keeps the flag through a line tick. The flag is never set at
  // a line tick, and a word never waits past its own write request, so both
  // copies clear it there.
  always @(*) begin
    if (started) begin
      // goal
      assert (original_pending == mutant_pending);
      assert (original_chip_enable == mutant_chip_enable);
      assert (original_write_enable == mutant_write_enable);
      assert (original_address == mutant_address);
      assert (u_original.state == u_mutant.state);
      assert (u_original.slots == u_mutant.slots);
      assert (u_original.write_word == u_mutant.write_word);

      if (!reset) begin
        // a word waits at most until its write request
        assert (!original_pending || write_made);

        // the packer runs in step with the write slots of the store
        assert (!(live_valid && !line_tick) || write_lane);
        assert (!(live_valid && !line_tick) || {2'b00, live_slot} + 6'd2 == target_slot
                || {2'b00, live_slot} == target_slot + 6'd10);
        assert (!u_input.run_active || line0 || u_input.mode == FRAME);
        assert (idle || line_tick || target == {1'b0, column} + 14'd2);
        assert (idle || line_tick || {8'd0, target_slot} == target % 14'd12);

        // lines after line 0, timed by the plan
        assert (!u_timing.timed || u_timing.due_column == u_input.due_column);
        assert (!(running && !u_timing.abort_seen) || u_timing.timed
                || (line_tick && u_timing.line_time == 12'd1));
        assert (line0 || !(u_input.run_active && u_input.run_line_zero));
        assert (!(running && u_input.run_active) || {1'b0, u_input.run_count} == column + 13'd1);
        assert (!(running && u_input.run_active) || u_input.run_count <= u_input.measured_width);
        assert (!running || u_input.last_count == u_input.measured_width - 12'd2);
        assert (!running || (u_input.measured_width >= 12'd240 && u_input.measured_width <= 12'd3840));
        assert (!running || u_input.due_column >= {1'b0, u_input.measured_width} + 13'd318);
        assert (!(running && !u_timing.abort_seen) || column <= u_input.due_column + 13'd1);

        // line 0
        assert (!line0 || (u_timing.line_time == 12'd0 && !u_timing.timed && !u_timing.plan_due));
        assert (!line0 || u_timing.l0_write_enable);
        assert (!line0 || u_input.run_line_zero);
        assert (!line0 || !(u_input.window_open && u_input.run_active));
        assert (!(line0 && u_input.window_open) || column > u_input.window_column);
        assert (!(line0 && u_input.run_active) || u_input.run_count <= 12'd3840);
        assert (!line0 || u_input.run_active || u_input.last_count == u_input.measured_width - 12'd2);
        assert (!line0 || u_input.run_active
                || u_input.window_column == {1'b0, u_input.measured_width} + 13'd318);
        assert (!line0 || u_input.run_active
                || (u_input.measured_width >= 12'd240 && u_input.measured_width <= 12'd3840));
      end
    end
  end

endmodule
