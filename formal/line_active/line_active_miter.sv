// ----------------------------------------------------------------------------
// line_active_miter.sv  Level-1 store against its line_active mutant
// ----------------------------------------------------------------------------

module line_active_miter #(
    parameter integer PYRAMID_LEVELS = 2
) (
    input wire         reset,
    input wire         axi_reset_hold,
    input wire         status_clear,
    input wire [  9:0] pix_in_y,
    input wire [  9:0] pix_in_c,
    input wire         pix_in_de,
    input wire         pix_in_line_start,
    input wire         pix_in_frame_start,
    input wire [ 23:0] g1_write_sample,
    input wire [ 23:0] s1_write_sample,
    input wire [239:0] channel7_read_data
);

  wire clock;

  clock_source u_clock (.clock(clock));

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

  wire        line_tick;
  wire [11:0] frame_width;

  wire        l1_g1_write_enable;
  wire [10:0] l1_g1_write_row;
  wire        l1_reduce_enable;
  wire [10:0] l1_reduce_row0;
  wire [10:0] l1_reduce_row1;
  wire [10:0] l1_reduce_row2;
  wire [10:0] l1_reduce_row3;
  wire        l1_o1_enable;
  wire [10:0] l1_o1_row0;
  wire [10:0] l1_o1_row1;
  wire [10:0] l1_o1_row2;
  wire        l1_s1_read_enable;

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
      .l0_write_enable      (),
      .l0_write_row         (),
      .l0_reduce_enable     (),
      .l0_reduce_row0       (),
      .l0_reduce_row1       (),
      .l0_reduce_row2       (),
      .l0_reduce_row3       (),
      .l0_reduce_live_absent(),
      .l0_output_enable     (),
      .l0_output_row0       (),
      .l0_output_row1       (),
      .l0_output_row2       (),
      .l0_output_row_odd    (),
      .l1_g1_write_enable   (l1_g1_write_enable),
      .l1_g1_write_row      (l1_g1_write_row),
      .l1_reduce_enable     (l1_reduce_enable),
      .l1_reduce_row0       (l1_reduce_row0),
      .l1_reduce_row1       (l1_reduce_row1),
      .l1_reduce_row2       (l1_reduce_row2),
      .l1_reduce_row3       (l1_reduce_row3),
      .l1_reduce_live_absent(),
      .l1_o1_enable         (l1_o1_enable),
      .l1_o1_row0           (l1_o1_row0),
      .l1_o1_row1           (l1_o1_row1),
      .l1_o1_row2           (l1_o1_row2),
      .l1_o1_row_odd        (),
      .l1_o2_live_absent    (),
      .l1_s1_read_enable    (l1_s1_read_enable),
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

  wire clk     = clock;
  wire scan_en = 1'b0;

  wire [23:0]  original_reduce0, original_reduce1, original_reduce2, original_reduce3;
  wire [23:0]  mutant_reduce0, mutant_reduce1, mutant_reduce2, mutant_reduce3;
  wire [23:0]  original_o1_0, original_o1_1, original_o1_2, original_s1;
  wire [23:0]  mutant_o1_0, mutant_o1_1, mutant_o1_2, mutant_s1;
  wire         original_channel_clock, mutant_channel_clock;
  wire [ 1:0]  original_chip_enable, mutant_chip_enable;
  wire         original_write_enable, mutant_write_enable;
  wire [ 7:0]  original_address, mutant_address;
  wire [239:0] original_write_data, mutant_write_data;

  // Phases of the top
  line_store_level1 #(
      .PYRAMID_LEVELS(PYRAMID_LEVELS), .G1_WRITE_PHASE(19), .S1_WRITE_PHASE(132),
      .REDUCE_PHASE_0(16), .REDUCE_PHASE_1(17), .REDUCE_PHASE_2(18), .REDUCE_PHASE_3(19),
      .O1_PHASE_0(87), .O1_PHASE_1(88), .O1_PHASE_2(89), .S1_READ_PHASE(131)
  ) u_original (
      .*,
      .reduce_sample_0(original_reduce0), .reduce_sample_1(original_reduce1),
      .reduce_sample_2(original_reduce2), .reduce_sample_3(original_reduce3),
      .o1_sample_0(original_o1_0), .o1_sample_1(original_o1_1), .o1_sample_2(original_o1_2),
      .s1_sample(original_s1),
      .channel7_clock(original_channel_clock), .channel7_chip_enable(original_chip_enable),
      .channel7_write_enable(original_write_enable), .channel7_address(original_address),
      .channel7_write_data(original_write_data));

  line_store_level1_mutant #(
      .PYRAMID_LEVELS(PYRAMID_LEVELS), .G1_WRITE_PHASE(19), .S1_WRITE_PHASE(132),
      .REDUCE_PHASE_0(16), .REDUCE_PHASE_1(17), .REDUCE_PHASE_2(18), .REDUCE_PHASE_3(19),
      .O1_PHASE_0(87), .O1_PHASE_1(88), .O1_PHASE_2(89), .S1_READ_PHASE(131)
  ) u_mutant (
      .*,
      .reduce_sample_0(mutant_reduce0), .reduce_sample_1(mutant_reduce1),
      .reduce_sample_2(mutant_reduce2), .reduce_sample_3(mutant_reduce3),
      .o1_sample_0(mutant_o1_0), .o1_sample_1(mutant_o1_1), .o1_sample_2(mutant_o1_2),
      .s1_sample(mutant_s1),
      .channel7_clock(mutant_channel_clock), .channel7_chip_enable(mutant_chip_enable),
      .channel7_write_enable(mutant_write_enable), .channel7_address(mutant_address),
      .channel7_write_data(mutant_write_data));

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Both copies start from a core reset, as the block does. Raster faults
  // are left out, because after an abort the mutant repeats the writes of
  // its last line once its counters wrap (16,384 clocks without a frame
  // start), into rows that the next frame writes before it reads them.
  reg started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) assume (reset);
    assume (!raster_abort);
  end

  // Store registers that the mutant does not touch
  wire [108:0] original_schedule = {
      u_original.u_schedule.line_enable, u_original.u_schedule.line_width,
      u_original.u_schedule.column, u_original.u_schedule.target_column,
      u_original.u_schedule.target_slot, u_original.u_schedule.target_period,
      u_original.g1_write_slot, u_original.reduce_slot0, u_original.reduce_slot1,
      u_original.reduce_slot2, u_original.reduce_slot3, u_original.o1_slot0,
      u_original.o1_slot1, u_original.o1_slot2
  };
  wire [108:0] mutant_schedule = {
      u_mutant.u_schedule.line_enable, u_mutant.u_schedule.line_width,
      u_mutant.u_schedule.column, u_mutant.u_schedule.target_column,
      u_mutant.u_schedule.target_slot, u_mutant.u_schedule.target_period,
      u_mutant.g1_write_slot, u_mutant.reduce_slot0, u_mutant.reduce_slot1,
      u_mutant.reduce_slot2, u_mutant.reduce_slot3, u_mutant.o1_slot0,
      u_mutant.o1_slot1, u_mutant.o1_slot2
  };

  // Access pipeline from the choice to the tap load
  wire [66:0] original_pipeline = {
      u_original.u_schedule.select_valid, u_original.u_schedule.select_access,
      u_original.u_schedule.select_word,
      u_original.request_chip_enable, u_original.request_write_enable, u_original.request_write_s1,
      u_original.request_address, u_original.request_tap,
      u_original.tap_capture, u_original.tap_bus, u_original.tap_load
  };
  wire [66:0] mutant_pipeline = {
      u_mutant.u_schedule.select_valid, u_mutant.u_schedule.select_access,
      u_mutant.u_schedule.select_word,
      u_mutant.request_chip_enable, u_mutant.request_write_enable, u_mutant.request_write_s1,
      u_mutant.request_address, u_mutant.request_tap,
      u_mutant.tap_capture, u_mutant.tap_bus, u_mutant.tap_load
  };

  wire [239:0] original_tap [0:7];
  wire [239:0] mutant_tap [0:7];

  assign original_tap[0] = u_original.u_reduce_tap0.word;
  assign original_tap[1] = u_original.u_reduce_tap1.word;
  assign original_tap[2] = u_original.u_reduce_tap2.word;
  assign original_tap[3] = u_original.u_reduce_tap3.word;
  assign original_tap[4] = u_original.u_o1_tap0.word;
  assign original_tap[5] = u_original.u_o1_tap1.word;
  assign original_tap[6] = u_original.u_o1_tap2.word;
  assign original_tap[7] = u_original.u_s1_tap.word;
  assign mutant_tap[0]   = u_mutant.u_reduce_tap0.word;
  assign mutant_tap[1]   = u_mutant.u_reduce_tap1.word;
  assign mutant_tap[2]   = u_mutant.u_reduce_tap2.word;
  assign mutant_tap[3]   = u_mutant.u_reduce_tap3.word;
  assign mutant_tap[4]   = u_mutant.u_o1_tap0.word;
  assign mutant_tap[5]   = u_mutant.u_o1_tap1.word;
  assign mutant_tap[6]   = u_mutant.u_o1_tap2.word;
  assign mutant_tap[7]   = u_mutant.u_s1_tap.word;

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] LINE0 = 2'd1;
  localparam [1:0] FRAME = 2'd2;
  localparam [1:0] FLUSH = 2'd3;

  wire        running    = u_input.mode == FRAME || u_input.mode == FLUSH;
  wire        line0      = u_input.mode == LINE0;
  wire        idle       = u_input.mode == IDLE;
  wire [11:0] line_time  = u_timing.line_time;
  wire [11:0] height     = u_timing.height;
  wire [11:0] rows1      = {1'b0, height[11:1]} + {11'd0, height[0]};
  wire        active     = u_original.u_schedule.line_active;
  wire        extra      = u_mutant.u_schedule.line_active;
  wire [ 9:0] enables    = u_original.u_schedule.line_enable;
  wire [12:0] position   = u_original.u_schedule.column;
  wire [13:0] target     = u_original.u_schedule.target_column;
  wire [11:0] width      = u_original.u_schedule.line_width;
  wire [12:0] busy_end   = u_original.u_schedule.busy_end;
  wire [11:0] plan_line  = u_timing.plan_line;
  wire        pipeline_empty = !u_original.u_schedule.select_valid && u_original.request_chip_enable == 6'd0
                               && !u_original.request_write_enable && u_original.request_tap == 8'd0
                               && u_original.tap_capture == 8'd0 && u_original.tap_bus == 8'd0
                               && u_original.tap_load == 8'd0;

  // The G1 write and the O1 stage (whose S1 write is enable bit 1) of line
  // time t at 2 levels
  function automatic g1_planned(input [11:0] t, input [11:0] rows);
    reg [11:0] earlier;
    begin
      earlier    = t - 12'd2;
      g1_planned = !t[0] && t >= 12'd2 && {1'b0, earlier[11:1]} < rows;
    end
  endfunction

  function automatic o1_planned(input [11:0] t, input [11:0] rows);
    reg [11:0] earlier;
    begin
      earlier    = t - 12'd4;
      o1_planned = !t[0] && t >= 12'd4 && {1'b0, earlier[11:1]} < rows;
    end
  endfunction

  // A tap is compared from its first load in a line time, while the
  // original store clock runs.
  reg [7:0] loaded = 8'd0;

  always @(posedge clock) begin
    if (reset || line_tick) begin
      loaded <= 8'd0;
    end else if (active) begin
      loaded <= loaded | u_original.tap_load;
    end
  end

  // Every access in the pipeline was chosen inside its row, so the last
  // tap load falls inside the busy window.
  localparam [159:0] STARTS = {16'd127, 16'd85, 16'd84, 16'd83, 16'd15, 16'd14, 16'd13, 16'd12,
                               16'd151, 16'd38};

  reg [9:0] request_access = 10'd0;

  always @(posedge clock) begin
    request_access <= (u_original.u_schedule.select_valid && !reset) ? u_original.u_schedule.select_access : 10'd0;
  end

  wire [9:0] select_access = u_original.u_schedule.select_valid ? u_original.u_schedule.select_access : 10'd0;
  wire [9:0] capture_access = {u_original.tap_capture, 2'b00};
  wire [9:0] bus_access     = {u_original.tap_bus, 2'b00};
  wire [9:0] load_access    = {u_original.tap_load, 2'b00};

  function automatic in_row(input [13:0] chosen, input [11:0] row_width, input [15:0] start);
    begin
      in_row = chosen >= start[13:0] && chosen < {2'b00, row_width} + start[13:0];
    end
  endfunction

  genvar access;
  generate
    for (access = 0; access < 10; access = access + 1) begin : g_access
      localparam [15:0] START = STARTS[16*access+:16];

      always @(*) begin
        if (started) begin
          assert (!select_access[access] || in_row({1'b0, position} + 14'd1, width, START));
          assert (!request_access[access] || in_row({1'b0, position}, width, START));
          assert (!capture_access[access] || in_row({1'b0, position} - 14'd1, width, START));
          assert (!bus_access[access] || in_row({1'b0, position} - 14'd2, width, START));
          assert (!load_access[access] || in_row({1'b0, position} - 14'd3, width, START));
        end
      end
    end
  endgenerate

  always @(*) begin
    if (started) begin
      assert ((select_access & (select_access - 10'd1)) == 10'd0);
      assert (u_original.u_schedule.select_valid == (u_original.u_schedule.select_access != 10'd0));
      assert (request_access[9:2] == u_original.request_tap);
      assert (u_original.request_write_enable == (request_access[1:0] != 2'b00));
      assert ((u_original.request_chip_enable != 6'd0) == (request_access != 10'd0));
      assert (!request_access[1] || u_original.request_write_s1);
    end
  end

  genvar tap;
  generate
    for (tap = 0; tap < 8; tap = tap + 1) begin : g_tap
      always @(*) begin
        if (started) begin
          assert (!(active && loaded[tap]) || original_tap[tap] == mutant_tap[tap]);
        end
      end
    end
  endgenerate

  always @(*) begin
    if (started) begin
      // goal
      assert (u_original.request_write_enable == u_mutant.request_write_enable);
      assert (!u_original.request_write_enable
              || {u_original.request_chip_enable, u_original.request_address, u_original.write_data}
                 == {u_mutant.request_chip_enable, u_mutant.request_address, u_mutant.write_data});
      assert (u_original.g1_word == u_mutant.g1_word);
      assert (u_original.s1_word == u_mutant.s1_word);
      assert (!active || original_pipeline == mutant_pipeline);
      assert (!(active && position >= 13'd2) || u_original.store_clock == u_mutant.store_clock);
      assert (!(active && position >= 13'd2) || u_original.read_bus == u_mutant.read_bus);
      assert (original_schedule == mutant_schedule);

      // the mutant runs on after the busy window, until the next line tick
      assert (!active || extra);
      assert (active || line_tick || pipeline_empty);
      assert (!idle || !active);
      assert (idle || line_tick || active == (enables != 10'd0 && position <= busy_end));
      assert (idle || line_tick || extra == (enables != 10'd0 || position > busy_end));
      assert (!active || (position >= 13'd1 && position <= busy_end));
      assert (!active || target == {1'b0, position} + 14'd2);
      assert (!active || {8'd0, u_original.u_schedule.target_slot} == target % 14'd20);
      assert (!active || {5'd0, u_original.u_schedule.target_period} == target / 14'd20);
      assert (idle || line0 || original_pipeline == mutant_pipeline);
      assert (!(line0 && column >= 13'd1) || !u_mutant.u_schedule.select_valid);
      assert (!(line0 && column >= 13'd2) || (u_mutant.request_tap == 8'd0 && u_mutant.request_chip_enable == 6'd0
                                             && !u_mutant.request_write_enable));
      assert (!(line0 && column >= 13'd3) || u_mutant.tap_capture == 8'd0);
      assert (!(line0 && column >= 13'd4) || u_mutant.tap_bus == 8'd0);
      assert (!(line0 && column >= 13'd5) || original_pipeline == mutant_pipeline);
      assert (idle || line_tick || target == {1'b0, position} + 14'd2);
      assert (idle || line_tick || {8'd0, u_original.u_schedule.target_slot} == target % 14'd20);
      assert (width % 12'd120 == 12'd0);
      assert (idle || line_tick || line_time == 12'd0 || width == frame_width);
      assert (frame_width % 12'd120 == 12'd0);

      if (!reset) begin
        // writes at 2 levels, none in the last line of a flush
        assert (idle || line_tick || enables[0] == g1_planned(line_time, rows1));
        assert (idle || line_tick || enables[1] == o1_planned(line_time, rows1));
        assert (!idle || enables[1:0] == 2'b00);
        assert (idle || line_tick || line_time >= 12'd2 || enables == 10'd0);
        assert (!line0 || !(l1_g1_write_enable || l1_o1_enable || l1_s1_read_enable));
        assert (enables[8:6] == {3{enables[1]}} && enables[5:2] == 4'd0);
        assert (!l1_reduce_enable && !u_timing.plan_reduce1);
        assert (idle || l1_g1_write_enable == g1_planned(line_time, rows1));
        assert (idle || l1_o1_enable == o1_planned(line_time, rows1));
        assert (idle || line_tick || position == column);
        assert (!(line0 || u_input.mode == FRAME) || height == 12'hFFF);
        assert (u_input.mode != FLUSH || height == u_input.row_count);
        assert (u_input.mode != FLUSH || u_input.flush_count <= 4'd5);
        assert (u_input.mode != FLUSH || u_input.flush_count >= 4'd1);
        assert (idle || column < 13'd2 || plan_line == line_time + 12'd1);
        assert (idle || column < 13'd1 || u_timing.rows1 == rows1);
        assert (idle || column < 13'd3 || u_timing.plan_reduce0 == g1_planned(plan_line, rows1));
        assert (idle || column < 13'd3 || u_timing.plan_o1 == o1_planned(plan_line, rows1));
        assert (!u_timing.plan_due || (!idle && column >= 13'd3));
        assert (idle || column <= 13'd8190);

        // line and row counts
        assert (height >= 12'd2);
        assert (!running || line_tick || line_time >= 12'd1);
        assert (!(line0 || u_input.mode == FRAME) || line_time + 12'd1 == u_input.row_count);
        assert (u_input.mode != FLUSH || line_time + 12'd1 == u_input.row_count + {8'd0, u_input.flush_count});
        assert (idle || (u_input.row_count >= 12'd1 && u_input.row_count <= 12'd2160));
        assert (!(line0 || u_input.mode == FRAME) || u_input.lines_full == (u_input.row_count == 12'd2160));

        // lines after line 0, timed by the plan
        assert (!u_timing.abort_seen);
        assert (!u_timing.timed || running);
        assert (!u_timing.timed || u_timing.due_column == u_input.due_column);
        assert (!running || u_timing.timed || (line_tick && line_time == 12'd1));
        assert (!(running && u_timing.timed) || u_timing.plan_due == u_input.line_due);
        assert (!u_input.line_due || column == u_input.due_column + 13'd1);
        assert (!u_timing.timed || frame_width == u_input.measured_width);
        assert (line0 || !(u_input.run_active && u_input.run_line_zero));
        assert (!(running && u_input.run_active) || {1'b0, u_input.run_count} == column + 13'd1);
        assert (!(running && u_input.run_active) || u_input.run_count <= u_input.measured_width);
        assert (!running || u_input.last_count == u_input.measured_width - 12'd2);
        assert (!running || (u_input.measured_width >= 12'd240 && u_input.measured_width <= 12'd3840));
        assert (!running || u_input.measured_width % 12'd120 == 12'd0);
        assert (!running || u_input.due_column >= {1'b0, u_input.measured_width} + 13'd318);
        assert (!running || u_input.due_column <= 13'd8189);
        assert (!running || column <= u_input.due_column + 13'd1);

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
        assert (!line0 || u_input.run_active || u_input.measured_width % 12'd120 == 12'd0);
      end
    end
  end

endmodule
