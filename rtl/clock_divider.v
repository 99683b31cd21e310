// ---------------------------------------------------------------------------
// clock_divider.v  Register clock, its phase and the AXI reset hold
// ---------------------------------------------------------------------------

module clock_divider (
    input  wire clock,
    input  wire reset,
    input  wire axi_reset,
    input  wire scan_mode,
    output wire reg_clock,
    output wire reg_clock_phase,
    output wire axi_reset_hold,
    output wire axi_enable
);

  clock_gate u_gate (
      .clock      (clock),
      .enable     (1'b0),
      .test_enable(scan_mode),
      .gated_clock(reg_clock)
  );

  assign reg_clock_phase = 1'b0;
  assign axi_reset_hold  = 1'b1;
  assign axi_enable      = 1'b0;

endmodule
