// ---------------------------------------------------------------------------
// scan_enable_checker.sv  Tester timing of the scan_en switch
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_enable_checker #(
  parameter real PERIOD_NS = 5.0,
  parameter real BUDGET_NS = 1.5
) (
  input logic clk,
  input logic scan_en
);

  // Edge times within 1 ps count as equal
  localparam real SLACK_NS = 0.001;

  realtime last_fall      = 0.0;
  bit      fallen         = 1'b0;
  realtime switch_fall    = 0.0;
  bit      switch_pending = 1'b0;
  logic    previous       = 1'bx;
  int      switches       = 0;
  int      violations     = 0;

  // scan_en as the first falling edge finds it is the value it switches from.
  always @(negedge clk) begin
    last_fall = $realtime;
    fallen = 1'b1;
    if (previous !== 1'b0 && previous !== 1'b1)
      previous = scan_en;
  end

  // ==========================================================================
  // Switch window
  // ==========================================================================

  always @(scan_en) begin
    if ((previous === 1'b0 || previous === 1'b1) && (scan_en === 1'b0 || scan_en === 1'b1)
        && scan_en !== previous) begin
      switches++;
      assert (clk === 1'b0 && fallen && $realtime - last_fall <= BUDGET_NS + SLACK_NS)
      else begin
        violations++;
        $error("scan_en switch at %.3f ns: must come while clk is low, at most %.3f ns after a falling edge (last at %.3f ns)",
               $realtime, BUDGET_NS, last_fall);
      end
      switch_fall = last_fall;
      switch_pending = 1'b1;
    end
    previous = scan_en;
  end

  // ==========================================================================
  // Left-out pulse
  // ==========================================================================

  // The pulse after a switch is left out, so the next rising edge comes a
  // cycle and a half after the falling edge before the switch.
  always @(posedge clk) begin
    if (switch_pending) begin
      assert ($realtime - switch_fall >= 1.5 * PERIOD_NS - SLACK_NS)
      else begin
        violations++;
        $error("rising clk edge at %.3f ns, %.3f ns after the falling edge before a scan_en switch, under %.3f ns: the pulse after the switch was not left out",
               $realtime, $realtime - switch_fall, 1.5 * PERIOD_NS);
      end
      switch_pending = 1'b0;
    end
  end

endmodule
