// ---------------------------------------------------------------------------
// reset_synchronizer.v  Two-flop synchronizer for an active-low reset
// ---------------------------------------------------------------------------

module reset_synchronizer (
    input  wire clock,
    input  wire reset_n_in,
    output wire reset_out
);

  // Plain flops, because the scan flops of the library have no reset pin.
  // Both assertion and release therefore take two clock edges.
  reg stage;
  reg released;

  always @(posedge clock) begin
    stage    <= reset_n_in;
    released <= stage;
  end

  assign reset_out = ~released;

endmodule
