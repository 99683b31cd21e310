// ----------------------------------------------------------------------------
// levels2_tb.sv  Top-level testbench with the block built for 2 levels
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module levels2_tb;

  debander_tb bench ();

  // The main testbench must stay free of parameter overrides, because the
  // sign-off runs it as it is, so the value is set from this top instead.
  defparam bench.dut.PYRAMID_LEVELS = 2;

endmodule
