// ----------------------------------------------------------------------------
// expand_pair_miter.sv  Datapath schedule against its expand2_pair mutant
// ----------------------------------------------------------------------------

module expand_pair_miter (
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
  pixel_input u_input (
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

  wire        line_tick;
  wire [11:0] frame_width;
  wire        l0_reduce_enable;
  wire        l0_reduce_live_absent;
  wire        l0_output_row_odd;
  wire        l1_reduce_enable;
  wire        l1_reduce_live_absent;
  wire        l1_o1_enable;
  wire        l1_o1_row_odd;
  wire        l1_o2_live_absent;
  wire        l1_s1_live_absent;
  wire        l2_o2_enable;
  wire        l2_o2_live_absent;

  raster_timing #(.HORIZONTAL_LATENCY(144)) u_timing (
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
      .l0_write_enable      (),
      .l0_write_row         (),
      .l0_reduce_enable     (l0_reduce_enable),
      .l0_reduce_row0       (),
      .l0_reduce_row1       (),
      .l0_reduce_row2       (),
      .l0_reduce_row3       (),
      .l0_reduce_live_absent(l0_reduce_live_absent),
      .l0_output_enable     (),
      .l0_output_row0       (),
      .l0_output_row1       (),
      .l0_output_row2       (),
      .l0_output_row_odd    (l0_output_row_odd),
      .l1_g1_write_enable   (),
      .l1_g1_write_row      (),
      .l1_reduce_enable     (l1_reduce_enable),
      .l1_reduce_row0       (),
      .l1_reduce_row1       (),
      .l1_reduce_row2       (),
      .l1_reduce_row3       (),
      .l1_reduce_live_absent(l1_reduce_live_absent),
      .l1_o1_enable         (l1_o1_enable),
      .l1_o1_row0           (),
      .l1_o1_row1           (),
      .l1_o1_row2           (),
      .l1_o1_row_odd        (l1_o1_row_odd),
      .l1_o2_live_absent    (l1_o2_live_absent),
      .l1_s1_read_enable    (),
      .l1_s1_live_absent    (l1_s1_live_absent),
      .l2_g2_write_enable   (),
      .l2_g2_write_row      (),
      .l2_o2_enable         (l2_o2_enable),
      .l2_o2_row0           (),
      .l2_o2_row1           (),
      .l2_o2_live_absent    (l2_o2_live_absent),
      .l2_o2_read_enable    (),
      .out_de               (),
      .out_line_start       (),
      .out_frame_start      (),
      .frame_start_accepted (),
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

  wire [15:0] original_outputs;
  wire [15:0] mutant_outputs;
  wire        original_gate;
  wire        mutant_gate;
  wire        original_pair;
  wire        mutant_pair;

  schedule_copy #(.MUTANT(0)) u_original (
      .*, .outputs(original_outputs), .level1_gate_enable(original_gate), .expand2_pair(original_pair));
  schedule_copy #(.MUTANT(1)) u_mutant (
      .*, .outputs(mutant_outputs), .level1_gate_enable(mutant_gate), .expand2_pair(mutant_pair));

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

  wire        timed     = u_timing.timed;
  wire [12:0] due       = u_timing.due_column;
  wire        running   = u_input.mode == FRAME || u_input.mode == FLUSH;
  wire        line0     = u_input.mode == LINE0;
  wire        working   = u_original.g_copy.u_schedule.working;
  wire [12:0] position  = u_original.g_copy.u_schedule.position;
  wire [12:0] work_last = u_original.g_copy.u_schedule.work_last;
  wire        differ    = original_pair != mutant_pair;

  // The expansion samples expand2_pair only on a rising edge of its gated
  // clock, which ends a cycle with level1_gate_enable high.
  always @(*) begin
    if (started) begin
      // goal
      assert (original_outputs == mutant_outputs);
      assert (!original_gate || !differ);
      assert (u_original.state == u_mutant.state);

      if (!reset) begin
        // work of a line ends before the next plan is due
        assert (!working || line_tick || position <= work_last);
        assert (!(timed && working && !line_tick) || column == position);
        assert (!timed || due >= {1'b0, frame_width} + 13'd318);
        assert (!timed || frame_width == u_input.measured_width);

        // lines after line 0
        assert (line0 || !(u_input.run_active && u_input.run_line_zero));
        assert (!(running && u_input.run_active) || {1'b0, u_input.run_count} == column + 13'd1);
        assert (!(running && u_input.run_active) || u_input.run_count <= u_input.measured_width);
        assert (!running || u_input.last_count == u_input.measured_width - 12'd2);
        assert (!running || u_input.due_column >= {1'b0, u_input.measured_width} + 13'd318);
        assert (!running || (u_input.measured_width >= 12'd240 && u_input.measured_width <= 12'd3840));

        // line 0
        assert (!line0 || (u_timing.line_time == 12'd0 && !timed));
        assert (!line0 || u_input.run_line_zero);
        assert (!line0 || !(u_input.window_open && u_input.run_active));
        assert (!(line0 && u_input.window_open) || column > u_input.window_column);
        assert (!(line0 && u_input.run_active) || u_input.run_count <= 12'd3840);
        assert (!(line0 && u_input.run_active) || {5'd0, u_input.run_modulo} == u_input.run_count % 12'd120);
        assert (!line0 || u_input.run_active || u_input.last_count == u_input.measured_width - 12'd2);
        assert (!line0 || u_input.run_active
                || u_input.window_column == {1'b0, u_input.measured_width} + 13'd318);
        assert (!line0 || u_input.run_active
                || (u_input.measured_width >= 12'd240 && u_input.measured_width <= 12'd3840));
      end
    end
  end

endmodule
