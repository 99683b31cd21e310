// ---------------------------------------------------------------------------
// four_state_tb.sv  Reset from unknown state, known control outputs
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module four_state_tb;

  localparam int PERIOD_PS    = 701;
  localparam int HIGH_PS      = 350;
  localparam int DRIVE_PS     = 100;
  localparam int SAMPLE_PS    = 500;

  localparam int RESET_CYCLES = 8;
  localparam int FRAME_CYCLE  = RESET_CYCLES + 64;
  localparam int READ_CYCLE   = RESET_CYCLES + 300;

  localparam int WIDTH        = 240;
  localparam int LINES        = 4;
  localparam int LINE_PERIOD  = 560;
  localparam int RUN_CYCLES   = FRAME_CYCLE + (LINES + 15) * LINE_PERIOD;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [31:0] CONTROL_RESET   = 32'h0000_0071;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  wire         reg_clk_phase;

  logic [9:0]  pix_in_y = '0;
  logic [9:0]  pix_in_c = '0;
  logic        pix_in_de = 1'b0;
  logic        pix_in_line_start = 1'b0;
  logic        pix_in_frame_start = 1'b0;
  wire  [11:0] pix_out_y;
  wire  [11:0] pix_out_c;
  wire         pix_out_de;
  wire         pix_out_line_start;
  wire         pix_out_frame_start;

  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic        next_arvalid = 1'b0;
  logic        next_rready = 1'b0;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [15:0] scan_out;

  debander dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s_axi_aresetn       (s_axi_aresetn),
    .reg_clk_phase       (reg_clk_phase),
    .pix_in_y            (pix_in_y),
    .pix_in_c            (pix_in_c),
    .pix_in_de           (pix_in_de),
    .pix_in_line_start   (pix_in_line_start),
    .pix_in_frame_start  (pix_in_frame_start),
    .pix_out_y           (pix_out_y),
    .pix_out_c           (pix_out_c),
    .pix_out_de          (pix_out_de),
    .pix_out_line_start  (pix_out_line_start),
    .pix_out_frame_start (pix_out_frame_start),
    .s_axi_awaddr        (12'd0),
    .s_axi_awvalid       (1'b0),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (32'd0),
    .s_axi_wstrb         (4'd0),
    .s_axi_wvalid        (1'b0),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (1'b0),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .scan_in             (16'd0),
    .scan_out            (scan_out),
    .scan_en             (1'b0),
    .scan_mode           (1'b0)
  );

  always begin
    #(PERIOD_PS - HIGH_PS) clk = 1'b1;
    #(HIGH_PS) clk = 1'b0;
  end

  // Cycle n starts at the nth rising edge, counted from 0
  int cycle = -1;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change DRIVE_PS after the rising edge that starts their cycle.
  always @(posedge clk) begin
    int frame_cycle;
    int line;
    int column;
    #(DRIVE_PS);

    if (cycle + 1 == RESET_CYCLES) begin
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
    end

    s_axi_araddr  = CONTROL_ADDRESS;
    s_axi_arvalid = next_arvalid;
    s_axi_rready  = next_rready;

    frame_cycle = cycle - FRAME_CYCLE;
    line = frame_cycle / LINE_PERIOD;
    column = frame_cycle % LINE_PERIOD;
    if (frame_cycle >= 0 && line < LINES && column < WIDTH) begin
      pix_in_de          = 1'b1;
      pix_in_line_start  = column == 0;
      pix_in_frame_start = column == 0 && line == 0;
      pix_in_y           = 10'(200 + column / 3 + 5 * line);
      pix_in_c           = 10'(480 + (column % 6) + line);
    end else begin
      pix_in_de          = 1'b0;
      pix_in_line_start  = 1'b0;
      pix_in_frame_start = 1'b0;
      pix_in_y           = '0;
      pix_in_c           = '0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The outputs are sampled SAMPLE_PS after the rising edge, after the
  // falling edge as well, when every flop of the cycle has settled.
  wire [8:0] control = {pix_out_de, pix_out_line_start, pix_out_frame_start, reg_clk_phase,
                        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
  string control_names [9] = '{"pix_out_de", "pix_out_line_start", "pix_out_frame_start",
                               "reg_clk_phase", "s_axi_awready", "s_axi_wready",
                               "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};

  bit   started_unknown = 1'b0;
  int   known_from = -1;
  int   unknown_cycles = 0;
  int   first_unknown = -1;
  logic [8:0] unknown_seen = '0;
  int   idle_data_faults = 0;
  int   first_idle_fault = -1;
  int   output_pixels = 0;
  int   unknown_pixels = 0;
  int   output_lines = 0;
  int   output_frames = 0;

  // AXI read, issued and taken only at reg_clk edges
  typedef enum {READ_WAIT, READ_ADDRESS, READ_DATA, READ_DONE} read_state_t;
  read_state_t read_state = READ_WAIT;
  int          read_start = -1;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  always @(posedge clk) begin
    #(SAMPLE_PS);

    if (cycle == 0)
      started_unknown = $isunknown(control);
    if (!$isunknown(control) && known_from < 0)
      known_from = cycle;

    if (cycle >= RESET_CYCLES) begin
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (first_unknown < 0)
          first_unknown = cycle;
        for (int index = 0; index < 9; index++)
          if ($isunknown(control[index]))
            unknown_seen[index] = 1'b1;
      end
      if (pix_out_de !== 1'b1 && (pix_out_y !== '0 || pix_out_c !== '0)) begin
        idle_data_faults++;
        if (first_idle_fault < 0)
          first_idle_fault = cycle;
      end
      if (pix_out_de === 1'b1) begin
        output_pixels++;
        if ($isunknown({pix_out_y, pix_out_c}))
          unknown_pixels++;
      end
      if (pix_out_line_start === 1'b1)
        output_lines++;
      if (pix_out_frame_start === 1'b1)
        output_frames++;
    end

    // The edge that ends this cycle is a reg_clk edge when the phase is
    // high. The master decides here and drives after that edge.
    if (reg_clk_phase === 1'b1) begin
      case (read_state)
        READ_WAIT:
          if (cycle >= READ_CYCLE) begin
            read_state = READ_ADDRESS;
            read_start = cycle;
            next_arvalid = 1'b1;
          end
        READ_ADDRESS:
          if (s_axi_arready === 1'b1) begin
            read_state = READ_DATA;
            next_arvalid = 1'b0;
            next_rready = 1'b1;
          end
        READ_DATA:
          if (s_axi_rvalid === 1'b1) begin
            read_state = READ_DONE;
            read_data = s_axi_rdata;
            read_response = s_axi_rresp;
            next_rready = 1'b0;
          end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    string label;
    string unknown_list;
    int failures;
    if (!$value$plusargs("netlist=%s", label))
      label = "netlist";

    wait (cycle == RUN_CYCLES);
    #(SAMPLE_PS + 1);

    failures = 0;
    unknown_list = "";
    foreach (control_names[index])
      if (unknown_seen[8 - index])
        unknown_list = {unknown_list, " ", control_names[index]};

    if (known_from < 0)
      $display("%s: control outputs never all known, reset released at cycle %0d", label, RESET_CYCLES);
    else
      $display("%s: control outputs known from cycle %0d, reset released at cycle %0d",
               label, known_from, RESET_CYCLES);
    $display("%s: %0d output pixels, %0d lines, %0d frames, %0d pixels with unknown data",
             label, output_pixels, output_lines, output_frames, unknown_pixels);

    if (!started_unknown) begin
      $display("%s: the control outputs were known before reset, so the start was not unknown", label);
      failures++;
    end
    if (unknown_cycles != 0) begin
      $display("%s: control outputs unknown in %0d cycles from cycle %0d:%s",
               label, unknown_cycles, first_unknown, unknown_list);
      failures++;
    end
    if (idle_data_faults != 0) begin
      $display("%s: pix_out_y or pix_out_c not 0 with pix_out_de low in %0d cycles from cycle %0d",
               label, idle_data_faults, first_idle_fault);
      failures++;
    end
    if (output_pixels != WIDTH * LINES || output_lines != LINES || output_frames != 1) begin
      $display("%s: expected %0d pixels, %0d lines and 1 frame at the output",
               label, WIDTH * LINES, LINES);
      failures++;
    end
    if (read_state != READ_DONE) begin
      $display("%s: read of CONTROL issued at cycle %0d did not complete", label, read_start);
      failures++;
    end else if (read_data !== CONTROL_RESET || read_response !== 2'b00) begin
      $display("%s: CONTROL read %h with RRESP %b, expected %h with OKAY",
               label, read_data, read_response, CONTROL_RESET);
      failures++;
    end else begin
      $display("%s: CONTROL read %h at cycle %0d", label, read_data, read_start);
    end

    if (failures == 0) begin
      $display("FOUR STATE PASS: %s, %0d cycles at %0d ps", label, RUN_CYCLES, PERIOD_PS);
    end else begin
      $display("FOUR STATE FAIL: %s, %0d failed checks", label, failures);
      $error("four-state run on %s failed", label);
    end
    $finish;
  end

endmodule
