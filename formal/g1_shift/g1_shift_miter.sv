// ----------------------------------------------------------------------------
// g1_shift_miter.sv  Level-1 store against its G1 shift mutant
// ----------------------------------------------------------------------------

// The plan fields, samples and read data are free inputs, so every sequence
// that the raster timing can give is covered, and more.
module g1_shift_miter #(
    parameter integer PYRAMID_LEVELS = 2
) (
    input wire         reset,
    input wire         line_tick,
    input wire [ 11:0] frame_width,
    input wire         l1_g1_write_enable,
    input wire [ 10:0] l1_g1_write_row,
    input wire         l1_reduce_enable,
    input wire [ 10:0] l1_reduce_row0,
    input wire [ 10:0] l1_reduce_row1,
    input wire [ 10:0] l1_reduce_row2,
    input wire [ 10:0] l1_reduce_row3,
    input wire         l1_o1_enable,
    input wire [ 10:0] l1_o1_row0,
    input wire [ 10:0] l1_o1_row1,
    input wire [ 10:0] l1_o1_row2,
    input wire         l1_s1_read_enable,
    input wire [ 23:0] g1_write_sample,
    input wire [ 23:0] s1_write_sample,
    input wire [239:0] channel7_read_data
);

  wire clock;

  clock_source u_clock (.clock(clock));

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

  // Both copies start from a core reset, as the block does.
  reg started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) assume (reset);
  end

  // The raster timing takes the width from line 0, which is at least 240
  // pixels, before any G1 line is planned.
  always @(*) begin
    if (line_tick && l1_g1_write_enable) assume (frame_width >= 12'd20);
  end

  // Copies of the store registers that the mutant does not touch
  wire [2556:0] original_state = {
      u_original.u_schedule.line_active, u_original.u_schedule.line_enable,
      u_original.u_schedule.line_width, u_original.u_schedule.column,
      u_original.u_schedule.target_column, u_original.u_schedule.target_slot,
      u_original.u_schedule.target_period, u_original.u_schedule.select_valid,
      u_original.u_schedule.select_access, u_original.u_schedule.select_word,
      u_original.g1_write_slot, u_original.reduce_slot0, u_original.reduce_slot1,
      u_original.reduce_slot2, u_original.reduce_slot3, u_original.o1_slot0,
      u_original.o1_slot1, u_original.o1_slot2,
      u_original.request_chip_enable, u_original.request_write_enable, u_original.request_write_s1,
      u_original.request_address, u_original.request_tap,
      u_original.tap_capture, u_original.tap_bus, u_original.tap_load,
      u_original.s1_word, u_original.read_bus,
      u_original.u_reduce_tap0.word, u_original.u_reduce_tap1.word, u_original.u_reduce_tap2.word,
      u_original.u_reduce_tap3.word, u_original.u_o1_tap0.word, u_original.u_o1_tap1.word,
      u_original.u_o1_tap2.word, u_original.u_s1_tap.word
  };
  wire [2556:0] mutant_state = {
      u_mutant.u_schedule.line_active, u_mutant.u_schedule.line_enable,
      u_mutant.u_schedule.line_width, u_mutant.u_schedule.column,
      u_mutant.u_schedule.target_column, u_mutant.u_schedule.target_slot,
      u_mutant.u_schedule.target_period, u_mutant.u_schedule.select_valid,
      u_mutant.u_schedule.select_access, u_mutant.u_schedule.select_word,
      u_mutant.g1_write_slot, u_mutant.reduce_slot0, u_mutant.reduce_slot1,
      u_mutant.reduce_slot2, u_mutant.reduce_slot3, u_mutant.o1_slot0,
      u_mutant.o1_slot1, u_mutant.o1_slot2,
      u_mutant.request_chip_enable, u_mutant.request_write_enable, u_mutant.request_write_s1,
      u_mutant.request_address, u_mutant.request_tap,
      u_mutant.tap_capture, u_mutant.tap_bus, u_mutant.tap_load,
      u_mutant.s1_word, u_mutant.read_bus,
      u_mutant.u_reduce_tap0.word, u_mutant.u_reduce_tap1.word, u_mutant.u_reduce_tap2.word,
      u_mutant.u_reduce_tap3.word, u_mutant.u_o1_tap0.word, u_mutant.u_o1_tap1.word,
      u_mutant.u_o1_tap2.word, u_mutant.u_s1_tap.word
  };

  // Shifts of G1 samples that both copies made since the mutant last made
  // one alone, up to a whole word of 10. The mutant shifts alone only in
  // lines without a G1 write, and the first write of a G1 line comes after
  // its tenth shift.
  wire       original_shift = u_original.g1_shift;
  wire       mutant_shift   = u_mutant.g1_shift;
  reg  [3:0] common         = 4'd0;

  always @(posedge u_original.store_clock) begin
    if (mutant_shift && !original_shift) begin
      common <= 4'd0;
    end else if (original_shift) begin
      common <= (common == 4'd10) ? 4'd10 : common + 4'd1;
    end
  end

  wire         g1_line   = u_original.u_schedule.line_enable[0];
  wire         active    = u_original.u_schedule.line_active;
  wire [12:0]  position  = u_original.u_schedule.column;
  wire [13:0]  target    = u_original.u_schedule.target_column;
  wire [11:0]  width     = u_original.u_schedule.line_width;
  wire [12:0]  busy_end  = u_original.u_schedule.busy_end;
  wire [12:0]  done      = (position >= 13'd38) ? 13'd10 : (position - 13'd18) >> 1;
  wire         g1_select = u_original.u_schedule.select_valid && u_original.u_schedule.select_access[0];
  wire         g1_write  = u_original.request_write_enable && !u_original.request_write_s1;
  wire [239:0] difference = u_original.g1_word ^ u_mutant.g1_word;

  genvar sample;
  generate
    for (sample = 0; sample < 10; sample = sample + 1) begin : g_sample
      always @(*) begin
        if (started) begin
          assert (common < 4'd10 - sample || difference[24*sample+:24] == 24'd0);
        end
      end
    end
  endgenerate

  always @(*) begin
    if (started) begin
      // goal
      assert (!(g1_write && u_original.request_chip_enable != 6'd0)
              || u_original.write_data == u_mutant.write_data);
      assert ({original_reduce0, original_reduce1, original_reduce2, original_reduce3}
              == {mutant_reduce0, mutant_reduce1, mutant_reduce2, mutant_reduce3});
      assert ({original_o1_0, original_o1_1, original_o1_2, original_s1}
              == {mutant_o1_0, mutant_o1_1, mutant_o1_2, mutant_s1});
      assert ({original_channel_clock, original_chip_enable, original_write_enable, original_address}
              == {mutant_channel_clock, mutant_chip_enable, mutant_write_enable, mutant_address});
      assert (!(original_write_enable && original_chip_enable != 2'd0)
              || original_write_data == mutant_write_data);
      assert (original_state == mutant_state);

      // a G1 line shifts from column 19, and its words are whole by column 38
      assert (common <= 4'd10);
      assert (!g1_line || width >= 12'd20);
      assert (!active || (position >= 13'd1 && position <= busy_end));
      assert (!active || target == {1'b0, position} + 14'd2);
      assert (!active || {8'd0, u_original.u_schedule.target_slot} == target % 14'd20);
      assert (!(g1_line && active && position >= 13'd19) || {9'd0, common} >= done);

      // a G1 write is requested two cycles after it is chosen
      assert (!g1_select || (g1_line && (common == 4'd10 || (common == 4'd9 && active && original_shift))));
      assert (!g1_write || common == 4'd10);
    end
  end

endmodule
