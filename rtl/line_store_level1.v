// ----------------------------------------------------------------------------
// line_store_level1.v  Level-1 line store, schedule and read taps
// ----------------------------------------------------------------------------

module line_store_level1 #(
    parameter G1_WRITE_PHASE = 13,
    parameter S1_WRITE_PHASE = 14,
    parameter REDUCE_PHASE_0 = 8,
    parameter REDUCE_PHASE_1 = 9,
    parameter REDUCE_PHASE_2 = 10,
    parameter REDUCE_PHASE_3 = 11,
    parameter O1_PHASE_0     = 12,
    parameter O1_PHASE_1     = 13,
    parameter O1_PHASE_2     = 14,
    parameter S1_READ_PHASE  = 15
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         line_tick,
    input  wire [11:0]  frame_width,

    input  wire         l1_g1_write_enable,
    input  wire [10:0]  l1_g1_write_row,
    input  wire         l1_reduce_enable,
    input  wire [10:0]  l1_reduce_row0,
    input  wire [10:0]  l1_reduce_row1,
    input  wire [10:0]  l1_reduce_row2,
    input  wire [10:0]  l1_reduce_row3,
    input  wire         l1_o1_enable,
    input  wire [10:0]  l1_o1_row0,
    input  wire [10:0]  l1_o1_row1,
    input  wire [10:0]  l1_o1_row2,
    input  wire         l1_s1_read_enable,

    input  wire [23:0]  g1_write_sample,
    input  wire [23:0]  s1_write_sample,

    output wire [23:0]  reduce_sample_0,
    output wire [23:0]  reduce_sample_1,
    output wire [23:0]  reduce_sample_2,
    output wire [23:0]  reduce_sample_3,
    output wire [23:0]  o1_sample_0,
    output wire [23:0]  o1_sample_1,
    output wire [23:0]  o1_sample_2,
    output wire [23:0]  s1_sample,

    output wire         channel7_clock,
    output wire [1:0]   channel7_chip_enable,
    output wire         channel7_write_enable,
    output wire [7:0]   channel7_address,
    output wire [239:0] channel7_write_data,
    input  wire [239:0] channel7_read_data
);

    assign reduce_sample_0       = 24'd0;
    assign reduce_sample_1       = 24'd0;
    assign reduce_sample_2       = 24'd0;
    assign reduce_sample_3       = 24'd0;
    assign o1_sample_0           = 24'd0;
    assign o1_sample_1           = 24'd0;
    assign o1_sample_2           = 24'd0;
    assign s1_sample             = 24'd0;
    assign channel7_clock        = clk;
    assign channel7_chip_enable  = 2'd0;
    assign channel7_write_enable = 1'b0;
    assign channel7_address      = 8'd0;
    assign channel7_write_data   = 240'd0;

endmodule
