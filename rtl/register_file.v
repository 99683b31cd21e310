// ---------------------------------------------------------------------------
// register_file.v  Control, status and per-level registers
// ---------------------------------------------------------------------------

module register_file #(
    parameter integer PYRAMID_LEVELS = 3
) (
    input  wire        reg_clock,
    input  wire        reset,
    input  wire        write_enable,
    input  wire [11:0] write_address,
    input  wire [31:0] write_data,
    input  wire [ 3:0] write_strobe,
    input  wire [11:0] read_address,
    output reg  [31:0] read_data,
    input  wire        status_raster_error,
    input  wire        status_frame_active,
    input  wire [ 2:0] status_error_code,
    input  wire [11:0] frame_size_width,
    input  wire [11:0] frame_size_height,
    output reg         status_clear,
    output reg         control_enable,
    output reg  [ 2:0] level_enable,
    output reg  [ 4:0] level0_strength_y,
    output reg  [ 4:0] level0_strength_c,
    output reg  [11:0] level0_step_threshold,
    output reg  [15:0] level0_edge_threshold,
    output reg  [31:0] level0_curve,
    output reg  [ 4:0] level1_strength_y,
    output reg  [ 4:0] level1_strength_c,
    output reg  [11:0] level1_step_threshold,
    output reg  [15:0] level1_edge_threshold,
    output reg  [31:0] level1_curve,
    output reg  [ 4:0] level2_strength_y,
    output reg  [ 4:0] level2_strength_c,
    output reg  [11:0] level2_step_threshold,
    output reg  [15:0] level2_edge_threshold,
    output reg  [31:0] level2_curve
);

  // ---------------------------------------------------------------------------
  // Address map, in 32-bit words
  // ---------------------------------------------------------------------------

  localparam [9:0] CONTROL_WORD          = 10'h000;
  localparam [9:0] STATUS_WORD           = 10'h001;
  localparam [9:0] FRAME_SIZE_WORD       = 10'h002;
  localparam [9:0] CAPABILITY_WORD       = 10'h003;
  localparam [9:0] LEVEL0_STRENGTH_WORD  = 10'h040;
  localparam [9:0] LEVEL0_THRESHOLD_WORD = 10'h041;
  localparam [9:0] LEVEL0_CURVE_WORD     = 10'h042;
  localparam [9:0] LEVEL1_STRENGTH_WORD  = 10'h044;
  localparam [9:0] LEVEL1_THRESHOLD_WORD = 10'h045;
  localparam [9:0] LEVEL1_CURVE_WORD     = 10'h046;
  localparam [9:0] LEVEL2_STRENGTH_WORD  = 10'h048;
  localparam [9:0] LEVEL2_THRESHOLD_WORD = 10'h049;
  localparam [9:0] LEVEL2_CURVE_WORD     = 10'h04A;

  localparam [3:0] LEVEL_COUNT = PYRAMID_LEVELS[3:0];

  localparam [31:0] STRENGTH_RESET  = 32'h0000_1010;
  localparam [31:0] THRESHOLD_RESET = 32'h0100_0008;
  localparam [31:0] CURVE_RESET     = 32'hFFEC_8420;

  // ---------------------------------------------------------------------------
  // Register contents
  // ---------------------------------------------------------------------------

  // The contents as read back.  The outputs to the configuration shadow are a
  // copy one reg_clk edge behind, see below.
  reg        control_enable_value;
  reg [ 2:0] level_enable_value;
  reg [ 4:0] level0_strength_y_value;
  reg [ 4:0] level0_strength_c_value;
  reg [11:0] level0_step_threshold_value;
  reg [15:0] level0_edge_threshold_value;
  reg [31:0] level0_curve_value;
  reg [ 4:0] level1_strength_y_value;
  reg [ 4:0] level1_strength_c_value;
  reg [11:0] level1_step_threshold_value;
  reg [15:0] level1_edge_threshold_value;
  reg [31:0] level1_curve_value;
  reg [ 4:0] level2_strength_y_value;
  reg [ 4:0] level2_strength_c_value;
  reg [11:0] level2_step_threshold_value;
  reg [15:0] level2_edge_threshold_value;
  reg [31:0] level2_curve_value;

  // ---------------------------------------------------------------------------
  // Register words as read
  // ---------------------------------------------------------------------------

  wire [31:0] control_word    = {25'd0, level_enable_value, 3'd0, control_enable_value};
  wire [31:0] status_word     = {25'd0, status_error_code, 2'd0, status_frame_active, status_raster_error};
  wire [31:0] frame_size_word = {4'd0, frame_size_height, 4'd0, frame_size_width};
  wire [31:0] capability_word = {28'd0, LEVEL_COUNT};

  wire [31:0] level0_strength_word  = {19'd0, level0_strength_c_value, 3'd0, level0_strength_y_value};
  wire [31:0] level0_threshold_word = {level0_edge_threshold_value, 4'd0, level0_step_threshold_value};
  wire [31:0] level1_strength_word  = {19'd0, level1_strength_c_value, 3'd0, level1_strength_y_value};
  wire [31:0] level1_threshold_word = {level1_edge_threshold_value, 4'd0, level1_step_threshold_value};
  wire [31:0] level2_strength_word  = {19'd0, level2_strength_c_value, 3'd0, level2_strength_y_value};
  wire [31:0] level2_threshold_word = {level2_edge_threshold_value, 4'd0, level2_step_threshold_value};

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  // Byte lanes below the word address are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0] write_byte_address = write_address;
  wire [11:0] read_byte_address  = read_address;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [ 9:0] write_word  = write_byte_address[11:2];
  wire [31:0] strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  function [31:0] merge;
    input [31:0] old_word;
    input [31:0] new_word;
    input [31:0] mask;
    merge = (old_word & ~mask) | (new_word & mask);
  endfunction

  // Reserved bits of the merged words are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] control_merged = merge(control_word, write_data, strobe_mask);

  wire [31:0] level0_strength_merged  = merge(level0_strength_word, write_data, strobe_mask);
  wire [31:0] level0_threshold_merged = merge(level0_threshold_word, write_data, strobe_mask);
  wire [31:0] level0_curve_merged     = merge(level0_curve_value, write_data, strobe_mask);
  wire [31:0] level1_strength_merged  = merge(level1_strength_word, write_data, strobe_mask);
  wire [31:0] level1_threshold_merged = merge(level1_threshold_word, write_data, strobe_mask);
  wire [31:0] level1_curve_merged     = merge(level1_curve_value, write_data, strobe_mask);
  wire [31:0] level2_strength_merged  = merge(level2_strength_word, write_data, strobe_mask);
  wire [31:0] level2_threshold_merged = merge(level2_threshold_word, write_data, strobe_mask);
  wire [31:0] level2_curve_merged     = merge(level2_curve_value, write_data, strobe_mask);
  /* verilator lint_on UNUSEDSIGNAL */

  wire level1_present = PYRAMID_LEVELS > 1;
  wire level2_present = PYRAMID_LEVELS > 2;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always @(posedge reg_clock) begin
    if (reset) begin
      status_clear                <= 1'b0;
      control_enable_value        <= 1'b1;
      level_enable_value          <= 3'b111;
      level0_strength_y_value     <= STRENGTH_RESET[4:0];
      level0_strength_c_value     <= STRENGTH_RESET[12:8];
      level0_step_threshold_value <= THRESHOLD_RESET[11:0];
      level0_edge_threshold_value <= THRESHOLD_RESET[31:16];
      level0_curve_value          <= CURVE_RESET;
      level1_strength_y_value     <= STRENGTH_RESET[4:0];
      level1_strength_c_value     <= STRENGTH_RESET[12:8];
      level1_step_threshold_value <= THRESHOLD_RESET[11:0];
      level1_edge_threshold_value <= THRESHOLD_RESET[31:16];
      level1_curve_value          <= CURVE_RESET;
      level2_strength_y_value     <= STRENGTH_RESET[4:0];
      level2_strength_c_value     <= STRENGTH_RESET[12:8];
      level2_step_threshold_value <= THRESHOLD_RESET[11:0];
      level2_edge_threshold_value <= THRESHOLD_RESET[31:16];
      level2_curve_value          <= CURVE_RESET;
    end else begin
      status_clear <= write_enable && write_word == STATUS_WORD && write_strobe[0] && write_data[0];

      if (write_enable && write_word == CONTROL_WORD) begin
        control_enable_value <= control_merged[0];
        level_enable_value   <= control_merged[6:4];
      end

      if (write_enable && write_word == LEVEL0_STRENGTH_WORD) begin
        level0_strength_y_value <= level0_strength_merged[4:0];
        level0_strength_c_value <= level0_strength_merged[12:8];
      end
      if (write_enable && write_word == LEVEL0_THRESHOLD_WORD) begin
        level0_step_threshold_value <= level0_threshold_merged[11:0];
        level0_edge_threshold_value <= level0_threshold_merged[31:16];
      end
      if (write_enable && write_word == LEVEL0_CURVE_WORD) begin
        level0_curve_value <= level0_curve_merged;
      end

      if (write_enable && level1_present && write_word == LEVEL1_STRENGTH_WORD) begin
        level1_strength_y_value <= level1_strength_merged[4:0];
        level1_strength_c_value <= level1_strength_merged[12:8];
      end
      if (write_enable && level1_present && write_word == LEVEL1_THRESHOLD_WORD) begin
        level1_step_threshold_value <= level1_threshold_merged[11:0];
        level1_edge_threshold_value <= level1_threshold_merged[31:16];
      end
      if (write_enable && level1_present && write_word == LEVEL1_CURVE_WORD) begin
        level1_curve_value <= level1_curve_merged;
      end

      if (write_enable && level2_present && write_word == LEVEL2_STRENGTH_WORD) begin
        level2_strength_y_value <= level2_strength_merged[4:0];
        level2_strength_c_value <= level2_strength_merged[12:8];
      end
      if (write_enable && level2_present && write_word == LEVEL2_THRESHOLD_WORD) begin
        level2_step_threshold_value <= level2_threshold_merged[11:0];
        level2_edge_threshold_value <= level2_threshold_merged[31:16];
      end
      if (write_enable && level2_present && write_word == LEVEL2_CURVE_WORD) begin
        level2_curve_value <= level2_curve_merged;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Copy for the configuration shadow
  // ---------------------------------------------------------------------------

  // The shadow copies these on the second clk edge after the one that samples
  // an accepted frame start.  Being one reg_clk edge behind, they then hold
  // the contents as they were before that sampling edge, so that a write
  // landing on it applies from the next frame.
  always @(posedge reg_clock) begin
    control_enable        <= control_enable_value;
    level_enable          <= level_enable_value;
    level0_strength_y     <= level0_strength_y_value;
    level0_strength_c     <= level0_strength_c_value;
    level0_step_threshold <= level0_step_threshold_value;
    level0_edge_threshold <= level0_edge_threshold_value;
    level0_curve          <= level0_curve_value;
    level1_strength_y     <= level1_strength_y_value;
    level1_strength_c     <= level1_strength_c_value;
    level1_step_threshold <= level1_step_threshold_value;
    level1_edge_threshold <= level1_edge_threshold_value;
    level1_curve          <= level1_curve_value;
    level2_strength_y     <= level2_strength_y_value;
    level2_strength_c     <= level2_strength_c_value;
    level2_step_threshold <= level2_step_threshold_value;
    level2_edge_threshold <= level2_edge_threshold_value;
    level2_curve          <= level2_curve_value;
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  // STATUS and FRAME_SIZE come straight from clk-domain flops.  The two
  // clocks share edges, so this is a timed path and not a synchronizer.
  wire [9:0] read_word = read_byte_address[11:2];

  always @(*) begin
    read_data = 32'd0;
    case (read_word)
      CONTROL_WORD:           read_data = control_word;
      STATUS_WORD:            read_data = status_word;
      FRAME_SIZE_WORD:        read_data = frame_size_word;
      CAPABILITY_WORD:        read_data = capability_word;
      LEVEL0_STRENGTH_WORD:   read_data = level0_strength_word;
      LEVEL0_THRESHOLD_WORD:  read_data = level0_threshold_word;
      LEVEL0_CURVE_WORD:      read_data = level0_curve_value;
      LEVEL1_STRENGTH_WORD:   read_data = level1_present ? level1_strength_word : 32'd0;
      LEVEL1_THRESHOLD_WORD:  read_data = level1_present ? level1_threshold_word : 32'd0;
      LEVEL1_CURVE_WORD:      read_data = level1_present ? level1_curve_value : 32'd0;
      LEVEL2_STRENGTH_WORD:   read_data = level2_present ? level2_strength_word : 32'd0;
      LEVEL2_THRESHOLD_WORD:  read_data = level2_present ? level2_threshold_word : 32'd0;
      LEVEL2_CURVE_WORD:      read_data = level2_present ? level2_curve_value : 32'd0;
      default:                read_data = 32'd0;
    endcase
  end

endmodule
