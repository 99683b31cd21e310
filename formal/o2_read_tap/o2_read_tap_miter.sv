// ----------------------------------------------------------------------------
// o2_read_tap_miter.sv  Level-2 store against its O2 read tap mutant
// ----------------------------------------------------------------------------

module o2_read_tap_miter (
    input wire         reset,
    input wire         axi_reset_hold,
    input wire         status_clear,
    input wire [  9:0] pix_in_y,
    input wire [  9:0] pix_in_c,
    input wire         pix_in_de,
    input wire         pix_in_line_start,
    input wire         pix_in_frame_start,
    input wire [ 23:0] g2_write_sample,
    input wire [ 23:0] o2_write_sample,
    input wire [239:0] channel7_read_data
);

  wire clock;

  clock_source u_clock (.clock(clock));

  // ==========================================================================
  // Pixel input, raster timing and schedule common to both copies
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

  wire        l2_g2_write_enable;
  wire [ 9:0] l2_g2_write_row;
  wire [ 9:0] l2_o2_row0;
  wire [ 9:0] l2_o2_row1;
  wire        l2_o2_read_enable;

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
      .l2_g2_write_enable   (l2_g2_write_enable),
      .l2_g2_write_row      (l2_g2_write_row),
      .l2_o2_enable         (l2_o2_enable),
      .l2_o2_row0           (l2_o2_row0),
      .l2_o2_row1           (l2_o2_row1),
      .l2_o2_live_absent    (l2_o2_live_absent),
      .l2_o2_read_enable    (l2_o2_read_enable),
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

  wire level1_gate_enable;

  // Parameters of the top
  datapath_schedule #(
      .REDUCE0_FIRST(10), .REDUCE1_FIRST(19), .LEVEL2_FIRST(36), .LEVEL1_FIRST(89),
      .EXPAND2_FIRST(105), .SMOOTH1_FIRST(125), .EXPAND1_FIRST(132), .LEVEL0_FIRST(124),
      .WORK_TAIL(152)
  ) u_schedule (
      .clock                (clock),
      .reset                (reset),
      .line_tick            (line_tick),
      .frame_width          (frame_width),
      .l0_reduce_enable     (l0_reduce_enable),
      .l0_reduce_live_absent(l0_reduce_live_absent),
      .l1_reduce_enable     (l1_reduce_enable),
      .l1_reduce_live_absent(l1_reduce_live_absent),
      .l1_o1_enable         (l1_o1_enable),
      .l1_o1_row_odd        (l1_o1_row_odd),
      .l1_o2_live_absent    (l1_o2_live_absent),
      .l2_o2_enable         (l2_o2_enable),
      .l2_o2_live_absent    (l2_o2_live_absent),
      .l0_output_row_odd    (l0_output_row_odd),
      .l1_s1_live_absent    (l1_s1_live_absent),
      .reduce0_gate_enable  (),
      .reduce1_gate_enable  (),
      .level2_gate_enable   (),
      .level1_gate_enable   (level1_gate_enable),
      .reduce0_first        (),
      .reduce1_first        (),
      .level2_first         (),
      .level1_first         (),
      .expand2_first        (),
      .smooth1_first        (),
      .expand1_first        (),
      .level0_first         (),
      .reduce0_take_stored  (),
      .reduce1_take_stored  (),
      .level2_take_stored   (),
      .expand2_pair         (),
      .expand1_pair         ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  wire        clk     = clock;
  wire        scan_en = 1'b0;
  wire [23:0] original_sample;
  wire [23:0] mutant_sample;
  wire [23:0] original_stage0, mutant_stage0;
  wire [23:0] original_stage1, mutant_stage1;
  wire        original_channel_clock, mutant_channel_clock;
  wire [ 1:0] original_chip_enable, mutant_chip_enable;
  wire        original_write_enable, mutant_write_enable;
  wire [ 7:0] original_address, mutant_address;
  wire [239:0] original_write_data, mutant_write_data;

  // Phases of the top
  line_store_level2 #(
      .G2_WRITE_PHASE(36), .O2_WRITE_PHASE(105), .O2_PHASE_0(35), .O2_PHASE_1(36), .O2_READ_PHASE(104)
  ) u_original (
      .*, .o2_sample_0(original_stage0), .o2_sample_1(original_stage1), .o2_read_sample(original_sample),
      .channel7_clock(original_channel_clock), .channel7_chip_enable(original_chip_enable),
      .channel7_write_enable(original_write_enable), .channel7_address(original_address),
      .channel7_write_data(original_write_data));

  line_store_level2_mutant #(
      .G2_WRITE_PHASE(36), .O2_WRITE_PHASE(105), .O2_PHASE_0(35), .O2_PHASE_1(36), .O2_READ_PHASE(104)
  ) u_mutant (
      .*, .o2_sample_0(mutant_stage0), .o2_sample_1(mutant_stage1), .o2_read_sample(mutant_sample),
      .channel7_clock(mutant_channel_clock), .channel7_chip_enable(mutant_chip_enable),
      .channel7_write_enable(mutant_write_enable), .channel7_address(mutant_address),
      .channel7_write_data(mutant_write_data));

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

  // Copies of the store registers that the mutant does not touch
  wire [104:0] original_state = {
      u_original.u_schedule.line_active, u_original.u_schedule.line_enable,
      u_original.u_schedule.line_width, u_original.u_schedule.column,
      u_original.u_schedule.target_column, u_original.u_schedule.target_slot,
      u_original.u_schedule.target_period, u_original.u_schedule.select_valid,
      u_original.u_schedule.select_access, u_original.u_schedule.select_word,
      u_original.g2_write_slot, u_original.o2_slot0, u_original.o2_slot1,
      u_original.request_chip_enable, u_original.request_write_enable, u_original.request_write_o2,
      u_original.request_address, u_original.request_tap,
      u_original.tap_capture, u_original.tap_bus, u_original.tap_load
  };
  wire [104:0] mutant_state = {
      u_mutant.u_schedule.line_active, u_mutant.u_schedule.line_enable,
      u_mutant.u_schedule.line_width, u_mutant.u_schedule.column,
      u_mutant.u_schedule.target_column, u_mutant.u_schedule.target_slot,
      u_mutant.u_schedule.target_period, u_mutant.u_schedule.select_valid,
      u_mutant.u_schedule.select_access, u_mutant.u_schedule.select_word,
      u_mutant.g2_write_slot, u_mutant.o2_slot0, u_mutant.o2_slot1,
      u_mutant.request_chip_enable, u_mutant.request_write_enable, u_mutant.request_write_o2,
      u_mutant.request_address, u_mutant.request_tap,
      u_mutant.tap_capture, u_mutant.tap_bus, u_mutant.tap_load
  };

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] LINE0 = 2'd1;
  localparam [1:0] FRAME = 2'd2;
  localparam [1:0] FLUSH = 2'd3;

  wire        running   = u_input.mode == FRAME || u_input.mode == FLUSH;
  wire        line0     = u_input.mode == LINE0;
  wire        idle      = u_input.mode == IDLE;
  wire [11:0] line_time = u_timing.line_time;

  // The tick register rises with the new line_time, and the store starts
  // its line one cycle later.
  reg [11:0] line_time_before = 12'd0;

  always @(posedge clock) begin
    line_time_before <= line_time;
  end

  wire settled      = line_time >= 12'd7 || (line_tick && line_time_before >= 12'd7);
  wire level1_lines = line_time >= 12'd12 || (line_tick && line_time_before >= 12'd12);

  // The mutant tap inverts bit 98 on every store clock that neither loads
  // nor advances, and an advance shifts the inverted bit down. Advances come
  // on every fourth clock, so the three holds between them cancel. The store
  // runs from column 1 to busy_end, which is even, so the count stays odd
  // across lines. Only a line tick or a reset inside a busy window breaks it,
  // and line 6 of every frame runs long enough to shift a wrong bit out.
  wire [239:0] difference = u_original.u_o2_read_tap.word ^ u_mutant.u_o2_read_tap.word;
  wire [239:0] lanes      = (240'd1 << 74) | (240'd1 << 50) | (240'd1 << 26) | (240'd1 << 2);
  wire         active     = u_original.u_schedule.line_active;
  wire [12:0]  position   = u_original.u_schedule.column;
  wire [13:0]  target     = u_original.u_schedule.target_column;
  wire [12:0]  busy_end   = {1'b0, u_original.u_schedule.line_width} + 13'd102;
  wire         parity     = active ? position[0] : 1'b1;
  wire         clean      = difference == ({239'd0, parity} << 98);
  wire         read_slot  = u_original.u_schedule.select_valid && u_original.u_schedule.select_access[4];
  wire         level2_on  = l2_g2_write_enable || u_timing.l2_o2_enable || l2_o2_read_enable;

  always @(*) begin
    if (started) begin
      // goal
      assert (!level1_gate_enable || original_sample == mutant_sample);
      assert ({original_stage0, original_stage1} == {mutant_stage0, mutant_stage1});
      assert ({original_channel_clock, original_chip_enable, original_write_enable, original_address}
              == {mutant_channel_clock, mutant_chip_enable, mutant_write_enable, mutant_address});
      assert (original_write_data == mutant_write_data);

      // same store outside the O2 read tap
      assert (original_state == mutant_state);
      assert (u_original.read_bus == u_mutant.read_bus);
      assert (u_original.u_o2_tap0.word == u_mutant.u_o2_tap0.word);
      assert (u_original.u_o2_tap1.word == u_mutant.u_o2_tap1.word);
      assert (u_original.g2_word == u_mutant.g2_word);
      assert (u_original.o2_word == u_mutant.o2_word);

      // the tap differs in bit 98 and in the bits it shifts down to
      assert (difference[239:99] == 141'd0);
      assert ((difference[97:0] & ~lanes[97:0]) == 98'd0);
      assert (!settled || clean);
      assert (!level1_gate_enable || level1_lines);
      assert (!u_schedule.level1_line || level1_lines);
      assert (!l1_o1_enable || line_time >= 12'd12 || u_timing.abort_seen);

      // line 6 shifts a wrong bit out
      assert (!(line_time == 12'd6 && line_tick) || l2_g2_write_enable);
      assert (!(line_time == 12'd6 && active && position >= 13'd4) || difference[98] == position[0]);
      assert (!(line_time == 12'd6 && active && position >= 13'd8)  || difference[74] == 1'b0);
      assert (!(line_time == 12'd6 && active && position >= 13'd12) || difference[50] == 1'b0);
      assert (!(line_time == 12'd6 && active && position >= 13'd16) || difference[26] == 1'b0);
      assert (!(line_time == 12'd6 && active && position >= 13'd20) || difference[2] == 1'b0);
      assert (!(line_time == 12'd6 && !active && !line_tick) || clean);

      // busy window of the store
      assert (line_time >= 12'd6 || !active || line_tick);
      assert (!active || position <= busy_end);
      assert (!active || target == {1'b0, position} + 14'd2);
      assert (!active || {8'd0, u_original.u_schedule.target_slot} == target % 14'd40);
      assert (!active || {5'd0, u_original.u_schedule.target_period} == target / 14'd40);
      assert (u_original.u_schedule.line_width[1:0] == 2'd0);
      assert (line_time < 12'd2 || line_tick || u_original.u_schedule.line_width == frame_width);
      assert (frame_width <= 12'd3840);
      assert (frame_width[1:0] == 2'd0);

      // O2 reads load the tap on the edge of an advance
      assert (!(read_slot && active) || position[1:0] == 2'd3);
      assert (!(u_original.request_tap[2] && active) || position[1:0] == 2'd0);
      assert (!(u_original.tap_capture[2] && active) || position[1:0] == 2'd1);
      assert (!(u_original.tap_bus[2] && active) || position[1:0] == 2'd2);
      assert (!(u_original.tap_load[2] && active) || position[1:0] == 2'd3);

      if (!reset) begin
        // plan of level 2, which has no access before line 6
        assert (line_time >= 12'd6 || u_timing.abort_seen || raster_abort || !level2_on);
        assert (!u_timing.plan_due || u_timing.abort_seen || (!idle && column >= 13'd3));
        assert (idle || column < 13'd2 || u_timing.plan_line == line_time + 12'd1);
        assert (idle || column < 13'd3 || !u_timing.plan_reduce1 || line_time >= 12'd5);
        assert (idle || column < 13'd3 || !u_timing.plan_o2 || line_time >= 12'd9);
        assert (idle || column < 13'd3 || !u_timing.plan_o1 || line_time >= 12'd11);
        assert (idle || column < 13'd1
                || u_timing.rows2 == {2'b00, u_timing.height[11:2]} + {11'd0, u_timing.height[1:0] != 2'd0});
        assert (idle || column < 13'd3 || u_timing.plan_reduce1 == (u_timing.plan_line[1:0] == 2'd2
                && u_timing.plan_line >= 12'd6 && {2'b00, u_timing.minus6[11:2]} < u_timing.rows2));

        // line and row counts
        assert (u_timing.height >= 12'd2);
        assert (!running || line_tick || line_time >= 12'd1);
        assert (!(line0 || u_input.mode == FRAME) || line_time + 12'd1 == u_input.row_count);
        assert (u_input.mode != FLUSH || line_time + 12'd1 == u_input.row_count + {8'd0, u_input.flush_count});
        assert (idle || (u_input.row_count >= 12'd1 && u_input.row_count <= 12'd2160));
        assert (u_input.mode != FLUSH || u_input.flush_count <= 4'd13);
        assert (!(line0 || u_input.mode == FRAME) || u_input.lines_full == (u_input.row_count == 12'd2160));

        // lines after line 0, timed by the plan
        assert (!u_timing.timed || running || u_timing.abort_seen);
        assert (!u_timing.timed || u_timing.due_column == u_input.due_column);
        assert (!(running && !u_timing.abort_seen) || u_timing.timed
                || (line_tick && line_time == 12'd1));
        assert (!(running && u_timing.timed && !u_timing.abort_seen) || u_timing.plan_due == u_input.line_due);
        assert (!(u_input.line_due && !u_timing.abort_seen) || column == u_input.due_column + 13'd1);
        assert (!u_timing.timed || frame_width == u_input.measured_width);
        assert (idle || line_tick || position == column);
        assert (line0 || !(u_input.run_active && u_input.run_line_zero));
        assert (!(running && u_input.run_active) || {1'b0, u_input.run_count} == column + 13'd1);
        assert (!(running && u_input.run_active) || u_input.run_count <= u_input.measured_width);
        assert (!running || u_input.last_count == u_input.measured_width - 12'd2);
        assert (!running || (u_input.measured_width >= 12'd240 && u_input.measured_width <= 12'd3840));
        assert (!running || u_input.measured_width[1:0] == 2'd0);
        assert (!running || u_input.due_column >= {1'b0, u_input.measured_width} + 13'd318);
        assert (!(running && !u_timing.abort_seen) || column <= u_input.due_column + 13'd1);

        // line 0
        assert (!line0 || (line_time == 12'd0 && !u_timing.timed && !u_timing.plan_due));
        assert (!line0 || u_input.run_line_zero);
        assert (!line0 || !(u_input.window_open && u_input.run_active));
        assert (!(line0 && u_input.window_open) || column > u_input.window_column);
        assert (!(line0 && u_input.run_active) || u_input.run_count <= 12'd3840);
        assert (!(line0 && u_input.run_active) || {5'd0, u_input.run_modulo} == u_input.run_count % 12'd120);
        assert (!(line0 && u_input.run_active)
                || u_input.run_legal == (u_input.run_modulo == 7'd0 && u_input.run_count >= 12'd240));
        assert (!line0 || u_input.run_active || u_input.last_count == u_input.measured_width - 12'd2);
        assert (!line0 || u_input.run_active
                || u_input.window_column == {1'b0, u_input.measured_width} + 13'd318);
        assert (!line0 || u_input.run_active
                || (u_input.measured_width >= 12'd240 && u_input.measured_width <= 12'd3840));
        assert (!line0 || u_input.run_active || u_input.measured_width[1:0] == 2'd0);
      end
    end
  end

endmodule
