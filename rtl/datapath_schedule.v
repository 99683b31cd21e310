// ---------------------------------------------------------------------------
// datapath_schedule.v  Line-time markers and clock-gate enables
// ---------------------------------------------------------------------------

module datapath_schedule #(
    parameter integer REDUCE0_FIRST = 12,
    parameter integer REDUCE1_FIRST = 21,
    parameter integer LEVEL2_FIRST  = 41,
    parameter integer LEVEL1_FIRST  = 95,
    parameter integer EXPAND2_FIRST = 111,
    parameter integer SMOOTH1_FIRST = 131,
    parameter integer EXPAND1_FIRST = 138,
    parameter integer LEVEL0_FIRST  = 130,
    parameter integer WORK_TAIL     = 160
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

    output reg         reduce0_gate_enable,
    output reg         reduce1_gate_enable,
    output reg         level2_gate_enable,
    output reg         level1_gate_enable,

    output reg         reduce0_first,
    output reg         reduce1_first,
    output reg         level2_first,
    output reg         level1_first,
    output reg         expand2_first,
    output reg         smooth1_first,
    output reg         expand1_first,
    output reg         level0_first,

    output reg         reduce0_take_stored,
    output reg         reduce1_take_stored,
    output reg         level2_take_stored,
    output reg         expand2_pair,
    output reg         expand1_pair
);

  // ---------------------------------------------------------------------------
  // Column counter
  // ---------------------------------------------------------------------------

  // position equals c from c = 1 on and stops once the line's work is done.
  // A marker or enable below is set in the cycle before its own, so it
  // compares with its phase minus one.
  reg  [12:0] position;
  reg         working;
  reg  [12:0] work_last;

  always @(posedge clock) begin
    if (reset) begin
      position <= 13'd0;
    end else if (line_tick) begin
      position <= 13'd1;
    end else if (working) begin
      position <= position + 13'd1;
    end
  end

  // Every unit has finished WORK_TAIL clocks after the last input column
  always @(posedge clock) begin
    work_last <= {1'b0, frame_width} + WORK_TAIL[12:0] - 13'd1;
  end

  always @(posedge clock) begin
    if (reset) begin
      working <= 1'b0;
    end else if (line_tick) begin
      working <= 1'b1;
    end else if (position == work_last) begin
      working <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Plan fields of the line time
  // ---------------------------------------------------------------------------

  // Taken one cycle after the line tick, whether the plan changes with the
  // tick or one cycle later
  reg line_start;
  reg reduce0_line;
  reg reduce1_line;
  reg level1_line;
  reg level2_line;

  always @(posedge clock) begin
    if (reset) begin
      line_start   <= 1'b0;
      reduce0_line <= 1'b0;
      reduce1_line <= 1'b0;
      level1_line  <= 1'b0;
      level2_line  <= 1'b0;
    end else begin
      line_start <= line_tick;
      if (line_tick) begin
        reduce0_line <= 1'b0;
        reduce1_line <= 1'b0;
        level1_line  <= 1'b0;
        level2_line  <= 1'b0;
      end else if (line_start) begin
        reduce0_line <= l0_reduce_enable;
        reduce1_line <= l1_reduce_enable;
        level1_line  <= l1_o1_enable;
        level2_line  <= l2_o2_enable;
      end
    end
  end

  always @(posedge clock) begin
    if (line_start) begin
      reduce0_take_stored <= l0_reduce_live_absent;
      reduce1_take_stored <= l1_reduce_live_absent;
      level2_take_stored  <= l2_o2_live_absent;
      expand2_pair        <= l1_o1_row_odd & ~l1_o2_live_absent;
      expand1_pair        <= l0_output_row_odd & ~l1_s1_live_absent;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock-gate enables
  // ---------------------------------------------------------------------------

  // Level 1 advances every second clock and level 2 every fourth, on the
  // parity of its first column
  localparam [31:0] REDUCE1_SLOT = REDUCE1_FIRST % 4;
  localparam [31:0] LEVEL1_SLOT = LEVEL1_FIRST % 4;
  localparam [31:0] LEVEL2_SLOT = LEVEL2_FIRST % 4;

  wire next_working = working & ~line_tick & (position != work_last);

  always @(posedge clock) begin
    if (reset) begin
      reduce0_gate_enable <= 1'b0;
      reduce1_gate_enable <= 1'b0;
      level1_gate_enable  <= 1'b0;
      level2_gate_enable  <= 1'b0;
    end else begin
      reduce0_gate_enable <= next_working & reduce0_line;
      reduce1_gate_enable <= next_working & reduce1_line & (position[0] != REDUCE1_SLOT[0]);
      level1_gate_enable  <= next_working & level1_line & (position[0] != LEVEL1_SLOT[0]);
      level2_gate_enable  <= next_working & level2_line & (position[1:0] + 2'd1 == LEVEL2_SLOT[1:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // First-column markers
  // ---------------------------------------------------------------------------

  always @(posedge clock) begin
    reduce0_first <= position == REDUCE0_FIRST[12:0] - 13'd1;
    reduce1_first <= position == REDUCE1_FIRST[12:0] - 13'd1;
    level2_first  <= position == LEVEL2_FIRST[12:0] - 13'd1;
    level1_first  <= position == LEVEL1_FIRST[12:0] - 13'd1;
    expand2_first <= position == EXPAND2_FIRST[12:0] - 13'd1;
    smooth1_first <= position == SMOOTH1_FIRST[12:0] - 13'd1;
    expand1_first <= position == EXPAND1_FIRST[12:0] - 13'd1;
    level0_first  <= position == LEVEL0_FIRST[12:0] - 13'd1;
  end

endmodule
