// ---------------------------------------------------------------------------
// debander.v  Multiscale pyramid debander, top level
// ---------------------------------------------------------------------------

module debander #(
    parameter integer PYRAMID_LEVELS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        s_axi_aresetn,
    output wire        reg_clk_phase,

    input  wire [ 9:0] pix_in_y,
    input  wire [ 9:0] pix_in_c,
    input  wire        pix_in_de,
    input  wire        pix_in_line_start,
    input  wire        pix_in_frame_start,
    output wire [11:0] pix_out_y,
    output wire [11:0] pix_out_c,
    output wire        pix_out_de,
    output wire        pix_out_line_start,
    output wire        pix_out_frame_start,

    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [ 3:0] s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [ 1:0] s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [ 1:0] s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire [15:0] scan_in,
    output wire [15:0] scan_out,
    input  wire        scan_en,
    input  wire        scan_mode
);

  // ===========================================================================
  // Horizontal pipeline plan
  // ===========================================================================

  // Every value is the cycle c, counted from the line tick, in which column 0
  // of a stream is first present. A level-1 sample is present for two
  // cycles and a level-2 sample for four. Each unit latency is in samples
  // of its own level.
  localparam integer REDUCE_LATENCY  = 9;
  localparam integer DETECT_LATENCY  = 14;
  localparam integer MASK_LATENCY    = 7;
  localparam integer SMOOTH3_LATENCY = 5;
  localparam integer SMOOTH1_LATENCY = 4;
  localparam integer EXPAND_LATENCY  = 6;
  localparam integer BLEND_LATENCY   = 4;
  localparam integer LEVEL_LATENCY   = DETECT_LATENCY + BLEND_LATENCY;

  // Level-0 reduce: four stored rows and the live row meet here
  localparam integer REDUCE0_ALIGN   = 10;
  localparam integer G1_PHASE        = REDUCE0_ALIGN + REDUCE_LATENCY;

  // Level-1 reduce ticks in the first cycle of each live G1 sample
  localparam integer REDUCE1_ALIGN   = G1_PHASE;
  localparam integer G2_PHASE        = REDUCE1_ALIGN + 2 * REDUCE_LATENCY - 1;

  // Level 2 ticks in the first cycle of each live G2 sample
  localparam integer LEVEL2_ALIGN    = G2_PHASE;
  localparam integer O2_PHASE        = LEVEL2_ALIGN + 4 * LEVEL_LATENCY - 3;

  // Level 1 ticks in the first cycle of each O2 sample
  localparam integer EXPAND2_FIRST   = O2_PHASE;
  localparam integer LEVEL1_ALIGN    = EXPAND2_FIRST + 2 * EXPAND_LATENCY - 2 * DETECT_LATENCY;
  localparam integer SMOOTH1_FIRST   = LEVEL1_ALIGN + 2 * LEVEL_LATENCY;
  localparam integer S1_PHASE        = SMOOTH1_FIRST + 2 * SMOOTH1_LATENCY - 1;

  // Level 0 and the output
  localparam integer EXPAND1_FIRST   = S1_PHASE;
  localparam integer LEVEL0_ALIGN    = EXPAND1_FIRST + EXPAND_LATENCY - DETECT_LATENCY;
  localparam integer OUTPUT_PHASE    = LEVEL0_ALIGN + LEVEL_LATENCY;

  // Output pixel x is on the ports in cycle x + OUTPUT_PHASE + 1 of its line
  // time, and input pixel x was on the ports in cycle x - 1. raster_timing
  // takes this distance (144). Counted from the edge that samples the input
  // to the edge that loads the output, as the output delay D is, the
  // horizontal latency is one clock less (143).
  localparam integer HORIZONTAL_LATENCY = OUTPUT_PHASE + 2;
  localparam integer WORK_TAIL          = HORIZONTAL_LATENCY + 8;

  // ---------------------------------------------------------------------------
  // Store phases
  // ---------------------------------------------------------------------------

  // A store reads word w of a tap 4 cycles before its first sample and writes
  // word w of a stream in the first cycle in which the word is complete. The
  // phases below give every access its own slot modulo the store period, and
  // each in-place S1 or O2 word is read 24 (S1) or 42 (O2) cycles
  // before the new row overwrites it. A row that is read early is delayed to
  // its stream.
  //
  //   level 0, period 12: write 1, reduce 3 to 6, output 10, 11, 0
  //   level 1, period 20: G1 write 18, reduce 12 to 15, O1 3 to 5,
  //                       S1 write 11, S1 read 7
  //   level 2, period 40: G2 write 33, O2 stage 31 and 32, O2 write 22,
  //                       O2 read 20
  localparam integer L0_WRITE_PHASE    = 13;
  localparam integer L0_REDUCE_PHASE_0 = REDUCE0_ALIGN - 3;
  localparam integer L0_REDUCE_PHASE_1 = REDUCE0_ALIGN - 2;
  localparam integer L0_REDUCE_PHASE_2 = REDUCE0_ALIGN - 1;
  localparam integer L0_REDUCE_PHASE_3 = REDUCE0_ALIGN;
  localparam integer L0_OUTPUT_PHASE_0 = LEVEL0_ALIGN - 2;
  localparam integer L0_OUTPUT_PHASE_1 = LEVEL0_ALIGN - 1;
  localparam integer L0_OUTPUT_PHASE_2 = LEVEL0_ALIGN;

  localparam integer L1_REDUCE_PHASE_0 = REDUCE1_ALIGN - 3;
  localparam integer L1_REDUCE_PHASE_1 = REDUCE1_ALIGN - 2;
  localparam integer L1_REDUCE_PHASE_2 = REDUCE1_ALIGN - 1;
  localparam integer L1_REDUCE_PHASE_3 = REDUCE1_ALIGN;
  localparam integer L1_O1_PHASE_0     = LEVEL1_ALIGN - 2;
  localparam integer L1_O1_PHASE_1     = LEVEL1_ALIGN - 1;
  localparam integer L1_O1_PHASE_2     = LEVEL1_ALIGN;
  localparam integer L1_S1_READ_PHASE  = S1_PHASE - 1;

  localparam integer L2_O2_PHASE_0     = LEVEL2_ALIGN - 1;
  localparam integer L2_O2_PHASE_1     = LEVEL2_ALIGN;
  localparam integer L2_O2_READ_PHASE  = EXPAND2_FIRST - 1;

  // ===========================================================================
  // Resets and clocks
  // ===========================================================================

  wire core_reset;
  wire axi_reset;
  wire reg_clock;
  wire axi_reset_hold;
  wire axi_enable;

  reset_synchronizer u_core_reset (
      .clock     (clk),
      .reset_n_in(rst_n),
      .reset_out (core_reset)
  );

  reset_synchronizer u_axi_reset (
      .clock     (clk),
      .reset_n_in(s_axi_aresetn),
      .reset_out (axi_reset)
  );

  clock_divider u_clock_divider (
      .clock          (clk),
      .reset          (core_reset),
      .axi_reset      (axi_reset),
      .scan_mode      (scan_mode),
      .reg_clock      (reg_clock),
      .reg_clock_phase(reg_clk_phase),
      .axi_reset_hold (axi_reset_hold),
      .axi_enable     (axi_enable)
  );

  // Driven by the scan chains after stitching
  assign scan_out = 16'd0;
  wire unused_scan = ^scan_in;

  // ===========================================================================
  // Registers
  // ===========================================================================

  wire        register_write_enable;
  wire [11:0] register_write_address;
  wire [31:0] register_write_data;
  wire [ 3:0] register_write_strobe;
  wire [11:0] register_read_address;
  wire [31:0] register_read_data;

  axi_lite_slave u_axi_lite_slave (
      .reg_clock    (reg_clock),
      .reset        (axi_reset_hold),
      .axi_enable   (axi_enable),
      .s_axi_awaddr (s_axi_awaddr),
      .s_axi_awvalid(s_axi_awvalid),
      .s_axi_awready(s_axi_awready),
      .s_axi_wdata  (s_axi_wdata),
      .s_axi_wstrb  (s_axi_wstrb),
      .s_axi_wvalid (s_axi_wvalid),
      .s_axi_wready (s_axi_wready),
      .s_axi_bresp  (s_axi_bresp),
      .s_axi_bvalid (s_axi_bvalid),
      .s_axi_bready (s_axi_bready),
      .s_axi_araddr (s_axi_araddr),
      .s_axi_arvalid(s_axi_arvalid),
      .s_axi_arready(s_axi_arready),
      .s_axi_rdata  (s_axi_rdata),
      .s_axi_rresp  (s_axi_rresp),
      .s_axi_rvalid (s_axi_rvalid),
      .s_axi_rready (s_axi_rready),
      .write_enable (register_write_enable),
      .write_address(register_write_address),
      .write_data   (register_write_data),
      .write_strobe (register_write_strobe),
      .read_address (register_read_address),
      .read_data    (register_read_data)
  );

  wire        status_raster_error;
  wire        status_frame_active;
  wire [ 2:0] status_error_code;
  wire [11:0] frame_size_width;
  wire [11:0] frame_size_height;
  wire        status_clear;

  wire        register_control_enable;
  wire [ 2:0] register_level_enable;
  wire [ 4:0] register_level0_strength_y;
  wire [ 4:0] register_level0_strength_c;
  wire [11:0] register_level0_step_threshold;
  wire [15:0] register_level0_edge_threshold;
  wire [31:0] register_level0_curve;
  wire [ 4:0] register_level1_strength_y;
  wire [ 4:0] register_level1_strength_c;
  wire [11:0] register_level1_step_threshold;
  wire [15:0] register_level1_edge_threshold;
  wire [31:0] register_level1_curve;
  wire [ 4:0] register_level2_strength_y;
  wire [ 4:0] register_level2_strength_c;
  wire [11:0] register_level2_step_threshold;
  wire [15:0] register_level2_edge_threshold;
  wire [31:0] register_level2_curve;

  register_file #(
      .PYRAMID_LEVELS(PYRAMID_LEVELS)
  ) u_register_file (
      .reg_clock            (reg_clock),
      .reset                (axi_reset_hold),
      .write_enable         (register_write_enable),
      .write_address        (register_write_address),
      .write_data           (register_write_data),
      .write_strobe         (register_write_strobe),
      .read_address         (register_read_address),
      .read_data            (register_read_data),
      .status_raster_error  (status_raster_error),
      .status_frame_active  (status_frame_active),
      .status_error_code    (status_error_code),
      .frame_size_width     (frame_size_width),
      .frame_size_height    (frame_size_height),
      .status_clear         (status_clear),
      .control_enable       (register_control_enable),
      .level_enable         (register_level_enable),
      .level0_strength_y    (register_level0_strength_y),
      .level0_strength_c    (register_level0_strength_c),
      .level0_step_threshold(register_level0_step_threshold),
      .level0_edge_threshold(register_level0_edge_threshold),
      .level0_curve         (register_level0_curve),
      .level1_strength_y    (register_level1_strength_y),
      .level1_strength_c    (register_level1_strength_c),
      .level1_step_threshold(register_level1_step_threshold),
      .level1_edge_threshold(register_level1_edge_threshold),
      .level1_curve         (register_level1_curve),
      .level2_strength_y    (register_level2_strength_y),
      .level2_strength_c    (register_level2_strength_c),
      .level2_step_threshold(register_level2_step_threshold),
      .level2_edge_threshold(register_level2_edge_threshold),
      .level2_curve         (register_level2_curve)
  );

  wire        frame_start_accepted;
  wire        control_enable;
  wire [ 2:0] level_enable;
  wire [ 4:0] level0_strength_y;
  wire [ 4:0] level0_strength_c;
  wire [11:0] level0_step_threshold;
  wire [15:0] level0_edge_threshold;
  wire [31:0] level0_curve;
  wire [ 4:0] level1_strength_y;
  wire [ 4:0] level1_strength_c;
  wire [11:0] level1_step_threshold;
  wire [15:0] level1_edge_threshold;
  wire [31:0] level1_curve;
  wire [ 4:0] level2_strength_y;
  wire [ 4:0] level2_strength_c;
  wire [11:0] level2_step_threshold;
  wire [15:0] level2_edge_threshold;
  wire [31:0] level2_curve;

  config_shadow u_config_shadow (
      .clock                         (clk),
      .frame_start_accepted          (frame_start_accepted),
      .register_control_enable       (register_control_enable),
      .register_level_enable         (register_level_enable),
      .register_level0_strength_y    (register_level0_strength_y),
      .register_level0_strength_c    (register_level0_strength_c),
      .register_level0_step_threshold(register_level0_step_threshold),
      .register_level0_edge_threshold(register_level0_edge_threshold),
      .register_level0_curve         (register_level0_curve),
      .register_level1_strength_y    (register_level1_strength_y),
      .register_level1_strength_c    (register_level1_strength_c),
      .register_level1_step_threshold(register_level1_step_threshold),
      .register_level1_edge_threshold(register_level1_edge_threshold),
      .register_level1_curve         (register_level1_curve),
      .register_level2_strength_y    (register_level2_strength_y),
      .register_level2_strength_c    (register_level2_strength_c),
      .register_level2_step_threshold(register_level2_step_threshold),
      .register_level2_edge_threshold(register_level2_edge_threshold),
      .register_level2_curve         (register_level2_curve),
      .control_enable                (control_enable),
      .level_enable                  (level_enable),
      .level0_strength_y             (level0_strength_y),
      .level0_strength_c             (level0_strength_c),
      .level0_step_threshold         (level0_step_threshold),
      .level0_edge_threshold         (level0_edge_threshold),
      .level0_curve                  (level0_curve),
      .level1_strength_y             (level1_strength_y),
      .level1_strength_c             (level1_strength_c),
      .level1_step_threshold         (level1_step_threshold),
      .level1_edge_threshold         (level1_edge_threshold),
      .level1_curve                  (level1_curve),
      .level2_strength_y             (level2_strength_y),
      .level2_strength_c             (level2_strength_c),
      .level2_step_threshold         (level2_step_threshold),
      .level2_edge_threshold         (level2_edge_threshold),
      .level2_curve                  (level2_curve)
  );

  // ===========================================================================
  // Pixel input and raster timing
  // ===========================================================================

  wire         live_valid;
  wire [  9:0] live_y;
  wire [  9:0] live_c;
  wire [239:0] packed_word;
  wire         packed_valid;
  wire [  8:0] packed_index;
  wire [ 12:0] input_column;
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

  pixel_input #(
      .PYRAMID_LEVELS(PYRAMID_LEVELS)
  ) u_pixel_input (
      .clock             (clk),
      .reset             (core_reset),
      .axi_reset_hold    (axi_reset_hold),
      .pix_in_y          (pix_in_y),
      .pix_in_c          (pix_in_c),
      .pix_in_de         (pix_in_de),
      .pix_in_line_start (pix_in_line_start),
      .pix_in_frame_start(pix_in_frame_start),
      .live_valid        (live_valid),
      .live_y            (live_y),
      .live_c            (live_c),
      .packed_word       (packed_word),
      .packed_valid      (packed_valid),
      .packed_index      (packed_index),
      .column            (input_column),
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

  // The live row enters the reduce by its own delay, not by live_valid
  wire unused_live_valid = live_valid;

  wire        line_tick;
  wire [11:0] frame_width;
  wire [ 8:0] frame_words;
  wire        l0_write_enable;
  wire [11:0] l0_write_row;
  wire        l0_reduce_enable;
  wire [11:0] l0_reduce_row0;
  wire [11:0] l0_reduce_row1;
  wire [11:0] l0_reduce_row2;
  wire [11:0] l0_reduce_row3;
  wire        l0_reduce_live_absent;
  wire        l0_output_enable;
  wire [11:0] l0_output_row0;
  wire [11:0] l0_output_row1;
  wire [11:0] l0_output_row2;
  wire        l0_output_row_odd;
  wire        l1_g1_write_enable;
  wire [10:0] l1_g1_write_row;
  wire        l1_reduce_enable;
  wire [10:0] l1_reduce_row0;
  wire [10:0] l1_reduce_row1;
  wire [10:0] l1_reduce_row2;
  wire [10:0] l1_reduce_row3;
  wire        l1_reduce_live_absent;
  wire        l1_o1_enable;
  wire [10:0] l1_o1_row0;
  wire [10:0] l1_o1_row1;
  wire [10:0] l1_o1_row2;
  wire        l1_o1_row_odd;
  wire        l1_o2_live_absent;
  wire        l1_s1_read_enable;
  wire        l1_s1_live_absent;
  wire        l2_g2_write_enable;
  wire [ 9:0] l2_g2_write_row;
  wire        l2_o2_enable;
  wire [ 9:0] l2_o2_row0;
  wire [ 9:0] l2_o2_row1;
  wire        l2_o2_live_absent;
  wire        l2_o2_read_enable;
  wire        out_de;
  wire        out_line_start;
  wire        out_frame_start;

  // frame_words is not used by the stores, which count words themselves
  wire unused_frame_words = ^frame_words;

  raster_timing #(
      .HORIZONTAL_LATENCY(HORIZONTAL_LATENCY),
      .PYRAMID_LEVELS    (PYRAMID_LEVELS)
  ) u_raster_timing (
      .clock                (clk),
      .reset                (core_reset),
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
      .column               (input_column),
      .line_tick            (line_tick),
      .frame_width          (frame_width),
      .frame_words          (frame_words),
      .l0_write_enable      (l0_write_enable),
      .l0_write_row         (l0_write_row),
      .l0_reduce_enable     (l0_reduce_enable),
      .l0_reduce_row0       (l0_reduce_row0),
      .l0_reduce_row1       (l0_reduce_row1),
      .l0_reduce_row2       (l0_reduce_row2),
      .l0_reduce_row3       (l0_reduce_row3),
      .l0_reduce_live_absent(l0_reduce_live_absent),
      .l0_output_enable     (l0_output_enable),
      .l0_output_row0       (l0_output_row0),
      .l0_output_row1       (l0_output_row1),
      .l0_output_row2       (l0_output_row2),
      .l0_output_row_odd    (l0_output_row_odd),
      .l1_g1_write_enable   (l1_g1_write_enable),
      .l1_g1_write_row      (l1_g1_write_row),
      .l1_reduce_enable     (l1_reduce_enable),
      .l1_reduce_row0       (l1_reduce_row0),
      .l1_reduce_row1       (l1_reduce_row1),
      .l1_reduce_row2       (l1_reduce_row2),
      .l1_reduce_row3       (l1_reduce_row3),
      .l1_reduce_live_absent(l1_reduce_live_absent),
      .l1_o1_enable         (l1_o1_enable),
      .l1_o1_row0           (l1_o1_row0),
      .l1_o1_row1           (l1_o1_row1),
      .l1_o1_row2           (l1_o1_row2),
      .l1_o1_row_odd        (l1_o1_row_odd),
      .l1_o2_live_absent    (l1_o2_live_absent),
      .l1_s1_read_enable    (l1_s1_read_enable),
      .l1_s1_live_absent    (l1_s1_live_absent),
      .l2_g2_write_enable   (l2_g2_write_enable),
      .l2_g2_write_row      (l2_g2_write_row),
      .l2_o2_enable         (l2_o2_enable),
      .l2_o2_row0           (l2_o2_row0),
      .l2_o2_row1           (l2_o2_row1),
      .l2_o2_live_absent    (l2_o2_live_absent),
      .l2_o2_read_enable    (l2_o2_read_enable),
      .out_de               (out_de),
      .out_line_start       (out_line_start),
      .out_frame_start      (out_frame_start),
      .frame_start_accepted (frame_start_accepted),
      .status_raster_error  (status_raster_error),
      .status_frame_active  (status_frame_active),
      .status_error_code    (status_error_code),
      .frame_size_width     (frame_size_width),
      .frame_size_height    (frame_size_height)
  );

  // ===========================================================================
  // Schedule and clock gates
  // ===========================================================================

  wire reduce0_gate_enable;
  wire reduce1_gate_enable;
  wire level2_gate_enable;
  wire level1_gate_enable;
  wire reduce0_first;
  wire reduce1_first;
  wire level2_first;
  wire level1_first;
  wire expand2_first;
  wire smooth1_first;
  wire expand1_first;
  wire level0_first;
  wire reduce0_take_stored;
  wire reduce1_take_stored;
  wire level2_take_stored;
  wire expand2_pair;
  wire expand1_pair;

  datapath_schedule #(
      .REDUCE0_FIRST(REDUCE0_ALIGN),
      .REDUCE1_FIRST(REDUCE1_ALIGN),
      .LEVEL2_FIRST (LEVEL2_ALIGN),
      .LEVEL1_FIRST (LEVEL1_ALIGN),
      .EXPAND2_FIRST(EXPAND2_FIRST),
      .SMOOTH1_FIRST(SMOOTH1_FIRST),
      .EXPAND1_FIRST(EXPAND1_FIRST),
      .LEVEL0_FIRST (LEVEL0_ALIGN),
      .WORK_TAIL    (WORK_TAIL)
  ) u_schedule (
      .clock                (clk),
      .reset                (core_reset),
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
      .reduce0_gate_enable  (reduce0_gate_enable),
      .reduce1_gate_enable  (reduce1_gate_enable),
      .level2_gate_enable   (level2_gate_enable),
      .level1_gate_enable   (level1_gate_enable),
      .reduce0_first        (reduce0_first),
      .reduce1_first        (reduce1_first),
      .level2_first         (level2_first),
      .level1_first         (level1_first),
      .expand2_first        (expand2_first),
      .smooth1_first        (smooth1_first),
      .expand1_first        (expand1_first),
      .level0_first         (level0_first),
      .reduce0_take_stored  (reduce0_take_stored),
      .reduce1_take_stored  (reduce1_take_stored),
      .level2_take_stored   (level2_take_stored),
      .expand2_pair         (expand2_pair),
      .expand1_pair         (expand1_pair)
  );

  wire reduce0_clock;
  wire reduce1_clock;
  wire detect2_clock;
  wire mask2_clock;
  wire smooth2_clock;
  wire blend2_clock;
  wire expand2_clock;
  wire detect1_clock;
  wire mask1_clock;
  wire blend1_clock;
  wire smooth1_clock;

  clock_gate u_reduce0_gate (
      .clock      (clk),
      .enable     (reduce0_gate_enable),
      .test_enable(scan_en),
      .gated_clock(reduce0_clock)
  );

  clock_gate u_reduce1_gate (
      .clock      (clk),
      .enable     (reduce1_gate_enable),
      .test_enable(scan_en),
      .gated_clock(reduce1_clock)
  );

  clock_gate u_detect2_gate (
      .clock      (clk),
      .enable     (level2_gate_enable),
      .test_enable(scan_en),
      .gated_clock(detect2_clock)
  );

  clock_gate u_mask2_gate (
      .clock      (clk),
      .enable     (level2_gate_enable),
      .test_enable(scan_en),
      .gated_clock(mask2_clock)
  );

  clock_gate u_smooth2_gate (
      .clock      (clk),
      .enable     (level2_gate_enable),
      .test_enable(scan_en),
      .gated_clock(smooth2_clock)
  );

  clock_gate u_blend2_gate (
      .clock      (clk),
      .enable     (level2_gate_enable),
      .test_enable(scan_en),
      .gated_clock(blend2_clock)
  );

  clock_gate u_expand2_gate (
      .clock      (clk),
      .enable     (level1_gate_enable),
      .test_enable(scan_en),
      .gated_clock(expand2_clock)
  );

  clock_gate u_detect1_gate (
      .clock      (clk),
      .enable     (level1_gate_enable),
      .test_enable(scan_en),
      .gated_clock(detect1_clock)
  );

  clock_gate u_mask1_gate (
      .clock      (clk),
      .enable     (level1_gate_enable),
      .test_enable(scan_en),
      .gated_clock(mask1_clock)
  );

  clock_gate u_blend1_gate (
      .clock      (clk),
      .enable     (level1_gate_enable),
      .test_enable(scan_en),
      .gated_clock(blend1_clock)
  );

  clock_gate u_smooth1_gate (
      .clock      (clk),
      .enable     (level1_gate_enable),
      .test_enable(scan_en),
      .gated_clock(smooth1_clock)
  );

  // ===========================================================================
  // Line stores
  // ===========================================================================

  wire [19:0] l0_reduce_sample_0;
  wire [19:0] l0_reduce_sample_1;
  wire [19:0] l0_reduce_sample_2;
  wire [19:0] l0_reduce_sample_3;
  wire [19:0] l0_output_sample_0;
  wire [19:0] l0_output_sample_1;
  wire [19:0] l0_output_sample_2;

  line_store_level0 #(
      .PYRAMID_LEVELS(PYRAMID_LEVELS),
      .WRITE_PHASE   (L0_WRITE_PHASE),
      .REDUCE_PHASE_0(L0_REDUCE_PHASE_0),
      .REDUCE_PHASE_1(L0_REDUCE_PHASE_1),
      .REDUCE_PHASE_2(L0_REDUCE_PHASE_2),
      .REDUCE_PHASE_3(L0_REDUCE_PHASE_3),
      .OUTPUT_PHASE_0(L0_OUTPUT_PHASE_0),
      .OUTPUT_PHASE_1(L0_OUTPUT_PHASE_1),
      .OUTPUT_PHASE_2(L0_OUTPUT_PHASE_2)
  ) u_line_store_level0 (
      .clk             (clk),
      .reset           (core_reset),
      .line_tick       (line_tick),
      .frame_start     (frame_start_accepted),
      .frame_width     (frame_width),
      .l0_write_enable (l0_write_enable),
      .l0_write_row    (l0_write_row),
      .l0_reduce_enable(l0_reduce_enable),
      .l0_reduce_row0  (l0_reduce_row0),
      .l0_reduce_row1  (l0_reduce_row1),
      .l0_reduce_row2  (l0_reduce_row2),
      .l0_reduce_row3  (l0_reduce_row3),
      .l0_output_enable(l0_output_enable),
      .l0_output_row0  (l0_output_row0),
      .l0_output_row1  (l0_output_row1),
      .l0_output_row2  (l0_output_row2),
      .packed_word     (packed_word),
      .packed_valid    (packed_valid),
      .packed_index    (packed_index),
      .reduce_sample_0 (l0_reduce_sample_0),
      .reduce_sample_1 (l0_reduce_sample_1),
      .reduce_sample_2 (l0_reduce_sample_2),
      .reduce_sample_3 (l0_reduce_sample_3),
      .output_sample_0 (l0_output_sample_0),
      .output_sample_1 (l0_output_sample_1),
      .output_sample_2 (l0_output_sample_2)
  );

  wire [ 23:0] g1_sample;
  wire [ 23:0] s1_sample;
  wire [ 23:0] l1_reduce_sample_0;
  wire [ 23:0] l1_reduce_sample_1;
  wire [ 23:0] l1_reduce_sample_2;
  wire [ 23:0] l1_reduce_sample_3;
  wire [ 23:0] l1_o1_sample_0;
  wire [ 23:0] l1_o1_sample_1;
  wire [ 23:0] l1_o1_sample_2;
  wire [ 23:0] l1_s1_sample;
  wire         level1_channel7_clock;
  wire [  1:0] level1_channel7_chip_enable;
  wire         level1_channel7_write_enable;
  wire [  7:0] level1_channel7_address;
  wire [239:0] level1_channel7_write_data;
  wire [239:0] level1_channel7_read_data;

  line_store_level1 #(
      .PYRAMID_LEVELS(PYRAMID_LEVELS),
      .G1_WRITE_PHASE(G1_PHASE),
      .S1_WRITE_PHASE(S1_PHASE),
      .REDUCE_PHASE_0(L1_REDUCE_PHASE_0),
      .REDUCE_PHASE_1(L1_REDUCE_PHASE_1),
      .REDUCE_PHASE_2(L1_REDUCE_PHASE_2),
      .REDUCE_PHASE_3(L1_REDUCE_PHASE_3),
      .O1_PHASE_0    (L1_O1_PHASE_0),
      .O1_PHASE_1    (L1_O1_PHASE_1),
      .O1_PHASE_2    (L1_O1_PHASE_2),
      .S1_READ_PHASE (L1_S1_READ_PHASE)
  ) u_line_store_level1 (
      .clk                  (clk),
      .reset                (core_reset),
      .scan_en              (scan_en),
      .line_tick            (line_tick),
      .frame_width          (frame_width),
      .l1_g1_write_enable   (l1_g1_write_enable),
      .l1_g1_write_row      (l1_g1_write_row),
      .l1_reduce_enable     (l1_reduce_enable),
      .l1_reduce_row0       (l1_reduce_row0),
      .l1_reduce_row1       (l1_reduce_row1),
      .l1_reduce_row2       (l1_reduce_row2),
      .l1_reduce_row3       (l1_reduce_row3),
      .l1_o1_enable         (l1_o1_enable),
      .l1_o1_row0           (l1_o1_row0),
      .l1_o1_row1           (l1_o1_row1),
      .l1_o1_row2           (l1_o1_row2),
      .l1_s1_read_enable    (l1_s1_read_enable),
      .g1_write_sample      (g1_sample),
      .s1_write_sample      (s1_sample),
      .reduce_sample_0      (l1_reduce_sample_0),
      .reduce_sample_1      (l1_reduce_sample_1),
      .reduce_sample_2      (l1_reduce_sample_2),
      .reduce_sample_3      (l1_reduce_sample_3),
      .o1_sample_0          (l1_o1_sample_0),
      .o1_sample_1          (l1_o1_sample_1),
      .o1_sample_2          (l1_o1_sample_2),
      .s1_sample            (l1_s1_sample),
      .channel7_clock       (level1_channel7_clock),
      .channel7_chip_enable (level1_channel7_chip_enable),
      .channel7_write_enable(level1_channel7_write_enable),
      .channel7_address     (level1_channel7_address),
      .channel7_write_data  (level1_channel7_write_data),
      .channel7_read_data   (level1_channel7_read_data)
  );

  wire [ 23:0] g2_sample;
  wire [ 23:0] o2_sample;
  wire [ 23:0] l2_o2_sample_0;
  wire [ 23:0] l2_o2_sample_1;
  wire [ 23:0] l2_o2_read_sample;
  wire         level2_channel7_clock;
  wire [  1:0] level2_channel7_chip_enable;
  wire         level2_channel7_write_enable;
  wire [  7:0] level2_channel7_address;
  wire [239:0] level2_channel7_write_data;
  wire [239:0] level2_channel7_read_data;

  line_store_level2 #(
      .G2_WRITE_PHASE(G2_PHASE),
      .O2_WRITE_PHASE(O2_PHASE),
      .O2_PHASE_0    (L2_O2_PHASE_0),
      .O2_PHASE_1    (L2_O2_PHASE_1),
      .O2_READ_PHASE (L2_O2_READ_PHASE)
  ) u_line_store_level2 (
      .clk                  (clk),
      .reset                (core_reset),
      .scan_en              (scan_en),
      .line_tick            (line_tick),
      .frame_width          (frame_width),
      .l2_g2_write_enable   (l2_g2_write_enable),
      .l2_g2_write_row      (l2_g2_write_row),
      .l2_o2_enable         (l2_o2_enable),
      .l2_o2_row0           (l2_o2_row0),
      .l2_o2_row1           (l2_o2_row1),
      .l2_o2_read_enable    (l2_o2_read_enable),
      .g2_write_sample      (g2_sample),
      .o2_write_sample      (o2_sample),
      .o2_sample_0          (l2_o2_sample_0),
      .o2_sample_1          (l2_o2_sample_1),
      .o2_read_sample       (l2_o2_read_sample),
      .channel7_clock       (level2_channel7_clock),
      .channel7_chip_enable (level2_channel7_chip_enable),
      .channel7_write_enable(level2_channel7_write_enable),
      .channel7_address     (level2_channel7_address),
      .channel7_write_data  (level2_channel7_write_data),
      .channel7_read_data   (level2_channel7_read_data)
  );

  // Channel 7 is split: level 1 in the south half, level 2 in the north half.
  // The 2-level stores leave it empty.
  localparam integer CHANNEL7_MACROS = PYRAMID_LEVELS > 2 ? 4 : 0;

  sram_channel #(
      .SPLIT (1),
      .MACROS(CHANNEL7_MACROS)
  ) u_channel7 (
      .south_clock       (level1_channel7_clock),
      .south_chip_enable (level1_channel7_chip_enable),
      .south_write_enable(level1_channel7_write_enable),
      .south_address     (level1_channel7_address),
      .south_write_data  (level1_channel7_write_data),
      .south_read_data   (level1_channel7_read_data),
      .north_clock       (level2_channel7_clock),
      .north_chip_enable (level2_channel7_chip_enable),
      .north_write_enable(level2_channel7_write_enable),
      .north_address     (level2_channel7_address),
      .north_write_data  (level2_channel7_write_data),
      .north_read_data   (level2_channel7_read_data)
  );

  // ===========================================================================
  // Level-0 reduce
  // ===========================================================================

  wire [19:0] live_delayed;

  stream_delay #(
      .WIDTH(20),
      .DEPTH(REDUCE0_ALIGN)
  ) u_live_delay (
      .clock   (clk),
      .in_data ({live_c, live_y}),
      .out_data(live_delayed)
  );

  wire [19:0] reduce0_row0;
  wire [19:0] reduce0_row1;
  wire [19:0] reduce0_row2;

  stream_delay #(
      .WIDTH(20),
      .DEPTH(REDUCE0_ALIGN - L0_REDUCE_PHASE_0)
  ) u_reduce0_row0_delay (
      .clock   (reduce0_clock),
      .in_data (l0_reduce_sample_0),
      .out_data(reduce0_row0)
  );

  stream_delay #(
      .WIDTH(20),
      .DEPTH(REDUCE0_ALIGN - L0_REDUCE_PHASE_1)
  ) u_reduce0_row1_delay (
      .clock   (reduce0_clock),
      .in_data (l0_reduce_sample_1),
      .out_data(reduce0_row1)
  );

  stream_delay #(
      .WIDTH(20),
      .DEPTH(REDUCE0_ALIGN - L0_REDUCE_PHASE_2)
  ) u_reduce0_row2_delay (
      .clock   (reduce0_clock),
      .in_data (l0_reduce_sample_2),
      .out_data(reduce0_row2)
  );

  wire [19:0] reduce0_row4 = reduce0_take_stored ? l0_reduce_sample_3 : live_delayed;

  pyramid_reduce #(
      .IN_WIDTH(10)
  ) u_reduce0 (
      .clock     (reduce0_clock),
      .in_first  (reduce0_first),
      .in_width  (frame_width),
      .in_row0   (reduce0_row0),
      .in_row1   (reduce0_row1),
      .in_row2   (reduce0_row2),
      .in_row3   (l0_reduce_sample_3),
      .in_row4   (reduce0_row4),
      .out_sample(g1_sample)
  );

  // ===========================================================================
  // Level-1 reduce
  // ===========================================================================

  wire [11:0] level1_width = {1'b0, frame_width[11:1]};
  wire [11:0] level2_width = {2'b00, frame_width[11:2]};

  wire [23:0] reduce1_row0;
  wire [23:0] reduce1_row1;

  // Rows 0 and 1 are read one sample ahead, so that every phase has a slot
  stream_delay #(
      .WIDTH(48),
      .DEPTH(1)
  ) u_reduce1_early_delay (
      .clock   (reduce1_clock),
      .in_data ({l1_reduce_sample_1, l1_reduce_sample_0}),
      .out_data({reduce1_row1, reduce1_row0})
  );

  wire [23:0] reduce1_row4 = reduce1_take_stored ? l1_reduce_sample_3 : g1_sample;

  pyramid_reduce #(
      .IN_WIDTH(12)
  ) u_reduce1 (
      .clock     (reduce1_clock),
      .in_first  (reduce1_first),
      .in_width  (level1_width),
      .in_row0   (reduce1_row0),
      .in_row1   (reduce1_row1),
      .in_row2   (l1_reduce_sample_2),
      .in_row3   (l1_reduce_sample_3),
      .in_row4   (reduce1_row4),
      .out_sample(g2_sample)
  );

  // ===========================================================================
  // Level 2: detector, mask, 3 x 3 smoothing and blend
  // ===========================================================================

  wire [23:0] level2_below = level2_take_stored ? l2_o2_sample_1 : g2_sample;
  wire [ 2:0] score2_y;
  wire [ 2:0] score2_c;
  wire        edge2_y;
  wire        edge2_c;
  wire [23:0] smooth2_sample;

  band_detector u_detect2 (
      .clock         (detect2_clock),
      .in_first      (level2_first),
      .in_width      (level2_width),
      .in_above      (l2_o2_sample_0),
      .in_center     (l2_o2_sample_1),
      .in_below      (level2_below),
      .step_threshold(level2_step_threshold),
      .out_score_y   (score2_y),
      .out_score_c   (score2_c)
  );

  edge_mask u_mask2 (
      .clock         (mask2_clock),
      .in_first      (level2_first),
      .in_width      (level2_width),
      .in_above      (l2_o2_sample_0),
      .in_center     (l2_o2_sample_1),
      .in_below      (level2_below),
      .edge_threshold(level2_edge_threshold),
      .out_edge_y    (edge2_y),
      .out_edge_c    (edge2_c)
  );

  coarse_smooth #(
      .VERTICAL(1)
  ) u_smooth2 (
      .clock     (smooth2_clock),
      .in_first  (level2_first),
      .in_width  (level2_width),
      .in_above  (l2_o2_sample_0),
      .in_center (l2_o2_sample_1),
      .in_below  (level2_below),
      .out_sample(smooth2_sample)
  );

  wire [23:0] level2_center;
  wire [ 1:0] level2_edge;
  wire [23:0] level2_target;

  stream_delay #(
      .WIDTH(24),
      .DEPTH(DETECT_LATENCY)
  ) u_level2_center_delay (
      .clock   (blend2_clock),
      .in_data (l2_o2_sample_1),
      .out_data(level2_center)
  );

  stream_delay #(
      .WIDTH(2),
      .DEPTH(DETECT_LATENCY - MASK_LATENCY)
  ) u_level2_edge_delay (
      .clock   (blend2_clock),
      .in_data ({edge2_c, edge2_y}),
      .out_data(level2_edge)
  );

  stream_delay #(
      .WIDTH(24),
      .DEPTH(DETECT_LATENCY - SMOOTH3_LATENCY)
  ) u_level2_target_delay (
      .clock   (blend2_clock),
      .in_data (smooth2_sample),
      .out_data(level2_target)
  );

  level_blend u_blend2 (
      .clock       (blend2_clock),
      .in_sample   (level2_center),
      .in_target   (level2_target),
      .in_score_y  (score2_y),
      .in_score_c  (score2_c),
      .in_edge_y   (level2_edge[0]),
      .in_edge_c   (level2_edge[1]),
      .level_active(control_enable & level_enable[2]),
      .curve       (level2_curve),
      .strength_y  (level2_strength_y),
      .strength_c  (level2_strength_c),
      .out_sample  (o2_sample)
  );

  // ===========================================================================
  // Level 1: O2 expansion, detector, mask, blend and S1 smoothing
  // ===========================================================================

  wire [23:0] level1_target;
  wire [23:0] o2_expanded;

  pyramid_expand u_expand2 (
      .clock         (expand2_clock),
      .in_first      (expand2_first),
      .in_width      (level2_width),
      .in_row0       (l2_o2_read_sample),
      .in_row1       (o2_sample),
      .in_row1_select(expand2_pair),
      .out_sample    (o2_expanded)
  );

  wire [23:0] level1_above;

  // Row 0 is read one sample ahead, so that every phase has a slot
  stream_delay #(
      .WIDTH(24),
      .DEPTH(1)
  ) u_level1_early_delay (
      .clock   (detect1_clock),
      .in_data (l1_o1_sample_0),
      .out_data(level1_above)
  );

  wire [2:0] score1_y;
  wire [2:0] score1_c;
  wire       edge1_y;
  wire       edge1_c;

  band_detector u_detect1 (
      .clock         (detect1_clock),
      .in_first      (level1_first),
      .in_width      (level1_width),
      .in_above      (level1_above),
      .in_center     (l1_o1_sample_1),
      .in_below      (l1_o1_sample_2),
      .step_threshold(level1_step_threshold),
      .out_score_y   (score1_y),
      .out_score_c   (score1_c)
  );

  edge_mask u_mask1 (
      .clock         (mask1_clock),
      .in_first      (level1_first),
      .in_width      (level1_width),
      .in_above      (level1_above),
      .in_center     (l1_o1_sample_1),
      .in_below      (l1_o1_sample_2),
      .edge_threshold(level1_edge_threshold),
      .out_edge_y    (edge1_y),
      .out_edge_c    (edge1_c)
  );

  wire [23:0] level1_center;
  wire [ 1:0] level1_edge;

  stream_delay #(
      .WIDTH(24),
      .DEPTH(DETECT_LATENCY)
  ) u_level1_center_delay (
      .clock   (blend1_clock),
      .in_data (l1_o1_sample_1),
      .out_data(level1_center)
  );

  stream_delay #(
      .WIDTH(2),
      .DEPTH(DETECT_LATENCY - MASK_LATENCY)
  ) u_level1_edge_delay (
      .clock   (blend1_clock),
      .in_data ({edge1_c, edge1_y}),
      .out_data(level1_edge)
  );

  // At 2 levels level 1 is the top and blends towards the 3 x 3 smoothing of
  // its own rows, as level 2 does at 3 levels. The expansion of O2 and every
  // level-2 unit are then left without loads.
  generate
    if (PYRAMID_LEVELS > 2) begin : g_target_o2
      assign level1_target = o2_expanded;
    end else begin : g_target_g1
      wire        smooth1_target_clock;
      wire [23:0] smooth1_target;
      wire        unused_o2_expanded = ^o2_expanded;

      clock_gate u_smooth1_target_gate (
          .clock      (clk),
          .enable     (level1_gate_enable),
          .test_enable(scan_en),
          .gated_clock(smooth1_target_clock)
      );

      coarse_smooth #(
          .VERTICAL(1)
      ) u_smooth1_target (
          .clock     (smooth1_target_clock),
          .in_first  (level1_first),
          .in_width  (level1_width),
          .in_above  (level1_above),
          .in_center (l1_o1_sample_1),
          .in_below  (l1_o1_sample_2),
          .out_sample(smooth1_target)
      );

      stream_delay #(
          .WIDTH(24),
          .DEPTH(DETECT_LATENCY - SMOOTH3_LATENCY)
      ) u_level1_target_delay (
          .clock   (blend1_clock),
          .in_data (smooth1_target),
          .out_data(level1_target)
      );
    end
  endgenerate

  wire [23:0] o1_sample;

  level_blend u_blend1 (
      .clock       (blend1_clock),
      .in_sample   (level1_center),
      .in_target   (level1_target),
      .in_score_y  (score1_y),
      .in_score_c  (score1_c),
      .in_edge_y   (level1_edge[0]),
      .in_edge_c   (level1_edge[1]),
      .level_active(control_enable & level_enable[1]),
      .curve       (level1_curve),
      .strength_y  (level1_strength_y),
      .strength_c  (level1_strength_c),
      .out_sample  (o1_sample)
  );

  coarse_smooth #(
      .VERTICAL(0)
  ) u_smooth1 (
      .clock     (smooth1_clock),
      .in_first  (smooth1_first),
      .in_width  (level1_width),
      .in_above  (24'd0),
      .in_center (o1_sample),
      .in_below  (24'd0),
      .out_sample(s1_sample)
  );

  // ===========================================================================
  // Level 0: S1 expansion, detector, mask and blend
  // ===========================================================================

  wire [23:0] level0_target;

  pyramid_expand u_expand1 (
      .clock         (clk),
      .in_first      (expand1_first),
      .in_width      (level1_width),
      .in_row0       (l1_s1_sample),
      .in_row1       (s1_sample),
      .in_row1_select(expand1_pair),
      .out_sample    (level0_target)
  );

  wire [19:0] level0_row0;
  wire [19:0] level0_row1;

  stream_delay #(
      .WIDTH(20),
      .DEPTH(LEVEL0_ALIGN - L0_OUTPUT_PHASE_0)
  ) u_level0_row0_delay (
      .clock   (clk),
      .in_data (l0_output_sample_0),
      .out_data(level0_row0)
  );

  stream_delay #(
      .WIDTH(20),
      .DEPTH(LEVEL0_ALIGN - L0_OUTPUT_PHASE_1)
  ) u_level0_row1_delay (
      .clock   (clk),
      .in_data (l0_output_sample_1),
      .out_data(level0_row1)
  );

  // Working values on the 12-bit scale, g = 4 G0
  wire [23:0] level0_above = {level0_row0[19:10], 2'b00, level0_row0[9:0], 2'b00};
  wire [23:0] level0_center = {level0_row1[19:10], 2'b00, level0_row1[9:0], 2'b00};
  wire [23:0] level0_below = {l0_output_sample_2[19:10], 2'b00, l0_output_sample_2[9:0], 2'b00};

  wire [2:0] score0_y;
  wire [2:0] score0_c;
  wire       edge0_y;
  wire       edge0_c;

  band_detector u_detect0 (
      .clock         (clk),
      .in_first      (level0_first),
      .in_width      (frame_width),
      .in_above      (level0_above),
      .in_center     (level0_center),
      .in_below      (level0_below),
      .step_threshold(level0_step_threshold),
      .out_score_y   (score0_y),
      .out_score_c   (score0_c)
  );

  edge_mask u_mask0 (
      .clock         (clk),
      .in_first      (level0_first),
      .in_width      (frame_width),
      .in_above      (level0_above),
      .in_center     (level0_center),
      .in_below      (level0_below),
      .edge_threshold(level0_edge_threshold),
      .out_edge_y    (edge0_y),
      .out_edge_c    (edge0_c)
  );

  wire [19:0] level0_center_delayed;
  wire [ 1:0] level0_edge;

  stream_delay #(
      .WIDTH(20),
      .DEPTH(DETECT_LATENCY)
  ) u_level0_center_delay (
      .clock   (clk),
      .in_data (level0_row1),
      .out_data(level0_center_delayed)
  );

  stream_delay #(
      .WIDTH(2),
      .DEPTH(DETECT_LATENCY - MASK_LATENCY)
  ) u_level0_edge_delay (
      .clock   (clk),
      .in_data ({edge0_c, edge0_y}),
      .out_data(level0_edge)
  );

  wire [23:0] o0_sample;

  level_blend u_blend0 (
      .clock       (clk),
      .in_sample   ({level0_center_delayed[19:10], 2'b00, level0_center_delayed[9:0], 2'b00}),
      .in_target   (level0_target),
      .in_score_y  (score0_y),
      .in_score_c  (score0_c),
      .in_edge_y   (level0_edge[0]),
      .in_edge_c   (level0_edge[1]),
      .level_active(control_enable & level_enable[0]),
      .curve       (level0_curve),
      .strength_y  (level0_strength_y),
      .strength_c  (level0_strength_c),
      .out_sample  (o0_sample)
  );

  // ===========================================================================
  // Pixel output
  // ===========================================================================

  pixel_output u_pixel_output (
      .clock              (clk),
      .out_de             (out_de),
      .out_line_start     (out_line_start),
      .out_frame_start    (out_frame_start),
      .blend_y            (o0_sample[11:0]),
      .blend_c            (o0_sample[23:12]),
      .pix_out_y          (pix_out_y),
      .pix_out_c          (pix_out_c),
      .pix_out_de         (pix_out_de),
      .pix_out_line_start (pix_out_line_start),
      .pix_out_frame_start(pix_out_frame_start)
  );

endmodule
