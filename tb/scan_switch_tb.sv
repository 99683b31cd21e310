// ---------------------------------------------------------------------------
// scan_switch_tb.sv  Switch between shift and capture on every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_switch_tb;

  localparam int CHAINS = 16;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic        scan_en = 1'b1;
  wire  [15:0] scan_out;

  wire         reg_clk_phase;
  wire  [11:0] pix_out_y;
  wire  [11:0] pix_out_c;
  wire         pix_out_de;
  wire         pix_out_line_start;
  wire         pix_out_frame_start;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;

  // Every functional input held low, scan_en from the switch sequence
  debander dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .s_axi_aresetn       (1'b1),
    .reg_clk_phase       (reg_clk_phase),
    .pix_in_y            (10'd0),
    .pix_in_c            (10'd0),
    .pix_in_de           (1'b0),
    .pix_in_line_start   (1'b0),
    .pix_in_frame_start  (1'b0),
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
    .s_axi_araddr        (12'd0),
    .s_axi_arvalid       (1'b0),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (1'b0),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_en             (scan_en),
    .scan_mode           (1'b1)
  );

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  int longest;

  // Lengths and polarities come as plusargs, from the stitch report
  function automatic bit read_chains();
    int count;
    int value;
    bit complete;
    complete = $value$plusargs("chain_count=%d", count) && count == CHAINS;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
      chain_invert[chain] = 1'b0;
      if ($value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) && value > 0)
        chain_length[chain] = value;
      else
        complete = 1'b0;
      if ($value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value))
        chain_invert[chain] = value[0];
      else
        complete = 1'b0;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    return complete;
  endfunction

  // ==========================================================================
  // Switch sequence
  // ==========================================================================

  // One pulse a cycle, rising at its middle, as in the shift test.  scan_in
  // and scan_en change after the falling edge that starts a cycle, and the
  // cycle after a switch of scan_en has no pulse.
  real period_ns = 5.0;
  real switch_ns = 1.0;
  bit  follow_switch = 1'b0;

  scan_enable_checker #(.PERIOD_NS(5.0), .BUDGET_NS(1.5)) enable_checker (
    .clk     (clk),
    .scan_en (scan_en)
  );

  logic [31:0] state = 32'h5a3c_9e17;
  logic [CHAINS-1:0] applied [$];
  int   checked      [CHAINS];
  int   mismatches   [CHAINS];
  int   first_fault  [CHAINS];
  bit   comparing = 1'b0;
  int   shifted = 0;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // cycle PULSE ENABLE: a cycle of the tester, with scan_en set to ENABLE
  // switch_ns after the falling edge, and a clk pulse if PULSE
  task automatic cycle(input bit pulse, input logic enable);
    fork
      begin
        #(switch_ns);
        scan_en = enable;
      end
      begin
        #(0.2 * period_ns);
        state = next_random(state);
        scan_in = state[15:0];
        if (comparing)
          applied.push_back(state[15:0]);

        #(0.2 * period_ns);
        if (comparing) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (shifted >= chain_length[chain]) begin
              logic expected;
              expected = applied[shifted - chain_length[chain]][chain] ^ chain_invert[chain];
              checked[chain]++;
              if (scan_out[chain] !== expected) begin
                mismatches[chain]++;
                if (first_fault[chain] < 0)
                  first_fault[chain] = shifted;
              end
            end
          end
          shifted++;
        end

        #(0.1 * period_ns);
        if (pulse)
          clk = 1'b1;
        #(0.5 * period_ns);
        clk = 1'b0;
      end
    join
  endtask

  initial begin
    int failed_chains;

    void'($value$plusargs("switch_ns=%f", switch_ns));
    follow_switch = $test$plusargs("follow_switch");
    if (switch_ns < 0.0 || switch_ns >= period_ns) begin
      $display("SCAN SWITCH FAIL: switch time %.3f ns outside the cycle", switch_ns);
      $error("scan switch: bad switch_ns");
      $finish;
    end

    if (!read_chains()) begin
      $display("SCAN SWITCH FAIL: lengths or polarities of the %0d chains not given", CHAINS);
      $error("scan switch: missing plusargs");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_fault[chain] = -1;
    end

    // Load
    for (int count = 0; count < longest; count++)
      cycle(1'b1, 1'b1);

    // Capture, with the pulse after each switch left out
    cycle(follow_switch, 1'b0);
    cycle(1'b1, 1'b0);
    cycle(follow_switch, 1'b1);

    // Unload the capture and check that a new stream passes every chain
    comparing = 1'b1;
    for (int count = 0; count < longest + 64; count++)
      cycle(1'b1, 1'b1);

    // ========================================================================
    // Result
    // ========================================================================

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  inverted %0d  checked %5d  mismatches %5d%s",
               chain, chain_length[chain], chain_invert[chain], checked[chain], mismatches[chain],
               first_fault[chain] < 0 ? "" : $sformatf("  first at cycle %0d", first_fault[chain]));
      if (mismatches[chain] != 0 || checked[chain] < 64)
        failed_chains++;
    end
    $display("scan_en switches %0d, timing violations %0d", enable_checker.switches, enable_checker.violations);

    if (failed_chains == 0 && enable_checker.switches == 2 && enable_checker.violations == 0) begin
      $display("SCAN SWITCH PASS: %0d chains, 2 switches of scan_en at %.1f ns after the falling edge", CHAINS, switch_ns);
    end else begin
      $display("SCAN SWITCH FAIL: %0d of %0d chains, %0d switches, %0d timing violations",
               failed_chains, CHAINS, enable_checker.switches, enable_checker.violations);
      $error("scan switch failed");
    end
    $finish;
  end

endmodule
