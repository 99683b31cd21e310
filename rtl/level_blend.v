// ---------------------------------------------------------------------------
// level_blend.v  Weighted blend of a level towards its target
// ---------------------------------------------------------------------------

module level_blend (
    input  wire        clock,
    input  wire [23:0] in_sample,
    input  wire [23:0] in_target,
    input  wire [ 2:0] in_score_y,
    input  wire [ 2:0] in_score_c,
    input  wire        in_edge_y,
    input  wire        in_edge_c,
    input  wire        level_active,
    input  wire [31:0] curve,
    input  wire [ 4:0] strength_y,
    input  wire [ 4:0] strength_c,
    output reg  [23:0] out_sample
);

  // ---------------------------------------------------------------------------
  // Curve entry and difference
  // ---------------------------------------------------------------------------

  reg [ 3:0] curve_y;
  reg [ 3:0] curve_c;
  reg        keep_y;
  reg        keep_c;
  reg [12:0] difference_y;
  reg [12:0] difference_c;
  reg [23:0] sample_stage1;

  always @(posedge clock) begin
    curve_y       <= curve[4*in_score_y+:4];
    curve_c       <= curve[4*in_score_c+:4];
    keep_y        <= in_edge_y | ~level_active;
    keep_c        <= in_edge_c | ~level_active;
    difference_y  <= {1'b0, in_target[11:0]} - {1'b0, in_sample[11:0]};
    difference_c  <= {1'b0, in_target[23:12]} - {1'b0, in_sample[23:12]};
    sample_stage1 <= in_sample;
  end

  // ---------------------------------------------------------------------------
  // Weight
  // ---------------------------------------------------------------------------

  // Strengths above 16 act as 16, which passes the curve entry through
  function automatic [3:0] weight;
    input [3:0] entry;
    input [4:0] strength;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [7:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      product = entry * strength[3:0];
      weight  = (strength[4]) ? entry : product[7:4];
    end
  endfunction

  reg [ 3:0] weight_y;
  reg [ 3:0] weight_c;
  reg [12:0] difference_y2;
  reg [12:0] difference_c2;
  reg [23:0] sample_stage2;

  always @(posedge clock) begin
    weight_y      <= keep_y ? 4'd0 : weight(curve_y, strength_y);
    weight_c      <= keep_c ? 4'd0 : weight(curve_c, strength_c);
    difference_y2 <= difference_y;
    difference_c2 <= difference_c;
    sample_stage2 <= sample_stage1;
  end

  // ---------------------------------------------------------------------------
  // Product and rounding
  // ---------------------------------------------------------------------------

  // The product is kept as two partial products, one per weight bit pair,
  // which the rounding adder below sums.
  reg  [14:0] lower_product_y;
  reg  [14:0] lower_product_c;
  reg  [14:0] upper_product_y;
  reg  [14:0] upper_product_c;
  reg  [23:0] sample_stage3;

  always @(posedge clock) begin
    lower_product_y <= $signed({1'b0, weight_y[1:0]}) * $signed(difference_y2);
    lower_product_c <= $signed({1'b0, weight_c[1:0]}) * $signed(difference_c2);
    upper_product_y <= $signed({1'b0, weight_y[3:2]}) * $signed(difference_y2);
    upper_product_c <= $signed({1'b0, weight_c[3:2]}) * $signed(difference_c2);
    sample_stage3   <= sample_stage2;
  end

  // 16 g + a (t - g) + 8 lies in 0 to 16 * 4095 + 8, so the top bits of the
  // signed sum are never set and the result needs no clamp.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [17:0] total_y = {2'b00, sample_stage3[11:0], 4'b1000} + {{3{lower_product_y[14]}}, lower_product_y}
                      + {{1{upper_product_y[14]}}, upper_product_y, 2'b00};
  wire [17:0] total_c = {2'b00, sample_stage3[23:12], 4'b1000} + {{3{lower_product_c[14]}}, lower_product_c}
                      + {{1{upper_product_c[14]}}, upper_product_c, 2'b00};
  /* verilator lint_on UNUSEDSIGNAL */

  // Four samples from input to output
  always @(posedge clock) begin
    out_sample <= {total_c[15:4], total_y[15:4]};
  end

endmodule
