// ---------------------------------------------------------------------------
// icg_latency.v  One clock gate between two flops, for the timer
// ---------------------------------------------------------------------------

module icg_latency (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    input  wire data_in,
    output wire data_out
);

  wire tree_clock;
  wire gated_clock;
  wire gated_q;

  BUFx4_ASAP7_75t_L u_tree (
      .A(clk),
      .Y(tree_clock)
  );

  ICGx1_ASAP7_75t_L u_gate (
      .CLK (tree_clock),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gated_clock)
  );

  DFFHQNx1_ASAP7_75t_L u_gated_flop (
      .CLK(gated_clock),
      .D  (data_in),
      .QN (gated_q)
  );

  DFFHQNx1_ASAP7_75t_L u_core_flop (
      .CLK(tree_clock),
      .D  (gated_q),
      .QN (data_out)
  );

endmodule
