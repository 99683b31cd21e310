// ---------------------------------------------------------------------------
// pyramid_expand.v  Bilinear 2:1 expansion of a coarse level
// ---------------------------------------------------------------------------

module pyramid_expand (
    input  wire        clock,
    input  wire        in_first,
    input  wire [11:0] in_width,
    input  wire [23:0] in_row0,
    input  wire [23:0] in_row1,
    input  wire        in_row1_select,
    output reg  [23:0] out_sample
);

  // Coarse samples arrive every other clock and are held for two clocks

  // ---------------------------------------------------------------------------
  // Vertical pair sum
  // ---------------------------------------------------------------------------

  wire [23:0] lower_row = in_row1_select ? in_row1 : in_row0;
  reg  [12:0] vertical_y;
  reg  [12:0] vertical_c;
  reg         first_previous;
  reg         start;

  always @(posedge clock) begin
    first_previous <= in_first;
    start          <= in_first & ~first_previous;
    vertical_y     <= {1'b0, in_row0[11:0]} + {1'b0, lower_row[11:0]};
    vertical_c     <= {1'b0, in_row0[23:12]} + {1'b0, lower_row[23:12]};
  end

  // ---------------------------------------------------------------------------
  // Coarse window
  // ---------------------------------------------------------------------------

  reg  [ 1:0] fine_phase;
  reg  [11:0] column;
  reg         past_end;
  reg  [12:0] coarse_y   [0:2];
  reg  [12:0] coarse_c   [0:2];
  integer     index;

  // A new coarse column enters on the clock after start and on every
  // second clock from then on.
  wire        shift = start | fine_phase[0];
  wire        beyond_end = past_end & ~start;

  always @(posedge clock) begin
    if (start) begin
      fine_phase <= 2'd0;
    end else begin
      fine_phase <= fine_phase + 2'd1;
    end
  end

  always @(posedge clock) begin
    if (start) begin
      column   <= 12'd1;
      past_end <= 1'b0;
    end else if (shift) begin
      column   <= column + 12'd1;
      past_end <= past_end | (column + 12'd1 == in_width);
    end
  end

  // Columns past the end repeat the last sample of their plane
  always @(posedge clock) begin
    if (shift) begin
      coarse_y[0] <= beyond_end ? coarse_y[0] : vertical_y;
      coarse_c[0] <= beyond_end ? coarse_c[1] : vertical_c;
      for (index = 1; index < 3; index = index + 1) begin
        coarse_y[index] <= coarse_y[index-1];
        coarse_c[index] <= coarse_c[index-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fine column selection
  // ---------------------------------------------------------------------------

  // Fine column x is formed when fine_phase is (x + 3) mod 4. Y takes
  // coarse column x/2 and, for odd x, the next one. C takes the co-sited
  // plane sample for plane index 2q and the pair q, q + 1 for 2q + 1.
  reg [12:0] first_y;
  reg [12:0] second_y;
  reg [12:0] first_c;
  reg [12:0] second_c;

  always @(*) begin
    first_y  = coarse_y[1];
    second_y = fine_phase[0] ? coarse_y[1] : coarse_y[2];
    if (fine_phase == 2'd1 || fine_phase == 2'd2) begin
      first_c  = coarse_c[2];
      second_c = coarse_c[0];
    end else begin
      first_c  = coarse_c[1];
      second_c = coarse_c[1];
    end
  end

  // The bits below the average are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  wire [13:0] total_y = {1'b0, first_y} + {1'b0, second_y};
  wire [13:0] total_c = {1'b0, first_c} + {1'b0, second_c};
  /* verilator lint_on UNUSEDSIGNAL */

  // Fine column x leaves x + 6 fine samples after coarse column 0 arrives
  always @(posedge clock) begin
    out_sample <= {total_c[13:2], total_y[13:2]};
  end

endmodule
