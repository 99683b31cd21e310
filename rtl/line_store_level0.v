// ----------------------------------------------------------------------------
// line_store_level0.v  Level-0 line store, schedule and read taps
// ----------------------------------------------------------------------------

module line_store_level0 #(
    parameter WRITE_PHASE    = 15,
    parameter REDUCE_PHASE_0 = 8,
    parameter REDUCE_PHASE_1 = 9,
    parameter REDUCE_PHASE_2 = 10,
    parameter REDUCE_PHASE_3 = 11,
    parameter OUTPUT_PHASE_0 = 12,
    parameter OUTPUT_PHASE_1 = 13,
    parameter OUTPUT_PHASE_2 = 14
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         line_tick,
    input  wire [11:0]  frame_width,

    input  wire         l0_write_enable,
    input  wire [11:0]  l0_write_row,
    input  wire         l0_reduce_enable,
    input  wire [11:0]  l0_reduce_row0,
    input  wire [11:0]  l0_reduce_row1,
    input  wire [11:0]  l0_reduce_row2,
    input  wire [11:0]  l0_reduce_row3,
    input  wire         l0_output_enable,
    input  wire [11:0]  l0_output_row0,
    input  wire [11:0]  l0_output_row1,
    input  wire [11:0]  l0_output_row2,

    input  wire [239:0] packed_word,
    input  wire         packed_valid,
    input  wire [8:0]   packed_index,

    output wire [19:0]  reduce_sample_0,
    output wire [19:0]  reduce_sample_1,
    output wire [19:0]  reduce_sample_2,
    output wire [19:0]  reduce_sample_3,
    output wire [19:0]  output_sample_0,
    output wire [19:0]  output_sample_1,
    output wire [19:0]  output_sample_2
);

    assign reduce_sample_0 = 20'd0;
    assign reduce_sample_1 = 20'd0;
    assign reduce_sample_2 = 20'd0;
    assign reduce_sample_3 = 20'd0;
    assign output_sample_0 = 20'd0;
    assign output_sample_1 = 20'd0;
    assign output_sample_2 = 20'd0;

endmodule
