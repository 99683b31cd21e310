// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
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

  // Shift mode, every functional input held low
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
    .scan_en             (1'b1),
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
  // Shift
  // ==========================================================================

  // One pulse a period, rising at its middle. scan_in changes after the
  // falling edge, so the negative-edge flops at the chain heads take the
  // same bit as a rising-edge head would, and scan_out is sampled just
  // before the rising edge.
  real period_ns = 5.0;

  logic [CHAINS-1:0] applied [$];
  int   checked      [CHAINS];
  int   mismatches   [CHAINS];
  int   first_fault  [CHAINS];

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    real requested;
    logic [31:0] state;
    int cycles;
    int failed_chains;

    if ($value$plusargs("shift_period_ns=%f", requested))
      period_ns = requested;
    state = 32'h1d87_2b41;

    if (!read_chains()) begin
      $display("SCAN SHIFT FAIL: lengths or polarities of the %0d chains not given", CHAINS);
      $error("scan shift: missing plusargs");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_fault[chain] = -1;
    end

    // Fill every chain once, then compare for at least one more length
    cycles = 2 * longest + 64;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(0.2 * period_ns);
      state = next_random(state);
      scan_in = state[15:0];
      applied.push_back(state[15:0]);

      #(0.2 * period_ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          logic expected;
          expected = applied[cycle - chain_length[chain]][chain] ^ chain_invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_fault[chain] < 0)
              first_fault[chain] = cycle;
          end
        end
      end

      #(0.1 * period_ns) clk = 1'b1;
      #(0.5 * period_ns) clk = 1'b0;
    end

    // ========================================================================
    // Result
    // ========================================================================

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  inverted %0d  checked %5d  mismatches %5d%s",
               chain, chain_length[chain], chain_invert[chain], checked[chain], mismatches[chain],
               first_fault[chain] < 0 ? "" : $sformatf("  first at cycle %0d", first_fault[chain]));
      if (mismatches[chain] != 0 || checked[chain] < chain_length[chain])
        failed_chains++;
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles at %.1f ns", CHAINS, cycles, period_ns);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift: %0d chains failed", failed_chains);
    end
    $finish;
  end

endmodule
