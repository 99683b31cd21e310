// ----------------------------------------------------------------------------
// schedule_copy.sv  Datapath schedule, original or mutant, outputs as one bus
// ----------------------------------------------------------------------------

module schedule_copy #(
    parameter integer MUTANT = 0
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        line_tick,
    input  wire [11:0] frame_width,
    input  wire        l0_reduce_enable,
    input  wire        l0_reduce_live_absent,
    input  wire        l1_reduce_enable,
    input  wire        l1_reduce_live_absent,
    input  wire        l1_o1_enable,
    input  wire        l1_o1_row_odd,
    input  wire        l1_o2_live_absent,
    input  wire        l2_o2_enable,
    input  wire        l2_o2_live_absent,
    input  wire        l0_output_row_odd,
    input  wire        l1_s1_live_absent,
    output wire [15:0] outputs,
    output wire        level1_gate_enable,
    output wire        expand2_pair
);

  wire reduce0_gate_enable, reduce1_gate_enable, level2_gate_enable;
  wire reduce0_first, reduce1_first, level2_first, level1_first;
  wire expand2_first, smooth1_first, expand1_first, level0_first;
  wire reduce0_take_stored, reduce1_take_stored, level2_take_stored;
  wire expand1_pair;

  // expand2_pair is left out, because it is judged on its own
  assign outputs = {
      reduce0_gate_enable, reduce1_gate_enable, level2_gate_enable, level1_gate_enable,
      reduce0_first, reduce1_first, level2_first, level1_first,
      expand2_first, smooth1_first, expand1_first, level0_first,
      reduce0_take_stored, reduce1_take_stored, level2_take_stored, expand1_pair
  };

  // Parameters of the top
  generate
    if (MUTANT != 0) begin : g_copy
      datapath_schedule_mutant #(
          .REDUCE0_FIRST(10), .REDUCE1_FIRST(19), .LEVEL2_FIRST(36), .LEVEL1_FIRST(89),
          .EXPAND2_FIRST(105), .SMOOTH1_FIRST(125), .EXPAND1_FIRST(132), .LEVEL0_FIRST(124),
          .WORK_TAIL(152)
      ) u_schedule (.*);
    end else begin : g_copy
      datapath_schedule #(
          .REDUCE0_FIRST(10), .REDUCE1_FIRST(19), .LEVEL2_FIRST(36), .LEVEL1_FIRST(89),
          .EXPAND2_FIRST(105), .SMOOTH1_FIRST(125), .EXPAND1_FIRST(132), .LEVEL0_FIRST(124),
          .WORK_TAIL(152)
      ) u_schedule (.*);
    end
  endgenerate

  // Internal registers, for the induction
  wire [31:0] state = {
      g_copy.u_schedule.position,
      g_copy.u_schedule.work_last,
      g_copy.u_schedule.working,
      g_copy.u_schedule.line_start,
      g_copy.u_schedule.reduce0_line,
      g_copy.u_schedule.reduce1_line,
      g_copy.u_schedule.level1_line,
      g_copy.u_schedule.level2_line
  };

endmodule
