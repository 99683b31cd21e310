// ----------------------------------------------------------------------------
// store_copy.sv  Level-0 store, original or mutant, with its requests
// ----------------------------------------------------------------------------

// The SRAM channels are cut out, so the requests stand for the store's
// effect on its macros.
module sram_channel #(
    parameter SPLIT  = 0,
    parameter MACROS = 4
) (
    input  wire         south_clock,
    input  wire [1:0]   south_chip_enable,
    input  wire         south_write_enable,
    input  wire [7:0]   south_address,
    input  wire [239:0] south_write_data,
    output wire [239:0] south_read_data,
    input  wire         north_clock,
    input  wire [1:0]   north_chip_enable,
    input  wire         north_write_enable,
    input  wire [7:0]   north_address,
    input  wire [239:0] north_write_data,
    output wire [239:0] north_read_data
);
  assign south_read_data = 240'd0;
  assign north_read_data = 240'd0;
endmodule

module store_copy #(
    parameter integer MUTANT         = 0,
    parameter integer PYRAMID_LEVELS = 3
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         line_tick,
    input  wire         frame_start,
    input  wire [11:0]  frame_width,
    input  wire         l0_write_enable,
    input  wire [11:0]  l0_write_row,
    input  wire         l0_reduce_enable,
    input  wire [11:0]  l0_reduce_row0,
    input  wire [11:0]  l0_reduce_row1,
    input  wire [11:0]  l0_reduce_row2,
    input  wire [11:0]  l0_reduce_row3,
    input  wire         l0_output_enable,
    input  wire [11:0]  l0_output_row0,
    input  wire [11:0]  l0_output_row1,
    input  wire [11:0]  l0_output_row2,
    input  wire [239:0] packed_word,
    input  wire         packed_valid,
    input  wire [8:0]   packed_index,
    output wire [19:0]  chip_enable,
    output wire         write_enable,
    output wire [7:0]   address,
    output wire         pending
);

  /* verilator lint_off PINCONNECTEMPTY */
  // Phases of the top
  generate
    if (MUTANT != 0) begin : g_copy
      line_store_level0_mutant #(
          .PYRAMID_LEVELS(PYRAMID_LEVELS), .WRITE_PHASE(13), .REDUCE_PHASE_0(7), .REDUCE_PHASE_1(8), .REDUCE_PHASE_2(9),
          .REDUCE_PHASE_3(10), .OUTPUT_PHASE_0(122), .OUTPUT_PHASE_1(123), .OUTPUT_PHASE_2(124)
      ) u_store (
          .*, .reduce_sample_0(), .reduce_sample_1(), .reduce_sample_2(), .reduce_sample_3(),
          .output_sample_0(), .output_sample_1(), .output_sample_2());
    end else begin : g_copy
      line_store_level0 #(
          .PYRAMID_LEVELS(PYRAMID_LEVELS), .WRITE_PHASE(13), .REDUCE_PHASE_0(7), .REDUCE_PHASE_1(8), .REDUCE_PHASE_2(9),
          .REDUCE_PHASE_3(10), .OUTPUT_PHASE_0(122), .OUTPUT_PHASE_1(123), .OUTPUT_PHASE_2(124)
      ) u_store (
          .*, .reduce_sample_0(), .reduce_sample_1(), .reduce_sample_2(), .reduce_sample_3(),
          .output_sample_0(), .output_sample_1(), .output_sample_2());
    end
  endgenerate
  /* verilator lint_on PINCONNECTEMPTY */

  assign chip_enable  = g_copy.u_store.request_chip_enable;
  assign write_enable = g_copy.u_store.request_write_enable;
  assign address      = g_copy.u_store.request_address;
  assign pending      = g_copy.u_store.write_pending;

  // Row slots held at the line tick, which only 2 levels have
  wire [31:0] slots;

  generate
    if (PYRAMID_LEVELS > 2) begin : g_slots
      assign slots = 32'd0;
    end else begin : g_slots
      assign slots = {
          g_copy.u_store.g_slot_modulo.write_held,
          g_copy.u_store.g_slot_modulo.reduce_held0,
          g_copy.u_store.g_slot_modulo.reduce_held1,
          g_copy.u_store.g_slot_modulo.reduce_held2,
          g_copy.u_store.g_slot_modulo.reduce_held3,
          g_copy.u_store.g_slot_modulo.output_held0,
          g_copy.u_store.g_slot_modulo.output_held1,
          g_copy.u_store.g_slot_modulo.output_held2
      };
    end
  endgenerate

  // Registers that the mutant does not touch, for the induction
  wire [239:0] write_word = g_copy.u_store.write_word;

  wire [126:0] state = {
      g_copy.u_store.write_index,
      g_copy.u_store.request_tap,
      g_copy.u_store.request_word,
      g_copy.u_store.tap_capture,
      g_copy.u_store.tap_bus,
      g_copy.u_store.tap_load,
      g_copy.u_store.u_schedule.line_active,
      g_copy.u_store.u_schedule.line_enable,
      g_copy.u_store.u_schedule.line_width,
      g_copy.u_store.u_schedule.column,
      g_copy.u_store.u_schedule.target_column,
      g_copy.u_store.u_schedule.target_slot,
      g_copy.u_store.u_schedule.target_period,
      g_copy.u_store.u_schedule.select_valid,
      g_copy.u_store.u_schedule.select_access,
      g_copy.u_store.u_schedule.select_word
  };

endmodule
