// ----------------------------------------------------------------------------
// formal_cells.v  Clock source and clock-gate cell for the proof
// ----------------------------------------------------------------------------

// One clk edge every formal step
module clock_source (
    output reg clock
);
  initial clock = 1'b0;

  always @($global_clock) begin
    clock <= !clock;
  end
endmodule

// Latch open while the clock is low, as in the cell library
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);
  reg enabled;

  always @(*) begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;
endmodule
