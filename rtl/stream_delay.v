// ---------------------------------------------------------------------------
// stream_delay.v  Fixed-length delay line for aligned streams
// ---------------------------------------------------------------------------

module stream_delay #(
    parameter integer WIDTH = 1,
    parameter integer DEPTH = 1
) (
    input  wire             clock,
    input  wire [WIDTH-1:0] in_data,
    output wire [WIDTH-1:0] out_data
);

  generate
    if (DEPTH == 0) begin : g_through
      assign out_data = in_data;
    end else begin : g_shift
      reg     [WIDTH-1:0] stage[0:DEPTH-1];
      integer             index;

      always @(posedge clock) begin
        stage[0] <= in_data;
        for (index = 1; index < DEPTH; index = index + 1) begin
          stage[index] <= stage[index-1];
        end
      end

      assign out_data = stage[DEPTH-1];
    end
  endgenerate

endmodule
