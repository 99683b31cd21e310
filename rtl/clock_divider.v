// ---------------------------------------------------------------------------
// clock_divider.v  Register clock, its phase and the AXI reset hold
// ---------------------------------------------------------------------------

module clock_divider (
    input  wire clock,
    input  wire reset,
    input  wire axi_reset,
    input  wire scan_mode,
    output wire reg_clock,
    output reg  reg_clock_phase,
    output reg  axi_reset_hold,
    output reg  axi_enable
);

  // ---------------------------------------------------------------------------
  // Phase and gate
  // ---------------------------------------------------------------------------

  // reg_clock rises on the clock edges that end a cycle with phase high.
  reg phase;

  always @(posedge clock) begin
    if (reset) begin
      phase           <= 1'b0;
      reg_clock_phase <= 1'b0;
    end else begin
      phase           <= ~phase;
      reg_clock_phase <= ~phase;
    end
  end

  clock_gate u_gate (
      .clock      (clock),
      .enable     (phase),
      .test_enable(scan_mode),
      .gated_clock(reg_clock)
  );

  // ---------------------------------------------------------------------------
  // AXI reset hold
  // ---------------------------------------------------------------------------

  // The hold is set on a reg_clock edge, or in core reset, together with the
  // output mask below, so that no master sees a handshake output while the
  // register clock domain is reset.  It is released on the second reg_clock
  // edge after both resets have gone, and the domain is still reset on that
  // edge.  A core reset stops reg_clock, so an AXI reset inside it is kept.
  // The synchronized AXI reset must therefore last one reg_clock period.
  reg release_count;
  reg hold_next;

  always @(*) begin
    hold_next = axi_reset_hold;
    if (axi_reset && (phase || reset)) begin
      hold_next = 1'b1;
    end else if (!reset && phase && release_count) begin
      hold_next = 1'b0;
    end
  end

  always @(posedge clock) begin
    axi_reset_hold <= hold_next;
    if (axi_reset || reset) begin
      release_count <= 1'b0;
    end else if (axi_reset_hold && phase) begin
      release_count <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI output mask
  // ---------------------------------------------------------------------------

  // The mask changes only on a clock edge that is also a reg_clock edge, or in
  // core reset while reg_clock is stopped, so that a master running on clk
  // with reg_clk_phase never sees it change between the edges it samples.
  // Its paths to the ports are given two clock cycles in the constraints for
  // this reason.
  reg enable_next;

  always @(*) begin
    enable_next = axi_enable;
    if (reset) begin
      enable_next = 1'b0;
    end else if (phase) begin
      enable_next = ~hold_next;
    end
  end

  always @(posedge clock) begin
    axi_enable <= enable_next;
  end

`ifndef SYNTHESIS
  always @(posedge clock) begin
    if (!reset && !phase) begin
      assert (enable_next == axi_enable)
      else $error("axi_enable changed between reg_clk edges");
    end
  end
`endif

endmodule
